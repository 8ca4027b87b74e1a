#!/usr/bin/env python3
import argparse
import concurrent.futures
import importlib.util
import math
import os
import random
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

LANES = 8
SYMBOLS = 48
AMPLITUDE = (-3, -1, 1, 3)

CORE_FIRST_PS = 1000
RING_FIRST_PS = 3333
RING_PERIOD_PS = 10000
RING_HALF_PS = 5000

# core reset port to fec_reset_done: two synchronizer stages, 48 counts, one register
CORE_RELEASE_CYCLES = 52

ADDRESS = {
    "TAP": 0x000,
    "THRESH0": 0x001,
    "THRESH1": 0x002,
    "THRESH2": 0x003,
    "TARGET0": 0x004,
    "TARGET1": 0x005,
    "TARGET2": 0x006,
    "TARGET3": 0x007,
    "SHIFT": 0x008,
    "THETA": 0x009,
    "ERRSHIFT": 0x00A,
    "CMD": 0x010,
    "DATA": 0x011,
    "RESULT": 0x012,
    "STATUS": 0x013,
}

COMMAND = {
    "none": 0,
    "apply": 1,
    "hist_read": 2,
    "hist_clear": 3,
    "hist_preload": 4,
    "flag_read": 5,
    "flag_preload": 6,
}

# ring cycles from a command frame until its node is idle again, with margin
COMMAND_RING_CYCLES = 10

OP_READ = 0
OP_WRITE = 1

RESET_CONFIG = {
    "tap": 6,
    "thresh": (-32, 0, 32),
    "target": (-48, -16, 16, 48),
    "shift": (4, 4, 4, 4),
    "theta": 6,
    "errshift": 1,
}


def make_config(**fields):
    config = dict(RESET_CONFIG)
    for name, value in fields.items():
        if name not in config:
            raise KeyError(f"unknown configuration field {name}")
        config[name] = tuple(value) if isinstance(value, (list, tuple)) else value
    return config


def config_registers(config):
    registers = {
        ADDRESS["TAP"]: config["tap"] & 0x3F,
        ADDRESS["SHIFT"]: sum((s & 7) << (3 * j) for j, s in enumerate(config["shift"])),
        ADDRESS["THETA"]: config["theta"] & 0x1F,
        ADDRESS["ERRSHIFT"]: config["errshift"] & 7,
    }
    for j, t in enumerate(config["thresh"]):
        registers[ADDRESS["THRESH0"] + j] = t & 0x7F
    for j, v in enumerate(config["target"]):
        registers[ADDRESS["TARGET0"] + j] = v & 0x7F
    return registers


def make_frame(op, node, addr, data):
    return ((op & 3) << 46) | ((node & 15) << 42) | ((addr & 0x3FF) << 32) | (data & 0xFFFFFFFF)


def level_of(y, config):
    t0, t1, t2 = config["thresh"]
    return int(y >= t0) + int(y >= t1) + int(y >= t2)


def margin_of(y, config):
    t = config["thresh"]
    d = [abs(y - tj) for tj in t]
    level = level_of(y, config)
    if level == 0:
        m = d[0]
    elif level == 1:
        m = min(d[0], d[1])
    elif level == 2:
        m = min(d[1], d[2])
    else:
        m = d[2]
    return min(m, 31)


