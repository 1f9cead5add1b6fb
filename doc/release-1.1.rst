Rapakivi-RDOQ release 1.1
=========================

Release 1.1 is the block of release 1.0 with new timing models and with
interface and integration notes that state the block's rules where they
were missing, ambiguous or false. The RTL, the constraints and every flow
stage up to the finished layout are those of release 1.0 (e2fa761), so the
layout, GDS, LEF, netlist and SPEF are release 1.0's.

Release 1.1 was built from a clean checkout of d97dd0e with ``make
signoff`` (run ``signoff-13``), which gave ``SIGNOFF PASS`` with the project's
own checks passing in the same target, and ``signoff run --release`` on that
build (run ``release-3``) gave ``SIGNOFF PASS`` as well. Its final DEF and
netlist are byte for byte those of release 1.0's rebuild (run ``views-2``),
its GDS equal record for record apart from the header dates, and its four
timing models, arc tables and port timing byte for byte those that
``views-2`` checked. The sign-off figures are release 1.0's
(*Rapakivi-RDOQ release 1.0*, section *Results*).

Timing models
-------------

Release 1.0's models (``rdoq_ss.lib``, ``rdoq_ff.lib``) gave each output one
clock-to-output arc from its latest path, and OpenSTA's source for the
command that wrote them sets the derates aside. A chip-level hold check read
that late arc. On release
1.0's database the project's port check finds up to 286.1 ps more slack in
them than in the layout on output hold at SS (``out_tu_dist[41]``), and up to
39.6 ps on input setup, 43.2 ps on input hold and 27.5 ps on output setup
(run ``views-2``). They must not be used for hold.

Release 1.1 has two models per corner, written from the final layout:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - use at chip level
   * - ``views/rdoq_ss_late.lib``, ``views/rdoq_ff_late.lib``
     - setup (``read_liberty -max`` in OpenSTA)
   * - ``views/rdoq_ss_early.lib``, ``views/rdoq_ff_early.lib``
     - hold (``read_liberty -min``)

The arcs hold the block's derates and no uncertainty, so the chip sets the
instances' cell derate to 1.0 and applies its own uncertainty. The
integration notes (*Rapakivi-RDOQ integration*, section *Timing models*)
give the arcs, the loading commands and how the tables were made.

``make views`` times every port through both models at the sign-off driver
and load and compares each slack with the flat timing of the final layout
(``scripts/views_models.tcl``). In runs ``views-2`` and ``signoff-13``
(the same files):

.. list-table::
   :header-rows: 1

   * - check
     - ports
     - model less layout, SS (ps)
     - FF (ps)
   * - input setup
     - 151
     - -0.6 to -0.001
     - -1.3 to -0.000
   * - input hold
     - 151
     - -0.3 to -0.001
     - -0.5 to -0.001
   * - output setup
     - 412
     - -0.7 to -0.5
     - -0.7 to -0.4
   * - output hold
     - 412
     - -0.002 to -0.001
     - -0.002 to -0.001

No port shows more slack in a model than in the layout.

Not bounded: ``rst_n`` and ``ring_rst_n``. Both are asynchronous and bounded
in the block by ``set_max_delay -ignore_clock_latency`` to their
synchronisers, which no Liberty arc can carry, so the models give them no
arcs and must not be used for setup or hold on them.

Not compared: the tables away from the sign-off driver and load, the shift
mode and TT, for which no model is written.

Interface and integration notes
-------------------------------

The block's behaviour is unchanged. The notes now state that:

- ``clk`` must run from each commit edge until 8 ``ring_clk`` cycles after
  it, and for a commit held by ``rst_n`` (low at the commit edge or falling
  before the 4th ``ring_clk`` edge after it) until 8 ``ring_clk`` cycles after
  ``rst_n`` rises, and otherwise either clock may stop;
- latency ends when a TU's first output beat is first offered;
- the third ``ring_clk`` edge after ``ring_rst_n`` rises may take or ignore
  ``ring_shift`` and ``ring_commit``, so both stay low through it;
- ``err_proto`` and the output stream end within 3 ``clk`` edges after
  ``rst_n`` falls;
- a commit held by ``rst_n`` is used by every TU whose header crosses after
  the reset;
- no output depends on an input within a cycle;
- after a dropped header, complete TUs can wait while the open TU stalls
  the pipeline;
- inside a TU, ``in_ready`` can also be low in a cycle that follows a
  stalled cycle.

The reason of the crossing waiver for the shadow-table copy in
``signoff/rdoq.toml`` now names what holds the shadow still.
