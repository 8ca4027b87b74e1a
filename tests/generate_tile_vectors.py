#!/usr/bin/env python3
import argparse
import importlib.util
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "tile")
sys.path.insert(0, ROOT)

from model import dfe_model as model  # noqa: E402

SYMBOLS = 48
CONFIG_BITS = 75
UNKNOWN_CYCLES = 4


def pack_config(config):
    fields = [(config.tap, 6)]
    fields += [(value, 7) for value in config.thresh]
    fields += [(value, 7) for value in config.target]
    fields += [(value, 3) for value in config.shift]
    fields += [(config.theta, 5), (config.errshift, 3)]
    value = 0
    position = 0
    for field, width in fields:
        value |= (field & ((1 << width) - 1)) << position
        position += width
    return value


class TileRun:
    def __init__(self, name, cycles, seed):
        self.name = name
        self.cycles = cycles
        self.rng = random.Random(seed)
        self.rst_n = [1] * cycles
        self.valid = [0] * cycles
        self.samples = [None] * cycles
        self.load = [0] * cycles
        self.ports = [None] * cycles
        self.held = model.Config()

    def config(self, **fields):
        return model.Config(**fields)

    def random_config(self):
        tap = self.rng.randint(-10, 10)
        centre = self.rng.randint(-4, 4)
        spread = self.rng.randint(28, 34)
        thresh = (centre - spread, centre, centre + spread)
        target = tuple(centre + step * spread // 2 + self.rng.randint(-2, 2) for step in (-3, -1, 1, 3))
        shift = tuple(self.rng.randrange(8) for _ in range(4))
        return model.Config(tap=tap, thresh=thresh, target=target, shift=shift, theta=self.rng.randrange(32),
                            errshift=self.rng.randrange(8))

    def reset(self, first, last, config):
        # every copy loads the ports while the registered reset is high, so they hold a set from the first cycle
        for cycle in range(first, last + 1):
            self.rst_n[cycle] = 0
        for cycle in range(0 if first == 0 else first + 1, last + 2):
            self.ports[cycle] = config
            self.load[cycle] = 0
        self.held = config

    def put(self, cycle, samples):
        if self.valid[cycle]:
            raise ValueError(f"cycle {cycle} already holds a word")
        self.valid[cycle] = 1
        self.samples[cycle] = list(samples)

    def load_config(self, cycle, config):
        self.ports[cycle] = config
        self.load[cycle] = 1
        self.held = config

    def noisy_word(self, config, previous, sigma):
        samples = []
        level = previous
        for _ in range(SYMBOLS):
            new_level = self.rng.randrange(4)
            x = config.target[new_level] + config.tap * model.AMPLITUDE[level] + self.rng.gauss(0.0, sigma)
            samples.append(max(-64, min(63, int(round(x)))))
            level = new_level
        return samples, level

    def traffic(self, first, last, sigma, density=1.0, gaps=()):
        previous = 1
        for cycle in range(first, last + 1):
            if any(start <= cycle <= end for start, end in gaps):
                continue
            if not self.valid[cycle] and self.rng.random() < density:
                samples, previous = self.noisy_word(self.held, previous, sigma)
                self.put(cycle, samples)


def expected_outputs(run):
    lane = model.Lane()
    copy = model.Config()
    reset_q = 1
    outputs = [None] * (run.cycles + 1)
    for cycle in range(run.cycles):
        ports = run.ports[cycle]
        if reset_q or run.load[cycle]:
            if ports is None:
                raise ValueError(f"cycle {cycle} loads the configuration ports, which hold no set")
            copy = ports
        lane.step(run.valid[cycle], run.samples[cycle], copy, rst_n=run.rst_n[cycle], tag=cycle)
        reset_q = 0 if run.rst_n[cycle] else 1
        outputs[cycle + 1] = {
            "out_valid": lane.out_valid,
            "out_data": list(lane.out_data) if lane.out_valid else None,
            "stat_flags": lane.stat_flags if lane.out_valid else None,
            "hist_valid": lane.hist_valid,
            "hist_addr": lane.hist_addr if lane.hist_valid else None,
        }
    return outputs


def write_vectors(run, outdir, half_ps):
    junk = random.Random(run.name + "junk")
    base = os.path.join(outdir, run.name)
    with open(base + ".tile_in.hex", "w") as out:
        for cycle in range(run.cycles):
            if run.valid[cycle]:
                data = 0
                for n, x in enumerate(run.samples[cycle]):
                    data |= (x & 0x7F) << (7 * n)
            else:
                data = junk.getrandbits(336)
            ports = run.ports[cycle]
            fields = pack_config(ports) if ports is not None else junk.getrandbits(CONFIG_BITS)
            value = run.rst_n[cycle] << 413 | run.valid[cycle] << 412 | run.load[cycle] << 411 | fields << 336 | data
            out.write(f"{value:0104x}\n")
    compares = 0
    outputs = expected_outputs(run)
    with open(base + ".tile_exp.hex", "w") as out:
        for cycle in range(run.cycles):
            entry = outputs[cycle]
            value = 0
            if entry is not None and cycle >= UNKNOWN_CYCLES:
                value |= 1 << 400 | entry["out_valid"] << 399 | entry["hist_valid"] << 392
                if entry["out_valid"]:
                    compares += 1
                    value |= entry["stat_flags"] << 393
                    for n, byte in enumerate(entry["out_data"]):
                        value |= byte << (8 * n)
                if entry["hist_valid"]:
                    value |= entry["hist_addr"] << 384
            out.write(f"{value:0101x}\n")
    with open(base + ".meta.hex", "w") as out:
        out.write(f"{run.cycles:08x}\n{half_ps:08x}\n{compares:08x}\n")
    return compares


def load_case(name):
    spec = importlib.util.spec_from_file_location(f"tile_case_{name}", os.path.join(CASES, name + ".py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(description="Build the lane tile testbench's stimulus and expected outputs.")
    parser.add_argument("outdir")
    parser.add_argument("runs", nargs="*", help="runs to build (default: every tile case)")
    parser.add_argument("--period-ns", type=float, default=0.9035)
    arguments = parser.parse_args()
    half_ps = int(math.floor(arguments.period_ns * 1000 / 2 + 0.5))
    names = arguments.runs or sorted(f[:-3] for f in os.listdir(CASES) if f.endswith(".py"))
    os.makedirs(arguments.outdir, exist_ok=True)
    failed = 0
    for name in names:
        try:
            case = load_case(name)
            run = TileRun("tile_" + name, case.CYCLES, case.SEED)
            case.build(run)
            compares = write_vectors(run, arguments.outdir, half_ps)
            print(f"tile_{name}: {run.cycles} cycles, {compares} words compared", flush=True)
        except Exception as error:
            failed += 1
            print(f"tile_{name}: FAILED: {type(error).__name__}: {error}", flush=True)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
