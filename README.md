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

![Routed layout of run route-4, the first router iteration with its
violations: signal wires on M4 (blue), M5 (orange), M6 (green) and M7
(purple) over the cells, SRAM macros dark grey](runs/route.png)

## Targets and measured results

The design is not signed off. The only GDS so far (`route-4`) is the first
iteration of the detailed router as it stands, with its violations. Timing
below is from that database's extracted parasitics unless a row says
otherwise. Figures of the sign-off command come from its groups, each run on
its own (`runs/route-4.rst`). Run `route-4` is the RTL of 39ad550 with the
flow of 2fe434d. The ECO stage's repair was tried on it (`runs/eco-1.rst`)
but its incremental router could not finish, so the router's iterations
moved into the route stage. Its run `route-5` stopped on a script fault after
the second iteration, which had brought the router's markers from 49,066
to 6,834 (`runs/route-5.rst`). Run `route-6`, the same stage ending after
that iteration, is recorded in `runs/README.rst` when it ends.

| target | limit | measured | run (commit) |
|---|---|---|---|
| TU interval, 32x32 back to back | at most 1,040 cycles | 1,026 | `bench-3` (39ad550), again in `route-4` |
| latency, 32x32, last input to first output | at most 2,150 cycles | 1,088 | `bench-3` (39ad550), again in `route-4` |
| latency constant per TU size | L(N) = N + L0 | L0 = 64 in every run | `bench-3` (39ad550) |
| bit-exact against the model | all runs | 11 of 11 runs on RTL; the bench passes on the synthesized and final netlists (gatesim) | `bench-3` (39ad550); `route-4` |
| coverage | 90% lines and branches | 99.2% lines, 98.4% branches | `bench-3` (39ad550) |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 13 of 20 (pending) | `bench-3` (39ad550), control again at 2fe434d and ca76fc4 |
| cells | 48,000 planned, 96,000 ceiling, size bar 144,000 logic cells | 157,333 (148,460 logic cells) synthesized; 167,482 cells in the final netlist | `synth-3` (39ad550); `route-4` |
| aspect ratio | 2.15 to 2.25 | 2.203 | `route-4` |
| starting utilization | 52% | 52.0% (60.4% final) | `route-4` |
| SLVT share | at most 35% | 0.80% of cells (1,342) | `route-4` |
| global route | no overflow, signals on M2 to M7 | 0 overflow, 26.9% usage (M2 51.7%), 1.30 m | `route-4` (39ad550, flow 2fe434d) |
| setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 909 ps period | WNS -21.4 ps, 92 endpoints, TNS -0.60 ns (at global route -17.2 ps) | `route-4` |
| hold at SS, TT and FF | no miss | func: -3.9 ps SS, -4.5 ps TT, -9.9 ps FF (124 endpoints); shift: -48.6 ps from `rst_n` | `route-4` |
| slew, capacitance, fanout | Liberty and SDC limits | 34 pins over 0.32 ns at SS, worst 0.43 ns | `route-4` |
| clock insertion and skew, `clk` | small | 375.5 to 714.8 ps at SS over every sink that OpenSTA lists (339.3 ps), the latest 15 flops on one slow leaf of the sequencer; 100.3 ps over the flops after the tree | `route-4`; `cts-3` |
| clock edges and port-register skew | sign-off's limits | clock slew at TT up to 151.6 ps on 114 pins (limit 60 ps); one port register 81.5 ps from the mean at SS (limit 45.5 ps) | `route-4` |
| stall net | one cycle, no exception | six copies, 221 loads; worst setup slack -10.5 ps (lane 1 copy, 47 loads) | `route-4` |
| detailed route | no violation | 49,050 router markers after the first iteration (57% on M2); 6,834 after the second (278 shorts), not saved | `route-4`; `route-5` |
| routing rules | the technology LEF's rules, no open or short | 28,634 rule markers and 3,563 shorted nets | `route-4` |
| DRC | the kit's deck, no class beyond a stock block's | 824 markers in 20 rules on 123 of 612 windows | `route-4` |
| LVS | every pin on its net | 2,246 shorts | `route-4` |
| static IR drop | 3% per rail | 0.85% VDD, 0.75% VSS | `route-4` |
| power | reported | 145.3 mW at TT on the workload run (SRAMs 73.0 mW, clock 25.5 mW) | `route-4` |
| scan shift through every chain | every chain shifts | 17 chains (16 of 1,658 or 1,659 flops, one of 645), 0 mismatches on the final netlist | `route-4` |
| four-state run after reset | no unknown control output | 0 of 156 cycles | `route-4` |

## Status

RTL freeze: the RTL of commit 39ad550 is frozen. Its last change, which takes
each mode's distortion from the trellis and drops the measure pass, came from
the size check and from the detailed router's memory on this machine
(`runs/route-1.rst`, `runs/place-3.rst`). Any later RTL change needs a reason
from a report, a review or a failing test.

Closed: the specification and interface, the reference model and its cases,
the full RTL at three lanes, the self-checking testbench (bit-exact, with the
throughput and latency goals met, also on the synthesized and final
netlists), coverage, the four-state and scan-shift scripts, constraints for
both modes, the flow from synthesis to GDS and views, and the checks that
passed on the first GDS: equivalence, RTL match, structure, crossings,
placement, grid, macros, power, IR drop, corners, parasitics, SDC,
constrained paths, exceptions and goals
(`runs/route-4.rst`).

Open:

- Detailed routing. The GDS is the router's first iteration as it stands:
  49,050 router markers, 28,634 markers and 3,563 shorted nets in the
  routing check, 824 DRC markers on the windows that the deck drew and 2,246
  LVS shorts (`signoff/pending`). The ECO stage's incremental router stopped
  on DRT-1231 in every round and would spend three hours before its first
  repair iteration (`runs/eco-1.rst`), so the route stage now runs the
  router's iterations itself, at 14 threads. Each of the first three rips up
  the whole die (45 minutes for iteration 0 and 73 for iteration 1, which
  left 6,834 markers, in `route-5`), so with the repair iterations up to 16
  the stage would run about five hours. For now it ends after iteration 1
  (`route-6`); the repair iterations need a session of their own.
- Timing on the extracted route: setup -21.4 ps at SS, func hold -9.9 ps at
  FF, shift hold -48.6 ps from `rst_n` (the flow repairs hold in func mode
  only), 34 slew misses, and clock slew and port-register skew over the
  clocks check's limits. The ECO stage's repair reached +1.0 ps setup and
  +4.0 ps hold on the resizer's estimate but was not routed. The route stage
  now puts delay cells ahead of the reset synchronisers for shift-mode hold.
  The worst paths have 57 to 83 ps of clock skew against them, and the
  clock stage's 40 um wire repair leaves one port register behind four
  buffers (`runs/eco-1.rst`).
- Cell count. The synthesized netlist is about three times the planned size,
  and 3% over the size check's bar of 144,000 logic cells
  (`signoff/pending`). The causes are in `runs/place-3.rst`.
- Mutants. The control draw catches 13 of 20 against 14. The seven
  survivors change no port as far as the RTL was read, but the command's
  proof does not finish on this design (`doc/verification.rst`,
  `signoff/pending`). Runs of the mutants check alone at 606b534, 2fe434d
  and ca76fc4 gave the same 13 of 20, with no survivor proved equivalent.
- A single whole `signoff run`: every check has run once on the first GDS,
  but in separate groups (`runs/route-4.rst`), and `make signoff` from a
  clean checkout has not run.
- The placer does not keep the units in the plan's bands (see
  `runs/place.png`); no regions constrain them.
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
