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

![Routed layout of run signoff-12: signal wires on M4 (blue), M5 (orange),
M6 (green) and M7 (purple) over the cells, SRAM macros dark grey](runs/route.png)

## Targets and measured results

The design is signed off. Run `signoff-12` rebuilt every stage from a clean
checkout of e2fa761 (`make signoff`, 5 h 49 min) and ran the whole sign-off
command on that build: `SIGNOFF PASS`, 28 checks passed and six not
applicable, and the project's own checks passed in the same target
(`runs/signoff-12.rst`). The release run on the same build (`release-2`,
`--release`) also gave `SIGNOFF PASS` (`runs/release-2.rst`). Release 1.0
is that database and its views (`doc/release-1.0.rst`). Release 1.1
(`doc/release-1.1.rst`) keeps that layout and replaces its timing models,
whose arcs showed more slack than the layout. Its whole `make signoff` from a
clean checkout of d97dd0e (`signoff-13`) gave `SIGNOFF PASS` with the
project's checks passing, with a layout byte for byte that of release 1.0's
rebuild (`runs/signoff-13.rst`), and its release run (`release-3`,
`--release`) gave `SIGNOFF PASS` (`runs/release-3.rst`). Figures come from `signoff-12` unless a
row says otherwise. Figures marked as estimates rest on the typical-only
SRAM model.

| target | limit | measured | run (commit) |
|---|---|---|---|
| TU interval, 32x32 back to back | at most 1,040 cycles | 1,026 | `signoff-12` (e2fa761) |
| latency, 32x32, last input to first output | at most 2,150 cycles | 1,088 | `signoff-12` |
| latency constant per TU size | L(N) = N + L0 | L0 = 64 in every run | `signoff-12` |
| bit-exact against the model | all runs | 15 of 15 bench items on RTL; the bench passes on the synthesized and final netlists (gatesim, 22 of 22) | `signoff-12` |
| coverage | 90% lines and branches | 99.2% lines, 98.4% branches | `signoff-12` |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 (96.7%) and 16 of 20 control (80%) | `signoff-12`; first in `bench-4` |
| cells | 150,000 planned at three lanes, 300,000 ceiling | 148,455 counted by the size check (156,772 synthesized); 172,000 placed cells at the end | `signoff-12` |
| die area | at most 58,000 um2 | 57,815 um2 | `signoff-12` |
| aspect ratio | 2.15 to 2.25 | 2.203 (356.9 by 162.0 um) | `signoff-12` |
| starting utilization | 52% | 52.0% (61.3% final) | `signoff-12` (measure) |
| SLVT share | at most 35% | 1.01% of cells (1,729) | `signoff-12` (measure) |
| global route | no overflow, signals on M2 to M7 | 0 overflow, 26.86% usage | `signoff-12` |
| setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 909 ps period | +1.1 ps at SS (register to register, lane 2 branch costs), +148.1 at TT, +200.2 at FF; +726 ps at SS in shift | `signoff-12` |
| hold at SS, TT and FF | no miss | +8.4 ps SS, +5.7 ps TT, +1.3 ps FF (in_hdr to u_in_skid.head_valid), the same in shift | `signoff-12` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over at any corner: worst slew 0.305 ns at SS, 0.284 ns at FF (limit 0.32 ns), worst load 20.9 fF (limit 23.04 fF); the SDC and Liberty set no fanout limit | `signoff-12` |
| clock insertion and skew, `clk` | small | 406.2 to 630.0 ps at SS over every clock pin, 233.7 to 373.3 ps at FF; flop spread 83.9 ps at SS | `signoff-12` (measure and sign-off) |
| clock edges and port-register skew | sign-off's limits | clock slew at TT at most 28.0 ps (limit 60 ps); port registers within 25.1 ps of their mean at SS (limit 45.5 ps) | `signoff-12` |
| stall net | one cycle, no exception | six copies, 221 loads; worst setup slack +11.8 ps (lane 1 copy, 47 loads) | `signoff-12` (measure) |
| detailed route | no violation | no router marker after the router's last pass | `signoff-12` |
| routing rules | the technology LEF's rules, no open or short | no marker, open or short | `signoff-12` |
| DRC | the kit's deck, no class beyond a stock block's | no marker beyond the stock block's classes | `signoff-12` |
| LVS | every pin on its net | every pin on its net | `signoff-12` |
| static IR drop | 3% per rail | 0.85% (5.95 mV) on VDD, 0.76% on VSS, an estimate | `signoff-12` |
| power | reported | 150.8 mW at TT on the workload run (SRAMs 73.0 mW, clock 31.0 mW, leakage 1.4 mW), an estimate | `signoff-12` |
| scan shift through every chain | every chain shifts | 17 chains, 1,699 shift cycles, every chain arrives at its `scan_out` | `signoff-12` (make checks) |
| four-state run after reset | no unknown control output | none unknown | `signoff-12` (make checks) |
| hand-off timing models | no port with more slack than the layout, SS and FF | none of 1,126 port checks at either corner (models up to 1.3 ps more pessimistic); `rst_n` and `ring_rst_n` have no arc, a miss | `views-2` (0b771e7, make views); `signoff-13` (d97dd0e), the same files |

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
OpenROAD, KLayout or OpenSTA), stages that rerun when the content of their
inputs changes, integration notes (`doc/integration.rst`), detailed routing
with no marker left, a metal-free ECO stage (flavour swaps of data-path
cells, launching registers and clock-leaf cells), and sign-off: one clean
`make signoff` (`signoff-12`, e2fa761) gives `SIGNOFF PASS` with every
check passed or not applicable, the project's checks pass, and the release
run on its build passes (`release-2`). `signoff/pending` is empty. The
views stage writes an early and a late timing model per corner and times
every port through them against the flat timing of the final layout
(`views-2`); release 1.1 is signed off with them (`signoff-13`,
`release-3`).

