Rapakivi-RDOQ integration
=========================

``rdoq`` is a flat ASAP7 hard macro of 356.886 x 162.000 um. The SoC carries
two instances, one per encode pipeline. Each takes chroma coefficients at its
west edge from the forward transform, sends levels and reconstruction from
its east edge to the entropy coder, and has its rate ring, clocks, resets and
test ports on the north edge. The two instances share nothing inside, so
each is placed, clocked and supplied on its own. The only link between them
that the chip may add is a shared rate ring (see Rate ring below).

Every figure on this page comes from run ``signoff-12`` and its views unless
the text names another run. The block is signed off in that run, and the
release notes (*Rapakivi-RDOQ release 1.0*) list what the sign-off covers. Figures
that rest on the typical-only SRAM model are marked as estimates and are
collected at the end.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - outline
     - 356.886 x 162.000 um (57,815.5 um2), a whole number of sites
       (0.054 um) and rows (0.27 um)
   * - west edge
     - 131 ``in_*`` pins on M4, 0.192 x 0.024 um, about 1.19 um apart, in
       bit order from the south
   * - east edge
     - 393 ``out_*`` pins on M4, 0.192 x 0.024 um, about 0.40 um apart,
       ``out_valid``, ``out_ready`` and ``out_last`` lowest
   * - north edge
     - 45 pins on M5, 0.024 x 0.192 um: ring ports at x = 43.8 to 48.8 um,
       ``clk`` at x = 178.4 um, the scan ports spread along the edge
   * - south edge
     - no pins
   * - obstruction
     - M1 to M9 and the threshold-voltage layers over the whole outline

The abstract LEF obstructs every routing layer up to M9 over the outline,
so no chip wire crosses the block. The only layer of the kit above M9 is
Pad, which the abstract leaves free. Inside the outline a margin of 2.16 um
separates the die edge from the core rows on every side, and the M9 supply
pins stop 2.151 um short of the north and south edges.

The pin sides follow the data flow, and the port budgets assume the
transform close to the west edge and the entropy coder farther from the
east edge. An orientation that keeps west and east (R0, or MX, which moves
the north pins to the south edge) keeps those assumptions. MY and R180 swap
the two data edges.

The project sets no halo around the block, and none has been checked at
chip level. Chip integration must leave room to reach the pins, most of all
on the east edge, where 393 pins take about every eighth M4 track over the
core height.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 22 22

   * - clock
     - pin
     - period
     - mean flop arrival, SS / TT / FF
     - pin capacitance, SS / FF
   * - ``clk``
     - M5, x = 178.4 um, north
     - 909 ps (1.1 GHz); 10 ns in shift
     - 534.2 / 392.6 / 312.3 ps
     - 5.5 / 5.8 fF
   * - ``ring_clk``
     - M5, x = 43.8 um, north
     - 10 ns (100 MHz); 10 ns in shift
     - 181.1 / 132.6 / 105.3 ps
     - 4.1 / 4.6 fF

The two clocks are asynchronous to each other. Inside the block, ``clk``
drives an H-tree from its port to 256 clock gates and about 26,500 flops,
and the nine SRAMs take their clock from the ungated part of that tree.
``ring_clk`` drives a small tree to the 645 flops of the ring. The specification describes both trees as built
(*Rapakivi-RDOQ specification*, section *Clocks, resets and test*).

The timing models carry the insertion from each clock pin to its registers
as ``min_clock_tree_path`` and ``max_clock_tree_path``. At the sign-off
clock slew they are, in ps:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - min, rise / fall
     - max, rise / fall
   * - ``clk``
     - SS (0.63 V, 100 C)
     - 397.0 / 431.5
     - 618.7 / 669.0
   * - ``clk``
     - FF (0.77 V, 0 C)
     - 233.5 / 239.9
     - 374.4 / 393.0
   * - ``ring_clk``
     - SS
     - 156.9 / 171.8
     - 193.4 / 228.9
   * - ``ring_clk``
     - FF
     - 91.5 / 93.5
     - 115.3 / 119.8

