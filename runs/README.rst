Runs
====

One row per run that decided something. Timing is setup at the slow corner
(SS, 0.63 V, 100 C) with 5% derate and 27 ps uncertainty. Each run has its
record beside this file. ``signoff.csv`` holds the sign-off command's main
figures and is written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - ``bench-1``
     - bb70131
     - RTL bench, 10 runs pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``synth-1``
     - bb70131
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 205,028
     - 33,900 with macros
   * - ``place-1``
     - 556faef
     - detailed placement
     - -164
     - -31.4
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 206,590
     - 36,713
   * - ``synth-2``
     - ae64d66
     - synthesis (ABC at 909 ps, then at 700 ps from flow dccd9e2)
     - 
     - 
     - 
     - 
     - 
     - 189,687, then 187,890
     - 33,264 with macros
   * - ``place-2``
     - 6de5566
     - detailed placement with repair
     - -3.4
     - -0.003
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 186,088 placed
     - 35,982
   * - ``bench-2``
     - f1cacac
     - RTL bench, 10 runs pass; coverage and mutants pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``cts-1``
     - flow dccd9e2 and back-half scripts of this session
     - clock tree with repair, global route
     - -20.3 (SS)
     - -0.044
     - +10.7 SS, +7.2 FF
     - 0 (global route)
     - not routed
     - 206,208 placed
     - 
   * - ``cts-2``
     - 1144764
     - clock tree with 40 um clock wires
     - -32.6 (SS)
     - -0.126
     - +19.1 SS, +6.3 FF
     - not routed
     - not routed
     - 
     - 
   * - ``route-1``
     - 69eae7c
     - global route with repair; detailed route stopped by the memory check
     - -3.1 (SS, global-route parasitics)
     - -0.010
     - +13.7 SS, +9.0 FF
     - 0
     - not routed
     - 209,140 placed
     - 
   * - ``bench-3``
     - 39ad550
     - RTL bench, 11 runs pass; coverage passes; mutants 28/30 and 13/20 (pending)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``synth-3``, ``place-3``
     - 39ad550, flow 8ab66a0
     - detailed placement with repair
     - -2.8
     - -0.015
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 157,333 synthesized, 163,778 placed
     - 32,084
   * - ``cts-3``
     - 39ad550, flow 73dfb36
     - clock tree with repair, 4 ps hold margin
     - -0.3 (SS)
     - -0.0003
     - +10.0 SS, +0.9 FF
     - not routed
     - not routed
     - 173,707 placed
     - 
   * - ``route-2``
     - 39ad550, flow of this run's record
     - global route with repair; detailed route stopped unfinished at the end of the session
     - -2.1 (SS, global-route parasitics)
     - -0.011
     - +6.7 SS, -11.3 FF
     - 0
     - 8,329 router markers after two of its iterations, unfinished
     - 174,819 placed
     - 
   * - ``route-3``
     - 39ad550, flow fe61780
     - every stage again from synthesis on a new machine (same figures as ``place-3``, ``cts-3`` and ``route-2``); detailed route bounded, first iteration done, second running at the end of the session
     - -2.1 (SS, global-route parasitics)
     - -0.011
     - +6.7 SS, -11.3 FF
     - 0
     - 55,748 router markers after the first iteration (61% on M2)
     - 174,819 placed
     - 
   * - ``route-4``
     - 39ad550, flow 2fe434d
     - global route with M2 kept free, first router iteration, GDS and views without the ECO stage, every sign-off check once (in groups)
     - -21.4 (SS, extracted)
     - -0.604
     - -3.9 SS, -9.9 FF; -48.6 in shift
     - 0
     - 49,050 router markers after the first iteration; 824 DRC markers on 123 of 612 windows; 2,246 LVS shorts
     - 167,491 in the final netlist (taps and fillers aside)
     - 24,908 cells, 57,816 die
   * - ``eco-1``
     - 39ad550, flow 2a91647 (ECO stage with the reset delay cells)
     - ECO repair on ``route-4``'s parasitics; incremental router stopped by DRT-1231 in two rounds, run stopped in the third; nothing saved
     - +1.0 (SS, resizer's estimate)
     - 0
     - +4.0 (resizer's estimate)
     - 0 (incremental)
     - not routed
     - 757 cells new or resized
     - 
   * - ``route-5``
     - 39ad550, flow 2a91647
     - route stage with reset delay cells and repair iterations at 14 threads; stopped after iteration 1 by the report path (ODB-0269), nothing saved
     - 
     - 
     - 
     - 0
     - 49,066 router markers after iteration 0, 6,834 after iteration 1 (278 shorts)
     - 
     - 
   * - ``cts-4``
     - 39ad550, flow 439c980 with the trim target changed
     - clock stage three times, trim aimed at the 0.90, 0.97 and 0.995 quantiles of flop arrivals
     - -0.3, -1.9, -1.6 (SS)
     - -0.0003, -0.014, -0.011
     - +0.9, +1.1, +0.5 FF
     - not routed
     - not routed
     - 1,719, 2,233, 3,185 trim cells
     - 
   * - ``route-6``
     - 39ad550, flow 3098b65
     - every stage from synthesis; global route with two repair rounds; route stage to the end of router iteration 1
     - -10.2 (SS, extracted; 0.0 at global route)
     - -0.015
     - -20.1 SS, -19.2 FF (+8.8 SS, +2.1 FF at global route)
     - 0
     - 48,886 router markers after iteration 0, 6,653 after iteration 1 (275 shorts)
     - 169,910 placed at global route
     - 
   * - ``eco-2``
     - 39ad550, flow b3af38e
     - ECO by threshold-flavour swaps on ``route-6`` (9 to SLVT for setup, 7 for slew, 119 to RVT for hold), every wire kept
     - +6.6 (SS, route stage's extraction)
     - 0
     - -6.2 SS, -14.3 FF
     - 0
     - 6,653 router markers (unchanged)
     - 135 cells swapped
     - 
   * - ``signoff-6``
     - 39ad550, flow b3af38e
     - finish, views and every sign-off group on ``route-6`` after ``eco-2``, signoff 1.6d; ``make checks`` passes
     - +6.6 (SS, sign-off)
     - 0
     - -6.2 SS, -8.4 TT, -14.3 FF (38 endpoints), both modes
     - 0
     - 5,102 routing markers, 260 shorts; 209 DRC markers on 123 of 612 windows; 158 LVS shorts
     - 169,914 placed
     - 25,137 cells, 57,816 die
   * - ``route-7``
     - 39ad550, flow d271fbc on the global route of ``route-6``
     - route stage to the router's end: no markers after iteration 6 (93 minutes at 14 threads)
     - -3.2 (SS, extracted)
     - -0.008
     - -20.1 SS, -20.8 FF
     - 0
     - 0 router markers (4,452 after iteration 2, 98 after 3, 11 after 4 and 5)
     - 
     - 
   * - ``eco-3``
     - 39ad550, flow d271fbc
     - ECO by threshold-flavour swaps on ``route-7`` (10 to SLVT for setup, 6 for slew, 121 to RVT for hold), every wire kept
     - +5.6 (SS, route stage's extraction)
     - 0
     - -8.5 SS, -16.3 FF
     - 0
     - 0 router markers
     - 137 cells swapped
     - 
   * - ``cts-5``
     - 39ad550, flow c54e8a7 with the leaf-buffer step
     - clock stage twice on ``route-6``'s placement: every leaf buffer over 10 um from its flops moved to their centre, then only those whose farthest flop gets nearer
     - -5.9, -5.9 (SS)
     - -0.019, -0.018
     - +0.5, +0.5 FF
     - not routed
     - not routed
     - 143 and 130 leaf buffers moved; flop spread 151.4 and 68.5 ps at SS
     - 
   * - ``signoff-7``
     - 39ad550, flow d271fbc
     - finish, views and every sign-off group on ``route-7`` after ``eco-3``, signoff 1.6d; routing, DRC and LVS clean; ``make checks`` passes
     - +5.6 (SS, sign-off)
     - 0
     - -8.5 SS, -10.3 TT, -16.3 FF (33 endpoints), both modes
     - 0
     - 0 routing markers, 0 DRC markers, LVS clean
     - 169,914 placed
     - 25,137 cells, 57,816 die
   * - ``route-8``
     - 39ad550, flow c5049b6
     - clock stage with the leaf buffers moved (``cts-5``), global route with slew repaired to 20% under the limit, route to the router's end (no markers after iteration 7)
     - -25.7 (SS, extracted; -7.7 at global route)
     - -0.313
     - -4.8 SS, -11.1 FF (+5.1 SS, +2.1 FF at global route)
     - 0
     - 0 router markers (4,476 after iteration 2)
     - 
     - 
   * - ``eco-4``
     - 39ad550, flow c5049b6
     - ECO by threshold-flavour swaps on ``route-8`` (25 to SLVT for setup, 2 for slew, 111 to RVT for hold), every wire kept
     - -13.1 (SS, route stage's extraction)
     - -0.157
     - -4.6 SS, -7.9 FF
     - 0
     - 0 router markers
     - 138 cells swapped
     - 
   * - ``signoff-8``
     - 39ad550, flow c5049b6
     - finish, views and the timing, layout, deck, logic and power groups on ``route-8`` after ``eco-4``, signoff 1.6d
     - -13.1 (SS, sign-off)
     - -0.157
     - -4.6 SS, -9.9 TT, -15.7 FF (121 endpoints), both modes
     - 0
     - 0 routing markers, 0 DRC markers, LVS clean
     - 170,000 placed
     - 
   * - ``cts-6``
     - 39ad550, flow c5049b6 with the tree legalised before the trim (``cts-6.patch``)
     - clock stage twice on ``route-6``'s placement, then global route
     - -6.6 (SS, clock stage); +0.1 (SS, global route)
     - -0.013; 0
     - -1.1 FF; +4.3 SS, +2.1 FF at global route
     - 0
     - not routed
     - 3,297 trim cells and leaf buffers; flop spread 53.4 ps at SS
     - 
   * - ``eco-5``
     - 39ad550, flow f8950d1
     - ECO by flavour swaps on ``route-7``, now with clock-leaf swaps for hold (19 leaves faster, 8 slower) and flops in the slew swaps, every wire kept
     - +5.6 (SS, route stage's extraction)
     - 0
     - +1.3 SS, -2.4 FF (3 endpoints)
     - 0
     - 0 router markers
     - 196 cells swapped
     - 
   * - ``bench-4``
     - 39ad550, bench 8377840
     - RTL bench with the SRAM access and east-register checks; mutants 16 of 20 control, 29 of 30 over all modules
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``signoff-9``
     - 39ad550, b07a689 (``make signoff`` from a clean checkout of aa8fa64, resumed at the route stage)
     - every stage from synthesis, the ECO of ``eco-5``, and one whole sign-off run with ``--record`` (signoff 1.6d): SIGNOFF OPEN, size, slack, clocks and electrical open; ``make checks`` passes
     - +5.6 (SS, sign-off)
     - 0
     - +1.3 SS, +2.0 TT, -2.4 FF (3 endpoints), both modes
     - 0
     - 0 routing markers, 0 DRC markers, LVS clean
     - 169,914 placed
     - 25,137 cells, 57,816 die
   * - ``size-1``
     - 39ad550, flow 79d946c, limits of this commit
     - ``signoff run --only size`` on the synthesized netlist of ``signoff-9``'s RTL: passes against the 300,000-cell ceiling, so the pending size row is removed
     - 
     - 
     - 
     - 
     - 
     - 148,455 counted (156,772 in all)
     - 
   * - ``place-4``
     - 39ad550, placed database of ``signoff-9``
     - detailed placement, no stage run; picture with units coloured, unit spread in x against the plan's bands
     - -2.8
     - -0.015
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 155,790 placed (taps aside)
     - 32,084
   * - ``views-1``
     - 39ad550, views stage after 41550a2
     - views of ``signoff-9`` read back (abstract and Liberty in OpenROAD, GDS in KLayout, netlist and SPEF in OpenSTA): all pass, each fails on a bad copy; SDC of both modes; Liberty port slack against sign-off's, output hold up to 290 ps optimistic
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``cts-7``
     - 39ad550, flow 41550a2 with cts-6 and leaf groups
     - clock stage: 784 leaf buffers for flop groups, tree cells out of the SRAM boxes; spread 46.6 ps SS before repair, setup lost on stall-register paths
     - -27.0 (SS, placement)
     - -0.616
     - -1.8 FF
     - 
     - 
     - 
     - 
   * - ``cts-8``
     - as cts-7, boxes merged across 3 um gaps
     - clock stage stopped after the trim: tree buffers moved up to 37 um, latest flop 699.7 ps at SS, 6,519 trim cells
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``cts-9``
     - as cts-7, stall leaves not trimmed
     - clock stage adopted by the flow: spread 55.2 ps SS (30.0 FF), port registers within 34.9 ps, 127 clock cells in pin channels
     - -2.6 (SS, placement)
     - -0.024
     - -1.1 FF
     - 
     - 
     - 
     - 
   * - ``cts-10``
     - as cts-9 without -balance_levels
     - clock stage, stopped in the repair: the trim range and cell count equal those of cts-9
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``cts-11``
     - as cts-9, channels hard in the stage's legalisations
     - clock stage stopped: DPL-0036 on a tree buffer between two stacked survivor banks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``cts-12``
     - as cts-11, stacked banks joined, boxes to the die edge
     - clock stage stopped after the trim: latest flop 848.0 ps at SS, 11,625 trim cells
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``place-5``
     - 39ad550, inclusive region for the 384 descriptor-register flops
     - global placement diverged twice (GPL-0305); no region in the flow
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``route-9``
     - 39ad550, flow 3f488f2 (clock stage ``cts-9``)
     - global route, detailed route (no marker after iteration 4), flavour swaps (473 cells), finish; routed ECO round stopped on DRT-1231
     - -36.5 routed, +6.0 after the swaps (SS, flow extraction)
     - -0.146 routed, 0 after the swaps
     - routed -14.4 SS, -17.2 FF; after the swaps +1.1 SS, -8.0 FF (flow extraction)
     - 0 (global route)
     - 0 router markers
     - 172,298 after global route
     - 
   * - ``release-1``
     - 39ad550, checks of 0b1db9d on the build of ``signoff-9``
     - ``signoff run --release``: SIGNOFF FAIL, slack, clocks and electrical failed as in ``signoff-9``, 25 checks passed
     - +5.6 (SS, sign-off)
     - 0
     - -2.4 FF (3 endpoints)
     - 
     - 0
     - 
     - 
   * - ``eco-6``
     - 39ad550, ECO stage of this row's commit on ``route-9``'s routed database
     - ECO stage with the SDC read after the routed parasitics, finish, sign-off ``slack`` and ``electrical`` groups: setup met, FF hold and slew open
     - +6.0 (SS, sign-off)
     - 0
     - +1.1 SS, +1.2 TT, -4.7 FF (5 endpoints), both modes
     - 
     - 
     - 419 cells swapped
     - 
   * - ``eco-7``
     - 39ad550, ECO stage of this row's commit on ``route-9``'s routed database
     - ECO stage with the launching registers of the paths still short of hold in RVT (171 registers), finish, sign-off ``slack`` group: one FF hold endpoint left, an input path
     - +4.2 (SS, sign-off)
     - 0
     - +7.2 SS, +2.6 TT, -0.4 FF (1 endpoint, ``in_hdr``), both modes
     - 
     - 
     - 516 cells swapped
     - 
   * - ``eco-8``
     - 39ad550, ECO stage of this row's commit on ``route-9``'s routed database
     - ECO stage whose clock step may take a port register's own leaf buffer (3 ps bound) and counts the shortfall below the hold target, finish, sign-off ``slack`` group: every timing item passes
     - +4.2 (SS, sign-off)
     - 0
     - +7.2 SS, +2.6 TT, +0.02 FF, both modes
     - 
     - 
     - 520 cells swapped
     - 
   * - ``cts-13``
     - 39ad550, clock and global route stages of this row's commit on ``route-9``'s placement
     - clock stage and global route with the SDC read after each stage's parasitics
     - +1.4 (SS, global route)
     - 0
     - +9.7 SS, +1.2 FF
     - 0
     - not routed
     - 
     - 
   * - ``signoff-10``
     - 39ad550, 4df35ea (``make signoff`` in a clean worktree; the sign-off command run again by hand on the same build after the target refused ``--record`` with ``--release``)
     - every stage from synthesis (routing byte for byte that of ``route-9``), views read back, the whole sign-off command with ``--record``: SIGNOFF OPEN, slack and electrical open, clocks closed; ``make checks`` passes
     - -16.0 (SS, sign-off)
     - -0.016
     - +1.1 SS, +1.2 TT, -4.7 FF (5 endpoints), both modes
     - 0
     - 0 router markers, 0 DRC markers beyond the stock classes, LVS clean
     - 172,302 placed
     - 25,449 cells, 57,816 die
   * - ``signoff-11``
     - 39ad550, 2e7b900 (``make signoff`` in a clean worktree)
     - synthesis to global route repeat ``signoff-10`` and ``cts-13`` exactly; the route stage's memory guard stopped the run (41 GB free for 44 GB needed, a trial ran beside it); no sign-off figure
     - +1.4 (SS, global route)
     - 0
     - +9.7 SS, +1.2 FF (global route)
     - 0
     - not routed
     - 
     - 
   * - ``route-10``
     - 39ad550, placement stage of this row's commit (2e7b900 otherwise), from ``signoff-11``'s global placement
     - fanout bound of 64 in a second placement repair (69 nets, 103 buffers), clock stage to finish, sign-off ``slack`` and ``electrical`` groups with ``--record``: every item passes, the electrical pending row goes
     - +1.1 (SS, sign-off)
     - 0
     - +8.4 SS, +5.7 TT, +1.3 FF, both modes
     - 0
     - 0 router markers after the last pass; DRC and LVS pass (sign-off, partial run)
     - 
     - 
   * - ``signoff-12``
     - 39ad550, e2fa761 (``make signoff`` in a clean worktree; flow of bc03fd4)
     - every stage, views, sign-off with ``--record``: SIGNOFF PASS, 28 passed, 6 not applicable; the project's checks pass; the layout repeats ``route-10`` byte for byte (final DEF and netlist)
     - +1.1 (SS, sign-off)
     - 0
     - +8.4 SS, +5.7 TT, +1.3 FF, both modes
     - 0
     - 0 router markers; DRC and LVS pass
     - 172,000 placed (148,455 counted)
     - 57,815 die, 61.3% final
   * - ``release-2``
     - 39ad550, e2fa761 on the build of ``signoff-12``
     - ``signoff run --release``: SIGNOFF PASS, 29 passed; release 1.0
     - +1.1 (SS, sign-off)
     - 0
     - +1.3 FF
     - 0
     - 0
     - 
     - 
   * - ``views-2``
     - 39ad550, 2f38bf9 (flow of e2fa761, ``make views`` in a clean worktree), then the views stages of 3b0ec81 and 0b771e7 on its build
     - release 1.0's database rebuilt (the first router start killed out of memory, the second with a swap file); release 1.0's timing models fail the new port check (up to +286.1 ps on output hold at SS); the early and late models pass it at SS and FF
     - +1.1 (SS, flow)
     - 0
     - +8.4 SS, +2.7 FF (flow)
     - 0
     - 0 router markers
     - 
     - 
   * - ``signoff-13``
     - 39ad550, d97dd0e (``make signoff`` in a clean worktree; flow of e2fa761, views of 0b771e7)
     - every stage, views with the model checks, sign-off with ``--record``: SIGNOFF PASS, 28 passed, 6 not applicable; final DEF and netlist byte for byte those of ``views-2``; release 1.1
     - +1.1 (SS, sign-off)
     - 0
     - +8.4 SS, +5.7 TT, +1.3 FF, both modes
     - 0
     - 0 router markers; DRC and LVS pass
     - 172,000 placed (148,455 counted)
     - 57,815 die, 61.3% final
   * - ``release-3``
     - 39ad550, d97dd0e on the build of ``signoff-13``
     - ``signoff run --release``: SIGNOFF PASS, 29 passed; release 1.1
     - +1.1 (SS, sign-off)
     - 0
     - +1.3 FF
     - 0
     - 0
     - 
     - 
