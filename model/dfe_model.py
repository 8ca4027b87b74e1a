import dataclasses
import functools
import os
import re

AMPLITUDE = (-3, -1, 1, 3)
SYMBOLS = 48
LANES = 8
NODES = 8
STAGES = 11
MARGIN_LIMIT = 31
WEIGHT_LIMIT = 15
DISTANCE_LIMIT = 127
LLR_LIMIT = 7
COUNT_LIMIT = (1 << 32) - 1
REFUSED_LIMIT = 255
BIN_OFFSET = 32
BIN_LIMIT = 63
SAMPLE_PERIOD = 4
SAMPLE_STEP = 13
RESET_COUNT = 48
LATENCY = 13
DEFAULT_REESTIMATORS = 6

CORE_FIRST_EDGE_PS = 1000
RING_FIRST_EDGE_PS = 3333
RING_PERIOD_PS = 10000
DEFAULT_CORE_HALF_PS = 452
CORE_UNKNOWN_CYCLES = 4
RING_UNKNOWN_CYCLES = 4
CORE_RESET_CYCLES = 8
RING_RESET_CYCLES = 4

FRAME_BITS = 48
FRAME_MASK = (1 << FRAME_BITS) - 1
DATA_MASK = (1 << 32) - 1

OP_READ = 0
OP_WRITE = 1

TAP = 0x000
THRESH0 = 0x001
THRESH1 = 0x002
THRESH2 = 0x003
TARGET0 = 0x004
TARGET1 = 0x005
TARGET2 = 0x006
TARGET3 = 0x007
SHIFT = 0x008
THETA = 0x009
ERRSHIFT = 0x00A
CMD = 0x010
DATA = 0x011
RESULT = 0x012
STATUS = 0x013

SHADOW_RESET = (6, 0x60, 0x00, 0x20, 0x50, 0x70, 0x10, 0x30, 0x924, 6, 1)
SHADOW_FIELDS = (0x3F, 0x7F, 0x7F, 0x7F, 0x7F, 0x7F, 0x7F, 0x7F, 0xFFF, 0x1F, 0x7)

COMMAND_NONE = 0
COMMAND_APPLY = 1
COMMAND_HIST_READ = 2
COMMAND_HIST_CLEAR = 3
COMMAND_HIST_PRELOAD = 4
COMMAND_FLAG_READ = 5
COMMAND_FLAG_PRELOAD = 6
COMMAND_IGNORED = 7
HISTOGRAM_COMMANDS = (COMMAND_HIST_READ, COMMAND_HIST_CLEAR, COMMAND_HIST_PRELOAD)
READ_COMMANDS = (COMMAND_HIST_READ, COMMAND_FLAG_READ)

IDLE = "IDLE"
REQUEST = "REQUEST"
RETURN = "RETURN"


def package_reestimators(path=None):
    if path is None:
        here = os.path.dirname(os.path.abspath(__file__))
        path = os.path.join(here, os.pardir, "rtl", "common", "dfe_pkg.sv")
    if not os.path.exists(path):
        return DEFAULT_REESTIMATORS
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bREESTIMATORS\s*=\s*(\d+)", text)
    if match is None:
        raise ValueError(f"{path} has no REESTIMATORS = N")
    return int(match.group(1))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, limit):
    return min(value, limit)


def saturating_add(count, addend):
    if count is None or addend is None:
        return None
    return sat(count + addend, COUNT_LIMIT)


# configuration

