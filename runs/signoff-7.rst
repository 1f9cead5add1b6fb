Sign-off groups on route-7 after the ECO stage
==============================================

Run ``signoff-7``: ``make finish`` and ``make views`` (8 threads) on
``8_eco.odb`` of ``eco-3`` (``route-7``, RTL 39ad550, flow d271fbc), then
``signoff run signoff/rdoq.toml --only GROUP -j N --out build/so-GROUP``
(signoff 1.6d, N of 1 to 3) for each group, and ``make checks``. Every
check of the command ran once, but in groups, not as one run. The timing,
layout and deck groups ran beside the clock and global route stages of
``route-8``; the power and gate-level groups were stopped once to let the
router of ``route-8`` start and were then run again from the beginning.
The mutants check did not run on this database; it depends only on the RTL
and the bench, which are those of ``signoff-6``.

The GDS is the router's result with no markers (``route-7``) and the ECO
stage's 137 flavour swaps.

Results
-------

.. list-table::
   :header-rows: 1

   * - group and check
     - verdict
     - figure
     - ``signoff-6``
   * - function: lock, design, bench, coverage
     - pass
     - bench 15 of 15; 1,026 cycles a TU, latency 1,088 (L0 = 64); 99.2% lines, 98.4% branches
     - pass
   * - gatesim
     - pass
     - 22 of 22 items on the synthesized and final netlists
     - pass
   * - logic: equiv, rtl, structure, crossings
     - pass
     - 644 crossing registers
     - pass
   * - logic: size
     - open
     - 148,455 cells (bar 144,000)
     - 148,460
   * - layout: placement, macros, grid
     - pass
     - 169,914 placed cells, 60.8% utilization
     - pass
   * - layout: routing
     - pass (its pending row is now removed)
     - no rule marker, open or short; 1.008 m of wire, 1,717,197 vias
     - 5,102 markers, 260 shorts
   * - decks: drc
     - pass (pending row removed)
     - no marker beyond the stock block's classes
     - 209 markers in 8 rules
   * - decks: lvs
     - pass (pending row removed)
     - every pin on its net
     - 158 shorts
   * - power, ir
     - pass
     - 146.5 mW at TT on the workload (SRAMs 73.0, clock 26.8, leakage 1.4); 0.85% drop
     - 146.5 mW; 0.85%
   * - timing: corners, parasitics, sdc, constrained, exceptions
     - pass
     - 111,435 timed endpoints, 16 exceptions
     - pass
   * - timing: clocks
     - open
     - clock slew at TT 111.0 ps on 72 of 27,178 pins (limit 60); port registers within 40.5 ps of their mean (limit 45.5), which passes
     - 114.5 ps on 72 pins; 42.4 ps
   * - timing: slack
     - open
     - setup +5.6 ps at SS; hold -8.5 ps SS (1 endpoint), -10.3 ps TT (2), -16.3 ps FF (33), both modes
     - +6.6; -6.2, -8.4, -14.3 (38)
   * - timing: electrical
     - open
     - 20 slew pins at SS (worst 0.363 ns), 5 at FF
     - 22 at SS, 8 at TT and FF
   * - project: bench, placement, goals, record
     - pass
     - 
     - pass
   * - project: rebuilt, levels, faults
     - not applicable
     - 
     - not applicable
   * - antenna
     - not applicable (no antenna rules in the kit)
     - 
     - not applicable

Tool lines::

    FAIL  routing      6 of 7 items passed, 2342 s
            fail pending/*: nothing fails under the pending row rdoq:routing: remove the row
    FAIL  drc          3 of 4 items passed, 2583 s
            fail pending/*: nothing fails under the pending row rdoq:drc: remove the row
    FAIL  lvs          7 of 8 items passed, 312 s
            fail pending/*: nothing fails under the pending row rdoq:lvs: remove the row
    OPEN  slack        30 of 36 items passed, 1722 s
            fail hold/func/FF: -0.016305 ns (at least 0), u_in_skid.head_data[8]$_DFF_P_/QN to u_seq.desc[140]$_DFF_P_/D; 33 of 54677 endpoints miss, by 0.1029 ns in all
    OPEN  clocks       14 of 16 items passed, 2924 s
            fail slew/func/TT: 110.95 ps (at most 60), u_seq.desc[133]$_DFF_P_/CLK; 72 of 27178 pins over
    OPEN  electrical   9 of 13 items passed, 1715 s
            fail slew/func/SS: 20 pins over; worst g_lane[1].g_surv[0].u_surv_bank.u_sram.held_rdata[5]$_DFF_P_/SI 0.3632 ns (at most 0.32)
    OPEN  size         1 of 2 items passed, 48 s
    PASS  gatesim      22 of 22 items passed, 2656 s
    PASS  ir           2 of 2 items passed, 2043 s

The routing, DRC and LVS checks found nothing; they failed only because
their pending rows still stood, and those rows are now removed.

The project's own checks (``make checks``) all passed: the four-state run,
the scan shift through all 17 chains on the final netlist (1,699 shift
cycles), the measured figures (SLVT 1.05% of cells, 52.0% starting and
60.8% final utilization, clock insertion 416.4 to 745.2 ps at SS over every
clock pin, six stall copies with 221 loads and a worst setup slack of
+11.5 ps) and the clock-slew script, which finds no
``set_max_transition -clock_path`` in either SDC.

Not checked: the figures of ``runs/signoff.csv`` were not renewed, since
``--record`` was not given to these runs; the record check compared only the
bench and placement figures that its own run measured.

Causes and next steps
---------------------

- Hold and clock slew: the sequencer's descriptor-register leaves, as in
  ``route-7.rst``. The clock stage now moves such leaf buffers to their
  flops (``cts-5``), carried through in ``route-8``.
- Slew: the last 20 pins need buffers. Global route now repairs slew to 20%
  under the limit (``route-8``).
- Size: unchanged since the RTL freeze.
