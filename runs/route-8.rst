Route with the clock leaves at their flops
==========================================

Run ``route-8``: the clock, global route, route, ECO, finish and view stages
of flow c5049b6 on ``5_place.odb`` of ``route-6`` (RTL 39ad550), in a build
folder of their own. The clock stage moved 130 leaf buffers to their flops
(``cts-5``), and global route repaired slew to 20% under the limit. The
global route and the first router iterations ran beside the sign-off groups
of ``signoff-7``.

Global route
------------

The slew repair found 171 nets against 21 in ``route-6`` and added 271
buffers. The two timing rounds then left setup short, where ``route-6``
reached 0.0 ps::

    corner setup_wns setup_tns hold_wns hold_tns     (after round 1)
    ss -12.1 -149.1 5.1 0.0
    ff 168.6 0.0 -6.4 -89.7
    corner setup_wns setup_tns hold_wns hold_tns     (stage end)
    ss -7.7 -50.2 5.1 0.0
    ff 168.6 0.0 2.1 0.0

The worst paths were ``out_ready`` into the east spare register's clock
gate (-7.7 ps) and lane 1's operand select into its joint stage (-5.7 ps).
No overflow, 26.9% usage, 1.31 m of wire.

Detailed route
--------------

The router ended with no markers after iteration 7, in 98 minutes::

    [INFO DRT-0199]   Number of violations = 49571.     iteration 0, 28:15
    [INFO DRT-0199]   Number of violations = 6695.      iteration 1, 37:10
    [INFO DRT-0199]   Number of violations = 4476.      iteration 2, 18:04
    [INFO DRT-0199]   Number of violations = 116.       iteration 3, 9:39
    [INFO DRT-0199]   Number of violations = 2.         iteration 4
    [INFO DRT-0199]   Number of violations = 1.         iterations 5 and 6
    [INFO DRT-0199]   Number of violations = 0.         iteration 7

Timing on the route's own extraction, and after the ECO stage (``eco-4``,
138 flavour swaps, 111 of them to RVT for hold):

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-7``, ``eco-3``
     - ``route-8``, ``eco-4``
   * - setup at SS, routed
     - -3.2 ps
     - -25.7 ps (TNS -312.5 ps)
   * - setup at SS after the ECO
     - +5.6 ps
     - -13.1 ps (TNS -157.1 ps)
   * - hold at SS, FF after the ECO
     - -8.5, -16.3 ps
     - -4.6, -7.9 ps
   * - worst clock-pin slew at SS
     - 113.8 ps (``u_seq.desc[133]``)
     - 93.6 ps (``g_coef[0]`` select register)
   * - flop arrivals at SS, routed
     - 502.1 to 699.2 ps
     - 506.4 to 708.6 ps
   * - pins over the slew limit at SS, routed / after the ECO
     - 20 / 20
     - 5 / 2

The descriptor registers no longer lead the hold list, and the slew pins
fell from 20 to 2. Setup, met in ``route-7``, now misses: the worst path
(lane 1, ``u_branch.cost_q[170]`` to ``branch_rate_q6[48]``) has 38 ps of
clock skew against it, its launch flop clocked at 571.9 ps and its capture
flop at 533.5 ps, and the flavour swaps stop at -13.1 ps.

After the ECO the three worst paths start at lane 1's ``set_held[0]``,
which is clocked at 754.4 ps at SS, over 45 ps after any flop's arrival at
the clock stage. On its clock path a trim delay cell drives a long wire::

    Fanout    Cap   Slew  Delay   Time   Description
         1   21.6   45.5   21.9  503.8 ^ max_length23683/Y (BUFx6f_ASAP7_75t_SL)
         1   11.7  221.7  163.0  666.8 ^ clock_trim_2267/Y (HB2xp67_ASAP7_75t_L)
         1    0.7   18.1   53.1  719.9 ^ clock_trim_3125/Y (BUFx2_ASAP7_75t_L)
         1    9.4   39.7   27.3  747.2 ^ wire23682/Y (BUFx3_ASAP7_75t_SL)
                    43.9    7.2  754.4 ^ g_lane[1].u_lane.set_held[0]$_DFF_P_/CLK

The same flop was the late one in the first trial of ``cts-5``. On the
clock stage's database of this run its branch reads as follows (locations
in um)::

    clkbuf_2_2__f_g_lane[1].u_lane.clk_bc   BUFx12  (30.9, 51.0)  leaf buffer, moved to its flops' centre
    max_length23683                         BUFx6f  (31.7, 51.3)  long-wire repair
    clock_trim_2267                         HB2     (53.8, 71.8)  trim, round 1
    clock_trim_3125                         BUFx2   (34.4, 71.6)  trim, round 2
    wire23682                               BUFx3   (34.3, 71.8)  long-wire repair
    g_lane[1].u_lane.set_held[0]            SDFHx1  (55.3, 89.6)

The leaf's flops lie far apart, and ``set_held[0]`` is 63 um from the moved
buffer, so the long-wire repair put two repeaters on the way to it. The trim
then saw that single flop as early and put its cells ahead of the last
repeater, at that repeater's place, and legalisation moved the HB2 cell
19 um away. A weak delay cell then drives a clock wire of at least 19 um
(11.7 fF as routed), which the clock stage timed on M5's resistance. Both this and the descriptor
leaves of ``route-7`` come from clock wires of 20 um and more that the
clock stage times as much faster than they route. The next steps are to
keep trim cells beside the cell that they feed and to time clock wires at
the clock stage nearer their routed resistance. Until then ``route-7``
stays the project's best routed database.

Sign-off groups
---------------

Run ``signoff-8``: ``make finish`` and ``make views`` on ``8_eco.odb`` of
``eco-4``, then the timing, layout, deck, logic and power groups
(``signoff run signoff/rdoq.toml --only GROUP``, signoff 1.6d, 2 to 4 jobs
each) in the same build folder. The function and project groups, which
read only the RTL, the bench and the placement, and ``make checks`` were
not run on this database. The gate-level group was stopped before it
ended, at the end of the working session, and has no result.

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff-7`` (``route-7``)
     - ``signoff-8`` (``route-8``)
   * - routing, DRC, LVS, placement, grid, macros
     - pass
     - pass (170,000 placed cells, 1.019 m of wire)
   * - equiv, rtl, structure, crossings
     - pass
     - pass
   * - power, IR drop
     - 146.5 mW, 0.85%
     - 146.6 mW, 0.85%
   * - setup at SS
     - +5.6 ps
     - -13.1 ps (14 endpoints, from ``set_held[0]``)
   * - hold at SS, TT, FF
     - -8.5 (1), -10.3 (2), -16.3 ps (33)
     - -4.6 (10), -9.9 (39), -15.7 ps (121, -0.61 ns in all)
   * - clock slew at TT
     - 111.0 ps on 72 pins
     - 87.3 ps on 15 pins (``g_coef[0]`` select register)
   * - port-register skew
     - 40.5 ps, pass
     - 73.3 ps at SS on ``u_backtrace.win[0]``, fails (limit 45.5)
   * - slew pins at SS, FF
     - 20, 5
     - 2, 0

The moved leaves took the clock slew down and the slew pins nearly away,
but the late ``set_held[0]`` costs setup, ``u_backtrace.win[0]`` now
stands 73 ps from the port registers' mean, and the FF hold misses grew
from 33 to 121 endpoints, the worst now from ``in_data[120]`` into the
input skid buffer. ``signoff-8`` confirms ``route-7`` as the better
database.
