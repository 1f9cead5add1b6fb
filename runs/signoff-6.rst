Sign-off groups on route-6 after the ECO stage
==============================================

Run ``signoff-6``: ``make finish`` and ``make views`` (8 threads) on
``8_eco.odb`` of ``eco-2`` (route-6, RTL 39ad550, flow b3af38e), then
``signoff run signoff/rdoq.toml --only GROUP -j 4 --out build/so-GROUP``
(signoff 1.6d) for eight groups, up to six side by side, and ``make checks``
beside them. Every check of the command ran once, but in groups, not as one
run. The GDS is the router after iteration 1 with 6,653 router markers left
and the ECO's 135 flavour swaps.

The finish stage placed 731,460 fillers (61% final utilization in its own
report) and streamed 193 cells into ``final.gds``.

Results
-------

.. list-table::
   :header-rows: 1

   * - group and check
     - verdict
     - figure
     - ``route-4`` (the first GDS)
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
     - 148,460 cells (bar 144,000)
     - 148,460
   * - layout: placement, macros, grid
     - pass
     - 169,914 placed cells, 60.8% utilization
     - pass
   * - layout: routing
     - open
     - 5,102 rule markers in 24 rules, 260 shorts, 0 opens
     - 28,634 markers in 36 rules, 3,563 shorted nets
   * - decks: drc
     - open
     - 209 markers in 8 rules on 123 of 612 windows
     - 824 in 20 rules
   * - decks: lvs
     - open
     - 158 shorts
     - 2,246 shorts
   * - power, ir
     - pass
     - 146.5 mW at TT on the workload (SRAMs 73.0, clock 26.8, leakage 1.4); 0.85% drop
     - 145.3 mW; 0.85% and 0.75%
   * - timing: corners, parasitics, sdc, constrained, exceptions
     - pass
     - 111,435 timed endpoints, 16 exceptions
     - pass
   * - timing: clocks
     - open
     - clock slew at TT 114.5 ps on 72 of 27,178 pins (limit 60); port registers within 42.4 ps of their mean (limit 45.5), which passes
     - 151.6 ps on 114 pins; port registers 81.5 ps
   * - timing: slack
     - open
     - setup +6.6 ps at SS; hold -6.2 ps SS (1 endpoint), -8.4 ps TT (3), -14.3 ps FF (38), both modes
     - setup -21.4 ps, hold -9.9 ps FF, -48.6 ps in shift
   * - timing: electrical
     - open
     - 22 slew pins at SS (worst 0.363 ns), 8 at TT and FF
     - 34 pins, worst 0.43 ns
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

    OPEN  slack        30 of 36 items passed, 2464 s
        fail hold/func/FF: -0.01425 ns (at least 0), u_in_skid.head_data[8]$_DFF_P_/QN to u_seq.desc[140]$_DFF_P_/D; 38 of 54677 endpoints miss, by 0.1011 ns in all
    OPEN  electrical   7 of 13 items passed, 2456 s
        fail slew/func/SS: 22 pins over; worst g_lane[1].g_surv[0].u_surv_bank.u_sram.held_rdata[5]$_DFF_P_/SI 0.3632 ns (at most 0.32)
    OPEN  clocks       14 of 16 items passed, 3698 s
        fail slew/func/TT: 114.5 ps (at most 60), u_seq.desc[133]$_DFF_P_/CLK; 72 of 27178 pins over
    OPEN  routing      4 of 28 items passed, 2896 s
    OPEN  drc          3 of 11 items passed, 2051 s
        fail rule/M4.S.2: 88 of 'Min. horizontal spacing between M4 : 40nm'
        fail rule/M4.AUX.3: 64 of 'M4 may not bend'
    OPEN  lvs          6 of 7 items passed, 506 s
        fail shorts: 158 shorts
    PASS  gatesim      22 of 22 items passed, 946 s
    PASS  ir           2 of 2 items passed, 1703 s

The project's own checks (``make checks``) all passed: the four-state run
(no control output unknown after reset), the scan shift through all 17
chains on the final netlist (1,699 shift cycles), the measured figures
(SLVT 1.05% of cells, 52.0% starting and 60.8% final utilization, clock
insertion 417.0 to 745.4 ps at SS over every clock pin, stall copies with
221 loads and a worst setup slack of +6.6 ps) and the clock-slew script,
which finds no ``set_max_transition -clock_path`` in either SDC and so no
limit of its own to hold. The clocks check's slew limit is the command's.

Causes and next steps
---------------------

- Routing, DRC and LVS all come from the router stopping after iteration 1
  (``route-6``). Iterations 2 to 16 need about one to two hours more, which
  did not fit in this session after the rebuild.
- Hold: the descriptor registers of the sequencer are clocked late by their
  routed leaf wires (``route-6``); the clock stage is to put leaf buffers
  next to their flops and estimate clock wires closer to the routed ones.
- Clock slew: the same slow leaves; the port-register skew that failed in
  ``route-4`` now passes, after the deeper trim of ``cts-4``.
- Slew: the last 22 pins need buffers, which the ECO stage does not add.
- Size: unchanged since the RTL freeze.

Not done in this run: one whole ``signoff run`` (the groups ran
separately), ``make signoff`` from a clean checkout, and the mutants check
on this database (it ran alone at 439c980 with signoff 1.6d: 13 of 20, as
before).
