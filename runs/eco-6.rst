Constraints read after the routed parasitics in the ECO stage
=============================================================

Run ``eco-6`` repeats the ECO stage of ``route-9`` on the same routed
database (``7_route.odb`` and its extraction, copied into a build folder of
its own), with one change: the stage reads the SDC after the extracted
parasitics instead of before them. The finish stage and the sign-off
command's ``slack`` and ``electrical`` groups (``signoff run --only
slack,electrical -j 4``) then ran on the result. The stage's swap logic is
unchanged. Flow 4df35ea with the change that this record goes with.

Cause
-----

On ``route-9``'s database the flow's slack after the ECO was +6.0 ps at SS,
but the sign-off command found -16.0 ps on the port path from
``in_data[3]`` to ``u_in_skid.in_ready``. Reading both reports side by side,
every cell and wire delay on that path agreed to 0.1 ps. Only the launch
reference differed. The SDC gives the port delays with ``at_mean_arrival``,
which picks the register nearest the mean clock arrival at the moment the
SDC is read. The ECO stage read it straight after the database, with no
parasitics, and the register picked then was 26 ps early at SS once the
SPEF was in::

    means (routed)                ss 537.9 ps   ff 315.5 ps
    flow's pick, read on no RC    u_rate_table.pending[129]   ss 511.9   ff 299.4
    sign-off's pick at SS         g_lane[2].u_lane.u_acs.cost_n[64]   ss 537.9   ff 318.8

So the flow timed every west input 26 ps early at SS and 16 ps early at FF.
The input paths then looked short at FF, and the hold swaps slowed them
(two RVT cells on the failing path, ``AND4x1`` and ``AOI21x1``), which cost
the setup that sign-off then measured against the right reference.

A first guess, that the flow's extraction lacked via resistance, was
checked and is wrong: the route stage's SPEF and the sign-off command's SPEF
of the same wires are identical apart from the date line.

Fix
---

``read_clocked_constraints`` (``flow/backend.tcl``) reads the SDC with the
tree built. The ECO stage, its apply step and the routed ECO round call it
after ``read_spef``. The clock, global route and route stages still read the
SDC before their parasitics. That is the next change and it is not run yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-9`` (SDC before SPEF)
     - ``eco-6`` (SDC after SPEF)
   * - flow, ECO start: SS setup, SS hold, FF hold
     - -36.5, -14.4, -17.2 ps
     - -36.5, -6.9, -15.6 ps
   * - swaps: data cells to RVT for hold, clock leaf cells, SLVT for setup and slew
     - 473: 378, 83, 11 and 1
     - 419: 326, 81, 11 and 1
   * - flow, after the ECO: SS setup, FF hold
     - +6.0, -8.0 ps (TNS -25.4)
     - +6.0, -4.7 ps (TNS -10.4)
   * - sign-off setup at SS, TT, FF (func)
     - -16.0, +125.6, +174.3 ps
     - **+6.0**, +124.5, +173.8 ps
   * - sign-off hold at SS, TT, FF
     - +1.1, +1.2, -4.7 ps (5 endpoints)
     - +1.1, +1.2, -4.7 ps (5 endpoints, -10.4 ps in all)
   * - sign-off slew pins over 0.32 ns at SS, TT, FF
     - 15, 21, 27
     - 15, 21, 27

Sign-off's ``slack`` group passes 34 of its 36 items; only hold at FF in
both modes fails. The flow's hold figures at FF now match the sign-off
command's endpoint by endpoint (-4.7, -3.2, -1.9, -0.6 and -0.0 ps), so the
ECO stage can be judged on its own report from here on.

What is left
------------

The five FF hold endpoints:

* ``held_rdata[2]`` QN to ``u_backtrace.g_recon[1].cand[0]`` SI (-4.7 ps) and
  ``g_lane[2].u_lane.valid[16]`` QN to ``u_stall.stall_lane[2]`` SI (-3.2 ps)
  are scan paths from QN straight to SI with no cell to slow. The capture
  clock is 62 ps later than the launch at FF on the first.
* ``branch_rate_q6[49]``, ``error_n4[47]`` and ``error_n4[49]`` in the branch
  units have data cells that the swaps may not take: XOR cells, whose RVT
  arcs differ between the SS and FF Liberty, or cells on setup-critical
  paths (the worst setup path at SS ends at ``branch_rate_q6[49]`` in lane 0).

Their launching registers have 267 to 483 ps of setup slack at SS. An RVT
``SDFHx1`` has about 7 ps more clock-to-output at FF than the LVT one. The
flow's RVT Liberty list has no sequential library yet, so the swap could not
be tried in this run.

The slew pins are all loads of one net, ``net19804``: 104 NAND2 and OA211
inputs in the backtrace's beat data, driven by one ``BUFx10`` in SLVT. It
needs buffers, so it stays for a stage that can add them.

Not run: the full sign-off, the project's own checks, and the routed ECO
round.
