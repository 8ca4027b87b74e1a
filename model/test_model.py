import os
import random
import tempfile
import unittest

import dfe_model as m

R1 = m.Config(tap=8, thresh=(-32, 0, 32), target=(-48, -16, 16, 48), theta=4)
S1 = m.Config(tap=4, thresh=(-16, 0, 16), target=(-24, -8, 8, 24), theta=4)
S3 = m.Config(tap=6, thresh=(-16, 0, 16), target=(-24, -8, 8, 24), shift=(2, 2, 2, 2), theta=4)

CORE_RELEASE = 10
RING_RELEASE = 5
FIRST_ACCEPTED = CORE_RELEASE + 51


def samples_after(level, ys, config):
    # samples whose decided equalized samples are ys, the first following a symbol at level
    samples = []
    for y in ys:
        x = y + config.tap * m.AMPLITUDE[level]
        assert -64 <= x <= 63, (y, level, x)
        samples.append(x)
        level = m.level_of(y, config)
    return samples


def hard_level(byte):
    return {0b00: 0, 0b01: 1, 0b11: 2, 0b10: 3}[byte & 3]


def llrs(byte):
    return byte >> 5, (byte >> 2) & 7


class Run:
    def __init__(self, core_cycles, ring_cycles, core_release=CORE_RELEASE, ring_release=RING_RELEASE):
        self.core = [{"rst_n": int(i >= core_release), "valid": 0, "data": [None] * m.LANES}
                     for i in range(core_cycles)]
        self.ring = [{"rst_n": int(j >= ring_release), "valid": 0, "frame": 0} for j in range(ring_cycles)]

    def word(self, cycle, lane, samples):
        self.core[cycle]["valid"] |= 1 << lane
        self.core[cycle]["data"][lane] = samples

    def frame(self, cycle, op, node, address, data=0):
        assert not self.ring[cycle]["valid"]
        self.ring[cycle]["valid"] = 1
        self.ring[cycle]["frame"] = m.make_frame(op, node, address, data)

    def write(self, cycle, node, address, data):
        self.frame(cycle, m.OP_WRITE, node, address, data)

    def read(self, cycle, node, address):
        self.frame(cycle, m.OP_READ, node, address)

    def core_reset(self, first, last):
        for cycle in range(first, last + 1):
            self.core[cycle]["rst_n"] = 0

    def ring_reset(self, first, last):
        for cycle in range(first, last + 1):
            self.ring[cycle]["rst_n"] = 0

    def run(self, reestimators=None):
        return m.run_top({"core": self.core, "ring": self.ring}, reestimators)


def read_back(expected, cycle):
    out = expected["ring"][cycle + m.NODES]
    assert out["valid"] == 1, cycle
    return out["frame"] & m.DATA_MASK, out["frame_mask"]


def random_word(generator):
    return [generator.randint(-64, 63) for _ in range(m.SYMBOLS)]


def direct_symbol(x, k, config):
    y = x - config.tap * (2 * k - 3)
    t0, t1, t2 = config.thresh
    level = int(y >= t0) + int(y >= t1) + int(y >= t2)
    d = [abs(y - t) for t in config.thresh]
    margin, alternate = {
        0: (d[0], 1),
        1: (d[0], 0) if d[0] <= d[1] else (d[1], 2),
        2: (d[1], 1) if d[1] <= d[2] else (d[2], 3),
        3: (d[2], 2),
    }[level]
    distances = [min(abs(y - v), 127) for v in config.target]
    return {"y": y, "level": level, "margin": min(margin, 31), "alternate": alternate, "bd": distances}


def direct_llr(distances, level, bit):
    gray = [(0, 0), (0, 1), (1, 1), (1, 0)]
    same = [distances[j] for j in range(4) if gray[j][bit] == gray[level][bit]]
    other = [distances[j] for j in range(4) if gray[j][bit] != gray[level][bit]]
    return max(0, min(other) - min(same))