@dataclasses.dataclass(frozen=True)
class Config:
    tap: int = 6
    thresh: tuple = (-32, 0, 32)
    target: tuple = (-48, -16, 16, 48)
    shift: tuple = (4, 4, 4, 4)
    theta: int = 6
    errshift: int = 1

    def __post_init__(self):
        object.__setattr__(self, "thresh", tuple(self.thresh))
        object.__setattr__(self, "target", tuple(self.target))
        object.__setattr__(self, "shift", tuple(self.shift))
        ranges = [(self.tap, -32, 31), (self.theta, 0, 31), (self.errshift, 0, 7)]
        ranges += [(value, -64, 63) for value in self.thresh + self.target]
        ranges += [(value, 0, 7) for value in self.shift]
        if len(self.thresh) != 3 or len(self.target) != 4 or len(self.shift) != 4:
            raise ValueError(f"bad configuration shape {self}")
        for value, low, high in ranges:
            if not low <= value <= high:
                raise ValueError(f"configuration field {value} outside {low}..{high}")

    @classmethod
    def from_registers(cls, registers):
        tap, t0, t1, t2, v0, v1, v2, v3, shifts, theta, errshift = registers
        return cls(
            tap=signed(tap, 6),
            thresh=(signed(t0, 7), signed(t1, 7), signed(t2, 7)),
            target=(signed(v0, 7), signed(v1, 7), signed(v2, 7), signed(v3, 7)),
            shift=tuple((shifts >> (3 * j)) & 7 for j in range(4)),
            theta=theta & 0x1F,
            errshift=errshift & 7,
        )

    def registers(self):
        shifts = 0
        for j, value in enumerate(self.shift):
            shifts |= value << (3 * j)
        fields = (self.tap,) + self.thresh + self.target + (shifts, self.theta, self.errshift)
        return tuple(value & mask for value, mask in zip(fields, SHADOW_FIELDS))


# equalized sample, level, margin and alternate

def equalized_sample(x, k, config):
    return x - config.tap * AMPLITUDE[k]


def level_of(y, config):
    t0, t1, t2 = config.thresh
    return (y >= t0) + (y >= t1) + (y >= t2)


def margin_and_alternate(y, level, config):
    d0, d1, d2 = (abs(y - t) for t in config.thresh)
    if level == 0:
        margin, alternate = d0, 1
    elif level == 1:
        margin, alternate = (d0, 0) if d0 <= d1 else (d1, 2)
    elif level == 2:
        margin, alternate = (d1, 1) if d1 <= d2 else (d2, 3)
    else:
        margin, alternate = d2, 2
    return sat(margin, MARGIN_LIMIT), alternate


def branch_distances(y, config):
    return tuple(sat(abs(y - v), DISTANCE_LIMIT) for v in config.target)


def gray_bits(level):
    return level >> 1, (level >> 1) ^ (level & 1)


def raw_llrs(distances, level):
    hard = gray_bits(level)
    raw = []
    for bit in (0, 1):
        agree = min(distances[j] for j in range(4) if gray_bits(j)[bit] == hard[bit])
        disagree = min(distances[j] for j in range(4) if gray_bits(j)[bit] != hard[bit])
        raw.append(max(0, disagree - agree))
    return tuple(raw)


def weigh(raw, weight, shift):
    rounding = 1 << (shift - 1) if shift > 0 else 0
    return sat((raw * weight + rounding) >> shift, LLR_LIMIT)


def weight_of(margin):
    return sat(margin, WEIGHT_LIMIT)


def error_bin(y, level, config):
    return min(max(((y - config.target[level]) >> config.errshift) + BIN_OFFSET, 0), BIN_LIMIT)


def histogram_address(level, bin_index):
    return level << 6 | bin_index


def output_byte(level, llr_msb, llr_lsb):
    hard_msb, hard_lsb = gray_bits(level)
    return llr_msb << 5 | llr_lsb << 2 | hard_msb << 1 | hard_lsb


def differing_bits(level, other):
    return tuple(a != b for a, b in zip(gray_bits(level), gray_bits(other)))


class Candidate:
    __slots__ = ("x", "k", "y", "level", "margin", "alternate", "distances", "raw")

    def __init__(self, x, k, config):
        self.x = x
        self.k = k
        self.y = equalized_sample(x, k, config)
        self.level = level_of(self.y, config)
        self.margin, self.alternate = margin_and_alternate(self.y, self.level, config)
        self.distances = branch_distances(self.y, config)
        self.raw = raw_llrs(self.distances, self.level)

    def __repr__(self):
        return (f"Candidate(x={self.x}, k={self.k}, y={self.y}, level={self.level}, "
                f"margin={self.margin}, alternate={self.alternate}, distances={self.distances})")


