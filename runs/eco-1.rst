ECO on the first router iteration: stopped by the incremental router
===================================================================

Run ``eco-1``: ``make eco`` (8 threads) on ``7_route.odb`` and
``7_route.spef`` of ``route-4``, with the ECO stage of 2a91647 plus the delay cells
ahead of the reset synchronisers, which later moved to the route stage. The
stage repairs on the route's
parasitics, legalises only what it changed, removes the wires of the nets it
touched and hands them to the detailed router in incremental mode. It never
reached a saved database. It was started twice and stopped by hand in the
third round of the router.

Repair on the route's parasitics
--------------------------------

The first start crashed in ``insert_buffer`` (signal 11 in
``dbBlock::makeNewInstName``) when the stage added delay cells ahead of the
reset synchronisers without ``-buffer_name``. With names given, the repair ran
as follows, the same in both starts::

    corner setup_wns setup_tns hold_wns hold_tns
    ss -21.4 -604.4 -3.9 -12.6
    ff 196.4 0.0 -9.9 -265.0
    ECO: 43 of 4913 clock nets have a pin above 60 ps at SS
    [INFO RSZ-0034] Found 27 slew violations.
    [INFO RSZ-0038] Inserted 20 buffers in 27 nets.
        final |       0 |      19 |        1 |      1 |    12 |    +0.0% |    1.011 |        0.0 |        0.0 |      0 | g_lane\[1\].u_lane.u_acs.cost_n\[47\]$_DFF_P_/D
    [INFO RSZ-0046] Found 687 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 464 hold buffers.
    ECO: 757 cells new or resized
    ECO: 1561 nets to route again

Setup reached +1.0 ps at SS and hold +4.0 ps on the resizer's own figures.
Nets that it edited are timed on wire-load models there (EST-0027), so these
are estimates until extraction. The legaliser moved no cell more than 8.6 um,
and the incremental global route of 1,429 nets left no overflow.

Incremental detailed route
--------------------------

Pin access took 11 minutes. Because most nets keep their wires, the router
runs iterations 0 to 2 in its incremental mode, in which it routes only nets
without wires, but it still visits every part of the die. Iteration 0 reached
20% after 11 minutes at 41 GB, no faster than a full iteration, and it
stopped on pins of flops whose nets the ECO had not touched::

    [ERROR DRT-1231] Pin u_rate_table.bank\[992\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_rate_table.bank\[3798\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin g_lane\[0\].u_lane.u_branch.error_n8\[81\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin g_lane\[0\].u_lane.u_acs.rate_sum_n\[139\]$_DFF_P_/D does not have access point

The stage removes the wires of such nets and runs the router again, up to
four rounds. Round 2 stopped in the same way at 20% of iteration 0, on two
other pins (``u_rate_table.bank[1490]/D`` and lane 1's
``branch_rate_q8[25]/D``). Each round cost about 27 minutes (pin access,
guides and a fifth of one iteration), and new pins came up in each, so the
run was stopped in round 3. In the router's source (a public copy, not the
installed build's own) this error is raised when none of a pin's access
points lies inside the router's current window, and it stops the whole
command.

Even without that error, the incremental iterations 0 to 2 would each have
taken about as long as a full iteration, so an ECO of this kind costs about
three hours on this design before its first repair iteration.

Thread count
------------

A probe of the route stage at 14 threads (the machine has 15 cores), on the
same ``7_1_grt.odb`` and stopped after 20% of iteration 0:

.. list-table::
   :header-rows: 1

   * - threads
     - pin access
     - iteration 0 at 10%
     - at 20%
     - memory at 20%
   * - 8 (``route-4``)
     - 15 min
     - 3:36
     - 7:37
     - 31.2 GB
   * - 14
     - 10 min
     - 1:58
     - 4:26
     - 32.6 GB

The router's memory follows the work done, not the threads.

What followed
-------------

- The router's repair iterations (up to iteration 16, before the next
  whole-die rip-up at 17) now run in the route stage itself, at 14 threads,
  writing a database after every iteration. The ECO stage is left for the
  small repairs after that route, with the same bound.
- The delay cells ahead of the reset synchronisers for shift-mode hold moved
  into the route stage, ahead of the router, with their names given.
- The clock figures of ``route-4`` were traced on the sign-off database at
  TT. ``u_seq.desc[17]`` hangs on a leaf buffer
  (``clkbuf_4_0__f_u_seq.g_desc[2].desc_clk``, BUFx12, 7 loads, 27 fF) whose
  wire adds 50 ps, giving 151.5 ps of slew, so the ECO stage routes clock
  nets with such pins again. ``u_backtrace.win[0]`` is late because it sits
  behind four long-wire buffers (``max_length23745``, ``wire23744`` to
  ``wire23742``) that the clock stage's ``repair_clock_nets
  -max_wire_length 40`` put below a leaf of the winner register's gate
  (469 ps against the port registers' mean of 376 ps at TT). That is a
  clock-stage fault and was not changed here.

Not done in this run: a repaired database, extraction, finish, and any
sign-off check.