class Run:
    def __init__(self, name, core_cycles, seed, half_ps):
        self.name = name
        self.half_ps = half_ps
        self.period_ps = 2 * half_ps
        self.rng = random.Random(seed)
        self.n_core = core_cycles
        core_end_ps = CORE_FIRST_PS + self.period_ps * core_cycles
        self.n_ring = (core_end_ps - RING_FIRST_PS - RING_HALF_PS) // RING_PERIOD_PS + 1
        self.core_rst = [1] * self.n_core
        self.valid = [0] * self.n_core
        self.data = [[None] * LANES for _ in range(self.n_core)]
        self.ring_rst = [1] * self.n_ring
        self.frames = {}
        self.idle_junk = {}
        self.hold_idle_data = False
        self.shadow = [config_registers(RESET_CONFIG) for _ in range(LANES)]
        self.shadow_config = [dict(RESET_CONFIG) for _ in range(LANES)]
        self.config_changes = [[(0, dict(RESET_CONFIG))] for _ in range(LANES)]
        self.node_free = [0] * LANES
        self.refusals = [0] * LANES
        self.figures = 0
        self.window_start = 0
        self.window_length = 0
        self.power_from = 0
        self.power_to = 0
        self.expect_notes = []

    def config(self, **fields):
        return make_config(**fields)

    def level(self, y, config):
        return level_of(y, config)

    def margin(self, y, config):
        return margin_of(y, config)

    # time conversion

    def core_edge_ps(self, i):
        return CORE_FIRST_PS + self.period_ps * i

    def ring_edge_ps(self, j):
        return RING_FIRST_PS + RING_PERIOD_PS * j

    def first_core_edge_after(self, t):
        return (t - CORE_FIRST_PS) // self.period_ps + 1

    def first_ring_edge_after(self, t):
        return (t - RING_FIRST_PS) // RING_PERIOD_PS + 1

    def ring_cycle_after_core(self, i):
        return self.first_ring_edge_after(self.core_edge_ps(i))

    def core_cycle_after_ring(self, j):
        return self.first_core_edge_after(self.ring_edge_ps(j))

    # resets

    def core_reset(self, first, last):
        for i in range(first, last + 1):
            self.core_rst[i] = 0
        release = last + CORE_RELEASE_CYCLES
        for lane in range(LANES):
            self.config_changes[lane].append((first, dict(RESET_CONFIG)))
        return release

    def ring_reset(self, first, last):
        for j in range(first, last + 1):
            self.ring_rst[j] = 0
        for lane in range(LANES):
            self.shadow[lane] = config_registers(RESET_CONFIG)
            self.shadow_config[lane] = dict(RESET_CONFIG)
            self.refusals[lane] = 0
        return last + 1

    def power_on(self):
        release = self.core_reset(0, 47)
        self.ring_reset(0, 4)
        self.ring_ready = self.ring_cycle_after_core(release) + 2
        return release

    # core traffic

    def put(self, lane, cycle, samples):
        if len(samples) != SYMBOLS:
            raise ValueError("a word holds 48 samples")
        for x in samples:
            if not -64 <= x <= 63:
                raise ValueError(f"sample {x} out of range")
        if self.valid[cycle] >> lane & 1:
            raise ValueError(f"lane {lane} cycle {cycle} already holds a word")
        self.valid[cycle] |= 1 << lane
        self.data[cycle][lane] = list(samples)

    def config_at(self, lane, cycle):
        current = self.config_changes[lane][0][1]
        for start, config in sorted(self.config_changes[lane], key=lambda item: item[0]):
            if start <= cycle:
                current = config
        return current

    def word_from_ys(self, ys, config, prev_level, exact=()):
        xs = []
        level = prev_level
        for n, y in enumerate(ys):
            feedback = config["tap"] * AMPLITUDE[level]
            x = y + feedback
            if not -64 <= x <= 63:
                if n in exact:
                    raise ValueError(f"symbol {n} at y={y} after level {level} needs sample {x}")
                x = max(-64, min(63, x))
            xs.append(x)
            level = level_of(x - feedback, config)
        return xs, level

    def clean_ys(self, levels, config, jitter=0):
        ys = []
        for level in levels:
            y = config["target"][level]
            if jitter:
                y += self.rng.randint(-jitter, jitter)
            ys.append(y)
        return ys

    def low_margin_y(self, config, theta=None):
        if theta is None:
            theta = config["theta"]
        if theta == 0:
            raise ValueError("no sample is low-margin at theta 0")
        threshold = self.rng.choice(config["thresh"])
        return threshold + self.rng.randint(-(theta - 1), theta - 1)

    def noisy_word(self, config, prev_true, sigma):
        xs = []
        level = prev_true
        for _ in range(SYMBOLS):
            new_level = self.rng.randrange(4)
            x = config["target"][new_level] + config["tap"] * AMPLITUDE[level] + self.rng.gauss(0.0, sigma)
            xs.append(max(-64, min(63, int(round(x)))))
            level = new_level
        return xs, level

    def traffic(self, lanes, first, last, sigma, every=1):
        for lane in lanes:
            previous = self.rng.randrange(4)
            for cycle in range(first, last + 1, every):
                samples, previous = self.noisy_word(self.config_at(lane, cycle), previous, sigma)
                self.put(lane, cycle, samples)

    # ring traffic

    def frame(self, r, op, node, addr, data=0, refused=False):
        if r in self.frames:
            raise ValueError(f"ring cycle {r} already holds a frame")
        if not 0 <= r < self.n_ring:
            raise ValueError(f"ring cycle {r} outside the run")
        self.frames[r] = make_frame(op, node, addr, data)
        if op == OP_WRITE and node < LANES and addr in self.shadow[node] and not refused:
            self.shadow[node][addr] = data
        if op == OP_WRITE and node < LANES:
            if refused:
                self.refusals[node] = min(self.refusals[node] + 1, 255)
            elif addr == ADDRESS["STATUS"]:
                self.refusals[node] = 0

    def next_free(self, r):
        while r in self.frames:
            r += 1
        return r

    def send(self, r, frames):
        cycles = []
        for frame in frames:
            r = self.next_free(r)
            self.frame(r, *frame)
            cycles.append(r)
            r += 1
        return cycles

    def write(self, r, node, name, data, refused=False):
        r = self.next_free(r)
        self.frame(r, OP_WRITE, node, ADDRESS[name], data, refused)
        return r

    def read(self, r, node, name):
        return self.send(r, [(OP_READ, node, ADDRESS[name], 0)])[0]

    def command(self, r, node, name, hist_addr=0):
        return self.write(r, node, "CMD", COMMAND[name] | (hist_addr & 0xFF) << 8)

    def command_edge(self, cycle, node):
        return cycle + 1 + node

    def issue(self, r, node, name, hist_addr=0, data=None, writes=()):
        r = max(r, self.node_free[node])
        for register, value in writes:
            r = self.write(r, node, register, value) + 1
        if data is not None:
            r = self.write(r, node, "DATA", data) + 1
        cycle = self.command(r, node, name, hist_addr)
        self.node_free[node] = cycle + COMMAND_RING_CYCLES
        return cycle

    def result(self, cycle, node):
        return self.read(cycle + COMMAND_RING_CYCLES, node, "RESULT")

    def poll(self, r, node, count, result=True):
        frames = [(OP_READ, node, ADDRESS["STATUS"], 0)] * count
        if result:
            frames.append((OP_READ, node, ADDRESS["RESULT"], 0))
        return self.send(r, frames)

    def set_shadow(self, r, node, config):
        frames = []
        for addr, value in sorted(config_registers(config).items()):
            if self.shadow[node].get(addr) != value:
                frames.append((OP_WRITE, node, addr, value))
        self.shadow_config[node] = dict(config)
        if not frames:
            return r
        return self.send(r, frames)[-1] + 1

    def apply(self, r, node, config):
        r = self.set_shadow(r, node, config)
        cycle = self.command(r, node, "apply")
        edge = cycle + 1 + node
        first = self.core_cycle_after_ring(edge) + 1
        self.config_changes[node].append((first, dict(config)))
        return cycle, first

    def apply_shadow(self, r, node):
        cycle = self.command(r, node, "apply")
        edge = cycle + 1 + node
        first = self.core_cycle_after_ring(edge) + 1
        self.config_changes[node].append((first, dict(self.shadow_config[node])))
        return cycle, first

    def junk_frame(self, r):
        self.idle_junk[r] = self.rng.getrandbits(48)

    # figures

    def workload_window(self, start, length):
        self.figures |= 1
        self.window_start = start
        self.window_length = length

    def power_window(self, first, last):
        self.figures |= 2
        self.power_from = first
        self.power_to = last

    def expect_reset_done(self, cycle):
        self.expect_notes.append(("core_reset_done", cycle))

    # output

    def stimulus(self):
        if self.frames and max(self.frames) + 9 > self.n_ring:
            raise ValueError(f"a frame in ring cycle {max(self.frames)} leaves the ring after the run ends")
        last_word = max((i for i in range(self.n_core) if self.valid[i]), default=0)
        if last_word + 16 > self.n_core:
            raise ValueError(f"the word of cycle {last_word} leaves after the run ends")
        core = []
        for i in range(self.n_core):
            core.append({"rst_n": self.core_rst[i], "valid": self.valid[i], "data": list(self.data[i])})
        ring = []
        for j in range(self.n_ring):
            if j in self.frames:
                ring.append({"rst_n": self.ring_rst[j], "valid": 1, "frame": self.frames[j]})
            else:
                ring.append({"rst_n": self.ring_rst[j], "valid": 0, "frame": self.idle_junk.get(j, 0)})
        return {"core": core, "ring": ring, "core_half_ps": self.half_ps}