def direct_weigh(raw, weight, shift):
    return min((raw * weight + (2 ** (shift - 1) if shift else 0)) // 2 ** shift, 7)


def direct_lane(words, configs, reestimators):
    # straight from the formulas, word by word, for cross-checking the lane
    lp, mp, ap, dp, dq, follows = 1, 0, 2, 0, 0, 0
    records = []
    previous = None
    for samples, config in zip(words, configs):
        if samples is None:
            if previous is not None:
                previous["followed"] = False
            previous = None
            follows = 0
            continue
        theta = config.theta
        c0 = [direct_symbol(samples[0], k, config) for k in range(4)]
        consider = follows == 1 and (mp < theta or c0[lp]["margin"] < theta)
        cost_dec = dp + c0[lp]["bd"][c0[lp]["level"]]
        cost_alt = dq + c0[ap]["bd"][c0[ap]["level"]]
        take = consider and cost_alt < cost_dec
        pred0 = ap if take else lp
        symbols = [direct_symbol(samples[0], pred0, config)]
        for n in range(1, 48):
            symbols.append(direct_symbol(samples[n], symbols[-1]["level"], config))
        record = {"samples": samples, "config": config, "symbols": symbols, "take": take, "consider": consider,
                  "diff": cost_dec - cost_alt, "decided0": c0[lp]["level"], "mp": mp, "followed": False,
                  "rewrite": None}
        if previous is not None:
            previous["followed"] = True
            if take:
                previous["rewrite"] = (ap, cost_dec - cost_alt)
        last = symbols[47]
        lp, mp, ap = last["level"], last["margin"], last["alternate"]
        dp, dq, follows = last["bd"][lp], last["bd"][ap], 1
        records.append(record)
        previous = record

    results = []
    gray = [(0, 0), (0, 1), (1, 1), (1, 0)]
    for record in records:
        config = record["config"]
        symbols = record["symbols"]
        theta = config.theta
        weights = [min(record["mp"], 15)] + [min(symbols[n - 1]["margin"], 15) for n in range(1, 48)]
        levels = [s["level"] for s in symbols]
        llr = []
        for n, s in enumerate(symbols):
            level = s["level"]
            if n == 47 and record["rewrite"] is not None:
                level = record["rewrite"][0]
            llr.append([direct_weigh(direct_llr(s["bd"], level, bit), weights[n], config.shift[level])
                        for bit in (0, 1)])
        if record["take"]:
            for bit in (0, 1):
                if gray[levels[0]][bit] != gray[record["decided0"]][bit]:
                    llr[0][bit] = direct_weigh(record["diff"], weights[0], config.shift[levels[0]])
        if record["rewrite"] is not None:
            picked, diff = record["rewrite"]
            for bit in (0, 1):
                if gray[picked][bit] != gray[levels[47]][bit]:
                    llr[47][bit] = direct_weigh(diff, weights[47], config.shift[picked])
            levels[47] = picked
        flagged = []
        low = [s["margin"] < theta for s in symbols]
        taken = 0
        for a in range(1, 47, 2):
            b = a + 1
            if not (low[a] or low[b]):
                continue
            taken += 1
            if taken > reestimators:
                flagged += [n for n in (a, b) if low[n]]
                continue
            sa, sb = symbols[a], symbols[b]
            hypotheses = [(sa["bd"][sa["level"]] + sb["bd"][sb["level"]], sa["level"], sb["level"])]
            if low[a]:
                under = direct_symbol(record["samples"][b], sa["alternate"], config)
                hypotheses.append((sa["bd"][sa["alternate"]] + under["bd"][under["level"]],
                                   sa["alternate"], under["level"]))
            if low[b]:
                hypotheses.append((sa["bd"][sa["level"]] + sb["bd"][sb["alternate"]], sa["level"], sb["alternate"]))
            best = min(hypotheses, key=lambda h: h[0])
            for n, new in ((a, best[1]), (b, best[2])):
                for bit in (0, 1):
                    if gray[new][bit] != gray[levels[n]][bit]:
                        llr[n][bit] = direct_weigh(hypotheses[0][0] - best[0], weights[n], config.shift[new])
                levels[n] = new
        if low[0] and not record["consider"]:
            flagged.append(0)
        if low[47] and not record["followed"]:
            flagged.append(47)
        for n in flagged:
            llr[n] = [0, 0]
        output = [llr[n][0] << 5 | llr[n][1] << 2 | gray[levels[n]][0] << 1 | gray[levels[n]][1] for n in range(48)]
        results.append((output, len(flagged)))
    return results


def random_config(generator):
    thresh = sorted(generator.sample(range(-40, 41), 3))
    if generator.random() < 0.2:
        generator.shuffle(thresh)
    return m.Config(
        tap=generator.randint(-32, 31),
        thresh=tuple(thresh),
        target=tuple(generator.randint(-64, 63) for _ in range(4)),
        shift=tuple(generator.randint(0, 7) for _ in range(4)),
        theta=generator.randint(0, 31),
        errshift=generator.randint(0, 7),
    )


class SymbolTerms(unittest.TestCase):
    def test_margin_and_alternate_table(self):
        config = m.Config()
        self.assertEqual(m.margin_and_alternate(-40, 0, config), (8, 1))
        self.assertEqual(m.margin_and_alternate(-16, 1, config), (16, 0))
        self.assertEqual(m.margin_and_alternate(-10, 1, config), (10, 2))
        self.assertEqual(m.margin_and_alternate(16, 2, config), (16, 1))
        self.assertEqual(m.margin_and_alternate(20, 2, config), (12, 3))
        self.assertEqual(m.margin_and_alternate(159, 3, config), (31, 2))

    def test_level_and_gray_code(self):
        config = m.Config()
        self.assertEqual([m.level_of(y, config) for y in (-33, -32, -1, 0, 31, 32)], [0, 1, 1, 2, 2, 3])
        self.assertEqual([m.gray_bits(level) for level in range(4)], [(0, 0), (0, 1), (1, 1), (1, 0)])
        self.assertEqual(m.output_byte(3, 7, 5), 0b111_101_10)

    def test_branch_distances_saturate(self):
        config = m.Config(target=(-64, -16, 16, 63))
        self.assertEqual(m.branch_distances(-160, config), (96, 127, 127, 127))

    def test_weigh_rounding_and_saturation(self):
        self.assertEqual(m.weigh(20, 1, 6), 0)
        self.assertEqual(m.weigh(20, 15, 6), 5)
        self.assertEqual(m.weigh(3, 1, 1), 2)
        self.assertEqual(m.weigh(1, 1, 1), 1)
        self.assertEqual(m.weigh(5, 1, 2), 1)
        self.assertEqual(m.weigh(6, 1, 2), 2)
        self.assertEqual(m.weigh(3, 2, 0), 6)
        self.assertEqual(m.weigh(100, 15, 0), 7)
        self.assertEqual(m.weigh(127, 15, 7), 7)
        self.assertEqual(m.weigh(127, 0, 3), 0)

    def test_raw_llrs(self):
        self.assertEqual(m.raw_llrs((49, 17, 15, 47), 2), (2, 32))
        self.assertEqual(m.raw_llrs((49, 17, 15, 47), 1), (0, 32))

    def test_error_bin_clamping(self):
        config = m.Config(errshift=0)
        self.assertEqual(m.error_bin(16, 2, config), 32)
        self.assertEqual(m.error_bin(-160, 0, config), 0)
        self.assertEqual(m.error_bin(159, 3, config), 63)
        self.assertEqual(m.error_bin(79, 3, config), 63)
        self.assertEqual(m.error_bin(78, 3, config), 62)
        shifted = m.Config(errshift=1)
        self.assertEqual(m.error_bin(13, 2, shifted), 30)
        self.assertEqual(m.error_bin(15, 2, shifted), 31)
        self.assertEqual(m.error_bin(17, 2, shifted), 32)
        self.assertEqual(m.histogram_address(2, 30), 0x9E)

    def test_config_registers(self):
        config = m.Config.from_registers(m.SHADOW_RESET)
        self.assertEqual(config, m.Config())
        self.assertEqual(config.registers(), m.SHADOW_RESET)
        self.assertEqual(m.Config.from_registers((0x3F,) + m.SHADOW_RESET[1:]).tap, -1)

    def test_package_reestimators(self):
        self.assertEqual(m.package_reestimators("/nonexistent/dfe_pkg.sv"), 6)
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "dfe_pkg.sv")
            with open(path, "w") as handle:
                handle.write("package dfe_pkg;\n  localparam int REESTIMATORS = 8;\nendpackage\n")
            self.assertEqual(m.package_reestimators(path), 8)
            with open(path, "w") as handle:
                handle.write("package dfe_pkg;\nendpackage\n")
            with self.assertRaises(ValueError):
                m.package_reestimators(path)


