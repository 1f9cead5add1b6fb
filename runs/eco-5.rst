ECO with clock-leaf flavour swaps for hold on route-7
=====================================================

Run ``eco-5``: ``make eco`` (8 threads) on ``7_route.odb`` and
``7_route.spef`` of ``route-7``, three times as the ECO stage grew, the last
with the stage of f8950d1. Each start took 9 to 11 minutes, the last two
beside other jobs.

Why
---

After ``eco-3`` the FF hold misses were the sequencer's descriptor
registers, and the data paths into them had no cell left that the stage
could slow. Their capture clock was the cause. On ``u_seq.desc[140]`` the
trim delay cell ``clock_trim_1801`` (HB4, LVT) drives 15.5 fF of wire to
the repeater that feeds the flops, with 138 ps of slew and 110 ps of delay
at FF, because legalisation put it on the far side of an SRAM pin channel
from that repeater (the same fault as in ``route-8``). The slew pins that
remained were half driven by flops, which the stage had left in LVT.

What the stage does now
-----------------------

- Slew: the driver of a net over its slew limit goes to SLVT, flops
  included (clock gates and clock cells still keep their flavour).
- Hold at the clock, after the data-path swaps: for each path still under
  the 3 ps target, the LVT clock cells that serve only the capture flop's
  leaf (its buffer and the trim cells and repeaters ahead of it) go to SLVT,
  which clocks the leaf earlier, and those of the launching flop's leaf go
  to RVT, which clocks it later. A leaf is kept only where the total
  negative hold slack of the design improves, the worst hold slack gets no
  worse, and setup stays at or above 5 ps (or where it was). Leaves with a
  port register or with clock cells below them are left alone, so that
  port-register skew stays as routed.

The first start, with flops still left out of the slew swaps and only the
capture side, walked the chain only through LVT cells and stopped at the
SLVT repeater of the descriptor leaf, so it kept 19 other leaves and the
worst endpoint stayed at -16.3 ps. Walking through cells that are already
SLVT found the trim cell behind it.

::

    ECO: slew round 1, 9 drivers to SLVT
    ECO: hold round 6, 137 paths under 3.0 ps, 0 cells to RVT
    ECO: leaf clkbuf_4_3__f_u_seq.g_desc[1].desc_clk, 2 clock cells to SL, hold -16.3 to -6.0 ps, TNS -102.8 to -54.7 ps
    ECO: leaf clock_trim_1417, 3 clock cells to SL, hold -6.0 to -5.5 ps, TNS -54.7 to -49.1 ps
    ...
    ECO: clock round 1, 172 leaves tried, 26 kept
    ECO: clock round 2, 14 leaves tried, 1 kept
    ECO: 56 clock cells swapped for hold
    ECO: 196 cells of another flavour, 121 of them to RVT for hold and 9 to SLVT for slew
    ECO: 196 cells swapped, every wire kept

Of the 27 leaves kept, 19 went faster (SLVT) and 8 slower (RVT).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (route stage's extraction)
     - ``route-7``
     - ``eco-3``
     - ``eco-5``, capture side only
     - ``eco-5``, both sides
   * - setup at SS
     - -3.2 ps
     - +5.6 ps
     - +5.6 ps
     - +5.6 ps
   * - hold at SS
     - -20.1 ps
     - -8.5 ps
     - +7.0 ps
     - +1.3 ps
   * - hold at FF
     - -20.8 ps (TNS -276.6 ps)
     - -16.3 ps (TNS -102.8 ps)
     - -3.6 ps (TNS -11.7 ps)
     - -2.4 ps (TNS -2.9 ps, 3 endpoints)
   * - pins over the slew limit at SS
     - 33
     - 20
     - 12
     - 12

The three FF endpoints left are ``u_seq.desc[140]`` from
``u_in_skid.head_data[8]`` (-2.4 ps), whose launching flop is a port
register and whose capture chain has no LVT cell left, and two rate-table
and lane registers at -0.3 and -0.2 ps. The 12 slew pins are
``_240323_/A2`` (0.362 ns) and the loads of ``_139030_`` (0.345 ns at its
output), both driven by cells already in SLVT; they need buffers, which
this stage does not add.

These are the flow's own figures. The sign-off figures on this database
come from the whole sign-off run of ``signoff-9``.
