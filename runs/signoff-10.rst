Whole sign-off run of the grouped-leaf clock stage from a clean checkout
======================================================================

Run ``signoff-10``: ``make signoff`` in a fresh worktree of 4df35ea beside
the project's other checkouts, with an empty build folder, signoff 1.6d.
Every stage was rebuilt from synthesis, the views were written and read
back, and the project's own checks ran. The sign-off command itself ran
from the same worktree and build as a command of its own, for the reason
below.

How the run went
----------------

The target was started with ``SIGNOFF_ARGS="--record --release -j 10"``. The
stages ran in 4 h 18 min (synthesis 7 min, floorplan to placement 15 min,
clock stage 17 min, global route 61 min, route 2 h 9 min with 24 GB in
swap, ECO stage 13 min, finish 5 min, views 11 min). The sign-off command
then refused the two options together and ran no check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make checks`` ran after it as the target's recipe says, and the target
ended with status 2. The sign-off command was then started by hand in the
same worktree on the same build, ``signoff run signoff/rdoq.toml --record
-j 10``, which is the command that the target runs with ``--record``. In
between, only ``make checks`` had run, which writes its own folder
(``build/scripts``) and no input of the sign-off command. The release run
(``--release``) was not made on this build.

The rebuild repeats ``route-9`` exactly. ``5_place.odb`` and
``7_route.odb`` are byte for byte those of ``route-9``'s build, the router
gave the same markers after each iteration, and the ECO stage made the same
473 swaps. So every sign-off figure below also stands for ``route-9``.

Results
-------

``SIGNOFF OPEN``, 26 checks passed, slack and electrical open, six not
applicable. The command took about 2 h at 10 jobs, most of it in the
routing check (7,403 s).

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
     - ``signoff-9``
   * - lock, size, design, bench, coverage, goals
     - pass
     - 148,455 cells (ceiling 300,000); 15 of 15 bench items; 1,026 cycles a TU, latency 1,088; 99.2% lines, 98.4% branches
     - size open against the earlier bar of 144,000; the rest pass
   * - mutants
     - pass
     - 16 of 20 control (80%), 29 of 30 over all modules
     - pass, the same
   * - gatesim, equiv, rtl, structure, crossings
     - pass
     - 22 of 22 gatesim items; 644 crossing registers
     - pass
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - 172,302 placed cells; no router or DRC marker beyond the stock classes (122,263 stock markers); every pin on its net
     - pass
   * - power, ir
     - pass
     - 150.8 mW at TT on the workload (SRAMs 73.0, clock 31.0, leakage 1.4); 0.85% drop
     - 146.5 mW; 0.85%
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - 111,435 timed endpoints, 16 exceptions
     - pass
   * - clocks
     - pass
     - clock slew at TT at most 29.7 ps (limit 60); port registers within 31.2 ps of their mean at SS (limit 45.5)
     - open: 110.9 ps on 72 pins
   * - slack
     - open
     - setup -16.0 ps SS (``in_data[3]`` to ``u_in_skid.in_ready``), +125.6 TT, +174.3 FF; hold +1.1 ps SS, +1.2 TT, -4.7 FF (5 endpoints, -10.4 ps in all), both modes
     - setup +5.6; hold -2.4 FF (3 endpoints)
   * - electrical
     - open
     - 15 slew pins at SS (worst 0.328 ns), 21 at TT, 27 at FF (worst 0.351 ns), every one a load of ``net19804``
     - 12 at SS, 5 at FF, on two other nets
   * - antenna, frozen, rebuilt, levels, faults, record
     - not applicable
     - 17 figures written to ``runs/signoff.csv``
     - not applicable

Tool lines::

    OPEN  electrical   7 of 13 items passed, 3969 s
            fail slew/func/SS: 15 pins over; worst _252872_/A 0.3277 ns (at most 0.32), _252873_/A1 0.3277 ns (at most 0.32)
            fail slew/func/FF: 27 pins over; worst _252872_/A 0.3514 ns (at most 0.32), _252873_/A1 0.3514 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 3978 s
            fail setup/func/SS: -0.015973 ns (at least 0), in_data[3] to u_in_skid.in_ready$_SDFF_PP0_/D; 1 of 55323 endpoints miss, by 0.01597 ns in all
            fail hold/func/FF: -0.004728 ns (at least 0), g_lane[1].g_surv[0].u_surv_bank.u_sram.held_rdata[2]$_DFF_P_/QN to u_backtrace.g_recon[1].cand[0]$_DFF_P_/SI; 5 of 54677 endpoints miss, by 0.01039 ns in all
    PASS  clocks       16 of 16 items passed, 5847 s
    PASS  routing      6 of 6 items passed, 7403 s
    SIGNOFF OPEN rdoq (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift mode fails the same slack and slew items as the functional one.

The project's own checks (``make checks``) all passed: the four-state run,
the scan shift through all 17 chains of the final netlist (1,699 shift
cycles), the measured figures (SLVT 1.06% of cells, 52.0% starting and
61.4% final utilization, clock insertion 402.3 to 644.7 ps at SS and 231.5
to 373.6 ps at FF over every clock pin, six stall copies with 221 loads and
a worst setup slack of +10.9 ps) and the clock-slew script, which finds no
``set_max_transition -clock_path`` in either SDC. The views were written and
each was read back (abstract and Liberty in OpenROAD with two instances, GDS
in KLayout with 571 pins labelled, netlist and SPEF in OpenSTA).

Causes and what followed
------------------------

- Setup and hold: the ECO stage of 4df35ea read the SDC before the routed
  parasitics, so the port delays counted from a register 26 ps early at SS
  (``eco-6``), and five FF hold endpoints had no cell that the swaps could
  take (``eco-7``). The ECO stage of 8845cde fixes both and meets every
  timing item of the sign-off command on this routing (``eco-8``).
- Slew: one net of 104 loads in an 8 by 14 um cluster, driven by one SLVT
  buffer, needs buffers, which only a routed ECO round or a bound in the
  repair before routing can add.

Not run on this build: the release run, and the routed ECO round.
