Rapakivi-RDOQ release 1.0
=========================

Release 1.0 hands the ``rdoq`` macro to chip integration. It is the joint
Cb-Cr trellis quantizer of the VVC encoder, one flat ASAP7 block at 1.1 GHz
with nine SRAM macros, and the SoC places two instances of it.

**The release is not signed off.** The latest whole sign-off run,
``signoff-9``, ended ``SIGNOFF OPEN`` with hold, clock slew and signal slew
still open (see Open items below). The views are those of that run, built
from the best routed database, and every figure below names the run that
gave it. When a whole run gives ``SIGNOFF PASS``, its name, commit and
figures take the place of these.

Source
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - release commit and run
     - b07a689, run ``signoff-9``
   * - RTL
     - frozen at 39ad550
   * - sign-off command
     - signoff 1.6d
   * - build
     - ``make signoff`` from a clean checkout, which rebuilds every stage
       from synthesis, writes the views, and runs the sign-off command and
       the project's own checks

In run ``signoff-9`` the route stage stopped at its own memory check (43 GB
needed, 36 GB free, with other jobs on the machine). The rest of the target
(``make views``, the sign-off command, ``make checks``) was then run in the
same build folder. The routed database is byte for byte that of run
``route-7``, and the ECO stage made the 196 flavour swaps of run ``eco-5``.

Views
-----

``make views`` writes the views from an existing build, and ``make signoff``
writes them from a clean one. Paths are under ``build/rdoq/``.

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
     - 0.63 V, 100 C, written from the functional constraints
   * - timing model, FF
     - ``views/rdoq_ff.lib``
     - 0.77 V, 0 C, written from the functional constraints
   * - netlist
     - ``views/rdoq.v``
     - the final netlist, without fillers and tap cells
   * - parasitics
     - ``views/rdoq.spef``
     - extracted from the final layout with the kit's extraction rules
   * - constraints, functional mode
     - ``views/rdoq.sdc``
     - ``constraints/func.sdc`` as read on the final layout, with
       propagated clocks and the port budgets tied to a register at the
       mean clock arrival
   * - constraints, scan shift
     - ``constraints/shift.sdc``
     - the committed file; the views step of run ``signoff-9`` wrote no
       shift-mode SDC
   * - scan chains
     - ``scan_chains.json``
     - the order of every chain, written by the finish stage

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
     - ``signoff-9``
   * - latency, 32x32, last input to first output
     - at most 2,150 cycles
     - 1,088 cycles
     - ``signoff-9``
   * - synthesized cells, as the size check counts them
     - at most 300,000
     - 148,455 (156,772 in all)
     - ``size-1``
   * - die
     - at most 58,000 um2, aspect 2.15 to 2.25
     - 356.886 x 162.000 um, 57,815 um2, aspect 2.203
     - ``signoff-9``
   * - setup at SS, TT, FF
     - no miss
     - +5.6, +145.8, +191.0 ps
     - ``signoff-9``
   * - hold at SS, TT, FF
     - no miss
     - +1.3, +2.0, -2.4 ps
     - ``signoff-9``
   * - clock slew at TT
     - 60 ps
     - 110.9 ps on 72 of 27,178 pins
     - ``signoff-9``
   * - slew at SS and FF
     - 0.32 ns
     - 12 pins over at SS (0.362 ns), 5 at FF (0.321 ns)
     - ``signoff-9``
   * - power, workload at TT
     - reported
     - 146.5 mW, an estimate
     - ``signoff-9``
   * - static drop per rail
     - 3%
     - 0.85% VDD, 0.75% VSS, an estimate
     - ``signoff-9``

The power and the drop rest on the typical-only SRAM model, and so do the
outline, SRAM timing at SS and FF, and the SRAM clock taps. The integration
notes list these estimates.

What is signed off
------------------

