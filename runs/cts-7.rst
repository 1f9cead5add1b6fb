Leaf buffers by flop group, tree cells out of the SRAM blocks
=============================================================

Trials ``cts-7``, ``cts-8`` and ``cts-9`` run the clock stage on the placed
database of ``route-7`` (``5_place.odb``, byte for byte that of
``signoff-9``), each in a build folder of its own at 8 threads. They start
from the clock stage of ``cts-6`` (the tree legalised before the trim), and
``cts-9`` became the clock stage of the flow.

Cause
-----

Of the 72 clock pins over 60 ps at TT in ``signoff-9``, the worst sit on the
sequencer's descriptor registers. Reading the tree of ``route-7`` shows
why. Each of the three descriptor gates drives 16 leaves, whose flops lie
west of the first coefficient buffer (x = 19 to 33 um) and in the strip
above it. The tree builder moves the H-tree points that fall on a macro to
the macro's edge (it reads the nine SRAMs as blockages, CTS-0201), and
these points went to the SRAM's east side, into its pin channel at
x = 54 um::

    net                                          sinks  flops x   farthest
    clknet_4_1__leaf_u_seq.g_desc[1].desc_clk    10     20-29     38.2 um   buffer at (54, 64)
    clknet_4_0__leaf_u_seq.g_desc[0].desc_clk     9     20-54     34.5 um   buffer at (54, 55)
    net23744 (trim repeater)                     15     19-33     46.2 um   buffer at (54, 66)

So a leaf wire had to go round or over the SRAM from the channel to the
flops, on the signal layers that the global router gives leaf nets. Some
leaves also held flops on both sides of the macro (x = 20 to 54 um).

Change
------

