Early and late timing models, checked port by port against the layout
======================================================================

Run ``views-2`` rebuilt release 1.0's database and wrote its views twice:
first with release 1.0's views stage, then with the new one, which writes
an early and a late Liberty model per corner and times every port through
them against the flat timing of the final layout.

- ``make views`` in a fresh worktree of 2f38bf9 (the flow of e2fa761, the
  release 1.0 commit) with an empty build folder, 8 threads for the stages
  and 14 for the router, as the Makefile pins them. A Yosys read of two
  Liberty files, for a few seconds, was the only other process during the
  route stage's first start, and nothing ran beside its second. The make
  was stopped once the finished layout was written.
- Then ``make views`` of 0b771e7 on that build. Only the views stages ran
  again, since no other stage's inputs had changed. CI and a sign-off
  timing run (below) ran beside them.

The rebuilt database
--------------------

Every stage was rebuilt from synthesis. The first start of the detailed
router was killed by the kernel's out-of-memory handler at 70% of its first
iteration (48.99 GB resident, no swap on this machine). A 24 GB swap file
was added and the route stage started again from the global route; it then
ran with up to 13 GB in swap.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result, against ``signoff-12``
   * - synthesis to placement
     - 17 min
     -
   * - clock stage
     - 13 min
     -
   * - global route
     - 52 min
     - no overflow; setup +0.1 ps at SS, hold +6.2 ps at SS and +2.8 ps
       at FF, as in ``signoff-12``
   * - detailed route (second start)
     - 1 h 52 min (the router 1 h 42 min, peak 47.8 GB)
     - markers 49,995 after the first iteration, 101 after the fourth, 6
       after the fifth and 0 at the end, as in ``signoff-12``
   * - ECO stage
     - 8 min
     - 425 flavour swaps; setup +1.1 ps at SS, hold +8.4 ps at SS and
       +2.7 ps at FF, as in ``signoff-12``
   * - finish
     - 5 min
     - 17 scan chains of 1,658 or 1,659 flops and one of 645

The final DEF and netlist of ``signoff-12`` are not kept, so the database
was not compared with it byte for byte. The figures above are the same.
Release 1.0's own views stage then wrote its two Liberty models on this
build (the old ``flow/views.tcl`` of 2f38bf9, ``VIEW=ss`` and ``VIEW=ff``,
with the SPEF of the new views stage, whose extraction is unchanged).

Release 1.0's models against the layout
---------------------------------------

``scripts/views_models.tcl`` was first run on ``rdoq_ss.lib`` and
``rdoq_ff.lib`` as release 1.0's views stage wrote them on this build, with
the one file loaded for setup and hold alike, as release 1.0's notes left
it. It failed at both corners::

    FAIL views models ss: 1125 problems in rdoq_ss.lib and rdoq_ss.lib
    FAIL views models ff: 1124 problems in rdoq_ff.lib and rdoq_ff.lib

Model slack less flat slack, worst edge of each port. A positive figure is
slack that the model shows and the layout does not have.

.. list-table::
   :header-rows: 1

   * - check
     - ports
     - SS (ps)
     - FF (ps)
     - largest at SS (flat, model)
   * - input setup
     - 151
     - +5.4 to +39.6
     - +3.5 to +24.3
     - ``in_data[3]`` rise: 63.1, 102.6
   * - input hold
     - 151
     - +15.9 to +43.2
     - +8.2 to +23.3
     - ``in_valid`` rise: 23.1, 61.6
   * - output setup
     - 412
     - -0.5 to +27.5
     - -0.8 to +16.6
     - ``out_tu_dist[41]`` fall: 61.3, 88.7
   * - output hold
     - 412
     - +45.0 to +286.1
     - +23.1 to +178.5
     - ``out_tu_dist[41]`` fall: 122.2, 408.3

Output hold is the largest, as in ``views-1``: each output has one
clock-to-output arc, from its latest path, and a hold check reads it. The
check also finds every input and most outputs optimistic for setup by up to
40 ps. The models were written without a driving cell on the clock pin and,
as OpenSTA's source for ``write_timing_model`` reads (not checked on the
installed build), with the derates moved aside, so their arcs are closer to
nominal than to the derated layout; which of the two gives how much was not
separated. Only 1 of the 1,126 port checks at SS, and 2 at FF, show less
slack in these models than in the layout.

New models
----------