Open, and known weaknesses:

- The timing models give `rst_n` and `ring_rst_n` no arc. Both are
  asynchronous and bounded in the block by `set_max_delay
  -ignore_clock_latency` to their synchronisers (695.7 and 699.8 ps of slack at
  SS), which a Liberty arc cannot carry, so the models must not be used for
  setup or hold on them.
- The timing models are compared with the layout only at the sign-off
  driver and load; their other table points are timed but not compared.
  There is no model at TT or of the shift mode.

- Thin margins: setup +1.1 ps at SS on a register-to-register path of lane
  2's branch unit, and hold +1.3 ps at FF on the input `in_hdr`. A change
  to the flow that moves them needs a new whole run.
- Five mutants survive (one of 30 over all modules, four of 20 in control
  logic), each explained in the verification plan; both rates pass.
- The SRAMs are the kit's fakeram models (abstract and typical view only,
  no layout), so SRAM timing at SS and FF, power, IR drop, the outline and
  the SRAM clock taps are estimates.
- The route stage needs about 48 GB (RAM and swap) and nothing else may run
  beside it; `signoff-11` stopped at its memory guard for that reason. On a
  machine of 47 GiB without swap the kernel killed the router in `views-2`
  (49.0 GB resident); with a 24 GB swap file it finished, using up to 13 GB
  of it.
- The routed ECO round (`make eco-route`, not in the default path) stopped
  on DRT-1231 in `route-9` and was not tried again; the default flow does
  not need it.
- Clock cells in pin channels: 127 in `cts-9`. Two trials that kept them
  out failed (`cts-11`, `cts-12`).
- Depth of the tree: flops are clocked 406 to 630 ps after the edge at SS.
  Ten delay buffers in a row balance the ungated registers against the
  gated trees; `-balance_levels` does not change them (`cts-10`).
- Later timing repair has no fanout bound and merges some of the placement
  stage's fanout buffers again (11 nets of 65 to 89 loads after the clock
  stage of `route-10`), none of them over a limit at the end.
- Cell count. The synthesized netlist is about three times the statement's
  48,000 cells. The planned size is now 150,000 at three lanes, with a
  ceiling of 300,000, and the size check passes (148,455 counted). The
  causes are in `runs/place-3.rst` and the specification's size section.
- The placer does not keep the units in the plan's bands: each lane
  spreads over about 200 um of the die's width (`runs/place-4.rst`, with
  `runs/place.png` coloured by unit). A placement region for the
  descriptor registers made global placement diverge (`place-5`).
- No test stops `clk`: the bench keeps both clocks running, so the ring's
  rule for how long `clk` must run after a commit, and after `rst_n` rises
  for a held commit (`doc/interface.rst`, *Rate table and ring*), is not
  exercised by any test.
- `NUM_LANES` = 2 is not built, because two lanes miss the locked throughput
  and latency limits.
- Not measured: power and drop at SS and FF, dynamic drop, the capture
  cycle of scan test, and anything at chip level (`doc/release-1.0.rst`).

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