class SlicerTables:
    def __init__(self, config):
        self.config = config
        self.candidates = [tuple(Candidate(x, k, config) for k in range(4)) for x in range(-64, 64)]
        self.levels = [tuple(candidate.level for candidate in row) for row in self.candidates]
        self.soft = []
        for row in self.candidates:
            for candidate in row:
                shift = config.shift[candidate.level]
                for weight in range(WEIGHT_LIMIT + 1):
                    self.soft.append(tuple(weigh(raw, weight, shift) for raw in candidate.raw))

    def speculative(self, x):
        return self.candidates[x + 64]

    def weighted(self, candidate, weight):
        return self.soft[((candidate.x + 64) * 4 + candidate.k) * (WEIGHT_LIMIT + 1) + weight]


@functools.lru_cache(maxsize=256)
def slicer_tables(config):
    return SlicerTables(config)


def slicer(samples, config):
    tables = slicer_tables(config)
    return [tables.speculative(x) for x in samples]


# resolve

def resolve(candidates):
    composed = []
    for l0 in range(4):
        chain = [l0]
        level = l0
        for n in range(1, SYMBOLS):
            level = candidates[n][level].level
            chain.append(level)
        composed.append(chain)
    return composed


@dataclasses.dataclass(frozen=True)
class SeamEntry:
    level: int
    margin: int
    alternate: int
    dist: int
    adist: int


def seam_tables(candidates, composed):
    tables = []
    for l0 in range(4):
        last = candidates[SYMBOLS - 1][composed[l0][SYMBOLS - 2]]
        tables.append(SeamEntry(
            level=last.level,
            margin=last.margin,
            alternate=last.alternate,
            dist=last.distances[last.level],
            adist=last.distances[last.alternate],
        ))
    return tables


# seam and reliability pick

@dataclasses.dataclass
class SeamState:
    lp: int = 1
    mp: int = 0
    ap: int = 2
    dp: int = 0
    dq: int = 0
    follows: int = 0


@dataclasses.dataclass(frozen=True)
class SeamPick:
    follows: int
    consider: bool
    take: bool
    lp: int
    ap: int
    mp: int
    decided0: int
    l0: int
    pred0: int
    diff: int


def seam_pick(state, symbol0, theta):
    decided = symbol0[state.lp]
    alternate = symbol0[state.ap]
    consider = bool(state.follows) and (state.mp < theta or decided.margin < theta)
    cost_dec = state.dp + decided.distances[decided.level]
    cost_alt = state.dq + alternate.distances[alternate.level]
    take = consider and cost_alt < cost_dec
    pred0 = state.ap if take else state.lp
    return SeamPick(
        follows=state.follows,
        consider=consider,
        take=take,
        lp=state.lp,
        ap=state.ap,
        mp=state.mp,
        decided0=decided.level,
        l0=symbol0[pred0].level,
        pred0=pred0,
        diff=cost_dec - cost_alt,
    )


def seam_update(state, tables, l0):
    entry = tables[l0]
    state.lp = entry.level
    state.mp = entry.margin
    state.ap = entry.alternate
    state.dp = entry.dist
    state.dq = entry.adist
    state.follows = 1


# decide

def decide(candidates, composed, pick):
    levels = composed[pick.l0]
    chosen = [candidates[0][pick.pred0]]
    for n in range(1, SYMBOLS):
        chosen.append(candidates[n][levels[n - 1]])
    weights = [weight_of(pick.mp)] + [weight_of(chosen[n - 1].margin) for n in range(1, SYMBOLS)]
    return levels, chosen, weights


# re-estimation