Nothing is signed off until a whole run gives ``SIGNOFF PASS``. Run
``signoff-9`` passed 24 checks: lock, design, bench, coverage, mutants,
gatesim, equivalence, RTL match, structure, crossings, placement, macros,
grid, routing, DRC, LVS, power, IR drop, corners, parasitics, SDC,
constrained paths, exceptions and goals. Six did not apply (frozen,
antenna, rebuilt, levels, faults, record). The project's own checks passed
in the same run: the four-state simulation after reset, the scan shift
through all 17 chains of the final netlist, the measured figures and the
clock-slew script.

Size was open in ``signoff-9`` against the earlier bar of 144,000 cells. Run
``size-1`` passes it against the 300,000-cell ceiling that now stands in the
limits, with the same 148,455 cells, so its pending row was removed. The
next whole run judges it again.

Open items
----------

These rows stood in the pending list of the sign-off configuration at this
release's commit (b07a689):

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - row
     - figure (run ``signoff-9``)
     - cause
   * - ``rdoq:slack``
     - hold -2.4 ps at FF on 3 endpoints (-2.9 ps in all), in both modes;
       the worst is ``u_in_skid.head_data[8]`` to ``u_seq.desc[140]``
     - the capture clock passes a trim delay cell that legalisation put on
       the far side of an SRAM pin channel from the repeater it feeds
       (run ``eco-5``)
   * - ``rdoq:electrical``
     - 12 pins over the 0.32 ns slew limit at SS (worst 0.362 ns), 5 at FF
       (worst 0.321 ns), in both modes
     - two nets whose drivers are already SLVT need buffers, which the
       metal-free ECO stage does not add (run ``eco-1``)
   * - ``rdoq:clocks``
     - clock slew up to 110.9 ps at TT against 60 ps on 72 of 27,178 clock
       pins, in both modes; port-register skew passes
     - the sequencer's descriptor-register leaves, whose buffers stand up to
       34 um from their flops on wires that the router took on M3
       (runs ``route-7``, ``signoff-9``)

The flow has since changed its clock stage (run ``cts-9``): every leaf is
cut into compact flop groups with a buffer each, and the tree is legalised
before the trim. Run ``signoff-10`` rebuilt that flow (4df35ea) from a
clean checkout, wrote and read back every view, and ran the whole sign-off
command: ``SIGNOFF OPEN`` with 26 checks passed, clocks closed (clock slew
at TT 29.7 ps, port registers within 31.2 ps), and slack (setup -16.0 ps at
SS, FF hold -4.7 ps on 5 endpoints) and electrical (15 slew pins at SS, 27
at FF, on one net) open. Its setup miss is larger than this release's hold
miss, and no release run was made on it, so this release keeps the
database and views of ``signoff-9``. On ``signoff-10``'s routing, the ECO
stage of 8845cde meets every timing item of the sign-off command (run
``eco-8``), which is why ``rdoq:slack`` no longer stands in
``signoff/pending``. The placement stage of bc03fd4 then bounds fanout at
64 loads a driver, and on that flow's own routing (run ``route-10``) the
sign-off command's slack and electrical groups pass every item (setup
+1.1 ps at SS, hold +1.3 ps at FF, no slew pin over its limit), so
``signoff/pending`` is empty. ``route-10`` ran only those two groups. The
next whole run, with its release run, is to replace this release's
database.

Not covered
-----------

- The SRAMs are the kit's fakeram models, with an abstract and a typical
  view only and no layout. The chip must supply real SRAMs and their
  layouts.
- Timing models exist at SS and FF only, for the functional mode only, and
  carry no power.
- Power and static drop were analysed at TT only. Peak current and dynamic
  drop were not measured.
- The capture cycle of scan test is not timed, and no test patterns exist.
- Nothing was checked at chip level: placement of the two instances, the
  connection of the chip's grid, or two instances on one rate ring.
- The sign-off command's release run (``--release``, run ``release-1``) was
  made on this release's database: ``SIGNOFF FAIL``, with slack, clocks
  and electrical failed as in ``signoff-9`` and 25 checks passed
  (``runs/release-1.rst``).
