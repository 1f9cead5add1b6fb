#!/usr/bin/env python3
"""Scan shift simulation of every chain of an rdoq netlist in Icarus Verilog."""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
NAME = "scan_shift_sim"
TIMEOUT = 1800
TOP = "rdoq"
EXTRA_CYCLES = 40
PROBE_CYCLES = 4


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def run(command, timeout, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"time-out after {timeout} s: {command[0]}")
    log.write_text(result.stdout + result.stderr)
    return result


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def read_netlist(path):
    """Ports of the top and {instance: cell} of its cells, from a flat netlist."""
    text = path.read_text()
    match = re.search(rf"^\s*module\s+{TOP}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path}: no module {TOP}")
    body = match.group(1)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for port in names.split(","):
            ports.append((direction, width or "", port.strip()))
    cells = {}
    for cell, instance in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if cell not in ("module", "input", "output", "wire", "assign"):
            cells[unescape(instance)] = cell
    if not ports or not cells:
        fail(f"{path}: no ports or no cells read")
    return ports, cells


def read_chains(path, cells):
    try:
        description = json.loads(path.read_text())
        chains = sorted(description["chains"], key=lambda chain: chain["index"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: unreadable chain description ({error})")
    if [chain["index"] for chain in chains] != list(range(17)):
        fail(f"{path}: chains {[chain['index'] for chain in chains]}, expected 0 to 16")
    seen = {}
    for chain in chains:
        index = chain["index"]
        if chain.get("scan_in") != f"scan_in[{index}]" or chain.get("scan_out") != f"scan_out[{index}]":
            fail(f"chain {index}: ports {chain.get('scan_in')} and {chain.get('scan_out')}")
        flops = chain.get("flops")
        if not flops or chain.get("length") != len(flops) or not isinstance(chain.get("out_inverts"), bool):
            fail(f"chain {index}: length {chain.get('length')} against {len(flops or [])} flops, or no out_inverts")
        for position, flop in enumerate(flops):
            instance = flop.get("instance")
            if not isinstance(flop.get("inverts"), bool) or not isinstance(instance, str):
                fail(f"chain {index} position {position}: unparsed entry {flop}")
            if instance not in cells:
                fail(f"chain {index} position {position}: {instance} is not in the netlist")
            if not cells[instance].startswith("SDF"):
                fail(f"chain {index} position {position}: {instance} is a {cells[instance]}, not a scan flop")
            if instance in seen:
                fail(f"{instance} stands in chains {seen[instance]} and {index}")
            seen[instance] = index
    loose = [instance for instance, cell in cells.items() if cell.startswith("SDF") and instance not in seen]
    if loose:
        fail(f"{len(loose)} scan flops are on no chain, e.g. {loose[0]}")
    return chains


def cell_models(cells, work, log):
    """Verilog models of the kit cells from Liberty, the clock gate and the SRAMs."""
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for vt in ("LVT", "SLVT", "RVT"):
            found = sorted((platform / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*"))
            if not found:
                fail(f"no {group} {vt} TT Liberty in {platform / 'lib/NLDM'}")
            libraries.append(found[0])

    script = work / "cells.ys"
    models = work / "cells.v"
    script.write_text("".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
                      + f"write_verilog -noattr {models}\n")
    if run(["yosys", "-q", "-s", str(script)], 600, log).returncode != 0 or not models.is_file():
        fail(f"yosys could not read the Liberty files, see {log}")
    defined = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))

    extra = []
    gate_model = (REPO / "tests/four_state/icgx1_asap7_75t_l.v").read_text()
    for cell in sorted(set(cells.values()) - defined):
        if cell.startswith("fakeram"):
            source = platform / f"verilog/{cell}.v"
            if not source.is_file():
                fail(f"no model for {cell}")
            # Icarus rejects the kit's edge-sensitive path without a data source.
            text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", source.read_text(), flags=re.S | re.M)
            extra.append(text)
        elif re.fullmatch(r"ICGx\w+_ASAP7_75t_[A-Z]+", cell):
            # Liberty's clock gates have no function that Yosys reads.
            extra.append(gate_model.replace("ICGx1_ASAP7_75t_L", cell))
        elif re.fullmatch(r"(TAPCELL|FILLER|DECAP)\w*", cell):
            extra.append(f"module {cell}();\nendmodule\n")
        else:
            fail(f"no model for cell {cell}")
    support = work / "support.v"
    support.write_text(f"// Models written by scripts/scan_shift_sim.py\n" + "\n".join(extra))
    return [models, support]


def write_bench(ports, chains, cycles, work, seed):
    randomizer = random.Random(seed)
    width = len(chains)

    pattern = [randomizer.getrandbits(width) for cycle in range(cycles)]

    expected = []
    mask = []
    parity = []
    for chain in chains:
        running = 0
        steps = []
        for flop in chain["flops"]:
            running ^= int(flop["inverts"])
            steps.append(running)
        parity.append(steps)
    for cycle in range(cycles):
        word = 0
        valid = 0
        for index, chain in enumerate(chains):
            length = chain["length"]
            if cycle - length + 1 >= 0:
                bit = (pattern[cycle - length + 1] >> index) & 1
                bit ^= parity[index][-1] ^ int(chain["out_inverts"])
                word |= bit << index
                valid |= 1 << index
        expected.append(word)
        mask.append(valid)
    for name, words in (("pattern", pattern), ("expected", expected), ("mask", mask)):
        (work / f"{name}.hex").write_text("".join(f"{word:05x}\n" for word in words))

    declarations = []
    connections = []
    for direction, bus, port in ports:
        kind = "reg" if direction == "input" else "wire"
        declarations.append(f"  {kind} {bus + ' ' if bus else ''}{port};")
        connections.append(f"    .{port}({port})")
    probes = []
    for index, chain in enumerate(chains):
        for position in range(1, chain["length"]):
            instance = reference(chain["flops"][position]["instance"])
            probes.append(f"    probe({index}, {position}, 1'b{parity[index][position]}, dut.{instance}.SI, cycle);")

    inputs = [port for direction, bus, port in ports if direction == "input"]
    setup = "\n".join(f"    {port} = 0;" for port in inputs if port not in ("scan_en", "test_mode", "rst_n", "ring_rst_n"))
    bench = f"""// Written by scripts/scan_shift_sim.py
`timescale 1ns/1ps
module scan_shift_tb;
{chr(10).join(declarations)}

  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  reg [{width - 1}:0] expected [0:{cycles - 1}];
  reg [{width - 1}:0] mask [0:{cycles - 1}];
  integer cycle;
  integer errors;
  integer chain;
  integer checked;
  integer chain_errors [0:{width - 1}];
  integer first_position [0:{width - 1}];

  {TOP} dut (
{("," + chr(10)).join(connections)}
  );

  task probe(input integer index, input integer position, input reg steps, input reg value, input integer now);
    reg want;
    begin
      want = pattern[now - position + 1][index] ^ steps;
      checked = checked + 1;
      if (value !== want) begin
        errors = errors + 1;
        chain_errors[index] = chain_errors[index] + 1;
        if (position < first_position[index])
          first_position[index] = position;
      end
    end
  endtask

  task probe_all(input integer cycle);
    begin
{chr(10).join(probes)}
    end
  endtask

  initial begin
    $readmemh("{work / 'pattern.hex'}", pattern);
    $readmemh("{work / 'expected.hex'}", expected);
    $readmemh("{work / 'mask.hex'}", mask);
    errors = 0;
    checked = 0;
    for (chain = 0; chain < {width}; chain = chain + 1) begin
      chain_errors[chain] = 0;
      first_position[chain] = 1 << 30;
    end
{setup}
    scan_en = 1;
    test_mode = 1;
    rst_n = 1;
    ring_rst_n = 1;
    clk = 0;
    ring_clk = 0;

    // Both clocks shift together, 100 MHz as in scan shift mode
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #5;
      clk = 1;
      ring_clk = 1;
      #5;
      clk = 0;
      ring_clk = 0;
      for (chain = 0; chain < {width}; chain = chain + 1) begin
        if (mask[cycle][chain]) begin
          checked = checked + 1;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            errors = errors + 1;
            chain_errors[chain] = chain_errors[chain] + 1;
          end
        end
      end
      if (cycle >= {cycles - PROBE_CYCLES})
        probe_all(cycle);
    end
    for (chain = 0; chain < {width}; chain = chain + 1)
      if (chain_errors[chain] != 0)
        $display("MISMATCH chain %0d: %0d bits, first flop position %0d", chain, chain_errors[chain], first_position[chain]);
    $display("checked %0d bits, %0d mismatches", checked, errors);
    if (errors == 0)
      $display("SHIFT PASS");
    else
      $display("SHIFT FAIL");
    $finish;
  end
endmodule
"""
    path = work / "scan_shift_tb.v"
    path.write_text(bench)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=REPO / "build/rdoq/final.v")
    parser.add_argument("--chains", type=Path, default=REPO / "build/rdoq/scan_chains.json")
    parser.add_argument("--work", type=Path, default=REPO / "build/scripts/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for path in (arguments.netlist, arguments.chains):
        if not path.is_file():
            fail(f"missing {path}")
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    ports, cells = read_netlist(arguments.netlist)
    chains = read_chains(arguments.chains, cells)
    lengths = [chain["length"] for chain in chains]
    print(f"netlist {arguments.netlist}: {len(cells)} cells, "
          f"{sum(lengths)} scan flops in 17 chains of {min(lengths)} to {max(lengths)}")

    models = cell_models(cells, work, work / "yosys.log")
    cycles = max(lengths) + EXTRA_CYCLES
    bench = write_bench(ports, chains, cycles, work, arguments.seed)

    image = work / "scan_shift.vvp"
    command = ["iverilog", "-g2005-sv", "-s", "scan_shift_tb", "-o", str(image)]
    command += [str(path) for path in models] + [str(arguments.netlist), str(bench)]
    result = run(command, TIMEOUT, work / "compile.log")
    if result.returncode != 0:
        for line in result.stderr.splitlines()[:10]:
            print(line)
        fail(f"iverilog exit {result.returncode}, see {work / 'compile.log'}")

    result = run(["vvp", "-n", str(image)], TIMEOUT, work / "sim.log")
    lines = result.stdout.splitlines()
    for line in lines:
        match = re.match(r"MISMATCH chain (\d+): .* position (\d+)", line)
        if match:
            flops = chains[int(match.group(1))]["flops"]
            position = int(match.group(2))
            line += f" ({flops[position]['instance']})" if position < len(flops) else " (scan_out only)"
        if line.startswith(("MISMATCH", "checked", "SHIFT")):
            print(line)
    if result.returncode != 0:
        fail(f"vvp exit {result.returncode}, see {work / 'sim.log'}")
    verdicts = [line for line in lines if line.startswith("SHIFT")]
    if verdicts != ["SHIFT PASS"]:
        fail(f"chains do not shift as described, see {work / 'sim.log'}")
    print(f"PASS {NAME}: {cycles} shift cycles, every chain arrives at its scan_out with the described inversions")


if __name__ == "__main__":
    main()