def fixed_pairs():
    return [(2 * q + 1, 2 * q + 2) for q in range((SYMBOLS - 2) // 2)]


def reestimate_pair(first, second, tables):
    theta = tables.config.theta
    la, lb = first.level, second.level
    cost_d = first.distances[la] + second.distances[lb]
    winner = (la, lb, cost_d)
    if first.margin < theta:
        under_alternate = tables.speculative(second.x)[first.alternate]
        cost_a = first.distances[first.alternate] + under_alternate.distances[under_alternate.level]
        if cost_a < winner[2]:
            winner = (first.alternate, under_alternate.level, cost_a)
    if second.margin < theta:
        cost_b = first.distances[la] + second.distances[second.alternate]
        if cost_b < winner[2]:
            winner = (la, second.alternate, cost_b)
    return winner[0], winner[1], cost_d - winner[2]


# soft output of one word

class Word:
    __slots__ = ("samples", "config", "tag", "tables", "candidates", "composed", "pick",
                 "levels", "chosen", "weights", "followed", "next_pick", "sample",
                 "output", "flags", "flagged")

    def __init__(self, samples, config, tag=None):
        self.samples = samples
        self.config = config
        self.tag = tag
        self.tables = None
        self.pick = None
        self.followed = False
        self.next_pick = None
        self.sample = None


def seam_stage(word, state):
    word.tables = slicer_tables(word.config)
    word.candidates = [word.tables.speculative(x) for x in word.samples]
    word.composed = resolve(word.candidates)
    tables = seam_tables(word.candidates, word.composed)
    word.pick = seam_pick(state, word.candidates[0], word.config.theta)
    word.levels, word.chosen, word.weights = decide(word.candidates, word.composed, word.pick)
    seam_update(state, tables, word.pick.l0)


def low_margin(candidate, config):
    return candidate.margin < config.theta


def weighted_llrs(word):
    return [list(word.tables.weighted(word.chosen[n], word.weights[n])) for n in range(SYMBOLS)]


def seam_pick_llrs(word, levels, llr):
    config = word.config
    weights = word.weights
    pick = word.pick
    if pick.take:
        picked = levels[0]
        for bit, differs in enumerate(differing_bits(picked, pick.decided0)):
            if differs:
                llr[0][bit] = weigh(pick.diff, weights[0], config.shift[picked])

    # rewrite of symbol 47 by the next word
    last = SYMBOLS - 1
    following = word.next_pick
    if following is not None and following.take:
        decided = levels[last]
        picked = following.ap
        levels[last] = picked
        raw = raw_llrs(word.chosen[last].distances, picked)
        differs = differing_bits(picked, decided)
        llr[last] = [weigh(following.diff if differs[bit] else raw[bit], weights[last], config.shift[picked])
                     for bit in (0, 1)]


def reestimation(word, levels, llr, reestimators):
    config = word.config
    chosen = word.chosen
    flagged = set()
    candidates = 0
    for a, b in fixed_pairs():
        low_a = low_margin(chosen[a], config)
        low_b = low_margin(chosen[b], config)
        if not (low_a or low_b):
            continue
        candidates += 1
        if candidates > reestimators:
            flagged.update(n for n, low in ((a, low_a), (b, low_b)) if low)
            continue
        new_a, new_b, delta = reestimate_pair(chosen[a], chosen[b], word.tables)
        for n, new in ((a, new_a), (b, new_b)):
            for bit, differs in enumerate(differing_bits(new, levels[n])):
                if differs:
                    llr[n][bit] = weigh(delta, word.weights[n], config.shift[new])
            levels[n] = new
    return flagged


def seam_flag_first(word):
    return low_margin(word.chosen[0], word.config) and not word.pick.consider


def seam_flag_last(word):
    return low_margin(word.chosen[SYMBOLS - 1], word.config) and not word.followed


def soft_output(word, reestimators):
    levels = list(word.levels)
    llr = weighted_llrs(word)
    seam_pick_llrs(word, levels, llr)
    flagged = reestimation(word, levels, llr, reestimators)
    if seam_flag_first(word):
        flagged.add(0)
    if seam_flag_last(word):
        flagged.add(SYMBOLS - 1)
    for n in flagged:
        llr[n] = [0, 0]
    word.output = [output_byte(levels[n], llr[n][0], llr[n][1]) for n in range(SYMBOLS)]
    word.flags = len(flagged)
    word.flagged = sorted(flagged)


# error sampler

def error_sample(word, index):
    level = word.levels[index]
    y = word.chosen[index].y
    return histogram_address(level, error_bin(y, level, word.config))


# lane tile

class Lane:
    def __init__(self, reestimators=None):
        self.reestimators = package_reestimators() if reestimators is None else reestimators
        self.reset_q = 1
        self.stages = [None] * STAGES
        self.state = SeamState()
        self.phase = 0
        self.index = 0
        self.out_valid = 0
        self.out_data = None
        self.stat_flags = 0
        self.out_word = None
        self.hist_valid = 0
        self.hist_addr = 0

    def step(self, valid, samples, config, rst_n=1, tag=None):
        if self.reset_q:
            self.stages = [None] * STAGES
            self.state = SeamState()
            self.phase = 0
            self.index = 0
        else:
            self.seam_loop()
            self.error_sampler()
            entering = self.stages[STAGES - 2]
            if entering is not None:
                soft_output(entering, self.reestimators)
            word = None
            if valid:
                if samples is None or len(samples) != SYMBOLS:
                    raise ValueError("a valid word needs 48 samples")
                word = Word(samples, config, tag)
            self.stages = [word] + self.stages[:STAGES - 1]
        self.reset_q = 0 if rst_n else 1
        self.drive_outputs()
        return self

    def seam_loop(self):
        word = self.stages[4]
        previous = self.stages[5]
        if previous is not None:
            previous.followed = word is not None
        if word is None:
            self.state.follows = 0
            return
        seam_stage(word, self.state)
        if previous is not None:
            previous.next_pick = word.pick

    def error_sampler(self):
        word = self.stages[5]
        if self.phase == 0 and word is not None:
            word.sample = (self.index, error_sample(word, self.index))
            self.index = (self.index + SAMPLE_STEP) % SYMBOLS
        self.phase = (self.phase + 1) % SAMPLE_PERIOD

    def drive_outputs(self):
        word = self.stages[STAGES - 1]
        self.out_valid = int(word is not None)
        self.out_word = word
        if word is not None:
            self.out_data = word.output
            self.stat_flags = word.flags
        sampled = self.stages[7]
        self.hist_valid = int(sampled is not None and sampled.sample is not None)
        if self.hist_valid:
            self.hist_addr = sampled.sample[1]


def lane_words(words, config=None, reestimators=None):
    # one word a cycle after a reset, None for a gap
    lane = Lane(reestimators)
    config = Config() if config is None else config
    configs = config if isinstance(config, list) else [config] * len(words)
    lane.step(0, None, Config(), rst_n=0)
    lane.step(0, None, Config(), rst_n=1)
    results = []
    for index in range(len(words) + STAGES + 1):
        if index < len(words) and words[index] is not None:
            lane.step(1, words[index], configs[index], tag=index)
        else:
            lane.step(0, None, Config(), tag=None)
        if lane.out_valid:
            results.append(lane.out_word)
    return results


# histogram controller

class Update:
    __slots__ = ("bin", "slot", "read", "captured", "incremented")

    def __init__(self, bin_address):
        self.bin = bin_address
        self.slot = 0
        self.read = None
        self.captured = None
        self.incremented = None


NO_READ = object()


class HistogramController:
    def __init__(self):
        self.memory = [None] * 256
        self.abandon()

    def abandon(self):
        self.update = None
        self.access = None
        self.reading = None

    def clock(self, hist_valid, hist_addr, handed):
        ended = False
        value = NO_READ
        if self.reading is not None:
            ended = True
            value = self.reading[0]
            self.reading = None
        slot = self.update.slot if self.update is not None else None

        # ring access in the first free cycle
        written = None
        if self.access is not None and slot not in (0, 2, 3):
            command, address, data = self.access
            self.access = None
            if command == COMMAND_HIST_READ:
                self.reading = (self.memory[address],)
            else:
                written = (address, 0 if command == COMMAND_HIST_CLEAR else data)
                self.memory[address] = written[1]
                ended = True

        # hand-over at this edge, issued from the next cycle on
        if handed is not None:
            if self.access is not None:
                raise RuntimeError("histogram access handed over while one is pending")
            self.access = handed

        # read-modify-write slots
        update = self.update
        if update is not None:
            if slot == 0:
                update.read = self.memory[update.bin]
            elif slot == 1:
                if written is not None and written[0] == update.bin:
                    update.captured = written[1]
                else:
                    update.captured = update.read
            elif slot == 2:
                update.incremented = saturating_add(update.captured, 1)
            else:
                self.memory[update.bin] = update.incremented
            update.slot += 1
            if update.slot == 4:
                self.update = None

        # sample registration
        if hist_valid:
            if self.update is not None:
                raise RuntimeError("histogram samples closer than four cycles")
            self.update = Update(hist_addr)
        return ended, value


# core side of a lane

class LaneControl:
    def __init__(self):
        self.req_stage1 = 0
        self.req_stage2 = 0
        self.histogram = HistogramController()
        self.reset()

    def reset(self):
        self.req_seen = 1
        self.ack = 0
        self.config = Config()
        self.cfg_load = 0
        self.result = 0
        self.flags = 0
        self.histogram.abandon()

    def clock(self, core_reset, node, hist_valid, hist_addr, word_flags):
        req_s = self.req_stage2
        if core_reset:
            self.reset()
        else:
            act = req_s and not self.req_seen
            event = False
            flags_next = saturating_add(self.flags, word_flags)
            handed = None
            self.cfg_load = 0
            if act:
                command = node.command
                if command == COMMAND_APPLY:
                    self.config = Config.from_registers(node.shadow)
                    self.cfg_load = 1
                    event = True
                elif command == COMMAND_FLAG_READ:
                    self.result = self.flags
                    event = True
                elif command == COMMAND_FLAG_PRELOAD:
                    flags_next = saturating_add(node.latched_data, word_flags)
                    event = True
                elif command in HISTOGRAM_COMMANDS:
                    handed = (command, node.address, node.latched_data)
            ended, value = self.histogram.clock(hist_valid, hist_addr, handed)
            if ended:
                event = True
                if value is not NO_READ:
                    self.result = value
            self.ack = int(bool(req_s) and bool(self.ack or event))
            self.req_seen = req_s
            self.flags = flags_next
        self.req_stage2 = self.req_stage1
        self.req_stage1 = node.req


# ring node

def frame_fields(frame):
    return (frame >> 46) & 3, (frame >> 42) & 0xF, (frame >> 32) & 0x3FF, frame & DATA_MASK


def make_frame(op, node, address, data=0):
    return (op & 3) << 46 | (node & 0xF) << 42 | (address & 0x3FF) << 32 | (data & DATA_MASK)


class RingNode:
    def __init__(self, index):
        self.index = index
        self.ack_stage1 = 0
        self.ack_stage2 = 0
        self.core_reset_stage1 = 1
        self.core_reset_stage2 = 1
        self.reset()

    def reset(self):
        self.frame = (0, 0, 0)
        self.shadow = list(SHADOW_RESET)
        self.data = 0
        self.result = 0
        self.state = IDLE
        self.req = 0
        self.done = 0
        self.error = 0
        self.refused = 0
        self.command = 0
        self.address = 0
        self.latched_data = 0

    def status(self):
        busy = int(self.state != IDLE)
        return busy | self.done << 1 | self.error << 2 | self.core_reset_stage2 << 3 | self.refused << 8

    def read_register(self, address):
        if address <= ERRSHIFT:
            return self.shadow[address]
        if address == DATA:
            return self.data
        if address == RESULT:
            return self.result
        if address == STATUS:
            return self.status()
        return 0

    def refuse(self):
        self.refused = sat(self.refused + 1, REFUSED_LIMIT)

    def write_register(self, address, value, busy):
        if address <= ERRSHIFT or address in (CMD, DATA):
            if busy:
                self.refuse()
            elif address == CMD:
                self.accept_command(value)
            elif address == DATA:
                self.data = value
            else:
                self.shadow[address] = value & SHADOW_FIELDS[address]
        elif address == STATUS:
            self.refused = 0

    def accept_command(self, value):
        command = value & 7
        if command in (COMMAND_NONE, COMMAND_IGNORED):
            return
        if self.core_reset_stage2:
            self.done = 1
            self.error = 1
            return
        self.command = command
        self.address = (value >> 8) & 0xFF
        self.latched_data = self.data
        self.req = 1
        self.done = 0
        self.error = 0
        self.state = REQUEST

    def handshake(self, state, control):
        ack_s = self.ack_stage2
        if state == REQUEST:
            if self.core_reset_stage2:
                self.req = 0
                self.done = 1
                self.error = 1
                self.state = RETURN
            elif ack_s:
                if self.command in READ_COMMANDS:
                    self.result = control.result
                self.req = 0
                self.state = RETURN
        elif state == RETURN:
            if not ack_s:
                self.state = IDLE
                if not self.error:
                    self.done = 1

    def clock(self, incoming, control):
        valid, frame, mask = incoming
        state = self.state
        busy = state != IDLE
        if valid:
            op, node, address, data = frame_fields(frame)
            if node == self.index and op == OP_READ:
                value = self.read_register(address)
                frame &= ~DATA_MASK & FRAME_MASK
                if value is None:
                    mask &= ~DATA_MASK & FRAME_MASK
                else:
                    frame |= value
                    mask |= DATA_MASK
            elif node == self.index and op == OP_WRITE:
                self.write_register(address, data, busy)
        self.handshake(state, control)
        self.frame = (valid, frame, mask)

    def synchronize(self, control, core_reset, ring_reset):
        if ring_reset:
            self.ack_stage2 = 0
            self.ack_stage1 = 0
        else:
            self.ack_stage2 = self.ack_stage1
            self.ack_stage1 = control.ack
        self.core_reset_stage2 = self.core_reset_stage1
        self.core_reset_stage1 = core_reset


# resets

class CoreReset:
    def __init__(self):
        self.stage1 = 0
        self.stage2 = 0
        self.count = 0
        self.core_reset = 1
        self.reset_done = 0

    def clock(self, port):
        s2 = self.stage2
        count = self.count
        self.count = sat(count + 1, RESET_COUNT) if s2 else 0
        self.core_reset = int(not s2 or count != RESET_COUNT)
        self.reset_done = int(bool(s2) and count == RESET_COUNT)
        self.stage2 = self.stage1
        self.stage1 = port


class RingReset:
    def __init__(self):
        self.stage1 = 0
        self.stage2 = 0

    @property
    def ring_reset(self):
        return int(not self.stage2)

    @property
    def reset_done(self):
        return int(bool(self.stage2))

    def clock(self, port):
        self.stage2 = self.stage1
        self.stage1 = port


# top

class Feeder:
    __slots__ = ("valid", "data", "tag")

    def __init__(self):
        self.valid = 0
        self.data = None
        self.tag = None


class Top:
    def __init__(self, reestimators=None):
        self.reestimators = package_reestimators() if reestimators is None else reestimators
        self.core = CoreReset()
        self.ring = RingReset()
        self.tiles = [Lane(self.reestimators) for _ in range(LANES)]
        self.controls = [LaneControl() for _ in range(LANES)]
        self.nodes = [RingNode(k) for k in range(NODES)]
        self.in_feeders = [Feeder() for _ in range(LANES)]
        self.out_feeders = [Feeder() for _ in range(LANES)]
        self.words = []
        self.word_index = {}
        self.samples = []

    def core_edge(self, rst_n, valid, data, input_cycle, edge):
        core_reset = self.core.core_reset
        reset_done = self.core.reset_done
        for k in range(LANES):
            tile = self.tiles[k]
            control = self.controls[k]
            in_feeder = self.in_feeders[k]
            out_feeder = self.out_feeders[k]
            config = control.config

            # output feeder and flag count
            registered = bool(tile.out_valid) and not core_reset
            word_flags = tile.stat_flags if registered else 0
            if tile.hist_valid and not core_reset:
                self.samples.append((k, tile.stages[7].tag, tile.stages[7].sample[0], tile.hist_addr, edge))
            control.clock(core_reset, self.nodes[k], tile.hist_valid, tile.hist_addr, word_flags)
            out_feeder.valid = int(registered)
            if registered:
                out_feeder.data = tile.out_data
                out_feeder.tag = tile.out_word.tag
                self.words[self.word_index.pop((k, out_feeder.tag))][2] = edge

            # tile
            tile.step(in_feeder.valid, in_feeder.data, config, rst_n=int(not core_reset), tag=in_feeder.tag)

            # input feeder
            accepted = bool((valid >> k) & 1) and bool(reset_done)
            in_feeder.valid = int(accepted)
            if accepted:
                samples = data[k] if data is not None else None
                if samples is None or len(samples) != SYMBOLS:
                    raise ValueError(f"cycle {input_cycle} lane {k}: valid word without 48 samples")
                for x in samples:
                    if not -64 <= x <= 63:
                        raise ValueError(f"cycle {input_cycle} lane {k}: sample {x} outside -64..63")
                in_feeder.data = list(samples)
                in_feeder.tag = input_cycle
                self.word_index[(k, input_cycle)] = len(self.words)
                self.words.append([k, input_cycle, None])
        self.core.clock(rst_n)

    def ring_edge(self, rst_n, valid, frame):
        if self.ring.ring_reset:
            for node in self.nodes:
                node.reset()
        else:
            incoming = (int(bool(valid)), frame & FRAME_MASK, FRAME_MASK)
            for node, control in zip(self.nodes, self.controls):
                outgoing = node.frame
                node.clock(incoming, control)
                incoming = outgoing
        for node, control in zip(self.nodes, self.controls):
            node.synchronize(control, self.core.core_reset, self.ring.ring_reset)
        self.ring.clock(rst_n)

    def core_outputs(self):
        fec_valid = 0
        for k, feeder in enumerate(self.out_feeders):
            fec_valid |= feeder.valid << k
        return {
            "fec_valid": fec_valid,
            "fec_data": [feeder.data for feeder in self.out_feeders],
            "fec_reset_done": self.core.reset_done,
        }

    def ring_outputs(self):
        valid, frame, mask = self.nodes[NODES - 1].frame
        return {
            "valid": valid,
            "frame": frame & mask if valid else None,
            "frame_mask": mask if valid else 0,
            "reset_done": self.ring.reset_done,
        }


def check_reset_start(entries, cycles, domain):
    if len(entries) < cycles:
        raise ValueError(f"{domain} stimulus shorter than the {cycles} reset cycles at the start")
    for cycle in range(cycles):
        if entries[cycle]["rst_n"]:
            raise ValueError(f"{domain} reset must be held low in cycle {cycle}")


def simulate(stimulus, reestimators=None):
    return run_top(stimulus, reestimators)[0]


def run_top(stimulus, reestimators=None):
    core_inputs = stimulus["core"]
    ring_inputs = stimulus["ring"]
    half = stimulus.get("core_half_ps", DEFAULT_CORE_HALF_PS)
    check_reset_start(core_inputs, CORE_RESET_CYCLES, "core")
    check_reset_start(ring_inputs, RING_RESET_CYCLES, "ring")
    core_period = 2 * half
    core_time = lambda i: CORE_FIRST_EDGE_PS + core_period * i
    ring_time = lambda j: RING_FIRST_EDGE_PS + RING_PERIOD_PS * j
    end_time = max(core_time(len(core_inputs) - 1), ring_time(len(ring_inputs) - 1))

    top = Top(reestimators)
    core_outputs = []
    ring_outputs = []
    core_edge = 0
    ring_edge = 0
    while True:
        core_at = core_time(core_edge)
        ring_at = ring_time(ring_edge)
        if min(core_at, ring_at) > end_time:
            break
        if core_at == ring_at:
            raise ValueError(f"core edge {core_edge} and ring edge {ring_edge} coincide at {core_at} ps")
        if core_at < ring_at:
            cycle = core_edge - 1
            if cycle < 0:
                entry = {"rst_n": 0, "valid": 0, "data": None}
            elif cycle < len(core_inputs):
                entry = core_inputs[cycle]
            else:
                entry = {"rst_n": core_inputs[-1]["rst_n"], "valid": 0, "data": None}
            top.core_edge(entry["rst_n"], entry.get("valid", 0), entry.get("data"), cycle, core_edge)
            if core_edge < len(core_inputs):
                if core_edge < CORE_UNKNOWN_CYCLES:
                    core_outputs.append({"fec_valid": None, "fec_data": [None] * LANES, "fec_reset_done": None})
                else:
                    core_outputs.append(top.core_outputs())
            core_edge += 1
        else:
            cycle = ring_edge - 1
            if cycle < 0:
                entry = {"rst_n": 0, "valid": 0, "frame": 0}
            elif cycle < len(ring_inputs):
                entry = ring_inputs[cycle]
            else:
                entry = {"rst_n": ring_inputs[-1]["rst_n"], "valid": 0, "frame": 0}
            top.ring_edge(entry["rst_n"], entry.get("valid", 0), entry.get("frame", 0))
            if ring_edge < len(ring_inputs):
                if ring_edge < RING_UNKNOWN_CYCLES:
                    ring_outputs.append({"valid": None, "frame": None, "frame_mask": 0, "reset_done": None})
                else:
                    ring_outputs.append(top.ring_outputs())
            ring_edge += 1

    expected = {
        "core": core_outputs,
        "ring": ring_outputs,
        "words": [tuple(word) for word in top.words],
        "samples": top.samples,
    }
    return expected, top
