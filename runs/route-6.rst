Route with the deeper clock trim and two repair rounds at global route
=====================================================================

Run ``route-6``: every stage from synthesis on a new machine, RTL 39ad550,
flow 3098b65 (``make place``, then ``make grt`` and ``make route``). The
synthesis and placement gave the figures of ``synth-3`` and ``place-3``. The
clock stage aimed its trim at the 0.995 quantile (``cts-4``). The global
route stage repaired setup with 10 ps in hand and then ran a second round,
and the route stage ran the router to the end of iteration 1 at 14 threads.

Global route
------------

The stage took 52 minutes. The first round's repair reached +10.0 ps of
setup (1,270 cells resized, 286 buffers, 19 clones) and 9 hold cells, and
the legalisation and incremental route after it left -2.3 ps at SS and
-4.1 ps of hold at FF, as in ``route-4``. The second round found 3 setup and
44 hold endpoints and closed both::

    corner setup_wns setup_tns hold_wns hold_tns
    ss 0.0 0.0 8.8 0.0
    ff 198.2 0.0 2.1 0.0

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              796824        411868           51.69%             0 /  0 /  0
    M3             1469645        547543           37.26%             0 /  0 /  0
    M4             1261931        397398           31.49%             0 /  0 /  0
    M5             1212524        128405           10.59%             0 /  0 /  0
    M6              910645        249087           27.35%             0 /  0 /  0
    M7              919643         12818            1.39%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1296734 um

Detailed route
--------------

The stage took 86 minutes, against 127 for the same two iterations in
``route-5``. Pin access took 5 minutes, iteration 0 29 minutes and
iteration 1 45 minutes. The router peaked at 47.8 GB, and the machine used
24 GB of swap in iteration 1, after a second swap file of 24 GB had been
added::

    [INFO DRT-0199]   Number of violations = 48886.
    [INFO DRT-0267] cpu time = 05:57:44, elapsed time = 00:29:15, memory = 46977.33 (MB), peak = 47817.47 (MB)
    [INFO DRT-0199]   Number of violations = 6653.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     V6
    CutSpcTbl            0      0      0      0    122      0     74      0      6      2
    EOL                  0    285      0     50      0    163      0      1      0      0
    Metal Spacing       77     78      0   1668      0    108      0     23      0      0
    Recheck             35    873      0    521      0     41      0      0      0      0
    Short                0    141      3     19      0    111      0      1      0      0
    eolKeepOut           0   1413      0    259      0    570      0      9      0      0
    [INFO DRT-0267] cpu time = 08:20:36, elapsed time = 00:44:40, memory = 45387.86 (MB), peak = 47817.47 (MB)

Timing on the route's own extraction
------------------------------------

::

    corner setup_wns setup_tns hold_wns hold_tns
    ss -10.2 -14.8 -20.1 -101.3
    ff 186.6 0.0 -19.2 -270.1

    clock corner sinks kind min_ps mean_ps max_ps spread_ps
    clk ss 26533 flop 502.6 543.5 699.4 196.8
    clk ff 26533 flop 294.3 319.1 405.3 111.0
    port registers clk ss: 874, mean 541.5 ps, farthest 32.9 ps from it at u_stall.stall_east$_DFF_P_/CLK
    clock pins 27187, worst slew 117.3 ps at u_seq.desc[133]$_DFF_P_/CLK

The spread of the ``clk`` flops at SS was 68 ps after the clock stage and is
197 ps on the routed wires. The late end is the sequencer's descriptor
registers: the worst hold path (-20.1 ps at SS, ``u_in_skid.head_data[21]``
to ``u_seq.desc[219]``) has its capture clock at 744 ps. Their leaf nets
reach from buffers at x = 54 um to flops at x = 20 to 31 um, for example
``net23744`` (15 flops, driven by the wire-repair buffer ``wire23762``) and
``clknet_4_7__leaf_u_seq.g_desc[1].desc_clk`` (9 flops, a BUFx12 at
x = 54.6 um). The clock stage times these wires on M5's resistance, and the
routed wires, with their via stacks down to M1, are much slower. The worst
setup path (-10.2 ps, ``u_backtrace.surv_bank`` to
``u_backtrace.g_recon[0].cand[0]``) has 95 ps of skew against it. Port
registers stay within 33 ps of their mean, against 45.5 ps allowed.

What follows
------------

- The ECO stage swaps threshold flavours on this database, which changes
  no wire (``eco-2``).
- The clock stage needs leaf buffers next to their flops and a clock-wire
  estimate nearer the routed wires, so that the routed spread stays near
  the 68 ps that the stage itself sees. Not done in this run.
- The router needs its repair iterations (3 to 16). At the speed of this
  run they may take one to two hours more; the route stage stops after
  iteration 1 in this run.

Not done in this run: router iterations after 1, and any sign-off check on
this database (the ECO stage's database is the one judged).