class SeamCases(unittest.TestCase):
    def test_r1_pick_rewrites_symbol_47(self):
        first = samples_after(1, [16] * 47 + [1], R1)
        second = [-26] + samples_after(1, [16] * 47, R1)
        symbol0 = m.slicer_tables(R1).speculative(-26)
        self.assertEqual((symbol0[2].level, symbol0[2].margin), (0, 2))
        self.assertEqual((symbol0[1].level, symbol0[1].margin), (1, 14))

        words = m.lane_words([first, second], R1)
        self.assertEqual([m.SYMBOLS - 1 in word.flagged for word in words], [False, False])
        last = words[0].chosen[47]
        self.assertEqual((last.y, last.level, last.margin, last.alternate), (1, 2, 1, 1))
        pick = words[1].pick
        self.assertEqual((pick.consider, pick.take, pick.diff, pick.l0, pick.pred0), (True, True, 10, 1, 1))
        self.assertEqual(words[0].output[47], 253)
        self.assertEqual(words[1].output[0], 69)
        self.assertEqual(words[1].chosen[1].y, 16)
        self.assertEqual(hard_level(words[1].output[1]), 2)

    def test_s1_keeps_pair_closer_to_targets(self):
        first = samples_after(1, [8] * 47 + [3], S1)
        second = [28] + samples_after(3, [8] * 47, S1)
        state = m.SeamState(lp=2, mp=3, ap=1, dp=5, dq=11, follows=1)
        pick = m.seam_pick(state, m.slicer_tables(S1).speculative(28), S1.theta)
        self.assertEqual((pick.consider, pick.take, pick.diff), (True, False, -14))

        words = m.lane_words([first, second], S1)
        self.assertEqual(words[1].pick, pick)
        self.assertEqual(hard_level(words[0].output[47]), 2)
        self.assertEqual(hard_level(words[1].output[0]), 3)
        self.assertEqual((words[0].flags, words[1].flags), (0, 0))

    def test_s3_first_alternate_changes_symbol_2(self):
        samples = [2] + samples_after(2, [1, -4] + [8] * 45, S3)
        self.assertEqual(samples[2], 2)
        word = m.lane_words([samples], S3)[0]
        first, second = word.chosen[1], word.chosen[2]
        self.assertEqual((first.y, first.level, first.margin, first.alternate), (1, 2, 1, 1))
        self.assertEqual((second.y, second.level, second.margin), (-4, 1, 4))
        tables = m.slicer_tables(S3)
        self.assertEqual(m.reestimate_pair(first, second, tables), (1, 2, 2))
        self.assertEqual([hard_level(byte) for byte in word.output[:4]], [2, 1, 2, 2])
        self.assertEqual(llrs(word.output[1])[0], m.weigh(2, 8, 2))
        self.assertEqual(llrs(word.output[1])[0], 4)
        self.assertEqual(llrs(word.output[2])[0], 1)
        self.assertEqual(llrs(word.output[2])[1], m.weigh(first.raw[1], 1, 2))
        self.assertEqual(word.flags, 0)

    def test_gap_flags_seam_members(self):
        first = samples_after(1, [16] * 47 + [1], R1)
        second = [-26] + samples_after(1, [16] * 47, R1)
        words = m.lane_words([first, None, second], R1)
        self.assertEqual(words[0].flagged, [47])
        self.assertFalse(words[1].pick.consider)
        self.assertEqual(hard_level(words[0].output[47]), 2)
        self.assertEqual(llrs(words[0].output[47]), (0, 0))
        self.assertEqual(words[1].flagged, [0])
        self.assertEqual(hard_level(words[1].output[0]), 0)

    def test_reestimator_overflow_flags(self):
        config = m.Config(theta=31)
        samples = samples_after(1, [1] * 48, config)
        word = m.lane_words([samples], config, reestimators=6)[0]
        self.assertEqual(word.flagged, [0] + list(range(13, 48)))
        self.assertEqual(word.flags, 36)
        for n in word.flagged:
            self.assertEqual(llrs(word.output[n]), (0, 0))
        fewer = m.lane_words([samples], config, reestimators=4)[0]
        self.assertEqual(fewer.flags, 40)

    def test_word_keeps_its_own_configuration(self):
        generator = random.Random(3)
        words = [random_word(generator) for _ in range(6)]
        other = m.Config(tap=-5, theta=12)
        mixed = m.lane_words(words, [m.Config()] * 3 + [other] * 3)
        alone = m.lane_words(words[3:], other)
        self.assertNotEqual(mixed[3].output, alone[0].output)
        self.assertEqual(mixed[4].output, alone[1].output)

    def test_lane_matches_direct_formulas(self):
        generator = random.Random(2024)
        for trial in range(12):
            reestimators = 4 + trial % 7
            words = []
            configs = []
            config = random_config(generator)
            for _ in range(120):
                if generator.random() < 0.08:
                    config = random_config(generator)
                configs.append(config)
                if generator.random() < 0.15:
                    words.append(None)
                else:
                    spread = generator.choice((8, 24, 64))
                    words.append([max(-64, min(63, generator.randint(-spread, spread))) for _ in range(48)])
            lane = [(word.output, word.flags) for word in m.lane_words(words, configs, reestimators)]
            self.assertEqual(lane, direct_lane(words, configs, reestimators), trial)


