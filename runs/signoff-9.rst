Whole sign-off run from a clean checkout
========================================

Run ``signoff-9``: ``make signoff SIGNOFF_ARGS="--record -j 6"`` in a fresh
clone of aa8fa64 with an empty build folder, signoff 1.6d. It rebuilt
every stage from synthesis, and gave ``SIGNOFF OPEN`` with four checks open
(size, slack, clocks, electrical) and every other check passed or not
applicable. The project's own checks (``make checks``) followed.

How the run went
----------------

Synthesis, floorplan, placement, the clock stage and global route ran from
the clean checkout in 80 minutes. The route stage then stopped at its own
memory check, before the router started::

    detailed route: 177902 instances need about 43 GB, 36 GB available
    Error: route.tcl, 69 detailed route needs about 43 GB and only 36 GB are available

A trial global route (``cts-6``) and an ECO trial (``eco-5``) held the
rest of the memory at that moment. The target's remaining commands were run
again in the same build folder, by a script that runs exactly them:
``make views``, then ``signoff run signoff/rdoq.toml --record -j 6``, then
``make checks``. Before that, the clone was brought to f8950d1 (the ECO
stage of ``eco-5``), and before the sign-off command to b07a689 (the bench
of ``bench-4`` and the pending list without its mutants row). These
commits change no input of the stages before the route: their digests were
unchanged, so make kept them, and the figures below are those of a clean
build of b07a689.

The rebuild repeats earlier runs exactly. ``5_place.odb``, ``6_cts.odb`` and
``7_route.odb`` are byte for byte those of the build of ``route-7``, and the
router gave the same markers after each iteration (48,886, 6,653, 4,452, 98,
11, 11, 0); the route stage took 117 minutes against 93, with other jobs and 23 GB of swap
beside it. The ECO stage made the 196 swaps of ``eco-5``.

``make checks`` ran synthesis and the floorplan again before its
measurements, because the bench change touched ``design.json``, on which
the synthesis target depends by date; the sign-off command had ended before
that.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
     - ``signoff-7`` (groups on ``eco-3``)
   * - lock, design, bench, coverage, goals
     - pass
     - 15 of 15 bench items; 1,026 cycles a TU, latency 1,088; 99.2% lines, 98.4% branches
     - pass
   * - mutants
     - pass
     - 16 of 20 control (80%), 29 of 30 over all modules
     - 13 of 20 (pending)
   * - gatesim
     - pass
     - 22 of 22, with the bench's SRAM models
     - pass
   * - equiv, rtl, structure, crossings
     - pass
     - 644 crossing registers
     - pass
   * - size
     - open
     - 148,455 cells (bar 144,000)
     - 148,455
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - 169,914 placed cells; no router or DRC marker beyond the stock classes; every pin on its net
     - pass
   * - power, ir
     - pass
     - 146.5 mW at TT on the workload (SRAMs 73.0, clock 26.8, leakage 1.4); 0.85% drop
     - 146.5 mW; 0.85%
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - 111,435 timed endpoints, 16 exceptions
     - pass
   * - slack
     - open
     - setup +5.6 ps SS, +145.8 TT, +191.0 FF; hold +1.3 ps SS, +2.0 TT, -2.4 FF (3 endpoints, -2.9 ps in all), both modes
     - setup +5.6; hold -8.5, -10.3, -16.3 (33)
   * - clocks
     - open
     - clock slew at TT 110.9 ps on 72 of 27,178 pins (limit 60); port registers within 40.5 ps of their mean (limit 45.5)
     - 111.0 ps on 72 pins; 40.5 ps
   * - electrical
     - open
     - 12 slew pins at SS (worst 0.362 ns, ``_240323_/A2``), 5 at FF (0.321 ns)
     - 20 at SS, 5 at FF
   * - antenna, frozen, rebuilt, levels, faults, record
     - not applicable
     - 17 figures written to ``runs/signoff.csv``
     - not applicable

Tool lines::

    OPEN  size         1 of 2 items passed, 51 s
            fail cells: 1.4846e+05 cells (at most 1.44e+05), buffers and ties aside; 96000 planned
    OPEN  electrical   9 of 13 items passed, 3435 s
            fail slew/func/SS: 12 pins over; worst _240323_/A2 0.3615 ns (at most 0.32), _139030_/Y 0.3448 ns (at most 0.32)
            fail slew/func/FF: 5 pins over; worst _175135_/B 0.3211 ns (at most 0.32), _175137_/B 0.321 ns (at most 0.32)
    OPEN  slack        34 of 36 items passed, 3441 s
            fail hold/func/FF: -0.002393 ns (at least 0), u_in_skid.head_data[8]$_DFF_P_/QN to u_seq.desc[140]$_DFF_P_/D; 3 of 54677 endpoints miss, by 0.002905 ns in all
    OPEN  clocks       14 of 16 items passed, 5090 s
            fail slew/func/TT: 110.95 ps (at most 60), u_seq.desc[133]$_DFF_P_/CLK; 72 of 27178 pins over
    PASS  mutants      2 of 2 items passed, 2109 s
    PASS  routing      6 of 6 items passed, 6260 s
    SIGNOFF OPEN rdoq (not signed off): 24 passed; open: size, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift mode fails the same slack, clock and slew items as the
functional one. The command exits with status 0 on an OPEN verdict, whose
misses all stand under pending rows, so the script's status was 0.

The project's own checks (``make checks``) all passed: the four-state run,
the scan shift through all 17 chains on the final netlist (1,699 shift
cycles), the measured figures (SLVT 1.07% of cells, 52.0% starting and
60.8% final utilization, clock insertion 416.4 to 705.6 ps at SS and 241.8
to 408.1 ps at FF over every clock pin, six stall copies with 221 loads and
a worst setup slack of +11.5 ps) and the clock-slew script, which finds no
``set_max_transition -clock_path`` in either SDC. The sign-off command took about 105 minutes at 6 jobs.

The ECO stage's own figures (``eco-5``) matched sign-off's extraction to
the tenth of a ps for setup at SS and for the worst hold at FF.

Causes and next steps
---------------------

- Hold: the one FF endpoint at -2.4 ps is ``u_seq.desc[140]``, whose
  launching flop is a port register and whose capture chain has no LVT
  cell left; the other two are -0.3 and -0.2 ps. The trim cell that
  legalisation put across a pin channel (``eco-5.rst``) is the cause, which
  ``cts-6`` removes at the clock stage.
- Clock slew: the descriptor-register leaves, whose buffers stand up to
  34 um from their flops (``route-7.rst``). On the routed leaf of
  ``u_seq.desc[133]`` (``clknet_4_7__leaf_u_seq.g_desc[1].desc_clk``, 9
  flops) the wire runs 63 um on M3, 24 um on M4 and 13.5 um on M2 with 71
  vias, read from the route stage's database. The global router gives the
  clock layers (M4 to M7) only to clock nets above the leaves; a leaf net
  gets the signal layers. At FF the buffer's output has 8 ps of slew and
  the far flop 111.5 ps, after 37 ps of wire delay. Flavour swaps do not
  move these wires; ``cts-6`` with the leaf moves of ``route-8`` is the
  next route.
- Slew: 12 pins on two nets whose drivers are already SLVT need buffers.
- Size: unchanged since the RTL freeze.