After the tree builder, every leaf net of a tree buffer is cut into groups
of flops no wider than 20 um in half perimeter, with no SRAM or pin channel
between them (a group across a macro is cut at the macro's centre). The
largest group keeps the buffer, moved to its centre, and every other group
gets a copy of the buffer at its own centre, on the same input net. The
wires into the leaf buffers then carry the distance, and those nets are
above the leaves, so they get M4 to M7.

Each SRAM and its pin channel form a keep-out box. Clock cells found inside
one after the tree builder, after the long-wire repair and after the trim
go to the box edge nearest to their driver and loads, before legalisation.
The SRAM clock taps stay in their channels, as planned.

Trials
------

``cts-7`` made the leaf groups and the keep-out moves. The flop spread fell
to 46.6 ps at SS before the timing repair, but setup at the end of the
stage was -27.0 ps at SS (TNS -615.7 ps), all of it on the paths from the
stall registers to clock-gate enables::

    u_stall.stall_lane[0]/CLK    588.9 ps   (HB2 trim 46.2 ps, leaf copy 33.6 ps)
    g_lane[0]...u_gate_sum.u_icg/CLK   295.9 ps after the edge
    slack -27.0 ps

The stall registers' leaf was trimmed to the 99.5th percentile and over
it, 38 ps later than the port registers' mean. Those paths start at the
stall registers and end at clock gates, which sit high in the tree, so
every picosecond of delay on the stall leaf comes off their setup slack.

``cts-8`` merged the keep-out boxes that lie less than 3 um apart and
stretched them to the die edge. The coefficient buffers and the survivor
banks then formed two boxes 74 um wide, and tree buffers that the tree
builder had put on a macro moved up to 37 um. The latest flop came 700 ps
after the edge and the trim needed 6,519 cells, so the run was stopped
after the trim.

``cts-9`` keeps one box per SRAM and its channel, as ``cts-7`` did, and
leaves the stall registers' leaves out of the trim. Their arrival stays
within the port-register skew bar, and their paths to the clock gates keep
their slack.

Results at the end of the clock stage (placement parasitics)
------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``cts-4`` (``route-7``)
     - ``cts-6``
     - ``cts-7``
     - ``cts-9``
   * - leaf buffers added for flop groups
     - none
     - none (leaf buffers moved)
     - 784
     - 784
   * - clock cells moved out of keep-out boxes
     - none
     - none
     - 100, 129
     - 100, 128, 115
   * - trim cells and leaf buffers
     - 3,185
     - 3,297
     - 4,390
     - 4,248
   * - flop arrival at SS before the repair (min, mean, max)
     - 528.9, 551.5, 597.0
     - 543.7, 552.3, 597.0
     - 535.4, 544.1, 582.0
     - 507.6, 542.0, 562.3
   * - flop spread at SS and FF, end of stage
     - 68.1, 51.0 ps
     - 53.4, 44.3 ps
     - 63.6, 32.6 ps
     - 55.2, 30.0 ps
   * - port register farthest from the mean, SS
     - 13.2 ps
     - 27.4 ps
     - 30.3 ps
     - 34.9 ps (``u_stall.stall_front``, early)
   * - setup WNS at SS, hold WNS at FF
     - -1.6, +0.5 ps
     - -6.6, -1.1 ps
     - -27.0, -1.8 ps
     - -2.6, -1.1 ps

In ``cts-9`` the earliest flops at SS are the stall registers, which are no
longer trimmed; they are 34.9 ps ahead of the port registers' mean, against
45.5 ps allowed. The latest flop comes 34.7 ps earlier than in ``cts-4``.

Global route of ``cts-9``
-------------------------

The global route stage of the flow (slew repaired to 20% under the limit)
ran on ``cts-9`` at 8 threads in 53 minutes, with no overflow (26.8% usage,
1.30 m of wire). The slew repair found 146 nets and added 222 buffers::

    corner setup_wns setup_tns hold_wns hold_tns     (after round 1)
    ss -3.9 -15.1 2.7 0.0
    ff 157.9 0.0 -10.7 -31.0
    corner setup_wns setup_tns hold_wns hold_tns     (stage end)
    ss 0.4 0.0 6.8 0.0
    ff 151.2 0.0 3.2 0.0

At the same point ``cts-6`` ended at +0.1 ps of setup and +4.3 and +2.1 ps
of hold, and the global route of ``route-7`` at 0.0 ps of setup.

Clock cells in the pin channels
-------------------------------

Clock cells can still end in a pin channel, since the legaliser looks for
the nearest free site and the channels have free sites: 127 at the end of
``cts-9``, most of them tree buffers and long-wire repeaters that the tree
builder had put on a macro. Two trials tried to keep them out:

* ``cts-11`` gave the channels hard blockages during the stage's own
  legalisations, with the SRAM clock taps locked. The legaliser then found
  no site for ``delaybuf_123_clk``, which the tree builder had put in the
  1.2 um gap between the two survivor banks of a lane (DPL-0036), and the
  stage stopped.
* ``cts-12`` also joined each pair of stacked banks into one box, carried
  the boxes to the die's edge and moved no cell into another box. The
  coefficient buffers stand side by side, so a tree buffer on the middle
  one could only leave through the top, up to 84 um away. The latest flop
  came 848 ps after the edge and the trim needed 11,625 cells, so the run
  was stopped.

The channel cells are therefore kept in ``cts-9`` and the item stays open.
Keeping them out needs a tree whose upper levels avoid the block of three
coefficient buffers in the first place, such as a trunk of our own around
it.

Depth of the tree
-----------------

At SS the flops are clocked 508 to 563 ps after the edge, more than half the
period, and the 5% derate on the uncommon part of that costs setup and hold
margin. The path to the ungated registers shows where it goes::

    clk (in)                   15.3
    delaybuf_127 ... _136     274.3   ten BUFx12 in a row, 25 ps each
    clkbuf_regs_0_clk         298.8
    ... H-tree, repeaters     508.4
    trim and leaf             588.9

The ten delay buffers come from the tree builder's balancing of the
ungated registers against the trees behind the 256 clock gates, whose own
path runs through the H-tree to the gate (about 296 ps), the gate and up to
four levels below it. Trial ``cts-10`` built the tree without
``-balance_levels``; its trim range and cell count came out exactly those
of ``cts-9`` (399.9 to 562.3 ps before the trim, 4,248 cells), so that
option is not what adds them, and the tree is unchanged in this run. A
shallower tree needs shallower gated trees or the gates lower in the tree.

Placement guide for the descriptor registers
--------------------------------------------

Trial ``place-5`` put the sequencer's 384 descriptor-register flops in an
inclusive region at x = 112 to 132 um, y = 60 to 110 um, at the west end of
the lanes, so that their clock leaves stay compact and their broadcast
starts nearer the lanes. Global placement diverged (GPL-0305, invalid step
length) both from the scan stage's placement and with the flops first
moved into the region. No placement was judged, and the flow has no
region.