class Histogram(unittest.TestCase):
    def schedule(self, memory, events, cycles=8):
        controller = m.HistogramController()
        for address, value in memory.items():
            controller.memory[address] = value
        ends = []
        for cycle in range(cycles):
            hist, handed = events.get(cycle, (None, None))
            ended, value = controller.clock(hist is not None, hist or 0, handed)
            if ended:
                ends.append((cycle, None if value is m.NO_READ else value))
        return controller.memory, ends

    def test_read_in_slot_1_returns_count_before_update(self):
        memory, ends = self.schedule({5: 10}, {0: (5, None), 1: (None, (m.COMMAND_HIST_READ, 5, 0))})
        self.assertEqual(ends, [(3, 10)])
        self.assertEqual(memory[5], 11)

    def test_clear_in_slot_1_ends_at_written_plus_one(self):
        memory, ends = self.schedule({5: 10}, {0: (5, None), 1: (None, (m.COMMAND_HIST_CLEAR, 5, 0))})
        self.assertEqual(ends, [(2, None)])
        self.assertEqual(memory[5], 1)

    def test_preload_in_slot_1_of_another_bin(self):
        memory, ends = self.schedule({5: 10}, {0: (5, None), 2: (None, (m.COMMAND_HIST_PRELOAD, 6, 77))})
        self.assertEqual((memory[5], memory[6]), (11, 77))

    def test_update_after_write_counts_from_written_value(self):
        memory, ends = self.schedule({}, {0: (None, (m.COMMAND_HIST_PRELOAD, 5, 40)), 1: (5, None)})
        self.assertEqual(ends, [(1, None)])
        self.assertEqual(memory[5], 41)

    def test_access_waits_for_free_cycle(self):
        memory, ends = self.schedule({5: 10}, {0: (5, None), 3: (None, (m.COMMAND_HIST_PRELOAD, 5, 3))})
        self.assertEqual(ends, [(5, None)])
        self.assertEqual(memory[5], 3)
        memory, ends = self.schedule({5: 10}, {0: (5, None), 1: (None, (m.COMMAND_HIST_READ, 5, 0))})
        self.assertEqual(ends, [(3, 10)])

    def test_count_saturates(self):
        top = m.COUNT_LIMIT
        memory, _ = self.schedule({5: top - 1}, {0: (5, None), 4: (5, None)}, cycles=10)
        self.assertEqual(memory[5], top)

    def test_unknown_bin_stays_unknown(self):
        memory, ends = self.schedule({}, {0: (5, None), 5: (None, (m.COMMAND_HIST_READ, 5, 0))}, cycles=9)
        self.assertIsNone(memory[5])
        self.assertEqual(ends, [(7, None)])