def pack_samples(samples):
    value = 0
    for n, x in enumerate(samples):
        value |= (x & 0x7F) << (7 * n)
    return value


def pack_bytes(values):
    value = 0
    for n, b in enumerate(values):
        if not 0 <= b <= 255:
            raise ValueError(f"output byte {b} out of range")
        value |= b << (8 * n)
    return value


def write_core_inputs(path, run, stimulus):
    held = [0] * LANES
    junk = random.Random(run.name + "junk")
    with open(path, "w") as out:
        for i, entry in enumerate(stimulus["core"]):
            value = entry["rst_n"] << 2696 | entry["valid"] << 2688
            for lane in range(LANES):
                samples = entry["data"][lane]
                if samples is not None:
                    word = pack_samples(samples)
                    held[lane] = word
                elif run.hold_idle_data:
                    word = held[lane]
                else:
                    word = junk.getrandbits(336)
                value |= word << (336 * lane)
            out.write(f"{value:0675x}\n")


def write_core_expected(path, expected_core, n_core):
    compares = 0
    with open(path, "w") as out:
        for i in range(n_core):
            entry = expected_core[i] if i < len(expected_core) else None
            value = 0
            if entry is not None and i >= 4:
                valid = entry.get("fec_valid")
                if valid is not None:
                    value |= 1 << 3090 | (valid & 0xFF) << 3082
                    words = entry.get("fec_data") or [None] * LANES
                    for lane in range(LANES):
                        if valid >> lane & 1 and words[lane] is not None:
                            value |= 1 << (3072 + lane)
                            value |= pack_bytes(words[lane]) << (384 * lane)
                            compares += 1
                done = entry.get("fec_reset_done")
                if done is not None:
                    value |= 1 << 3081 | (done & 1) << 3080
            out.write(f"{value:0773x}\n")
    return compares


