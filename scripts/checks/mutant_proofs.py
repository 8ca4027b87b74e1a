#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FOLDERS = ("rtl/common", "rtl/tile", "rtl/top")
RTL = sorted(path for folder in FOLDERS for path in (ROOT / folder).glob("*_pkg.sv")) + sorted(
    path for folder in FOLDERS for path in (ROOT / folder).glob("*.sv") if not path.name.endswith("_pkg.sv"))
PROOFS = ROOT / "tests/proofs"
CELL_MODEL = PROOFS / "clock_gate_cell.sv"
STATE_CELLS = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$ff")


class ProofError(Exception):
    pass


def descendants(pid):
    children = {}
    for stat in Path("/proc").glob("[0-9]*/stat"):
        try:
            fields = stat.read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(stat.parent.name))
    found = []
    pending = [pid]
    while pending:
        for child in children.get(pending.pop(), []):
            found.append(child)
            pending.append(child)
    return found


def run(command, folder, log, timeout):
    with open(log, "w") as stream:
        process = subprocess.Popen(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # the tool starts its solvers in sessions of their own, so each is ended by its id
            for pid in [process.pid] + descendants(process.pid):
                try:
                    os.kill(pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass
            process.wait()
            return None


def mutate(case):
    source = ROOT / case["file"]
    lines = source.read_text().splitlines(keepends=True)
    head = "".join(lines[:case["line"] - 1])
    tail = "".join(lines[case["line"] - 1:])
    if not tail.startswith(case["from"]):
        raise ProofError(f"{case['file']}:{case['line']} does not begin with the text to replace")
    return head + case["to"] + tail[len(case["from"]):]


def copy_sources(case, folder):
    # the original sources as they are; the mutant's as renamed copies, one of them changed
    scope_file = PROOFS / f"{case['scope']}_scope.sv"
    sources = RTL + [scope_file]
    names = set()
    for path in sources:
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", path.read_text(), re.M))
    rename = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    original = folder / "original"
    mutant = folder / "mutant"
    for side in (original, mutant):
        side.mkdir(parents=True)
    read_order = []
    for path in sources:
        text = path.read_text()
        shutil.copy(path, original / path.name)
        if path == ROOT / case["file"]:
            text = mutate(case)
        (mutant / path.name).write_text(rename.sub(r"\1_mutant", text))
        read_order.append(path.name)
    shutil.copy(CELL_MODEL, folder / CELL_MODEL.name)
    module = re.search(r"^\s*module\s+(\w+)", scope_file.read_text(), re.M).group(1)
    return module, read_order


def scope_netlist(folder, module, read_order, timeout):
    files = " ".join(f"original/{name}" for name in read_order) + f" {CELL_MODEL.name}"
    script = f"read_slang -j 1 {files} --top {module}; hierarchy -top {module}; proc; flatten; opt_clean; write_json scope.json"
    if run(["yosys", "-q", "-l", "scope.log", "-p", script], folder, folder / "scope.out", timeout) != 0:
        raise ProofError("the scope does not elaborate, see scope.log")
    design = json.loads((folder / "scope.json").read_text())["modules"][module]
    ports = [(name, port["direction"], len(port["bits"])) for name, port in design["ports"].items()]

    # One entry per register, under its deepest name, with every wire that carries exactly its bits. A register
    # kept in part of a wider wire, such as one element of an array, is held by the whole of the narrowest such wire.
    wires = {name: net["bits"] for name, net in design["netnames"].items() if not net.get("hide_name")}
    state = {}
    for cell in design["cells"].values():
        if cell["type"] in STATE_CELLS:
            bits = cell["connections"]["Q"]
            held = bits
            names = [name for name, carried in wires.items() if carried == bits]
            if not names:
                wider = [carried for carried in wires.values() if set(bits) <= set(carried)]
                if not wider:
                    raise ProofError(f"a register of {len(bits)} bits has no wire in the scope")
                held = min(wider, key=len)
                names = [name for name, carried in wires.items() if carried == held]
            names.sort(key=lambda name: (-name.count("."), name))
            state[names[0]] = names
    return ports, state, wires


def reference(side, name):
    # generate blocks and packed arrays keep their brackets in a hierarchical name
    return f"{side}." + ".".join(part if re.fullmatch(r"\w+(\[\d+\])*", part) else f"\\{part} " for part in name.split("."))


def related(case, state):
    # A name with * stands for every register that it matches, and {original} and {mutant} in its relation for
    # that register of each copy. The first name that matches a register gives its relation.
    relations = {}
    for name, relation in case.get("relations", {}).items():
        pattern = re.compile(re.escape(name).replace(r"\*", ".*"))
        owner = [register for register, names in state.items() if any(pattern.fullmatch(held) for held in names)]
        if not owner:
            raise ProofError(f"the relation of {name} names no register of the scope")
        for register in owner:
            text = relation.replace("{original}", reference("original", register))
            relations.setdefault(register, text.replace("{mutant}", reference("mutant", register)))
    return relations


def write_miter(case, folder, module, ports, state):
    relations = related(case, state)
    inputs = [(name, width) for name, direction, width in ports if direction == "input"]
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    clock = case.get("clock", "core_clk")
    reset = case.get("reset", "reset")
    if (clock, 1) not in inputs or (reset, 1) not in inputs:
        raise ProofError(f"the scope needs the ports {clock} and {reset}")
    lines = ["module mutant_proof ("]
    lines += [f"  input logic [{width - 1}:0] {name}," for name, width in inputs[:-1]]
    lines += [f"  input logic [{inputs[-1][1] - 1}:0] {inputs[-1][0]}", ");", ""]
    for side in ("original", "mutant"):
        lines += [f"  logic [{width - 1}:0] {side}_{name};" for name, width in outputs]
    lines += ["", "  logic started = 1'b0;", "", f"  always_ff @(posedge {clock}) begin", "    started <= 1'b1;", "  end", ""]
    for side, instance in (("original", module), ("mutant", f"{module}_mutant")):
        connections = [f"    .{name} ({name})" for name, _ in inputs] + [f"    .{name} ({side}_{name})" for name, _ in outputs]
        lines += [f"  {instance} {side} (", ",\n".join(connections), "  );", ""]

    # both copies start from one state, with the reset asserted at the first clock edge
    lines += ["  always_comb begin", "    if (!started) begin", f"      assume ({reset});"]
    lines += [f"      assume ({reference('original', name)} == {reference('mutant', name)});" for name in state]
    lines += ["    end", "  end", ""]
    lines += ["  always_comb begin"]
    lines += [f"    output_{name}: assert (original_{name} == mutant_{name});" for name, _ in outputs]
    lines += ["  end", ""]

    # strengthening for induction, from the first clock edge on: state alike, except where the case states a weaker
    # relation, and the case's own invariants
    lines += ["`ifdef STRENGTHEN", "  always_comb begin", "    if (started) begin"]
    for name in state:
        relation = relations.get(name, f"{reference('original', name)} == {reference('mutant', name)}")
        label = re.sub(r"\W+", "_", name)
        lines += [f"      state_{label}: assert ({relation});"]
    for number, invariant in enumerate(case.get("invariants", [])):
        lines += [f"      invariant_{number}: assert ({invariant});"]
    lines += ["    end", "  end", "`endif", "", "endmodule", ""]
    (folder / "miter.sv").write_text("\n".join(lines))


def merge_registers(folder, wires, kept_bits, cuts):
    # Each register of the mutant that no relation names is read as its twin in the original, and its own next
    # value is checked against the twin's, so that logic common to both copies is shared. The copies then agree
    # at every step by induction over time, from the equal first state onwards.
    text = (folder / "miter.il").read_text()
    widths = dict((name, int(width)) for width, name in re.findall(r"^\s*wire width (\d+) .*?\\(\S+)$", text, re.M))
    widths.update((name, 1) for name in re.findall(r"^\s*wire (?:(?:input|output) \d+ )?\\(\S+)$", text, re.M))
    # a cut wire of the mutant is likewise read as the original's, and its own value is checked in every step
    for name in cuts:
        token = re.compile(re.escape(f"\\mutant.{name}") + r"(?=\s|$)")
        driver = re.compile(r"^\s*connect \\Y " + token.pattern + "$")
        lines = text.splitlines()
        found = [line for line in lines if token.search(line)]
        if sum(1 for line in found if driver.match(line)) != 1 or not all(
                re.match(r"    connect \\\w+ |  wire ", line) for line in found):
            raise ProofError(f"the cut {name} is not a wire driven by one cell of the mutant")
        for index, line in enumerate(lines):
            if driver.match(line):
                lines[index] = token.sub(lambda match: f"\\shadow.{name}", line)
            elif line.startswith("    connect ") and token.search(line):
                lines[index] = token.sub(lambda match: f"\\original.{name}", line)
        text = "\n".join(lines) + "\n"
    lines = text.splitlines()
    output = []
    shadows = set()
    checks = []
    cell_type = None
    for line in lines:
        match = re.match(r"\s*cell (\S+) ", line)
        if match:
            cell_type = match.group(1)
        match = re.match(r"(\s*connect \\Q )\\mutant\.(\S+)( \[[\d:]+\])?$", line)
        if cell_type in STATE_CELLS and match and match.group(2) in wires:
            name = match.group(2)
            part = match.group(3) or ""
            bits = wires[name]
            if part:
                bounds = [int(bound) for bound in part.strip(" []").split(":")]
                bits = bits[bounds[-1]:bounds[0] + 1]
            if kept_bits.intersection(bits):
                cell_type = None
        if cell_type in STATE_CELLS and match and match.group(2) in wires:
            shadows.add(name)
            checks.append((name, part))
            line = f"{match.group(1)}\\shadow.{name}{part}"
        if line.strip() == "end" and cell_type:
            cell_type = None
        output.append(line)
    shadows.update(cuts)
    checks += [(name, None) for name in cuts]
    if not checks:
        raise ProofError("no register of the mutant was found to merge")
    declared = [f"  wire width {widths['mutant.' + name]} \\shadow.{name}" for name in sorted(shadows)]
    added = []
    for number, (name, part) in enumerate(checks):
        width = widths['mutant.' + name]
        cut = part is None
        part = part or ""
        if part:
            high, low = (int(bound) for bound in part.strip(" []").split(":")) if ":" in part else (int(part.strip(" []")),) * 2
            width = high - low + 1
        label = re.sub(r"\W+", "_", name + part).strip("_")
        added += [] if cut else [f"  connect \\mutant.{name}{part} \\original.{name}{part}"]
        added += [f"  wire $merge_equal_{number}", f"  wire $merge_first_{number}",
                  f"  cell $eq $merge_compare_{number}", "    parameter \\A_SIGNED 0", f"    parameter \\A_WIDTH {width}",
                  "    parameter \\B_SIGNED 0", f"    parameter \\B_WIDTH {width}", "    parameter \\Y_WIDTH 1",
                  f"    connect \\A \\shadow.{name}{part}", f"    connect \\B \\original.{name}{part}",
                  f"    connect \\Y $merge_equal_{number}", "  end",
                  f"  cell $assert \\merge_{label}", f"    connect \\A $merge_equal_{number}", "    connect \\EN 1'1", "  end"]
        if not cut:
            added += [f"  cell $logic_not $merge_start_{number}", "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
                      "    parameter \\Y_WIDTH 1", "    connect \\A \\started", f"    connect \\Y $merge_first_{number}", "  end",
                      f"  cell $assume \\merge_start_{label}", f"    connect \\A $merge_equal_{number}",
                      f"    connect \\EN $merge_first_{number}", "  end"]
    last = max(index for index, line in enumerate(output) if line.strip() == "end")
    output[last:last] = added
    first = next(index for index, line in enumerate(output) if line.startswith("module ")) + 1
    output[first:first] = declared
    (folder / "reduced.il").write_text("\n".join(output) + "\n")
    return len(checks)


def design_script(read_order, strengthen):
    files = [f"original/{path}" for path in read_order] + [f"mutant/{path}" for path in read_order]
    files += [CELL_MODEL.name, "miter.sv"]
    define = " -D STRENGTHEN" if strengthen else ""

    # The clock gates become clock enables equal to the latched enable, exact for a gate that latches while the
    # clock is low, and no latch may be left behind.
    script = f"""read_slang -j 1{define} {' '.join(files)} --top mutant_proof
prep -flatten -top mutant_proof
formalff -declockgate
opt_clean -purge
select -assert-none t:$dlatch
"""
    return files, script


def sby_file(folder, name, mode, depth, engine, files, script):
    text = f"[options]\nmode {mode}\ndepth {depth}\n\n[engines]\n{engine}\n\n[script]\n{script}\n[files]\n"
    text += "".join(f"{path} {folder / path}\n" for path in files)
    (folder / f"{name}.sby").write_text(text)


def failed_asserts(workdir):
    log = workdir / "logfile.txt"
    text = log.read_text() if log.exists() else ""
    return sorted(set(re.findall(r"failed assertion mutant_proof\.(\S+)", text)))


def prove(case_path, build, timeout):
    case = tomllib.loads(case_path.read_text())
    identity = case["id"]
    folder = build / identity
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    start = time.monotonic()

    # every step shares the case's one time limit
    def remaining():
        return max(1, timeout - (time.monotonic() - start))

    try:
        module, read_order = copy_sources(case, folder)
        ports, state, wires = scope_netlist(folder, module, read_order, remaining())
        write_miter(case, folder, module, ports, state)

        files, script = design_script(read_order, True)
        (folder / "miter.ys").write_text(script + "write_rtlil miter.il\n")
        if run(["yosys", "-q", "-l", "miter.log", "miter.ys"], folder, folder / "miter.out", remaining()) != 0:
            raise ProofError(f"the miter does not build, see {folder}/miter.log")
        kept_bits = set()
        for register in related(case, state):
            kept_bits.update(wires[register])
        merge_registers(folder, wires, kept_bits, case.get("cuts", []))

        depth = case.get("depth", 1)
        method = f"k-induction, depth {depth}"
        sby_file(folder, "proof", "prove", depth, "smtbmc z3", ["reduced.il"], "read_rtlil reduced.il\nprep -top mutant_proof\n")
        status = run(["sby", "-f", "-j", "1", "proof.sby"], folder, folder / "proof.out", remaining())
        elapsed = time.monotonic() - start
        if status is None:
            return identity, "timeout", f"proof {identity}: timed out after {elapsed:.0f} s ({method})"
        result = (folder / "proof/status").read_text().split()[0] if (folder / "proof/status").exists() else "ERROR"
        if status == 0 and result == "PASS":
            return identity, "equal", f"proof {identity}: equal after reset ({method}, {elapsed:.0f} s)"
        if result == "ERROR":
            return identity, "error", f"proof {identity}: cannot run, see {folder}/proof/logfile.txt"
        failed = ", ".join(failed_asserts(folder / "proof")) or result.lower()

        # a failed proof may rest on a relation that is too strong, so only a trace at the outputs counts as a difference
        search = case.get("search_depth", 8)
        files, script = design_script(read_order, False)
        sby_file(folder, "outputs", "bmc", search, "abc bmc3", files, script + "techmap\nsetundef -zero\n")
        status = run(["sby", "-f", "-j", "1", "outputs.sby"], folder, folder / "outputs.out", remaining())
        elapsed = time.monotonic() - start
        result = (folder / "outputs/status").read_text().split()[0] if (folder / "outputs/status").exists() else "ERROR"
        if status is not None and result == "FAIL":
            log = (folder / "outputs/logfile.txt").read_text()
            steps = re.findall(r"Checking assertions in step (\d+)", log)
            names = sorted(set(re.findall(r"Assert failed in mutant_proof: output_(\w+)", log)))
            where = f"{', '.join(names) or 'an output'} in cycle {steps[-1] if steps else '?'}"
            trace = folder / "outputs/engine_0/trace.vcd"
            return identity, "differs", f"proof {identity}: differs after reset at {where} (bmc, {elapsed:.0f} s, trace {trace})"
        searched = "timed out" if status is None else f"no difference in {search} cycles" if result == "PASS" else "did not run"
        return identity, "undecided", (f"proof {identity}: not proven ({method} fails at {failed}; output search {searched}; "
                                       f"{elapsed:.0f} s, see {folder}/proof/logfile.txt)")
    except ProofError as error:
        return identity, "error", f"proof {identity}: cannot run: {error}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("cases", type=Path, nargs="+")
    arguments = parser.parse_args()
    arguments.build.mkdir(parents=True, exist_ok=True)
    build = arguments.build.resolve()

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda path: prove(path.resolve(), build, arguments.timeout), arguments.cases))
    # each case passes only with the outcome that it expects; a time-out or an open proof never does
    failed = 0
    for path, (_, outcome, line) in zip(arguments.cases, results):
        print(line)
        failed += outcome != tomllib.loads(path.read_text())["expect"]
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