class Top(unittest.TestCase):
    def test_reset_stretch(self):
        run = Run(320, 40)
        run.core_reset(200, 200)
        expected, _ = run.run()
        done = [cycle["fec_reset_done"] for cycle in expected["core"]]
        self.assertEqual(done[:4], [None] * 4)
        self.assertEqual(done.index(1), FIRST_ACCEPTED)
        self.assertEqual(done[FIRST_ACCEPTED:203], [1] * (203 - FIRST_ACCEPTED))
        self.assertEqual(done[203:252], [0] * 49)
        self.assertEqual(done[252:], [1] * (320 - 252))

    def test_latency_and_sampler_phase(self):
        generator = random.Random(5)
        run = Run(140, 20)
        cycles = list(range(FIRST_ACCEPTED - 2, FIRST_ACCEPTED + 20))
        for cycle in cycles:
            run.word(cycle, 6, random_word(generator))
        expected, _ = run.run()
        valid = [cycle["fec_valid"] for cycle in expected["core"]]
        high = [i for i, bits in enumerate(valid) if bits]
        self.assertEqual(high, [c + m.LATENCY for c in cycles if c >= FIRST_ACCEPTED])
        self.assertTrue(all(bits == 1 << 6 for bits in valid if bits))
        self.assertNotIn(6, [word[0] for word in expected["words"] if word[1] < FIRST_ACCEPTED])
        self.assertIn((6, FIRST_ACCEPTED, FIRST_ACCEPTED + 13), expected["words"])
        sampled = [(sample[1], sample[2]) for sample in expected["samples"]]
        first = FIRST_ACCEPTED + 2
        self.assertEqual(sampled, [(first + 4 * i, (13 * i) % 48) for i in range(5)])

        reference = m.lane_words([run.core[c]["data"][6] for c in cycles if c >= FIRST_ACCEPTED])
        outputs = [expected["core"][i]["fec_data"][6] for i in high]
        self.assertEqual(outputs, [word.output for word in reference])

    def test_mid_traffic_reset_drops_words_in_flight(self):
        generator = random.Random(7)
        run = Run(300, 40)
        for cycle in range(150, 280):
            run.word(cycle, 0, random_word(generator))
        run.core_reset(200, 200)
        expected, _ = run.run()
        valid = [cycle["fec_valid"] for cycle in expected["core"]]
        self.assertEqual(valid[203], 1)
        self.assertEqual(valid[204:265], [0] * 61)
        self.assertEqual(valid[265], 1)
        outcome = {word[1]: word[2] for word in expected["words"]}
        self.assertEqual(outcome[190], 203)
        self.assertEqual([outcome[c] for c in range(191, 203)], [None] * 12)
        self.assertNotIn(203, outcome)
        self.assertEqual(outcome[252], 265)

    def test_apply_first_affected_word(self):
        generator = random.Random(11)
        run = Run(300, 30)
        new = m.Config(tap=-9, thresh=(-20, 2, 25), target=(-40, -12, 14, 45), shift=(1, 2, 3, 5),
                       theta=9, errshift=3)
        registers = new.registers()
        for address, value in enumerate(registers):
            run.write(8 + address, 2, address, value)
        command_cycle = 8 + len(registers)
        run.write(command_cycle, 2, m.CMD, m.COMMAND_APPLY)

        # req rises at the ring edge where node 2 registers the command
        request_edge = command_cycle + 1 + 2
        request_time = m.RING_FIRST_EDGE_PS + m.RING_PERIOD_PS * request_edge
        e1 = next(i for i in range(1000) if m.CORE_FIRST_EDGE_PS + 904 * i > request_time)
        first_new = e1 + 1
        self.assertEqual((request_edge, e1, first_new), (22, 246, 247))

        cycles = range(first_new - 30, first_new + 20)
        for cycle in cycles:
            run.word(cycle, 2, random_word(generator))
        expected, top = run.run()
        self.assertEqual(top.controls[2].config, new)

        words = [run.core[c]["data"][2] for c in cycles]
        outputs = [expected["core"][c + m.LATENCY]["fec_data"][2] for c in cycles]
        for boundary, same in ((first_new, True), (first_new - 1, False), (first_new + 1, False)):
            configs = [new if c >= boundary else m.Config() for c in cycles]
            reference = [word.output for word in m.lane_words(words, configs)]
            self.assertEqual(outputs == reference, same, boundary)

    def test_ring_read_frame(self):
        run = Run(100, 40)
        run.read(8, 3, m.TAP)
        run.write(9, 3, m.TAP, 0xFFFFFFFF)
        run.read(10, 3, m.TAP)
        run.read(11, 3, m.THRESH0)
        run.read(12, 9, m.TAP)
        run.frame(13, 2, 3, m.TAP, 0x1234)
        run.read(14, 3, 0x3FF)
        expected, _ = run.run()
        ring = expected["ring"]
        high = [j for j, cycle in enumerate(ring) if cycle["valid"]]
        self.assertEqual(high, list(range(16, 23)))
        self.assertEqual(ring[16]["frame"], m.make_frame(m.OP_READ, 3, m.TAP, 6))
        self.assertEqual(ring[16]["frame_mask"], m.FRAME_MASK)
        self.assertEqual(ring[17]["frame"], m.make_frame(m.OP_WRITE, 3, m.TAP, 0xFFFFFFFF))
        self.assertEqual(read_back(expected, 10), (0x3F, m.FRAME_MASK))
        self.assertEqual(read_back(expected, 11), (0x60, m.FRAME_MASK))
        self.assertEqual(read_back(expected, 12), (0, m.FRAME_MASK))
        self.assertEqual(ring[21]["frame"], m.make_frame(2, 3, m.TAP, 0x1234))
        self.assertEqual(read_back(expected, 14), (0, m.FRAME_MASK))
        self.assertEqual([cycle["reset_done"] for cycle in ring[4:9]], [0, 0, 0, 1, 1])

    def test_refusals(self):
        run = Run(200, 40)
        run.write(10, 1, m.CMD, m.COMMAND_APPLY)
        run.write(11, 1, m.TAP, 20)
        run.read(12, 1, m.STATUS)
        run.write(13, 1, m.DATA, 5)
        run.write(14, 1, m.CMD, m.COMMAND_FLAG_READ)
        run.read(25, 1, m.STATUS)
        run.read(26, 1, m.TAP)
        run.read(27, 1, m.DATA)
        run.write(28, 1, m.STATUS, 0)
        run.read(29, 1, m.STATUS)
        run.write(30, 1, m.CMD, m.COMMAND_NONE)
        run.read(31, 1, m.STATUS)
        expected, _ = run.run()
        self.assertEqual(read_back(expected, 12)[0], 1 | 1 << 8)
        self.assertEqual(read_back(expected, 25)[0], 2 | 3 << 8)
        self.assertEqual(read_back(expected, 26)[0], 6)
        self.assertEqual(read_back(expected, 27)[0], 0)
        self.assertEqual(read_back(expected, 29)[0], 2)
        self.assertEqual(read_back(expected, 31)[0], 2)

    def test_busy_interval(self):
        run = Run(200, 40)
        run.write(10, 1, m.CMD, m.COMMAND_APPLY)
        for cycle in range(11, 20):
            run.read(cycle, 1, m.STATUS)
        expected, _ = run.run()
        status = [read_back(expected, cycle)[0] for cycle in range(11, 20)]
        self.assertEqual(status, [1] * 6 + [2] * 3)

    def test_command_while_core_in_reset(self):
        run = Run(200, 40, core_release=40)
        run.write(7, 0, m.CMD, m.COMMAND_FLAG_READ)
        run.read(8, 0, m.STATUS)
        run.read(12, 0, m.STATUS)
        expected, _ = run.run()
        self.assertEqual(read_back(expected, 8)[0], 0b1110)
        self.assertEqual(read_back(expected, 12)[0], 0b0110)

    def test_histogram_preload_read_and_unknown(self):
        run = Run(300, 60)
        run.write(8, 4, m.DATA, 0x12345678)
        run.write(9, 4, m.CMD, m.COMMAND_HIST_PRELOAD | 0xAB << 8)
        run.write(20, 4, m.CMD, m.COMMAND_HIST_READ | 0xAB << 8)
        run.read(30, 4, m.RESULT)
        run.write(31, 4, m.CMD, m.COMMAND_HIST_READ | 0x11 << 8)
        run.read(42, 4, m.RESULT)
        run.read(43, 4, m.STATUS)
        expected, top = run.run()
        self.assertEqual(read_back(expected, 30), (0x12345678, m.FRAME_MASK))
        self.assertEqual(read_back(expected, 42), (0, m.FRAME_MASK & ~m.DATA_MASK))
        self.assertEqual(read_back(expected, 43)[0], 2)
        self.assertEqual(top.controls[4].histogram.memory[0xAB], 0x12345678)

    def test_histogram_counts_samples(self):
        config = m.Config()
        samples = samples_after(2, [20] * 48, config)
        run = Run(400, 60)
        run.write(8, 0, m.CMD, m.COMMAND_HIST_CLEAR | 0x80 + 34 << 8)
        for cycle in range(FIRST_ACCEPTED + 100, FIRST_ACCEPTED + 140):
            run.word(cycle, 0, samples)
        run.write(32, 0, m.CMD, m.COMMAND_HIST_READ | 0x80 + 34 << 8)
        run.read(40, 0, m.RESULT)
        expected, top = run.run()
        self.assertEqual({sample[3] for sample in expected["samples"]}, {0x80 + 34})
        self.assertEqual(read_back(expected, 40)[0], 10)
        self.assertEqual(top.controls[0].histogram.memory[0x80 + 34], 10)

    def test_flag_counter(self):
        config = m.Config(theta=31)
        flagged = samples_after(1, [1] * 48, config)
        run = Run(1100, 112)
        for address, value in enumerate(config.registers()):
            run.write(7 + address, 5, address, value)
        run.write(18, 5, m.CMD, m.COMMAND_APPLY)
        for cycle in (300, 310, 700, 760):
            run.word(cycle, 5, flagged)
        run.write(40, 5, m.CMD, m.COMMAND_FLAG_READ)
        run.read(50, 5, m.RESULT)
        run.write(51, 5, m.DATA, m.COUNT_LIMIT - 40)
        run.write(52, 5, m.CMD, m.COMMAND_FLAG_PRELOAD)
        run.write(60, 5, m.CMD, m.COMMAND_FLAG_READ)
        run.read(70, 5, m.RESULT)
        run.write(90, 5, m.CMD, m.COMMAND_FLAG_READ)
        run.read(100, 5, m.RESULT)
        expected, _ = run.run(reestimators=6)
        self.assertEqual(read_back(expected, 50)[0], 72)
        self.assertEqual(read_back(expected, 70)[0], m.COUNT_LIMIT - 4)
        self.assertEqual(read_back(expected, 100)[0], m.COUNT_LIMIT)

    def test_flag_counter_meets_word_flags(self):
        node = m.RingNode(0)
        control = m.LaneControl()
        control.flags = 50
        node.command = m.COMMAND_FLAG_PRELOAD
        node.latched_data = 100
        control.req_stage2, control.req_seen = 1, 0
        control.clock(0, node, 0, 0, 5)
        self.assertEqual((control.flags, control.ack), (105, 1))
        node.command = m.COMMAND_FLAG_READ
        control.req_stage1, control.req_stage2, control.req_seen = 0, 1, 0
        control.clock(0, node, 0, 0, 7)
        self.assertEqual((control.result, control.flags, control.ack), (105, 112, 1))
        control.clock(0, node, 0, 0, 0)
        self.assertEqual(control.ack, 0)

    def test_ring_reset_keeps_lane_configuration(self):
        new = m.Config(tap=-3, theta=10)
        run = Run(400, 60)
        for address, value in enumerate(new.registers()):
            run.write(7 + address, 0, address, value)
        run.write(18, 0, m.CMD, m.COMMAND_APPLY)
        run.ring_reset(20, 20)
        run.read(23, 0, m.TAP)
        run.core_reset(300, 300)
        expected, top = run.run()
        self.assertEqual(read_back(expected, 23)[0], 6)
        self.assertEqual(top.controls[0].config, m.Config())

        run = Run(290, 60)
        for address, value in enumerate(new.registers()):
            run.write(7 + address, 0, address, value)
        run.write(18, 0, m.CMD, m.COMMAND_APPLY)
        run.ring_reset(20, 20)
        expected, top = run.run()
        self.assertEqual(top.controls[0].config, new)

    def test_core_reset_ends_busy_command_with_error(self):
        run = Run(500, 50)
        run.write(30, 0, m.CMD, m.COMMAND_HIST_READ | 0x20 << 8)
        run.core_reset(340, 340)
        run.read(32, 0, m.STATUS)
        run.read(35, 0, m.STATUS)
        run.read(40, 0, m.STATUS)
        run.read(41, 0, m.RESULT)
        expected, _ = run.run()
        self.assertEqual(read_back(expected, 32)[0], 0b1001)
        self.assertEqual(read_back(expected, 35)[0], 0b1110)
        self.assertEqual(read_back(expected, 40)[0], 0b0110)
        self.assertEqual(read_back(expected, 41), (0, m.FRAME_MASK))

    def test_ring_reset_drops_frames(self):
        run = Run(200, 40)
        for cycle in range(10, 20):
            run.read(cycle, 9, m.TAP)
        run.ring_reset(15, 15)
        expected, _ = run.run()
        valid = [cycle["valid"] for cycle in expected["ring"]]
        self.assertEqual(valid[17:30], [0] * 9 + [1, 1, 0, 0])
        self.assertEqual([cycle["reset_done"] for cycle in expected["ring"][15:20]], [1, 1, 0, 1, 1])

    def test_outputs_unknown_before_cycle_4(self):
        expected, _ = Run(60, 10).run()
        self.assertEqual(expected["core"][3]["fec_valid"], None)
        self.assertEqual(expected["core"][4]["fec_valid"], 0)
        self.assertEqual(expected["ring"][3]["valid"], None)
        self.assertEqual(expected["ring"][4]["valid"], 0)
        with self.assertRaises(ValueError):
            m.simulate({"core": [{"rst_n": 1, "valid": 0, "data": None}] * 10,
                        "ring": [{"rst_n": 0, "valid": 0, "frame": 0}] * 10})


if __name__ == "__main__":
    unittest.main()