def write_ring_inputs(path, stimulus):
    with open(path, "w") as out:
        for entry in stimulus["ring"]:
            value = entry["rst_n"] << 49 | entry["valid"] << 48 | entry["frame"]
            out.write(f"{value:013x}\n")


def write_ring_expected(path, expected_ring, n_ring):
    compares = 0
    with open(path, "w") as out:
        for j in range(n_ring):
            entry = expected_ring[j] if j < len(expected_ring) else None
            value = 0
            if entry is not None and j >= 4:
                valid = entry.get("valid")
                if valid is not None:
                    value |= 1 << 99 | (valid & 1) << 98
                    frame = entry.get("frame")
                    if valid == 1 and frame is not None:
                        mask = entry.get("frame_mask", (1 << 48) - 1) & ((1 << 48) - 1)
                        value |= mask << 48 | (frame & mask)
                        compares += 1
                done = entry.get("reset_done")
                if done is not None:
                    value |= 1 << 97 | (done & 1) << 96
            out.write(f"{value:025x}\n")
    return compares


def describe_frame(frame):
    op = frame >> 46 & 3
    node = frame >> 42 & 15
    addr = frame >> 32 & 0x3FF
    data = frame & 0xFFFFFFFF
    names = {v: k for k, v in ADDRESS.items()}
    kind = {0: "read", 1: "write"}.get(op, f"op{op}")
    return f"{kind} node {node} {names.get(addr, hex(addr))} {data:#010x}"


