Fanout bound in the placement repair, routed
============================================

Run ``route-10`` adds a second electrical repair to the placement stage,
with a bound of 64 loads a driver (``set_max_fanout 64``, the flow's own
bound; the sign-off constraints set none), and takes the design through the
clock stage, global route, detailed route, the ECO stage and finish, then
the sign-off command's slack and electrical groups. Flow 2e7b900 with this
record's change to ``flow/place.tcl``; the stages started from the global
placement of run ``signoff-11`` (``5_1_global.odb``, which repeats
``signoff-10``'s), with the flow's thread counts (4 for placement, 8 for
the clock, global route, ECO and finish stages, 14 for detailed route).

Cause
-----

In ``signoff-10`` every slew miss (15 pins at SS, 27 at FF, worst
0.351 ns against 0.32 ns) was a load of ``net19804``. Its driver, the
BUFx10 ``place19822`` that the timing-driven global placement inserted,
drives 106 inputs of the backtrace's beat data (NAND2 and OA211 gates)
placed within 7.5 by 14.3 um. Read from sign-off's SS parasitics, its
routed tree has 281 resistors, 8.4 kohm in all, and 0.14 to 3.0 kohm
(median 1.5 kohm) from the driver to a load: with 106 pins in so small a
box the router threads the loads one after another on the lower layers.
The estimate at global route had put the net under the repair's 20%
margin, so neither that repair nor the ECO stage's swap of its driver to
SLVT was enough.

Global placement's repair had made 75 more nets of 65 to 111 loads a
driver (``signoff-10``'s placement). The bound splits them before
legalisation, where the loads stand where they will stay.

The first try put the bound into the existing repair, which runs with
``scan_en`` free so that the scan-enable tree is buffered. It had not ended
after 30 minutes (the call stack was deep in the fanout repair's region
splitting), and was stopped. The bound now has a repair of its own, after
``scan_en`` is constant again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - ``signoff-10`` / ``cts-13``
     - ``route-10``
   * - placement
     - fanout repair
     - none
     - 69 nets, 103 buffers, 17 cells resized
   * - placement
     - setup before and after timing repair (SS, placement estimate)
     - -15.7, +0.8 ps (120 endpoints)
     - -94.5, +0.2 ps (329 endpoints; 39 cells resized, 27 of them in Vt)
   * - placement
     - design area, utilization
     - 32,084 um2, 58%
     - 32,098 um2, 58%
   * - clock stage
     - setup at SS, hold at FF; worst clock-pin slew
     - -2.6, -1.1 ps; 64.5 ps
     - -2.6, -1.1 ps; 64.5 ps
   * - global route
     - setup at SS, hold at SS and FF
     - +1.4, +9.7, +1.2 ps (``cts-13``)
     - +0.1, +6.2, +2.8 ps
   * - global route
     - overflow, usage
     - 0, 26.56%
     - 0, 26.86%
   * - detailed route
     - markers after iterations 0 to 4
     - 50,733 / 7,047 / 4,609 / 119 / 0 (``route-9``)
     - 49,995 / 7,057 / 4,576 / 101 / 6, and 0 after the router's last
       pass (this figure read again from the log for ``signoff-12``; it
       first left out the 101)
   * - detailed route
     - time, peak memory
     - 2 h 9 min, 48.8 GB (``signoff-10``)
     - 2 h 32 min, 48.9 GB, 20 to 23 GB in swap
   * - ECO stage
     - swaps
     - 473 (``signoff-10``)
     - 425: 404 to RVT for hold (157 launching registers), 1 to SLVT for
       slew, 13 clock cells
   * - ECO stage, flow's timing
     - setup at SS, hold at SS and FF at the end
     - +4.2, +7.2, +0.8 ps (``eco-8``, on ``route-9``'s routing)
     - +1.1, +8.4, +2.7 ps
   * - ECO stage, flow's timing
     - slew pins over the limit at the start and at the end
     - 28 and 27 (``eco-8``), all on ``net19804``
     - 1 (``_240324_/B1`` at 320.9 ps, whose driver the slew step took to
       SLVT) and 0

The 106 loads of ``net19804`` now hang on four drivers behind the old
BUFx10: 42 on a BUFx2 within 6.8 by 7.8 um (among them ``_252872_/A``,
the worst pin of ``signoff-10``), 7 on a BUFx3, and 29 and 30 on two
BUFx16f that the global route stage's slew repair added to the BUFx3's
first 64.

Sign-off slack and electrical groups
------------------------------------

``signoff run signoff/rdoq.toml --only slack,electrical --record -j 10``
on the finished database (signoff 1.6d, 43 min). Both groups' items pass
in both modes at SS, TT and FF. The run is a partial one (``SIGNOFF FAIL``
with 1 passed, since ``--only`` leaves the other checks out), and its one
failed item is the pending list's own: nothing fails under the row
``rdoq:electrical`` any more, and the command asks for the row to go. It
was removed. ``--record`` renewed the three figures of these groups in
``runs/signoff.csv`` (setup and hold slack, period); the others are still
``signoff-10``'s.

.. list-table::
   :header-rows: 1

   * - item
     - ``signoff-10``
     - ``eco-8`` (``route-9``'s routing)
     - ``route-10``
   * - setup at SS, TT, FF
     - -16.0, +125.6, +174.3 ps
     - +4.2, +125.8, +173.1 ps
     - +1.1, +148.1, +200.2 ps
   * - worst setup path at SS
     - ``in_data[3]`` to ``u_in_skid.in_ready``
     - 
     - ``u_branch.cost_q[274]`` to ``branch_cost_q6[150]`` (lane 2),
       register to register
   * - hold at SS, TT, FF
     - +1.1, +1.2, -4.7 ps
     - +7.2, +2.6, +0.02 ps
     - +8.4, +5.7, +1.3 ps
   * - worst hold path at FF
     - 
     - ``in_hdr`` to ``u_in_skid.head_valid``
     - ``in_hdr`` to ``u_in_skid.head_valid``
   * - slew pins over 0.32 ns at SS, TT, FF
     - 15, 21, 27 (worst 0.328, 0.351 ns at SS and FF)
     - 
     - 0, 0, 0 (worst 0.305, 0.269, 0.284 ns)
   * - capacitance
     - no pin over
     - 
     - no pin over (worst 20.8 fF of 23.04)
   * - shift mode
     - met
     - met
     - met (setup +726 ps at SS, hold as in the functional mode)

What it shows, and what it does not
-----------------------------------

- The slew misses had one cause, the 106-load net, and the bound removes
  it: no pin is over the limit at any corner, and the worst slew at SS
  (0.305 ns) is on another net.
- Every sign-off timing item passes on a routing of the current flow, not
  only on ``route-9``'s. The margins are thin: setup +1.1 ps at SS on a
  register-to-register path, and hold +1.3 ps at FF on the input
  ``in_hdr``, the same path as in ``eco-8``.
- The extra buffer level costs setup before repair (-94.5 ps at placement
  against -15.7), which placement's timing repair takes back; at the end,
  setup at SS is 3.1 ps under ``eco-8``'s on the older routing.
- A second partial run, ``signoff run signoff/rdoq.toml --only
  clocks,drc,lvs -j 12`` on the same build: DRC passes (3 of 3 items, on
  123 of the die's 612 windows, with the 18 rule classes that stock blocks
  break left unjudged, as in every run), and LVS passes (7 of 7 items; the
  kit has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins). The clocks check of that run had not ended when this
  record was written and is not reported here.
- Not run on this build: every other sign-off check (lock, bench and the
  front-end checks, placement, macros, grid, routing, power, IR, SDC and
  the rest) and the views. A whole clean run of the flow with this change
  has not been made.

The project's checks
--------------------

``make checks`` on the same build (bc03fd4; its ``measure`` step first
rebuilt synthesis and the floorplan in the build folder, since the trial
had started from global placement and had no ``1_floorplan.odb``): every
check passes.

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff-10``
     - ``route-10``
   * - four-state run after reset
     - no control output unknown
     - no control output unknown
   * - scan shift, 17 chains
     - 1,699 shift cycles, every chain arrives
     - 1,699 shift cycles, every chain arrives (172,009 cells in the
       netlist)
   * - utilization at the start and at the end
     - 52.0%, 61.4%
     - 52.0%, 61.3%
   * - SLVT share
     - 1.06% (1,824 cells)
     - 1.01% (1,729 of 172,000 cells)
   * - ``clk`` insertion at SS and FF
     - 402.3 to 644.7 ps, 231.5 to 373.6 ps
     - 406.2 to 630.0 ps, 233.7 to 373.3 ps
   * - stall net, worst setup slack
     - +10.9 ps (lane 0 copy)
     - +11.8 ps (lane 1 copy); measure now reads the SDC after the
       parasitics (ac9e5c5)
   * - clock-slew script, both modes at SS and FF
     - pass
     - pass
