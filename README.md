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

![Routed layout of run signoff-10 (the same routing as run route-9): signal
wires on M4 (blue), M5 (orange), M6 (green) and M7 (purple) over the cells,
SRAM macros dark grey](runs/route.png)

## Targets and measured results

The design is not signed off. Run `signoff-10` rebuilt every stage from a
clean checkout of 4df35ea (`make signoff`) and ran the whole sign-off
command on that build: `SIGNOFF OPEN`, with slack and electrical open and
every other check passed or not applicable (`runs/signoff-10.rst`). Its
routing is byte for byte that of run `route-9`. Figures come from that run
and from the project's own checks in it, unless a row says otherwise.

The flow has changed since 4df35ea: the ECO stage (`eco-6` to `eco-8`),
when each stage reads the SDC (`cts-13`), and a fanout bound in the
placement repair (`route-10`, bc03fd4). Run `route-10` took the current
flow from placement to a finished database (the same global placement as
`signoff-10`) and ran the sign-off command's slack and electrical groups on
it: every item passes, at every corner and in both modes (setup +1.1 ps at
SS, hold +1.3 ps at FF, no slew or capacitance pin over its limit), so
`signoff/pending` is now empty. DRC and LVS also pass on that build (a
second partial run); the other sign-off checks were not run on it, and no whole clean run of the current flow has been made: run
`signoff-11` (2e7b900) stopped at the route stage's memory guard. The
slack figures in `runs/signoff.csv` are `route-10`'s, the others
`signoff-10`'s.

