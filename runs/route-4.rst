First full pass: route, GDS and the sign-off groups
===================================================

Run ``route-4``: ``make grt``, ``make route``, then ``make finish ECO=0`` and
``make views ECO=0`` (8 threads), on RTL 39ad550 and flow 2fe434d, from the
clock tree's database of ``route-3``, which the build folder kept. The ECO
stage did not run, so the GDS is the first router iteration as it stands,
with its violations. The sign-off command then ran in groups, each with its
own output folder, and ``make checks`` ran beside them. This is the first
whole pass of the design to GDS and through every group of the command.

Global route with M2 kept free
------------------------------

The global-route adjustment of 0.5 on M2 and 0.3 on M3 (0.25 above) held
through the stage's repairs. The stage took 75 minutes (52 in ``route-3``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              796824        411831           51.68%             0 /  0 /  0
    M3             1469645        548497           37.32%             0 /  0 /  0
    M4             1261931        396750           31.44%             0 /  0 /  0
    M5             1212524        140857           11.62%             0 /  0 /  0
    M6              910645        249450           27.39%             0 /  0 /  0
    M7              919643         17730            1.93%             0 /  0 /  0
    Total          6571212       1765115           26.86%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1303980 um

Setup repair at global route ended at +0.025 ps with every endpoint met
(719 cells resized, 170 buffers, 11 clones), but the 31 hold buffers, the
legalisation and the incremental global route after them left
-17.2 ps at SS (TNS -0.28 ns), against -2.1 ps in ``route-3``. Hold was
+4.0 ps at SS and -7.4 ps at FF. The worst path runs from lane 1's held
first-coefficient flag into the ACS path-cost register, and its capture clock
arrives 57 ps before its launch clock, so most of the miss is clock skew.

First router iteration
----------------------

Pin access took 15 minutes and the first iteration 72 minutes (83 in
``route-3``), at the same 47.8 GB peak. The markers fell from 55,748 to
49,050, and those on M2 from 34,000 to 28,100::

    [INFO DRT-0199]   Number of violations = 49050.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    441      0    321      0     56      0      7      0
    EOL                  0      0   1738      0    366      0    359      0     17      0      5      0      0
    Metal Spacing      229      0    899      0   5218      0    695      0    187      0     42      0      3
    Recheck             57      0  10880      0   6195      0   1333      0    252      0     75      0      8
    Short                0      1   3140    115    470     52    776     55    261     17    144      7      0
    eolKeepOut           0      0  11451      0   1339      0   1743      0     75      0     21      0      0
    [INFO DRT-0267] cpu time = 08:59:36, elapsed time = 01:12:26, memory = 47623.46 (MB), peak = 47828.15 (MB)
    Total wire length = 1024964 um.

The router's memory grows with the work done, from 5 GB after pin access to
17.6 GB after 4 minutes, 31 GB after 8 and 40 GB after 13, so the whole
machine is taken by the router and nothing else can run beside it.

On the route stage's extraction the slack was:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - hold TNS (ns)
   * - SS
     - -21.4
     - -0.604
     - -3.9
     - -0.013
   * - FF
     - +196.4
     - 0
     - -9.9
     - -0.265

The worst hold paths are in lane 1's branch unit (``cand_rate_q`` to
``branch_rate_q6``, through one hold buffer) and the write enable of lane 2's
survivor bank, whose SRAM clock pin arrives 51 ps after its launching flop
instead of ahead of it. Both come from the spread of the clock tree (100 ps
at SS since ``cts-3``).

Finish
------

``make finish ECO=0`` took 10 minutes: 739,224 fillers, design area
33,568 um2 at 60% utilization, the GDS streamed (279 MB), and 17 scan
chains traced (16 of 1,658 or 1,659 flops on ``clk``, 645 on ``ring_clk``).
The views (LEF, netlist, SPEF, SDC, Liberty at SS and FF, each corner in a
session of its own) were written from it.

Sign-off groups
---------------

The command ran on ``final.odb``, ``final.gds`` and ``synth.v`` in groups,
each with ``--only`` and its own output folder, side by side; every check of
the command ran once. The crossings check first failed on one unlisted
crossing, ``u_rate_ring.ring_out`` (ring_clk) to ``u_rate_table.pending[639]``
(clk). That flop is the last bit of the shadow table, which also drives the
``ring_out`` port, so the netlist names it after the port. It was added to
the qualified crossing of the shadow table in ``signoff/rdoq.toml``, and the
check, run again alone, passed. The goals check needs the bench's and the
placement's figures in the same run, so it was run again with them.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first miss
   * - lock, design, bench, coverage
     - pass
     - bench 15 of 15 items, TU interval 1,026 cycles, latency 1,088
   * - mutants
     - open (pending, ``tool:``)
     - 13 of 20 control mutants, run at 2fe434d
   * - gatesim
     - pass
     - 22 of 22 items, synthesized and final netlists (31 minutes)
   * - size
     - open (pending)
     - 148,460 logic cells against 144,000
   * - equiv, rtl, structure
     - pass
     - compared with ``scan_en`` and ``test_mode`` at 0
   * - crossings
     - pass after the listing above
     - 
   * - frozen, rebuilt, levels, faults
     - not applicable
     - the configuration names none
   * - placement, grid, macros
     - pass
     - die 57,816 um2, core 55,593 um2, cells 24,908 um2, aspect 2.203
   * - routing
     - fail
     - 28,634 rule markers in 36 rules (11,250 end-of-line keep-out on M2, 4,973 spacing on M3) and 3,563 shorted nets, on the whole die
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - power, ir
     - pass
     - 145.3 mW at TT; drop 0.85% on VDD and 0.75% on VSS, worst at lane 1's survivor bank 0
   * - drc
     - fail
     - 824 markers in 20 rules on the 123 windows drawn out of 612
   * - lvs
     - fail
     - 2,246 shorts, VDD and VSS among them
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - one set of RC rules serves both corners; 16 exceptions over 2,576 endpoints
   * - clocks
     - fail
     - clock slew at TT up to 151.6 ps against 60 ps on 114 pins; ``u_backtrace.win[0]`` 81.5 ps from the port registers' mean at SS (limit 45.5 ps)
   * - slack
     - fail
     - see below
   * - electrical
     - fail
     - 34 pins over 0.32 ns slew at SS in each mode, worst 0.43 ns
   * - goals
     - pass
     - TU interval, latency, aspect ratio

