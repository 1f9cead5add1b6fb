Where the placer puts each unit
===============================

Run ``place-4`` looks at the placed database that ``signoff-9`` left in its
build folder (RTL 39ad550, placement byte for byte that of ``route-7``'s
build, with the figures of ``place-3``: WNS -2.8 ps, TNS -14.5 ps, 155,790
cells). A fresh ``make place THREADS=4`` of the same RTL and flow gives a
byte-identical ``5_place.odb`` in 16 minutes, so the picture stands for the
flow as it is. ``runs/place.png`` is generated from that database by
``scripts/layout_png.py``::

    make picture PICTURE_DB=BUILD/5_place.odb

The picture colours every standard cell by its unit, outlines and labels the
SRAM macros (C0 to C2 the coefficient buffers, Sm.k bank k of lane m) and
draws the edges of the plan's x bands as black lines. The table below is
printed by ``scripts/unit_spread.py``, which the picture script runs first.

How cells get a unit
--------------------

Synthesis flattens the design, and ABC's 121,021 cells keep no
hierarchical name (``_138824_``). Only the 27,434 cells that kept one, mostly
flops, can be named directly, so the earlier picture left most of the die
grey. The script now gives each unnamed cell the unit that most of its
nearest named cells carry, searching over nets of at most 32 loads so that
clocks, the stall copies and the broadcast operands do not carry a unit
across the die. Buffers that the resizer added and the port buffers are
drawn as other. The counts per unit are therefore approximate. With the
named cells alone the centroids move by at most 30 um (lane 0 160 um
against 133 um, the backtrace 274 um against 247 um).

.. list-table::
   :header-rows: 1

   * - picture
     - before
     - ``place-4``
   * - cells in a unit colour
     - at most 27,434 (those with a hierarchical name)
     - 148,732 of 155,790
   * - legend, macro labels, band edges
     - none
     - drawn
   * - PNG size
     - 115 KB
     - 85 KB

Units against the plan
----------------------

The plan's bands are set out on a 254 um core and scaled by 1.388 to the
352.6 um core of the 356.9 um die. The centroid and the 10% and 90% points
are of cell centres in x, and the last column is the share of the unit's
cells whose centre lies in its band.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan band (um)
     - centroid (um)
     - x10 to x90 (um)
     - in band
   * - ``u_in_skid``
     - 936
     - 2 to 22
     - 14.4
     - 5 to 25
     - 79%
   * - ``u_seq``
     - 2,374
     - 2 to 22
     - 51.1
     - 23 to 86
     - 7%
   * - ``u_coef_buf`` (3)
     - 1,941
     - 22 to 124
     - 101.9
     - 32 to 131
     - 79%
   * - ``u_rate_ring``
     - 1,294
     - 22 to 124
     - 24.2
     - 9 to 39
     - 58%
   * - ``u_rate_table``
     - 17,440
     - 22 to 124
     - 144.3
     - 38 to 237
     - 36%
   * - ``u_lane`` 0
     - 39,185
     - 124 to 205
     - 132.9
     - 22 to 303
     - 28%
   * - ``u_lane`` 1
     - 35,037
     - 124 to 205
     - 215.0
     - 118 to 322
     - 32%
   * - ``u_lane`` 2
     - 35,183
     - 124 to 205
     - 211.1
     - 119 to 329
     - 40%
   * - ``u_stall``
     - 8
     - 124 to 205 (root at 178)
     - 295.2
     - 271 to 309
     - 0%
   * - ``u_surv_bank`` (6)
     - 1,318
     - 205 to 308
     - 247.4
     - 202 to 303
     - 84%
   * - ``u_backtrace``
     - 11,849
     - 205 to 355
     - 247.2
     - 136 to 346
     - 56%
   * - ``u_out``
     - 2,167
     - 308 to 355
     - 350.6
     - 346 to 354
     - 100%
   * - other
     - 7,058
     - 
     - 180.6
     - 35 to 328
     - 

The units that sit next to macros or ports stay in their bands: the input
skid buffer at the west edge, the coefficient and survivor wrappers beside
their SRAMs, and the output unit along the east edge. The units between them
do not. The three lanes are not horizontal stripes in the middle band. Each
spreads over about 200 um of the die's width, and only 28% to 40% of their
cells lie in the band. Lane 0 fills the north-west quarter over the
coefficient buffers, below the rate table. Lanes 1 and 2 fill the middle of
the die below it and reach east past their survivor banks, with centroids
near 213 um. The rate table runs along the north edge from 38 to 237 um,
most likely because every lane reads its R and lambda*R banks, so only a
third of it is in the strip above the coefficient buffers. The sequencer
lies over those buffers rather than west of them.

The stall registers are 90 to 130 um east of the die's centre, beside the
east column of survivor banks, where the plan puts the stall root at the
centre. Their loads (clock-gate and SRAM enables) are spread over the whole
die, so a load at the west edge is about 290 um away instead of 180 um.

Nothing constrains the units today. Regions or soft bounds for the lanes,
the rate table and the stall registers would be the fix, and their effect
on timing and routing is untried. The unit of an unnamed cell was not
checked against the hierarchical netlist, which synthesis does not keep.
