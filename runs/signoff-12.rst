Whole sign-off run of the current flow from a clean checkout
============================================================

Run ``signoff-12``: ``make signoff SIGNOFF_ARGS="--record -j 10"`` in a
fresh worktree of e2fa761 beside the project's other checkouts, with an
empty build folder, signoff 1.6d. The flow's files are those of bc03fd4
(run ``route-10``); the later commits changed only the README, the release
notes and run records. Nothing else ran on the machine during the stages
up to the views.

How the run went
----------------

Every stage was rebuilt from synthesis. Times are from the stages' marker
files in the build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 5 min 54 s
     - 
   * - floorplan to placement
     - 15 min 41 s
     - ``5_place.odb`` byte for byte ``route-10``'s
   * - clock stage
     - 15 min 4 s
     - the same log as ``route-10``'s, line for line
   * - global route
     - 53 min 12 s
     - no overflow, usage 26.86%; setup +0.1 ps at SS, hold +6.2 ps at SS
       and +2.8 ps at FF: ``route-10``'s figures
   * - detailed route
     - 2 h 6 min (the router itself 1 h 53 min, peak 47.6 GB)
     - markers after iterations 0 to 4: 49,995 / 7,057 / 4,576 / 101 / 6,
       and 0 after the router's last pass: ``route-10``'s, marker for
       marker
   * - ECO stage
     - 8 min 22 s
     - 425 swaps, the list byte for byte ``route-10``'s; flow's timing at
       the end: setup +1.1 ps at SS, hold +8.4 ps at SS and +2.7 ps at FF
   * - finish
     - 6 min 45 s
     - ``final.def`` and ``final.v`` byte for byte ``route-10``'s; 17 scan
       chains
   * - views
     - 10 min 5 s
     - every view written and read back (OpenROAD, KLayout, OpenSTA)

The stages took 4 h 1 min. The detailed router took 1 h 53 min against
2 h 18 min in ``route-10`` on the same input. The ODB files from the clock stage on differ from
``route-10``'s in a few thousand bytes while their logs, the final DEF and
the final netlist are equal, so the difference is in how the database
file is written, not in the layout.

``route-10``'s record listed the router's markers as
49,995 / 7,057 / 4,576 / 6 / 0; its log, read again for this run, has
101 after iteration 3 and 6 after iteration 4, and 0 after the last pass.

Sign-off command
----------------

The target then ran ``signoff run signoff/rdoq.toml --record -j 10`` and
``make checks`` on this build. They had not ended when this part of the
record was written, and no figure of theirs is given here.