def write_summary(path, run, stimulus, expected, compares):
    lines = [f"run {run.name}: {run.n_core} core cycles, {run.n_ring} ring cycles"]
    lines.append(f"compares: {compares[0]} lane words, {compares[1]} ring frames")
    words = expected.get("words") or []
    delivered = [(inp, out) for _, inp, out in words if out is not None]
    latencies = sorted({out - inp for inp, out in delivered})
    lines.append(f"words: {len(delivered)} delivered, {len(words) - len(delivered)} dropped, latencies {latencies}")
    done = [e.get("fec_reset_done") if e else None for e in expected["core"]]
    rises = [i for i in range(1, len(done)) if done[i] == 1 and done[i - 1] != 1]
    lines.append(f"fec_reset_done rises in cycles {rises}")
    for kind, cycle in run.expect_notes:
        if kind == "core_reset_done":
            state = done[cycle - 1:cycle + 1] if cycle >= 1 else None
            mark = "as planned" if state == [0, 1] else "NOT as planned"
            lines.append(f"note: fec_reset_done around cycle {cycle}: {state} {mark}")
    ring_done = [e.get("reset_done") if e else None for e in expected["ring"]]
    rises = [j for j in range(1, len(ring_done)) if ring_done[j] == 1 and ring_done[j - 1] != 1]
    lines.append(f"ring_out_reset_done rises in ring cycles {rises}")
    for j, entry in enumerate(expected["ring"]):
        if entry and entry.get("valid") == 1 and entry.get("frame") is not None:
            mask = entry.get("frame_mask", (1 << 48) - 1)
            unknown = "" if mask == (1 << 48) - 1 else f" mask {mask:#014x}"
            lines.append(f"ring out {j:4d}: {describe_frame(entry['frame'])}{unknown}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def load_case(name):
    spec = importlib.util.spec_from_file_location(f"case_{name}", os.path.join(CASES, name + ".py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def load_model(model_root):
    if model_root not in sys.path:
        sys.path.insert(0, model_root)
    module = importlib.import_module("model.dfe_model")
    return module


def generate(name, outdir, model_root, half_ps):
    started = time.time()
    case = load_case(name)
    own_period = getattr(case, "CORE_PERIOD_NS", None)
    if own_period is not None:
        own_half_ps = int(math.floor(own_period * 1000 / 2 + 0.5))
        if own_half_ps < half_ps:
            raise ValueError(f"a run's own core clock may only be slower than {2 * half_ps} ps")
        half_ps = own_half_ps
    run = Run(name, case.CORE_CYCLES, getattr(case, "SEED", 1), half_ps)
    if own_period is not None:
        run.figures |= 4
    case.build(run)
    stimulus = run.stimulus()
    model = load_model(model_root)
    expected, top = model.run_top(stimulus)
    counted = [node.refused for node in top.nodes]
    if counted != run.refusals:
        raise ValueError(f"the scenario plans {run.refusals} refused writes per node, the model counts {counted}")
    base = os.path.join(outdir, name)
    write_core_inputs(base + ".core_in.hex", run, stimulus)
    lane_compares = write_core_expected(base + ".core_exp.hex", expected["core"], run.n_core)
    write_ring_inputs(base + ".ring_in.hex", stimulus)
    ring_compares = write_ring_expected(base + ".ring_exp.hex", expected["ring"], run.n_ring)
    meta = [
        run.n_core,
        run.n_ring,
        run.half_ps,
        run.figures,
        run.window_start,
        run.window_length,
        run.power_from,
        run.power_to,
        lane_compares,
        ring_compares,
    ]
    with open(base + ".meta.hex", "w") as out:
        out.write("".join(f"{value:08x}\n" for value in meta))
    write_summary(base + ".summary.txt", run, stimulus, expected, (lane_compares, ring_compares))
    return f"{name}: {run.n_core} core cycles, {run.n_ring} ring cycles, {lane_compares} lane words and {ring_compares} ring frames compared ({time.time() - started:.1f} s)"


def main():
    parser = argparse.ArgumentParser(description="Build the testbench's stimulus and expected outputs.")
    parser.add_argument("outdir")
    parser.add_argument("runs", nargs="*", help="runs to build (default: every case)")
    parser.add_argument("--model-root", default=ROOT, help="folder that holds model/dfe_model.py")
    parser.add_argument("--period-ns", type=float, default=0.9035)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    half_ps = int(math.floor(args.period_ns * 1000 / 2 + 0.5))
    runs = args.runs or sorted(f[:-3] for f in os.listdir(CASES) if f.endswith(".py") and not f.startswith("_"))
    os.makedirs(args.outdir, exist_ok=True)
    failed = 0
    with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        futures = {pool.submit(generate, name, args.outdir, os.path.abspath(args.model_root), half_ps): name for name in runs}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                print(future.result(), flush=True)
            except Exception as error:
                failed += 1
                print(f"{name}: FAILED: {type(error).__name__}: {error}", flush=True)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
