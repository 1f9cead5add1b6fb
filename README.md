# Rapakivi-RDOQ

Rapakivi-RDOQ (`rdoq`) is the joint Cb-Cr trellis quantizer of a VVC encoder.
For each chroma TU (4x4 to 32x32) it runs the four-state dependent-quantization
trellis for the three joint chroma modes side by side, rebuilds each mode's
best path as a decoder would, measures its true squared error, and streams
east the levels and reconstructed Cb and Cr of the mode with the lowest
D + lambda*R. It is one flat ASAP7 macro at 1.1 GHz with nine SRAM macros.
The design is described in `doc/spec.rst` and its ports in
`doc/interface.rst`.

![Placed layout of run place-2: flops coloured by unit (lanes red, orange and
olive, backtrace blue, rate table green, sequencer purple, east skid cyan),
other cells grey, SRAM macros dark grey](runs/place.png)

## Targets and measured results

The design is not signed off. No routed layout exists yet, so timing below is
from placement with ideal clocks.

| target | limit | measured | run (commit) |
|---|---|---|---|
| TU interval, 32x32 back to back | at most 1,040 cycles | 1,026 | `bench-2` (f1cacac) |
| latency, 32x32, last input to first output | at most 2,150 cycles | 1,600 | `bench-2` (f1cacac) |
| latency constant per TU size | L(N) = 3N/2 + L0 | L0 = 64 in every run | `bench-2` (f1cacac) |
| bit-exact against the model | all runs | 10 of 10 runs | `bench-2` (f1cacac) |
| coverage, mutants | 90% lines and branches; 26/30 and 14/20 caught | 99.9% lines, 99.1% branches; 28/30 and 15/20 | `bench-2` (f1cacac) |
| setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 909 ps period | WNS -3.4 ps after placement, ideal clocks | `place-2` (6de5566) |
| cells | 48,000 planned, 96,000 ceiling | 187,890 (177,660 logic cells) | `synth-2` (ae64d66, flow dccd9e2) |
| aspect ratio | 2.15 to 2.25 | 2.202 | `place-2` (6de5566) |
| starting utilization | 52% | 52.0% (56% placed) | `place-2` (6de5566) |
| setup and hold after the clock tree, placement parasitics | 909 ps; hold at FF | setup -20.3 ps at SS, hold +10.7 ps SS and +7.2 ps FF | `cts-1` |
| clock skew of `clk` flops | small | 71.8 ps spread at SS, 41.6 ps at FF | `cts-1` |
| routing, DRC, LVS, IR drop, power, extracted timing | as in `signoff/rdoq.limits.toml` | not run | |

## Status

Closed: the specification and interface, the reference model and its cases,
the full RTL at three lanes, the self-checking testbench (bit-exact, with the
throughput and latency goals met), coverage and mutants, the four-state and
scan-shift scripts, constraints for both modes, and the flow through
placement.

Open:

- Cell count. The synthesized netlist is about four times the planned size
  and fails the size check (`signoff/pending`). The causes are in
  `runs/synth-1.rst`.
- Timing meets the period at placement within 3.4 ps, with ideal clocks
  (`runs/place-2.rst`). The placer does not keep the units in the plan's
  bands (see the picture); no regions constrain them yet.
- The clock tree is built (`runs/cts-1.rst`), but routing, GDS, hand-off
  views and a whole sign-off run have not been done. Detailed routing of
  about 206,000 cells needs an estimated 55 to 65 GB, more than the 48 GB of
  the machine this project runs on, so the cell count has to come down (or
  the lanes be hardened as blocks) before the design can be routed here.
- `NUM_LANES` = 2 is not built, because two lanes miss the locked throughput
  and latency limits.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, verification plan, design review |
| `model/` | Python reference model and the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated stimulus and expected output |
| `tests/unit/` | unit tests of the datapath against the model |
| `constraints/` | SDC per mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | project checks that the sign-off command does not make |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
ASAP7 kit with its OpenROAD platform under `$FLOW_HOME/platforms/asap7`.

## Test

    bash .ci/run

This runs `make ci`: the sign-off command's source checks (lock, design,
bench, coverage, mutants), the model and unit tests, the four-state
simulation, the flow through global placement, `signoff run --early` on the
placed database and the floorplan check.
