#!/usr/bin/env python3
"""Four-state simulation of the whole rdoq RTL in Icarus Verilog."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
NAME = "four_state_sim"
COMPILE_TIMEOUT = 600
RUN_TIMEOUT = 900


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def need_tool(name):
    if shutil.which(name) is None:
        fail(f"{name} not found")


def run(command, timeout):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"time-out after {timeout} s: {' '.join(command[:2])}")


def kit_models(work):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
    models = []

    # Icarus rejects the kit's edge-sensitive path without a data source, so
    # the SRAM models are used without their specify blocks.
    for macro in ("fakeram_256x128", "fakeram_256x64"):
        source = platform / f"{macro}.v"
        if not source.is_file():
            fail(f"missing SRAM model {source}")
        text = source.read_text()
        stripped, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
        if count != 1:
            fail(f"{source}: expected one specify block, found {count}")
        copy = work / source.name
        copy.write_text(f"// {source} without its specify block, written by scripts/four_state_sim.py\n" + stripped)
        models.append(copy)

    # The kit ships RVT models only. An LVT clock gate model there wins over ours.
    gate = None
    for library in sorted((platform / "stdcell").glob("*.v")):
        if re.search(r"^\s*module\s+ICGx1_ASAP7_75t_L\b", library.read_text(errors="replace"), re.M):
            gate = library
    if gate is None:
        gate = REPO / "tests/four_state/icgx1_asap7_75t_l.v"
    models.insert(0, gate)
    return models


def first_small_tu(cases):
    """Header and data beats of the first 4x4 TU in the cases, as 129-bit words."""
    for path in sorted(cases.glob("*.beats.hex")):
        words = []
        for line in path.read_text().splitlines():
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if not re.fullmatch(r"[0-9a-fA-F]{39}", line):
                fail(f"{path}: unparsed line '{line[:50]}'")
            words.append(int(line, 16))
        for position, word in enumerate(words):
            header = (word >> 128) & 1
            tu = (word >> 132) & 0xFFFF
            if not header or tu == 0xFFFF or word & 0xF:
                continue
            data = words[position + 1:position + 5]
            if len(data) == 4 and all((beat >> 128) & 1 == 0 and (beat >> 132) & 0xFFFF == tu for beat in data):
                return path, [beat & ((1 << 129) - 1) for beat in [word] + data]
    fail(f"no 4x4 TU in {cases}")


def failing_files(root, files, models, bench):
    """Files that Icarus rejects, found by elaborating each module as the top."""
    modules = {}
    for source in files:
        for name in re.findall(r"^\s*module\s+(\w+)", (root / source).read_text(), re.M):
            modules[name] = source

    def elaborate(module):
        command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", module, "-o", os.devnull]
        return run(command + [str(path) for path in models] + [str(root / source) for source in files], COMPILE_TIMEOUT)

    found = {}
    with ThreadPoolExecutor(max_workers=4) as pool:
        for module, result in zip(modules, pool.map(elaborate, modules)):
            named = False
            for line in result.stderr.splitlines():
                match = re.match(r"(\S+?):(\d+): (error|syntax error|assert)", line)
                if match and not match.group(1).endswith(bench.name):
                    where = match.group(2) + (" (crash)" if match.group(3) == "assert" else "")
                    found.setdefault(match.group(1), set()).add(where)
                    named = True
            if result.returncode != 0 and not named:
                found.setdefault(str(root / modules[module]), set()).add(f"unknown (exit {result.returncode})")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=REPO, help="project root holding design.json and the RTL")
    parser.add_argument("--work", type=Path, default=REPO / "build/scripts/four_state")
    arguments = parser.parse_args()

    need_tool("iverilog")
    need_tool("vvp")
    root = arguments.root.resolve()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    design_file = root / "design.json"
    if not design_file.is_file():
        fail(f"missing {design_file}")
    design = json.loads(design_file.read_text())
    files = design["files"]
    for source in files:
        if not (root / source).is_file():
            fail(f"missing RTL file {source}")
    bench = REPO / "tests/four_state/four_state_tb.sv"
    models = kit_models(work)
    print(f"clock gate model: {models[0]}")

    case, beats = first_small_tu(REPO / "tests/cases")
    beats_file = work / "tu.hex"
    beats_file.write_text(f"// first 4x4 TU of {case.name}, written by scripts/four_state_sim.py\n"
                          + "".join(f"{beat:033x}\n" for beat in beats))
    print(f"traffic: first 4x4 TU of {case.relative_to(REPO)}")

    # Compile
    image = work / "four_state.vvp"
    include = [f"-I{root / folder}" for folder in design.get("inc") or []]
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "four_state_tb", "-o", str(image)] + include
    command += [str(path) for path in models] + [str(root / source) for source in files] + [str(bench)]
    result = run(command, COMPILE_TIMEOUT)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        found = failing_files(root, files, models, bench)
        if not found:
            fail(f"iverilog stopped (exit {result.returncode}) with no file named, see {work / 'compile.log'}")
        for path, lines in sorted(found.items()):
            where = ", ".join(sorted(lines, key=lambda text: int(re.match(r"\d*", text).group() or 0))[:8])
            print(f"does not compile in Icarus: {os.path.relpath(path, root)} (line {where})")
        fail(f"{len(found)} RTL files do not compile in Icarus, see {work / 'compile.log'}")

    # Simulate
    result = run(["vvp", "-n", str(image), f"+beats={beats_file}"], RUN_TIMEOUT)
    (work / "sim.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("UNKNOWN", "cycles checked", "BENCH")) or re.search(r"ERROR|FATAL|assert", line):
            print(line)
    if result.returncode != 0:
        fail(f"vvp exit {result.returncode}, see {work / 'sim.log'}")
    verdicts = [line for line in lines if line.startswith("BENCH")]
    errors = [line for line in lines if re.search(r"ERROR|FATAL|assert", line)]
    if verdicts != ["BENCH PASS"] or errors:
        fail(f"bench did not pass, see {work / 'sim.log'}")
    print(f"PASS {NAME}: no control output unknown after reset")


if __name__ == "__main__":
    main()
