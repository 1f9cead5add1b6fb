# Rapakivi-RDOQ

Rapakivi-RDOQ (`rdoq`) is the joint Cb-Cr trellis quantizer of a VVC encoder.
For each chroma TU (4x4 to 32x32) it runs the four-state dependent-quantization
trellis for the three joint chroma modes side by side, rebuilds each mode's
best path as a decoder would, measures its true squared error, and streams
the levels and reconstructed Cb and Cr of the mode with the lowest
D + lambda*R. It is one flat ASAP7 macro at 1.1 GHz with nine SRAM macros.

Layout picture: not yet (the flow reaches placement; see Status).

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| TU interval, 32x32 back to back | at most 1,040 cycles | not measured yet | |
| latency, 32x32, last input to first output | at most 2,150 cycles | not measured yet | |
| compute clock at SS 0.63 V 100 C, 5% OCV | 909 ps | not measured yet | |
| cells | about 48,000 planned, 96,000 ceiling | not measured yet | |
| aspect ratio | 2.15 to 2.25 | not measured yet | |
| starting utilization | 52% | not measured yet | |

## Status

Not signed off. What is closed and what is open is listed below and in
`signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, verification plan, design review |
| `model/` | Python reference model and the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated stimulus and expected output |
| `constraints/` | SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | project checks that the sign-off command does not make |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout and the ASAP7 kit with its OpenROAD platform.

## Test

    bash .ci/run
