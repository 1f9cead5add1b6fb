Release run on the database of signoff-9
========================================

Run ``release-1`` is ``signoff run signoff/rdoq.toml --release -j 10``
(signoff 1.6d) from a checkout of commit 0b1db9d, whose build folder is
that of ``signoff-9`` (route-7 with the swaps of ``eco-5``), the database
of release 1.0. With ``--release`` nothing may be open, so every pending
row fails. The checkout stood outside the project's usual place, so the
lock check found no lock to compare with and reported N/A. The lock check
passes in the project's own checkout (run ``size-1``).

The run took 105 minutes and ended::

    SIGNOFF FAIL rdoq (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, design, structure, bench, coverage, equiv, mutants, crossings,
       rtl, lvs, gatesim, drc, power, placement, grid, parasitics, corners,
       ir, constrained, exceptions, sdc, macros, routing, goals, record
     - pass
   * - antenna, rebuilt, frozen, levels, faults
     - N/A (no antenna rules in the kit, no rebuilt view listed, nothing
       frozen, no hardened block, no fault listed)
   * - lock
     - N/A, no lock beside this checkout
   * - electrical
     - fail: 12 pins over 0.32 ns at SS (worst ``_240323_/A2``, 0.3615 ns),
       5 at FF (0.3211 ns), in both modes
   * - slack
     - fail: hold -2.4 ps at FF on 3 endpoints (``u_in_skid.head_data[8]``
       to ``u_seq.desc[140]``), in both modes

   * - clocks
     - fail: clock slew at TT over 60 ps as in ``signoff-9`` (72 pins, up
       to 110.9 ps); this database has the old clock stage

These repeat ``signoff-9`` exactly. Release 1.0 is therefore not signed
off. The clock miss is closed in the flow's new clock stage (``route-9``),
whose layout has no views yet.