``make -j2 views`` of 0b771e7 took 10 min, beside a sign-off timing run
(below). For each corner it wrote the flat port timing
(``rdoq_<corner>_ports.tsv``, 569 lines), the sign-off driver into each
lumped pin (``rdoq_<corner>_drivers.tsv``, 157 pins), the two models
and the arcs at the sign-off point (``rdoq_<corner>_arcs.tsv``). The
model stage times 20 grid points (4 clock slews against 5 data slews or
loads) in about a minute at each corner. The read-back of the abstract now
loads all four models, the late one of each corner with ``-max`` and the
early one with ``-min``::

    PASS views abstract: 571 pins agree between the LEF and the models rdoq_ss_late, rdoq_ss_early, rdoq_ff_late, rdoq_ff_early, two copies link

Yosys also reads all four files. The first pass of these stages, at
3b0ec81, failed the check at SS on one port by 0.0001 ps (``in_data[115]``
setup, 208.362 ps in both), which is the timer's single-precision
arithmetic against the six decimals of the port files. Commit 0b771e7
rounds every arc away from optimism by at least 0.001 ps, and the figures
below are from the second pass.

The calibration step moves a table only toward pessimism. It moved 1,413 tables at SS (824
early clock-to-output tables, 296 setup and 293 hold) and 1,145 at FF
(824, 288 and 33), by 2.27 ps at most (``in_data[91]`` hold, SS). No late
clock-to-output table moved, since with a ramp at the pin the layout's
timing was already below them.

The check then passed at both corners::

    PASS views models ss: 1126 port checks, none with more slack in the models than in the layout; not bounded: ring_rst_n, rst_n
    PASS views models ff: 1126 port checks, none with more slack in the models than in the layout; not bounded: ring_rst_n, rst_n

.. list-table::
   :header-rows: 1

   * - check
     - ports
     - SS, model less flat (ps)
     - FF (ps)
   * - input setup
     - 151
     - -0.579 to -0.001
     - -1.293 to -0.000
   * - input hold
     - 151
     - -0.287 to -0.001
     - -0.504 to -0.001
   * - output setup
     - 412
     - -0.712 to -0.520
     - -0.682 to -0.378
   * - output hold
     - 412
     - -0.002 to -0.001
     - -0.002 to -0.001

The calibrated checks sit at their rounding margin (output hold, and the
inputs where a table moved); the others are as pessimistic as the lumped
pin makes them. For example ``out_tu_dist[41]`` now reads 122.217 ps of
hold slack at SS against the layout's 122.218, where release 1.0's model
read 408.3.

``rst_n`` and ``ring_rst_n`` are listed as misses: the models give them no
arc, since the block bounds them by ``set_max_delay -ignore_clock_latency``
alone.

Against the sign-off command's timing
-------------------------------------

The check's flat timing uses the views' SPEF. To see that this is the
block's sign-off timing, ``signoff run signoff/rdoq.toml --only slack -j 4``
ran on the same build in a folder of its own, with its own extraction. The
``slack`` check passed with ``setup_slack_ns=0.001107 hold_slack_ns=0.001328``,
the figures of ``signoff-12``. Its ``timing/func/SS`` and ``FF`` facts
(``sta.tsv``) were then set beside the flat port files:

- outputs (412 ports, setup and hold): the flat slack equals the sign-off
  command's within 0.0005 ps at both corners;
- inputs (151 ports): the flat slack is never above the sign-off figure by
  more than 0.0007 ps. It is often below, by up to 178 ps, because the
  sign-off facts keep only the worst path of each endpoint, so an input
  whose worst endpoint is led by another input keeps the figure of a
  shorter path there.

So no port shows more slack in the models than in the sign-off timing
either. This comparison was made once for this record and is not one of
the project's checks.

The check on bad inputs
-----------------------

Each bad input was given to ``scripts/views_models.tcl`` at SS in a
folder of its own, and each run ended with exit status 2 from make.

.. list-table::
   :header-rows: 1

   * - bad input
     - output
   * - release 1.0's ``rdoq_ss.lib`` (above)
     - 1,125 ``error:`` lines, ``FAIL views models ss``
   * - ``rdoq_ss_early.lib`` with the early ``cell_rise`` table of
       ``out_tu_dist[41]`` raised by 1 ps
     - ``error: out_tu_dist[41] hold (rise): the model shows 0.9990 ps more
       slack than the layout (125.075 against 124.076)``, ``FAIL views
       models ss: 1 problems``
   * - ``rdoq_ss_ports.tsv`` with the line of ``in_valid`` cut to 12 fields
     - ``error: ... rdoq_ss_ports.tsv: cannot read line: input in_valid
       ...``, ``FAIL views models ss: 1 problems``

Not checked
-----------

- The models away from the sign-off driver and load. The other table
  points were timed on the layout with a ramp at the pin and moved by the
  calibration, but nothing compares them.
- The shift mode and TT, for which no model is written.
- A chip-level run with two instances, and any timer other than OpenSTA.
  Yosys reads both files of each corner.
- The whole ``make signoff`` and the release run of the commit that carries
  these stages.
