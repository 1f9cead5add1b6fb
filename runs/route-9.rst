Route of the grouped-leaf clock stage, and the routed ECO round
===============================================================

Run ``route-9`` takes the global route of ``cts-9`` (``cts-7.rst``) through
the route stage of the flow at 14 threads, the ECO stage's flavour swaps and
the new routed ECO round (``flow/eco_route.tcl``), in a build folder of its
own. RTL 39ad550, flow a15f944 (the clock stage differs from it in one
comment only).

Detailed route
--------------

The router needed 1 h 43 min and ended with no marker after iteration 4
(50,733, 7,047, 4,609, 119, 0). Its peak was 47.7 GB, and the machine went
23 GB into swap during iteration 1, as in ``route-7``. On the route stage's
own extraction::

    corner setup_wns setup_tns hold_wns hold_tns
    ss -36.5 -146.0 -14.4 -57.8
    ff 161.1 0.0 -17.2 -551.1
    clock pins 27187, worst slew 65.5 ps at g_lane[1].g_surv[0].u_surv_bank.u_sram.u_macro/clk
    port registers clk ss: 874, mean 545.8 ps, farthest 17.6 ps from it

.. list-table::
   :header-rows: 1

   * - routed, before the ECO stage
     - ``route-7``
     - ``cts-6`` routed
     - ``route-9``
   * - setup WNS at SS
     - -3.2 ps
     - -11.1 ps
     - -36.5 ps
   * - hold WNS at SS, FF
     - -20.1, -20.8 ps
     - -2.9, -10.1 ps
     - -14.4, -17.2 ps
   * - worst clock-pin slew (SS)
     - 113.8 ps
     - 93.1 ps
     - 65.5 ps
   * - flop arrival at SS (min to max, spread)
     - 502.1 to 699.2 (197.1) ps
     - 517.7 to 634.2 (116.5) ps
     - 502.4 to 603.1 (100.7) ps
   * - flop spread at FF
     - 111.7 ps
     - 75.8 ps
     - 65.7 ps
   * - port register farthest from the mean, SS
     - 34.6 ps
     - 54.3 ps
     - 17.6 ps

The leaf groups did what they were for: the worst clock pin is now an SRAM
pin at 65.5 ps (flow extraction, SS), and the routed flop spread is the
smallest so far. The timing lost between global route (+0.4 ps) and route
comes from the trim. The trim cells are chosen from placement estimates,
and routing moves leaf arrivals by up to 40 ps either way, so a trimmed
leaf can end later than an untrimmed neighbour. The worst setup path
launches from a leaf behind 82 ps of trim (HB3 and BUFx2) and captures on
an untrimmed one 37 ps earlier; the worst FF hold path is the reverse, with
HB4 and BUFx2 on the capture leaf (66 ps of skew)::

    g_lane[1]...cost_q[170]/CLK        575.0 ps  (clock_trim_1261 HB3 58.2, clock_trim_3783 BUFx2 24.3)
    g_lane[1]...branch_rate_q6[47]/CLK 538.0 ps
    setup slack -36.5 ps at SS

ECO stage
---------

The flavour swaps (``flow/eco.tcl``, 473 cells) took setup to +6.0 ps at
SS, hold at SS to +1.1 ps and hold at FF to -8.0 ps (TNS -25.4 ps), on the
route stage's extraction. 26 pins stayed over the slew limit at SS, up to
354 ps, on the flow's extraction.

The routed round then found 5 slew and 1 capacitance violation at 10%
margin and 49 hold endpoints, added 56 cells and took the wires off 109
nets. The incremental global route had no overflow. The detailed router
stopped three times on DRT-1231 (a pin without an access point) on the
scan-enable pins of flops that the round had not touched::

    [ERROR DRT-1231] Pin g_lane\[0\].u_lane.u_branch.error_q7\[23\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin g_lane\[1\].u_lane.u_branch.error_q7\[56\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_backtrace.beat_data\[69\]$_DFF_P_/SE does not have access point

Each time the stage took the wires off those pins' nets and started the
router again; the third start passed pin access.

The third start passed pin access and ran for 35 minutes with no marker
count in the log yet. It was stopped then, so that the finish stage and the
timing groups of the sign-off command could run within the session, and
the final layout of ``route-9`` is the swaps' database (``8_eco.odb``). The
routed round therefore stays out of the default path of ``make``
(``ECO=route`` selects it). The flops whose scan-enable pins lost their
access points were not swapped themselves, and in ``8_eco.odb`` their
neighbours within 0.3 um are all LVT cells that the swaps left alone
(flops, trim cells, hold buffers). That points at the round's own new
cells, placed beside those flops, but the round's database was not saved
before it was stopped, so this was not checked.

Sign-off timing groups
----------------------

``signoff run signoff/rdoq.toml --only slack,clocks,electrical -j 8`` on the
finished swaps' database (signoff 1.6d)::

    OPEN  electrical   7 of 13 items passed, 1827 s
        fail slew/func/SS: 15 pins over; worst _252872_/A 0.3277 ns (at most 0.32)
        fail slew/func/TT: 21 pins over; worst _252872_/A 0.3318 ns (at most 0.32)
        fail slew/func/FF: 27 pins over; worst _252872_/A 0.3514 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 1830 s
        fail setup/func/SS: -0.015973 ns (at least 0), in_data[3] to u_in_skid.in_ready$_SDFF_PP0_/D; 1 of 55323 endpoints miss
        fail hold/func/FF: -0.004728 ns (at least 0), g_lane[1].g_surv[0].u_surv_bank.u_sram.held_rdata[2]$_DFF_P_/QN
             to u_backtrace.g_recon[1].cand[0]$_DFF_P_/SI; 5 of 54677 endpoints miss, by 0.01039 ns in all

Hold is +1.1 ps at SS and +1.2 ps at TT. The shift mode has the same slew
and FF hold misses and meets setup. Against ``signoff-9`` this layout is
worse on setup (-16.0 against +5.6 ps at SS; the flow's extraction said
+6.0 ps, so the two extractions differ by 22 ps on this path), on FF hold
(-4.7 on 5 endpoints against -2.4 on 3) and on slew (15 pins at SS against
12). ``signoff-9``'s database therefore stays the best one signed off.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``signoff-9``
     - ``route-9``
   * - setup WNS at SS
     - +5.6 ps
     - -16.0 ps (1 endpoint, a port path)
   * - hold WNS at FF
     - -2.4 ps (3 endpoints)
     - -4.7 ps (5 endpoints)
   * - slew pins over 0.32 ns, SS / TT / FF
     - 12 / not reported / 5
     - 15 / 21 / 27

The clocks group ended after 53 minutes, with every item passed::

    slew/func/TT: 29.672 ps (at most 60), g_lane[2].u_lane.u_branch.partial_own[5]$_DFF_P_/CLK; 0 of 27178 pins over
    port_skew/func/SS/clk: 0.029622 ns (at most 0.04545), u_rate_table.working_n[127]$_DFF_P_/CLK; 0 of 907 port registers over
    port_skew/func/FF/clk: 0.021193 ns (at most 0.04545), u_in_skid.last_seen$_SDFF_PP0_/CLK; 0 of 907 port registers over
    fail pending/*: nothing fails under the pending row rdoq:clocks: remove the row

So the flop groups close the clock-edge miss: the worst clock pin at TT
falls from 110.9 ps on 72 pins (``signoff-9``) to 29.7 ps, and the port and
stall registers stand within 29.6 ps of their mean at SS. The pending row
``rdoq:clocks`` is removed, since the flow now builds this clock stage.