They count from the pin's edge and include the block's derates. The
project's own measurement over every clock pin of the final layout gives
406.2 to 630.0 ps at SS and 233.7 to 373.3 ps at FF for ``clk`` (run
``signoff-12``).

The block's port budgets count from the mean arrival of its clock at its
flops, not from the clock pin. The logic outside is assumed to be clocked at
the same moment as the block's port registers, which stand within
25.1 ps of that mean (limit 45.5 ps). The chip's clock tree must
therefore reach the ``clk`` pin early by about the mean insertion, 534.2 ps
at SS and 312.3 ps at FF, and the ``ring_clk`` pin by 181.1 and 105.3 ps.
A clock tree tool that reads the insertion attributes above can do this.
If the pin were clocked together with the neighbours instead, every port
arc would move by the insertion, and the latest east output would come
903 ps after the neighbours' edge at SS, more than a whole cycle.

Ports and budgets
-----------------

Each budget is the delay outside the block, counted from the mean clock
arrival above, in the functional mode. Minimum delays are 0 everywhere, so
hold is met inside the block. In sign-off every input was driven by a
BUFx4_ASAP7_75t_R and every output loaded with 10 fF, with 27 ps of setup
and 8 ps of hold uncertainty and 5% derate on cells and wires.

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 14 31

   * - interface
     - ports
     - clock
     - budget
     - note
   * - west, in
     - ``in_valid``, ``in_hdr``, ``in_data[127:0]``
     - ``clk``
     - 400 ps
     - transform adjacent
   * - west, out
     - ``in_ready``
     - ``clk``
     - 400 ps
     - driven from a flop
   * - east, in
     - ``out_ready``
     - ``clk``
     - 450 ps
     - the entropy coder's budget, since it drives it
   * - east, out
     - ``out_valid``, ``out_last``, ``out_data[191:0]``, ``out_tu_*``
     - ``clk``
     - 450 ps
     -
   * - north, status
     - ``err_proto``
     - ``clk``
     - 450 ps
     - sticky, from a flop
   * - north, ring in
     - ``ring_in``, ``ring_shift``, ``ring_commit``
     - ``ring_clk``
     - 4 ns
     -
   * - north, ring out
     - ``ring_out``
     - ``ring_clk``
     - 4 ns
     - from a flop
   * - north, scan
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 450 ps
     - 4 ns in shift
   * - north, scan
     - ``scan_in[16]``, ``scan_out[16]``
     - ``ring_clk``
     - 4 ns
     -
   * - north, reset
     - ``rst_n``, ``ring_rst_n``
     - own clock
     - 909 ps to the first synchroniser flop, no hold check
     - asynchronous at the pin
   * - north, test
     - ``scan_en``, ``test_mode``
     - none
     - static, 0 in functional use
     - 1 in shift

In the scan shift mode every port has 4 ns in and out against its own clock,
with both clocks at 10 ns.

Timing models
-------------

Each corner has two Liberty models of the functional mode, written from the
final layout (runs ``views-2`` and ``signoff-13``, the same files):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - files
     - arcs, for
   * - ``views/rdoq_ss_late.lib``, ``views/rdoq_ff_late.lib``
     - from the latest paths, for setup
   * - ``views/rdoq_ss_early.lib``, ``views/rdoq_ff_early.lib``
     - from the earliest paths, for hold

A chip-level run loads the late model for setup and the early one for hold
at each corner. In OpenSTA this is::

    read_liberty -corner ss -max views/rdoq_ss_late.lib
    read_liberty -corner ss -min views/rdoq_ss_early.lib

and the same at FF. Other timers pair them as a maximum and a minimum
library. The two files of a corner differ only in their clock-to-output
arcs, and both carry the same setup and hold arcs. A late model must never
be used for hold on its own: ``out_tu_dist[41]``, for example, changes
616.7 ps after the clock pin's edge at SS at the earliest and
930.7 ps at the latest.

The arcs already hold the block's own derates (5% on cells and wires, 10%
on the SRAM models) and no clock uncertainty. The chip should therefore set
the instances' cell derate to 1.0 and apply its own uncertainty::

    set_timing_derate -early 1.0 -late 1.0 -cell_delay [get_lib_cells rdoq_*/rdoq]

