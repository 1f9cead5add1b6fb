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

![Routed layout of run route-9 after its flavour swaps: signal wires on M4
(blue), M5 (orange), M6 (green) and M7 (purple) over the cells, SRAM macros
dark grey](runs/route.png)

## Targets and measured results

The design is not signed off. Run `signoff-9` rebuilt every stage from a
clean checkout (`make signoff`, commit b07a689) and ran the whole sign-off
command once: `SIGNOFF OPEN`, with size, slack, clocks and electrical open
and every other check passed or not applicable (`runs/signoff-9.rst`). Its GDS is the
detailed router's result with no markers left, the same database as run
`route-7`, and the ECO stage's flavour swaps on it (`eco-5`), which change
no wire. Figures come from that run and from the project's own checks
after it, unless a row says otherwise.

| target | limit | measured | run (commit) |
|---|---|---|---|
| TU interval, 32x32 back to back | at most 1,040 cycles | 1,026 | `signoff-9` (b07a689) |
| latency, 32x32, last input to first output | at most 2,150 cycles | 1,088 | `signoff-9` |
| latency constant per TU size | L(N) = N + L0 | L0 = 64 in every run | `signoff-9` |
| bit-exact against the model | all runs | 15 of 15 bench items on RTL; the bench passes on the synthesized and final netlists (gatesim, 22 of 22) | `signoff-9` |
| coverage | 90% lines and branches | 99.2% lines, 98.4% branches | `signoff-9` |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 16 of 20 | `signoff-9`; first in `bench-4` |
| cells | 150,000 planned at three lanes, 300,000 ceiling | 156,772 synthesized, 148,455 of them counted by the size check (buffers and ties aside); 169,914 placed cells at the end | `signoff-9`; size check passes against the 300,000 ceiling in run `size-1` (79d946c) |
| die area | at most 58,000 um2 | 57,815 um2 | `signoff-9` |
| aspect ratio | 2.15 to 2.25 | 2.203 (356.9 by 162.0 um) | `signoff-9` |
| starting utilization | 52% | 52.0% (60.8% final) | `signoff-9` (measure) |
| SLVT share | at most 35% | 1.07% of cells (1,824) | `signoff-9` (measure) |
| global route | no overflow, signals on M2 to M7 | 0 overflow, 26.5% usage (M2 51.7%), 1.30 m | `route-6` |
| setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 909 ps period | +5.6 ps at SS, +145.8 at TT, +191.0 at FF (func); met in shift | `signoff-9` |
| hold at SS, TT and FF | no miss | +1.3 ps SS, +2.0 ps TT, -2.4 ps FF (3 endpoints, -2.9 ps in all), the same in shift | `signoff-9` |
| slew, capacitance, fanout | Liberty and SDC limits | 12 pins over 0.32 ns at SS, worst 0.362 ns; 5 at FF, worst 0.321 ns | `signoff-9` |
| clock insertion and skew, `clk` | small | 416.4 to 705.6 ps at SS over every clock pin (289.2 ps), 241.8 to 408.1 ps at FF; 68 ps flop spread after the clock stage | `signoff-9` (measure); `cts-4` |
| clock edges and port-register skew | sign-off's limits | clock slew at TT at most 29.7 ps, 0 of 27,178 pins over 60 ps; port and stall registers within 29.6 ps of their mean at SS (limit 45.5 ps) | `route-9` (3f488f2), sign-off clocks group; 110.9 ps on 72 pins in `signoff-9` |
| stall net | one cycle, no exception | six copies, 221 loads; worst setup slack +11.5 ps (lane 1 copy, 47 loads) | `signoff-9` (measure) |
| detailed route | no violation | no router marker after iteration 6 (4,452 after iteration 2) | `signoff-9`, as in `route-7` |
| routing rules | the technology LEF's rules, no open or short | no marker, open or short | `signoff-9` |
| DRC | the kit's deck, no class beyond a stock block's | no marker beyond the stock block's classes | `signoff-9` |
| LVS | every pin on its net | every pin on its net | `signoff-9` |
| static IR drop | 3% per rail | 0.85% | `signoff-9` |
| power | reported | 146.5 mW at TT on the workload run (SRAMs 73.0 mW, clock 26.8 mW) | `signoff-9` |
| scan shift through every chain | every chain shifts | 17 chains, 1,699 shift cycles, every chain arrives at its `scan_out` | `signoff-9` (make checks) |
| four-state run after reset | no unknown control output | none unknown | `signoff-9` (make checks) |

