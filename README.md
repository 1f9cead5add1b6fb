# Rapakivi-RDOQ

Rapakivi-RDOQ (`rdoq`) is the joint Cb-Cr trellis quantizer of a VVC encoder.
For each chroma TU (4x4 to 32x32) it runs the four-state dependent-quantization
trellis for the three joint chroma modes side by side, summing each path's
exact squared error and rate in the trellis, rebuilds the best mode's path as a
decoder would, and streams east the levels and reconstructed Cb and Cr of the
mode with the lowest D + lambda*R. It is one flat ASAP7 macro at 1.1 GHz with
nine SRAM macros.
The design is described in `doc/spec.rst` and its ports in
`doc/interface.rst`.

![Placed layout of run place-3: cells coloured by unit (lanes red, orange and
olive, backtrace blue, rate table green, sequencer purple, east skid cyan),
other cells grey, SRAM macros dark grey](runs/place.png)

## Targets and measured results

The design is not signed off. No detailed route has finished yet, so timing
below is from placement, the clock tree or the global route, never from
extracted parasitics.

| target | limit | measured | run (commit) |
|---|---|---|---|
| TU interval, 32x32 back to back | at most 1,040 cycles | 1,026 | `bench-3` (39ad550) |
| latency, 32x32, last input to first output | at most 2,150 cycles | 1,088 | `bench-3` (39ad550) |
| latency constant per TU size | L(N) = N + L0 | L0 = 64 in every run | `bench-3` (39ad550) |
| bit-exact against the model | all runs | 11 of 11 runs | `bench-3` (39ad550) |
| coverage | 90% lines and branches | 99.2% lines, 98.4% branches | `bench-3` (39ad550) |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 13 of 20 (pending) | `bench-3` (39ad550) |
| setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 909 ps period | WNS -2.8 ps after placement, ideal clocks | `place-3` (39ad550, flow 8ab66a0) |
| cells | 48,000 planned, 96,000 ceiling, size bar 144,000 logic cells | 157,333 (148,460 logic cells) | `synth-3` (39ad550) |
| aspect ratio | 2.15 to 2.25 | 2.203 | `place-3` |
| starting utilization | 52% | 52.0% (58% placed) | `place-3` |
| SLVT share | at most 35% | 0% after placement | `place-3` |
| setup and hold after the clock tree, placement parasitics | 909 ps; hold at FF | setup -0.3 ps at SS, hold +10.0 ps SS and +0.9 ps FF | `cts-3` (39ad550) |
| clock skew of `clk` flops | small | 100.3 ps spread at SS, 68.2 ps at FF | `cts-3` (39ad550) |
| global route | no overflow, signals on M2 to M7 | 0 overflow, 24.3% usage, 1.27 m | `route-2` (39ad550) |
| setup and hold at global route | 909 ps; hold at FF | setup -2.1 ps at SS, hold +6.7 ps SS and -11.3 ps FF | `route-2` (39ad550) |
| detailed route | no violation | 55,748 router markers after the first iteration (61% on M2), not finished | `route-3` (39ad550, flow fe61780) |
| DRC, LVS, IR drop, power, extracted timing | as in `signoff/rdoq.limits.toml` | not run (no routed database yet) | |

## Status

RTL freeze: the RTL of commit 39ad550 is frozen. Its last change, which takes
each mode's distortion from the trellis and drops the measure pass, came from
the size check and from the detailed router's memory on this machine
(`runs/route-1.rst`, `runs/place-3.rst`). Any later RTL change needs a reason
from a report, a review or a failing test.

Closed: the specification and interface, the reference model and its cases,
the full RTL at three lanes, the self-checking testbench (bit-exact, with the
throughput and latency goals met), coverage, the four-state and scan-shift
scripts, constraints for both modes, and the flow through placement.

Open:

- Cell count. The synthesized netlist is about three times the planned size,
  and 3% over the size check's bar of 144,000 logic cells
  (`signoff/pending`). The causes are in `runs/place-3.rst`.
- Mutants. The control draw catches 13 of 20 against 14. The seven
  survivors change no port as far as the RTL was read, but the command's
  proof does not finish on this design (`doc/verification.rst`,
  `signoff/pending`). A run of the mutants check alone at 606b534 gave the
  same 13 of 20, with no survivor proved equivalent.
- Detailed routing, GDS, hand-off views and a whole sign-off run. The
  clock tree and global route of the current RTL are done and repeat exactly
  (`runs/route-3.rst`). The first iteration of the detailed router takes
  83 minutes and 48 GB, the whole memory of the machine with swap, and
  leaves 55,748 markers, 61% of them on M2, where every pin via lands. The
  next route moves global-route demand off M2, runs the first iteration in
  the route stage, and leaves the repair iterations to the ECO stage, which
  now routes incrementally but has not yet run on this design.
- The placer does not keep the units in the plan's bands (see the picture);
  no regions constrain them.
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