Derating the arcs again only adds pessimism.

Every arc starts at the block's pin. An input pin carries the whole
capacitance of the net behind it, and an output carries none, since its
tables are indexed by the load outside the block. The tables run over the
clock pin's slew (5 to 60 ps) against the data pin's slew (5 to 160 ps) or
the load (1.44 to 92.16 fF). Each axis also holds the sign-off point, which
is the slew that a BUFx4_ASAP7_75t_R gives the pin and a load of 10 fF. The
values were timed on the final netlist and SPEF with a ramp at the pin. A
timer drives a model pin as one lumped load, while the layout's port drives
the RC net behind it, so each table was then moved toward pessimism until it
gives the flat timing at the sign-off point, by 2.3 ps at most, and
never the other way.

``make views`` times every port through both models at that point, with
27 and 8 ps of uncertainty, and compares each slack with the flat timing of
the final layout under ``constraints/func.sdc`` (``scripts/views_models.tcl``).
In runs ``views-2`` and ``signoff-13`` no port has more slack in a model than
in the layout, at SS or at FF. The models read up to 1.3 ps less. The flat port timing that
the check uses is the sign-off command's own, within 0.0005 ps on every
output in that run. Away from the sign-off
point the tables were timed the same way but not compared.

At the sign-off point the arcs are, in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - ports
     - arc
     - SS
     - FF
   * - ``in_valid``, ``in_hdr``, ``in_data``
     - setup / hold, worst
     - -111.2 / 461.7
     - -64.7 / 276.8
   * - ``out_ready``
     - setup / hold, worst
     - -172.6 / 431.5
     - -102.3 / 250.9
   * - ``in_ready``
     - clock to output, earliest to latest
     - 699.8 to 813.5
     - 407.6 to 464.2
   * - ``out_valid``, ``out_last``, ``out_data``, ``out_tu_*``
     - clock to output, earliest to latest
     - 589.3 to 930.9
     - 339.0 to 561.1
   * - ``err_proto``
     - clock to output, earliest to latest
     - 727.1 to 832.6
     - 427.0 to 485.1
   * - ``ring_in``, ``ring_shift``, ``ring_commit``
     - setup / hold, worst
     - 82.8 / 100.2
     - 39.9 / 67.3
   * - ``ring_out``
     - clock to output, earliest to latest
     - 281.7 to 337.7
     - 160.6 to 186.6
   * - ``scan_in[15:0]``
     - setup / hold, worst
     - -249.1 / 463.4
     - -167.5 / 276.1
   * - ``scan_out[15:0]``
     - clock to output, earliest to latest
     - 607.9 to 800.5
     - 351.4 to 459.4
   * - ``scan_in[16]``
     - setup / hold, worst
     - -20.7 / 89.2
     - -19.6 / 60.2
   * - ``scan_out[16]``
     - clock to output, earliest to latest
     - 271.1 to 314.0
     - 153.2 to 176.7