The slack check's misses, every one on the extracted route:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst (ps)
     - endpoints
     - worst path
   * - func, SS, setup
     - -21.4
     - 92 of 55,323
     - lane 0 ``cost_q`` to ``branch_rate_q6``
   * - func, SS, hold
     - -3.9
     - 6
     - lane 1 ``error_q`` to ``error_n4``
   * - func, TT, hold
     - -4.5
     - 14
     - the same
   * - func, FF, hold
     - -9.9
     - 124
     - lane 1 ``cand_rate_q`` to ``branch_rate_q6``
   * - shift, SS, hold
     - -48.6
     - 8
     - ``rst_n`` to ``u_rst_sync.meta``
   * - shift, FF, hold
     - -39.9
     - 126
     - the same; ``ring_rst_n`` to ``u_ring_rst_sync.meta`` -21.7 ps

Setup passes at TT and FF in func mode (+158 ps and +211 ps) and at every
corner in shift mode; output setup and hold, pulse width and minimum period
pass everywhere.

In shift mode the reset synchronisers are bypassed and ``rst_n`` and
``ring_rst_n`` are timed as inputs on their clocks with a minimum delay of 0.
The flow repairs hold in func mode only, where the reset pins have no hold
check, so these paths were never repaired. The other shift-mode misses are
the func-mode paths into the flops' D pins, which the shift SDC times too. The DRC markers (M4 bends and spacing, V4 spacing), the LVS shorts
and most of the hold misses belong to the unrepaired route.

Project checks
--------------

``make checks`` passed: the four-state run had no unknown control output in
156 cycles after reset; the scan shift simulation on ``final.v`` shifted
every chain in 1,699 cycles with no mismatch in 110,366 bits; no SDC sets a
clock-path slew limit, so the clock-slew script has none to hold. The
measured figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization, start and final
     - 52.0%, 60.4%
   * - SLVT
     - 1,342 cells, 0.80%
   * - ``clk`` insertion at SS
     - 375.5 to 714.8 ps (339.3 ps apart)
   * - ``clk`` insertion at FF
     - 215.6 to 420.5 ps (204.9 ps apart)
   * - ``ring_clk`` insertion at SS
     - 163.5 to 202.3 ps
   * - stall copies and loads
     - 6 copies, 221 loads
   * - stall worst setup slack
     - -10.5 ps (lane 1's copy, 47 loads)

The clock figures are OpenSTA's latency over every sink that it lists for
``clk``. After the tree (``cts-3``) the flops alone spread over 100 ps at SS
(497 to 597 ps) and the SRAM clock pins came at 415 to 461 ps. On the routed
database (an OpenROAD session outside the flow on ``7_route.odb`` and its
SPEF at SS, reading the arrival at every clock pin of a cell or SRAM),
26,459 clock pins arrive between 500 and 600 ps; the 26,533 flops on
``clk`` are most of the pins read. The latest sinks are 15 flops of the
sequencer's descriptor (``u_seq.desc``) at 711 to 715 ps, 65 ps after the
next ones (lane 2's held coefficients at 646 ps); the clocks check's worst
clock slew is on the same register (``u_seq.desc[17]``), so one leaf of the
sequencer's tree is slow on this route. About 250 pins, among
them those of the clock gates and SRAMs, arrive between 300 and 475 ps;
which ones they are was not listed. Why that leaf is slow (its route, or a
short on it) has not been traced. Clock nets are not spared by the route's
faults: 1,994 of the routing check's short markers name a clock net, the
root net ``clknet_0_clk`` among them, and the sequencer's descriptor and
lookup clock nets carry spacing markers.

Fixes planned
-------------

- Router markers, DRC and LVS: the ECO stage's router iterations on
  ``7_route.odb``. Its memory and time on this design are unknown; the first
  iteration alone takes the machine for 72 minutes.
- Setup and func hold: the ECO stage's repair on the route's SPEF; the
  tree's spread (the worst paths have 57 to 83 ps of skew against them) is the
  larger cause and needs a better balanced tree.
- Shift hold from ``rst_n``: hold repair in shift mode as well, in the ECO
  stage.
- Slew: the ECO stage's ``repair_design``, after tracing the 34 pins.

Not done in this run: the ECO stage, a clean route, and a single whole
``signoff run`` (the groups ran separately, once each).