## Status

RTL freeze: the RTL of commit 39ad550 is frozen. Its last change, which takes
each mode's distortion from the trellis and drops the measure pass, came from
the size check and from the detailed router's memory on this machine
(`runs/route-1.rst`, `runs/place-3.rst`). Any later RTL change needs a reason
from a report, a review or a failing test.

Closed: the specification and interface, the reference model and its cases,
the full RTL at three lanes, the self-checking testbench (bit-exact, with the
throughput and latency goals met, also on the synthesized and final
netlists, and with SRAM access and east-register checks), coverage,
mutants, the four-state and scan-shift scripts, constraints for both
modes, the flow from synthesis to GDS and views (each view read back by
OpenROAD, KLayout or OpenSTA, `runs/views-1.rst`), stages that rerun when
the content of their inputs changes, integration notes
(`doc/integration.rst`), detailed routing with no marker left, a metal-free ECO stage (flavour swaps of data-path and
clock-leaf cells, `runs/eco-5.rst`), `make signoff` from a clean checkout
with one whole run of the sign-off command (`runs/signoff-9.rst`), and the
checks that passed in it: lock, design, bench, coverage, mutants, gatesim,
equivalence, RTL match, structure, crossings, placement, macros, grid,
routing, DRC, LVS, power, IR drop, corners, parasitics, SDC, constrained
paths, exceptions, goals, setup at every corner and port-register skew.

Open (each with its figure and cause in `signoff/pending`). The figures
below are from the whole sign-off run `signoff-9`, whose database is still
the best one signed off. Run `route-9` (flow 3f488f2, `runs/route-9.rst`)
is the first route of the new clock stage. The sign-off command's timing
groups on it give setup -16.0 ps at SS (one port path), FF hold -4.7 ps on
5 endpoints and 15 slew pins at SS, all worse than `signoff-9`; its other
figures below are from the flow's extraction:

- Hold at FF: -2.4 ps on 3 endpoints in `signoff-9`, the worst into the
  sequencer's descriptor register `u_seq.desc[140]`, whose capture clock
  passed a trim cell that legalisation had put across an SRAM pin channel
  from its repeater. The clock stage now cuts every leaf into compact flop
  groups and legalises the tree before the trim (`runs/cts-7.rst`). In
  `route-9` the swaps left FF hold at -8.0 ps (flow extraction), on leaves
  whose trim cells, chosen from placement estimates, no longer match the
  routed arrivals.
- Clock slew is closed on `route-9`: the sign-off command's clocks group
  passes, with the worst clock pin at 29.7 ps at TT (limit 60 ps; 110.9 ps
  on 72 pins in `signoff-9`) and port and stall registers within 29.6 ps of
  their mean at SS (limit 45.5 ps). The flop groups of `cts-9` did it; the
  descriptor registers' leaf buffers had stood in a pin channel up to 38 um
  from their flops.
- Slew: 12 pins at SS in `signoff-9`. The global route now repairs slew to
  20% under the limit. The routed ECO round that adds buffers
  (`make eco-route`) stopped three times on DRT-1231 in `route-9` and is not
  in the default path yet.
- Setup in `route-9`: -36.5 ps at SS after routing and +6.0 ps after the
  swaps on the flow's extraction, -16.0 ps on sign-off's, against +0.4 ps
  at global route. The routing loss is the trim again, with 37 ps of skew
  on the worst path.
- Clock cells in pin channels: 127 in `cts-9`. Two trials that kept them
  out failed (`cts-11`, `cts-12`).
- Depth of the tree: flops are clocked 508 to 563 ps after the edge at SS.
  Ten delay buffers in a row balance the ungated registers against the
  gated trees; `-balance_levels` does not change them (`cts-10`).
- Cell count. The synthesized netlist is about three times the statement's
  48,000 cells. The planned size is now 150,000 at three lanes, with a
  ceiling of 300,000, and the size check passes (148,455 counted). The
  causes are in `runs/place-3.rst` and the specification's size section.
- The placer does not keep the units in the plan's bands: each lane
  spreads over about 200 um of the die's width (`runs/place-4.rst`, with
  `runs/place.png` coloured by unit). A placement region for the
  descriptor registers made global placement diverge (`place-5`).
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
