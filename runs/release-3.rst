Release run on the database of signoff-13
=========================================

Run ``release-3`` is ``signoff run signoff/rdoq.toml --release -j 4 --out
build/so-release`` (signoff 1.6d) from a second worktree of d97dd0e beside
the project's other checkouts, whose build folder is that of
``signoff-13``. It started once the views of ``signoff-13`` were written
(08:24 UTC) and ran beside that run's own sign-off command, in a folder of
its own. With ``--release`` nothing may be open, and ``signoff/pending`` was
empty.

The run took 1 h 58 min (the routing check 7,066 s) and ended::

    SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, bench, coverage, mutants, gatesim, equiv, rtl,
       structure, crossings, placement, macros, grid, routing, drc, lvs,
       power, ir, corners, parasitics, slack, electrical, clocks, sdc,
       constrained, exceptions, goals
     - pass, with the figures of ``signoff-13``
   * - record
     - pass, 19 of 19: every main figure within 2% of ``runs/signoff.csv``
       as committed at d97dd0e (the figures of ``signoff-12``)
   * - frozen, antenna, rebuilt, levels, faults
     - not applicable (nothing frozen, no antenna rules in the kit, no
       rebuilt view listed, no hardened block, no fault listed)

Release 1.1 is the database and views of ``signoff-13`` and is signed off.