| target | limit | measured | run (commit) |
|---|---|---|---|
| TU interval, 32x32 back to back | at most 1,040 cycles | 1,026 | `signoff-10` (4df35ea) |
| latency, 32x32, last input to first output | at most 2,150 cycles | 1,088 | `signoff-10` |
| latency constant per TU size | L(N) = N + L0 | L0 = 64 in every run | `signoff-10` |
| bit-exact against the model | all runs | 15 of 15 bench items on RTL; the bench passes on the synthesized and final netlists (gatesim, 22 of 22) | `signoff-10` |
| coverage | 90% lines and branches | 99.2% lines, 98.4% branches | `signoff-10` |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 (96.7%) and 16 of 20 control (80%) | `signoff-10`; first in `bench-4` |
| cells | 150,000 planned at three lanes, 300,000 ceiling | 148,455 counted by the size check (156,772 synthesized); 172,302 cells at the end | `signoff-10` |
| die area | at most 58,000 um2 | 57,815 um2 | `signoff-10` |
| aspect ratio | 2.15 to 2.25 | 2.203 (356.9 by 162.0 um) | `signoff-10` |
| starting utilization | 52% | 52.0% (61.4% final) | `signoff-10` (measure) |
| SLVT share | at most 35% | 1.06% of cells (1,824) | `signoff-10` (measure) |
| global route | no overflow, signals on M2 to M7 | 0 overflow, 26.8% usage | `signoff-10` |
| setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 909 ps period | +1.1 ps at SS (register to register, lane 2 branch costs), +148.1 at TT, +200.2 at FF; met in shift. Whole run `signoff-10`: -16.0 ps at SS on one port path (in_data[3] to u_in_skid.in_ready) | `route-10` (bc03fd4, sign-off slack group); `signoff-10` |
| hold at SS, TT and FF | no miss | +8.4 ps SS, +5.7 ps TT, +1.3 ps FF (in_hdr to u_in_skid.head_valid), the same in shift. Whole run `signoff-10`: +1.1, +1.2, -4.7 ps (5 endpoints at FF) | `route-10` (bc03fd4, sign-off slack group); `signoff-10` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over at any corner: worst slew 0.305 ns at SS, 0.284 ns at FF (limit 0.32 ns), worst load 20.8 fF (limit 23.04 fF); the SDC and Liberty set no fanout limit. Whole run `signoff-10`: 15 pins over at SS (worst 0.328 ns), 21 at TT, 27 at FF (worst 0.351 ns), all on one net | `route-10` (bc03fd4, sign-off electrical group); `signoff-10` |
| clock insertion and skew, `clk` | small | 402.3 to 644.7 ps at SS over every clock pin, 231.5 to 373.6 ps at FF; flop spread 100.8 ps at SS | `signoff-10` (measure and sign-off) |
| clock edges and port-register skew | sign-off's limits | clock slew at TT at most 29.7 ps (limit 60 ps); port registers within 31.2 ps of their mean at SS (limit 45.5 ps) | `signoff-10` |
| stall net | one cycle, no exception | six copies, 221 loads; worst setup slack +10.9 ps (lane 0 copy, 48 loads) | `signoff-10` (measure) |
| detailed route | no violation | no router marker after iteration 4 | `signoff-10`, as in `route-9` |
| routing rules | the technology LEF's rules, no open or short | no marker, open or short | `signoff-10` |
| DRC | the kit's deck, no class beyond a stock block's | no marker beyond the stock block's classes | `signoff-10` |
| LVS | every pin on its net | every pin on its net | `signoff-10` |
| static IR drop | 3% per rail | 0.85% (6.0 mV), an estimate on the SRAM model | `signoff-10` |
| power | reported | 150.8 mW at TT on the workload run (SRAMs 73.0 mW, clock 31.0 mW, leakage 1.4 mW), an estimate on the SRAM model | `signoff-10` |
| scan shift through every chain | every chain shifts | 17 chains, 1,699 shift cycles, every chain arrives at its `scan_out` | `signoff-10` (make checks) |
| four-state run after reset | no unknown control output | none unknown | `signoff-10` (make checks) |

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
OpenROAD, KLayout or OpenSTA, also from the clean checkout of `signoff-10`),
stages that rerun when the content of their inputs changes, integration
notes (`doc/integration.rst`), detailed routing with no marker left, a
metal-free ECO stage (flavour swaps of data-path cells, launching registers
and clock-leaf cells), `make signoff` from a clean checkout with a whole run
of the sign-off command (`runs/signoff-10.rst`), and the checks that passed
in it: lock, size, design, bench, coverage, mutants, gatesim, equivalence,
RTL match, structure, crossings, placement, macros, grid, routing, DRC,
LVS, power, IR drop, corners, parasitics, clocks (clock slew and
port-register skew), SDC, constrained paths, exceptions and goals. Setup,
hold, slew and capacitance at every corner pass on the current flow's
routing (`route-10`, bc03fd4), in the sign-off command's slack and
electrical groups.

Open:

- A whole clean run of the current flow (`make signoff` with `--record`)
  and then a release run on its build. Slack and slew, the last two checks
  that `signoff-10` left open, pass in `route-10`, with thin margins:
  setup +1.1 ps at SS on a register-to-register path and hold +1.3 ps at
  FF on the input `in_hdr`. Run `signoff-11` (2e7b900) stopped before
  detailed routing, at the route stage's memory guard, because a trial ran
  beside it; nothing may run beside a clean run's route stage.
- Slew, to be shown again in the whole run: `signoff-10` had 15 pins at
  SS and 27 at FF, all loads of one net of 106 loads
  packed into 8 by 14 um. The placement stage now bounds
  fanout at 64 (bc03fd4), and in `route-10` no pin is over the limit
  (worst 0.305 ns at SS against 0.32). The routed ECO round
  (`make eco-route`, not in the default path) stopped on DRT-1231 in
  `route-9` and was not tried again.
- Release 1.0 (`doc/release-1.0.rst`) is the database and views of run
  `signoff-9` (commit b07a689), and is not signed off: its release run
  (`--release`, `runs/release-1.rst`) gave `SIGNOFF FAIL` on slack, clocks
  and electrical. No release run has been made on `signoff-10`'s build.
- Clock cells in pin channels: 127 in `cts-9`. Two trials that kept them
  out failed (`cts-11`, `cts-12`).
- Depth of the tree: flops are clocked 402 to 645 ps after the edge at SS.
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
