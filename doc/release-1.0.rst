Rapakivi-RDOQ release 1.0
=========================

Release 1.0 hands the ``rdoq`` macro to chip integration. It is the joint
Cb-Cr trellis quantizer of the VVC encoder, one flat ASAP7 block at 1.1 GHz
with nine SRAM macros, and the SoC places two instances of it.

**The release is signed off.** Run ``signoff-12`` rebuilt the block from a
clean checkout of e2fa761 with ``make signoff`` and gave ``SIGNOFF PASS``,
the project's own checks passed in the same target, and the release run on
its build (``release-2``, ``--release``) gave ``SIGNOFF PASS`` as well.
Nothing stands in ``signoff/pending``. Every figure below names the run
that gave it.

Source
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - release commit and run
     - e2fa761, run ``signoff-12``
   * - RTL
     - frozen at 39ad550
   * - sign-off command
     - signoff 1.6d
   * - build
     - ``make signoff`` from a clean checkout, which rebuilds every stage
       from synthesis, writes the views, and runs the sign-off command and
       the project's own checks

Run ``signoff-12`` rebuilt every stage in one piece, with nothing else
running beside its stages, and its layout is that of run ``route-10`` (the same
final DEF and netlist, byte for byte).

Views
-----

``make views`` writes the views from an existing build, and ``make signoff``
writes them from a clean one. Each is read back once in the same target:
the abstract and both timing models by OpenROAD with the block instantiated
in a small top, the GDS by KLayout, and the netlist with its parasitics by
OpenSTA. Paths are under ``build/rdoq/``.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - view
     - file
     - contents
   * - layout
     - ``final.gds``
     - the final DEF streamed with the kit's cell layouts; the nine SRAMs
       are empty cells named ``fakeram_256x128`` and ``fakeram_256x64``
   * - abstract
     - ``views/rdoq.lef``
     - 356.886 x 162.000 um; signal pins on M4 (west, east) and M5 (north),
       VDD and VSS on M9; M1 to M9 obstructed over the outline
   * - timing model, SS
     - ``views/rdoq_ss.lib``
     - 0.63 V, 100 C, written from the functional constraints with only
       this corner loaded; shows more slack than the layout, see below
   * - timing model, FF
     - ``views/rdoq_ff.lib``
     - 0.77 V, 0 C, written the same way in a session of its own; shows
       more slack than the layout, see below
   * - netlist
     - ``views/rdoq.v``
     - the final netlist, without fillers and tap cells
   * - parasitics
     - ``views/rdoq.spef``
     - extracted from the final layout with the kit's extraction rules
   * - constraints, functional mode
     - ``views/rdoq_func.sdc``
     - ``constraints/func.sdc`` as read on the final layout, with
       propagated clocks and the port budgets tied to a register at the
       mean clock arrival
   * - constraints, scan shift
     - ``views/rdoq_shift.sdc``
     - ``constraints/shift.sdc`` as read on the final layout
   * - scan chains
     - ``scan_chains.json``
     - the order of every chain, written by the finish stage

The two timing models must not be used for hold. Each output has one
clock-to-output arc, from its latest path, and OpenSTA's source for the
command that wrote them sets the derates aside, so a chip-level check
through them shows more slack than the layout: up to 286.1 ps on output hold at SS and 39.6 ps
on input setup (run ``views-2``). Release 1.1 (*Rapakivi-RDOQ release 1.1*)
replaces them with an early and a late model per corner on the same layout.

How to place, clock, reset, load and supply the block is in the integration
notes (*Rapakivi-RDOQ integration*).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 28 16

   * - figure
     - limit
     - measured
     - run
   * - TU interval, 32x32 back to back
     - at most 1,040 cycles
     - 1,026 cycles
     - ``signoff-12``
   * - latency, 32x32, last input to first output
     - at most 2,150 cycles
     - 1,088 cycles
     - ``signoff-12``
   * - synthesized cells, as the size check counts them
     - at most 300,000
     - 148,455 (156,772 in all)
     - ``signoff-12``
   * - die
     - at most 58,000 um2, aspect 2.15 to 2.25
     - 356.886 x 162.000 um, 57,815 um2, aspect 2.203
     - ``signoff-12``
   * - setup at SS, TT, FF
     - no miss
     - +1.1, +148.1, +200.2 ps
     - ``signoff-12``
   * - hold at SS, TT, FF
     - no miss
     - +8.4, +5.7, +1.3 ps
     - ``signoff-12``
   * - clock slew at TT
     - 60 ps
     - 28.0 ps at most, on 27,178 pins
     - ``signoff-12``
   * - port registers from the mean flop arrival at SS
     - 45.5 ps
     - 25.1 ps
     - ``signoff-12``
   * - slew at SS and FF
     - 0.32 ns
     - 0.305 and 0.284 ns at most
     - ``signoff-12``
   * - power, workload at TT
     - reported
     - 150.8 mW, an estimate
     - ``signoff-12``
   * - static drop per rail
     - 3%
     - 0.85% VDD, 0.76% VSS, an estimate
     - ``signoff-12``

Setup at SS and hold at FF pass with little margin (+1.1 and +1.3 ps).

The power and the drop rest on the typical-only SRAM model, and so do the
outline, SRAM timing at SS and FF, and the SRAM clock taps. The integration
notes list these estimates.

What is signed off
------------------

Run ``signoff-12`` passed 28 checks: lock, size, design, bench, coverage,
mutants, gatesim, equivalence, RTL match, structure, crossings, placement,
macros, grid, routing, DRC, LVS, power, IR drop, corners, parasitics,
slack, electrical, clocks, SDC, constrained paths, exceptions and goals.
Six did not apply: frozen, antenna (the kit has no antenna rules),
rebuilt, levels, faults, and record (the run wrote the record). The
project's own checks passed in the same target: the four-state simulation
after reset, the scan shift through all 17 chains of the final netlist
(1,699 shift cycles), the measured figures and the clock-slew script.

What the checks rest on is stated in their notes: the SRAMs are black
boxes taken as their LEF pins in DRC and LVS, the kit has no LVS deck (the
GDS's metal and vias were traced to the cells' pins), DRC ran on 123 of the
die's 612 windows and leaves 18 rule classes that stock blocks break
unjudged, and paths into and out of the SRAMs are timed on a typical-only
model.

Release run
-----------

``signoff run signoff/rdoq.toml --release`` ran on the build of
``signoff-12`` from a second checkout of the same commit (run ``release-2``,
``runs/release-2.rst``) and gave ``SIGNOFF PASS`` with 29 checks passed,
its record check among them.

Not covered
-----------

- The SRAMs are the kit's fakeram models, with an abstract and a typical
  view only and no layout. The chip must supply real SRAMs and their
  layouts.
- Timing models exist at SS and FF only, for the functional mode only, and
  carry no power. They show more slack than the layout (above).
- Power and static drop were analysed at TT only. Peak current and dynamic
  drop were not measured.
- The capture cycle of scan test is not timed, and no test patterns exist.
- Nothing was checked at chip level: placement of the two instances, the
  connection of the chip's grid, or two instances on one rate ring.

Earlier database
----------------

Before this release, release 1.0 stood for the database and views of run
``signoff-9`` (b07a689), which was not signed off. Its release run
(``release-1``) gave ``SIGNOFF FAIL`` with slack, clocks and electrical
failed: hold -2.4 ps at FF on 3 endpoints, clock slew up to 110.9 ps at TT
on 72 pins, and 12 slew pins at SS and 5 at FF. The clock stage of run
``cts-9``, the ECO stage of run ``eco-8`` and the fanout bound of run
``route-10`` closed them.
