Release run on the database of signoff-12
=========================================

Run ``release-2`` is ``signoff run signoff/rdoq.toml --release -j 4 --out
build/so-release`` (signoff 1.6d) from a second worktree of e2fa761 beside
the project's other checkouts, whose build folder is that of
``signoff-12``. It started once the views of ``signoff-12`` were written
and ran beside that run's own sign-off command, in a folder of its own.
With ``--release`` nothing may be open, and ``signoff/pending`` was empty.

The run took 1 h 44 min (the routing check 6,228 s, the largest process
19.7 GB) and ended::

    SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, bench, coverage, mutants, gatesim, equiv, rtl,
       structure, crossings, placement, macros, grid, routing, drc, lvs,
       power, ir, corners, parasitics, slack, electrical, clocks, sdc,
       constrained, exceptions, goals
     - pass, with the figures of ``signoff-12``
   * - record
     - pass, 19 of 19: every main figure within 2% of ``runs/signoff.csv``
       as committed at e2fa761 (slack figures of ``route-10``, the others
       of ``signoff-10``; the largest difference is the wire length,
       1.016e6 against 1.014e6 um)
   * - frozen, antenna, rebuilt, levels, faults
     - not applicable (nothing frozen, no antenna rules in the kit, no
       rebuilt view listed, no hardened block, no fault listed)

Unlike ``release-1``, this run stood beside the lock, so the lock check
compared the project's copies and passed. Release 1.0 is the database and
views of ``signoff-12`` and is signed off.