A negative setup means that data may reach the pin after the pin's clock
edge. With the pin clocked early by the mean insertion, these arcs leave the
logic outside at least the budgets of the first table. For example, the
latest east output (``out_tu_rate[3]``, 930.9 ps after the pin's edge at SS)
comes 396.7 ps after the mean flop edge, which leaves 512.3 ps of
the cycle against a budget of 450 ps. The earliest east output changes
26.7 ps after the mean flop edge at FF, which is the hold
margin that a receiver clocked at that edge has before its own hold time.

``rst_n`` and ``ring_rst_n`` are not bounded by the models. Both are
asynchronous, and the block bounds each by ``set_max_delay
-ignore_clock_latency`` of 909 ps up to the first flop of its synchroniser
(695.7 and 699.8 ps of slack at SS in the flat timing), which no Liberty arc can
carry. The models give these two pins no arcs and must not be used for
setup or hold on them. ``scan_en`` and ``test_mode`` have no arcs either,
since the functional mode holds them at 0.

Input capacitance at SS is 0.7 to 5.8 fF on the data and control
pins, but 29.0 fF on ``scan_en`` and 22.8 fF on ``test_mode``
(33.3 and 23.3 fF at FF). The models carry no maximum slew or capacitance on the pins
and no power.

Reset
-----

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low and asynchronous at the pin, and each is
synchronised by two flops in its own domain. Each must stay low for at least
4 cycles of its own clock, and that clock must run meanwhile. The resets may
be asserted together and in any order. A start from power-up goes as
follows:

1. Hold ``scan_en`` and ``test_mode`` low, and start ``clk`` and
   ``ring_clk``.
2. Pull ``rst_n`` and ``ring_rst_n`` low for at least 4 cycles of their
   clocks, with ``ring_shift`` and ``ring_commit`` low.
3. Release both. The ring ignores ``ring_shift`` and ``ring_commit`` until
   the third ``ring_clk`` edge after ``ring_rst_n`` rises, so both stay low
   through that edge.
4. Load and commit the rate table (next section). After power-up this must
   be done before the first TU, or that TU's levels are undefined.
5. Send TUs once ``in_ready`` is high, which is 2 to 4 ``clk`` edges after
   ``rst_n`` rises.

A reset of one domain alone leaves the other running. ``rst_n`` drops every
TU in flight and keeps the rate tables, and a commit that arrives during it
is held until the ``clk`` domain leaves reset. The interface description
(*Rapakivi-RDOQ interface*, section *Resets*) gives the exact edges. The
timing models give the two reset pins no arcs. In the block's constraints each pin is bounded to one ``clk`` period up to its
first synchroniser flop, with no hold check, and the chip can constrain
them as asynchronous inputs in the same way.

Rate ring
---------

The rate table is 64 entries of 10 bits, loaded into a 640-bit shift
register on ``ring_clk``. While ``ring_shift`` is high, every ``ring_clk``
edge shifts ``ring_in`` in at bit 0 and shows bit 639 on ``ring_out``. The
table goes in entry 63's bit 9 first and entry 0's bit 0 last, 640 edges in
all, 6.4 us at 100 MHz. A one-cycle ``ring_commit`` pulse with
``ring_shift`` low then copies the shadow register into the pending table
in the ``clk`` domain. The main timing rules are these:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - rule
     - value
   * - ``ring_shift`` low after a commit
     - 4 ``ring_clk`` edges; for a commit held by ``rst_n``, until 4 edges
       after ``rst_n`` rises
   * - interval between commits
     - at least 8 ``ring_clk`` cycles
   * - first TU on the new table
     - every TU whose header crosses at the 5th ``clk`` edge after the
       commit edge or later
   * - ``clk`` running
     - from each commit edge until 8 ``ring_clk`` cycles after it; for a
       commit held by ``rst_n``, until 8 ``ring_clk`` cycles after ``rst_n``
       rises

A commit is held by ``rst_n`` if ``rst_n`` is low at its commit edge or
falls before the 4th ``ring_clk`` edge after it. A TU keeps the table that it
took at its header to the end. The interface description
(*Rapakivi-RDOQ interface*, section *Rate table and ring*) gives the full
rules, including which TUs may take either table.

The two instances can have a ring each, or share one chained from the first
instance's ``ring_out`` to the second's ``ring_in``. On a shared ring both
take the same ``ring_clk`` and ``ring_shift``, the second instance's table
goes in first, and a load takes 1,280 edges (12.8 us). ``ring_commit`` can
be shared, so that both tables change together, or driven apart. The early
models leave room for the direct link: at FF ``ring_out`` changes
160.6 ps after the ``ring_clk`` pin at the earliest with 1.44 fF on
it, and ``ring_in`` needs 67.3 ps of hold there, so with both pins
clocked together and 8 ps of hold uncertainty the link has about
85 ps of hold margin before its wire and the skew between the pins. The testbench
drives one block, so a chain of two has not been simulated.

Scan and test mode
------------------

The block has full scan in 17 chains, stitched by location after placement:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ports
   * - 0 to 15
     - ``clk``
     - 1,658 or 1,659
     - ``scan_in[n]`` and ``scan_out[n]`` above the 22 um stripe of flops
       that the chain covers
   * - 16
     - ``ring_clk``
     - 645
     - beside the ring ports

Shift runs at 100 MHz on both clocks with ``scan_en`` and ``test_mode``
high. ``test_mode`` bypasses the reset synchronisers, so both resets act
directly and must be held steady while the tester shifts. The SRAM enables
stay low while ``scan_en`` is high. In functional use both pins must be
held at 0. A shift simulation through all 17 chains of the final netlist
(1,699 shift cycles) passes in run ``signoff-12``.

The capture cycle (``test_mode`` high, ``scan_en`` low) is timed by
neither mode's constraints, and the project makes no test patterns or fault
coverage figure. In run ``signoff-12`` hold in the shift mode is met at
every corner, with a worst slack of +1.3 ps at FF, the functional mode's figure.

Power
-----

The block has one supply pair, VDD and VSS, with its pins on M9 (a vertical
layer in the kit). They are the top straps of the block's own mesh:

.. list-table::
   :header-rows: 1

   * - net
     - stripes
     - width
     - left edge of the first stripe
     - pitch
     - extent in y
   * - VDD
     - 16
     - 1.6 um
     - x = 9.16 um
     - 21.6 um
     - 2.151 to 159.849 um
   * - VSS
     - 17
     - 1.6 um
     - x = 6.76 um
     - 21.6 um
     - 2.151 to 159.849 um

Each VDD stripe stands 0.8 um east of a VSS stripe. Below M9 the block has an
M8 mesh of the same pitch, M7, M6 and M5 straps, the M1 and M2 rails, and
the SRAMs' own M4 stripes, all inside the obstruction. The chip's grid must
reach the M9 shapes, and every stripe should be fed, because the drop below
was analysed with all of them held at the supply. No chip-level connection
has been built or checked here.

Run ``signoff-12`` gives, at TT (0.7 V) with the activity of the workload run
(32x32 TUs back to back):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power of one instance
     - 150.8 mW (SRAMs 73.0, clock tree 31.0, registers 31.2,
       combinational logic 15.6), an estimate
   * - mean supply current of one instance
     - about 215 mA (150.8 mW at 0.7 V), an estimate
   * - static drop on VDD
     - 5.95 mV, 0.85% (limit 3%), an estimate
   * - static drop on VSS
     - 5.29 mV, 0.76% (limit 3%), an estimate

In the chip the drop of the chip's grid up to the M9 pins adds to the
block's, so the limit of 3% per rail is shared between the two levels. If
the block keeps the share that it measured (0.85% on VDD, 0.76% on VSS), the
chip's grid may take at most 2.15% on VDD (about 15 mV at 0.7 V) and 2.24%
on VSS (about 16 mV) at each instance's pins. Two instances draw about
0.43 A between them, also an estimate. Power and drop were analysed at TT
only, as static figures,
and the activity comes from a simulation without cell delays, so glitch
power is left out. Peak current and dynamic drop were not measured.

Figures that are estimates
--------------------------

The nine SRAMs are the kit's fakeram_256x128 and fakeram_256x64 models. They
have an abstract LEF and a typical Liberty view only, and no layout. These
figures rest on them:

- The outline and the floorplan, which follow from the models' sizes
  (16.72 x 84.0 and 16.72 x 42.0 um) and their pin positions.
- Timing at SS and FF of every path into or out of an SRAM. The typical view
  is used at every corner with 10% derate each way.
- The SRAM clock taps, which clock each SRAM about 55 ps ahead of its
  launching flops at FF to cover the model's 50 ps hold time.
- The power (73.0 of the 150.8 mW), the supply current and the static drop.
- The GDS, in which the SRAMs are empty cells named ``fakeram_256x128`` and
  ``fakeram_256x64``. The chip must supply their layouts, and DRC and LVS of
  their interiors have not been run.

Not measured
------------

- A halo or routing channel around the block at chip level.
- The connection of the chip's grid to the M9 pins, and the drop through it.
- Power and drop at SS and FF, peak current and dynamic drop.
- A timing model at TT, and any model of the shift mode. The timing
  models are written from the functional constraints only.
- The timing models away from the sign-off driver and load. Their other
  table points were timed on the layout but not compared.
- Timing of the capture cycle in test.
- Two instances on one ring, in simulation or in timing.
