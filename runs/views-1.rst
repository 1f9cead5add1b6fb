Hand-off views read back, and the Liberty against sign-off's port slack
=======================================================================

Run ``views-1``: ``make views`` (4 threads) on the release build of run
``signoff-9``, with the views stage that now writes the SDC of each mode in
a session of its own and reads every view back before ``views.done``. The
abstract, netlist, SPEF and Liberty of ``signoff-9`` were kept (their
stages were passed to make with ``-o``), since the change to
``flow/views.tcl`` only moves the SDC out of the common session.

Read-back
---------

Each view is read once by the tool that an integrator would use on it. A
step has its own digest, as the flow's stages do, and prints a ``PASS`` or
``FAIL`` line; its full output is in ``logs/readback_*.log``.

.. list-table::
   :header-rows: 1

   * - step
     - tool
     - what is read and checked
     - result
   * - ``abstract``
     - OpenROAD
     - kit and SRAM LEFs, ``rdoq.lef``, kit Liberty and ``rdoq_ss.lib``,
       ``rdoq_ff.lib`` as two corners; LEF pins against Liberty pins both
       ways; a generated top (``views/readback_top.v``) with two copies of
       the block, every port on a top port, links with no loose pin;
       ``report_checks`` at both corners
     - pass, 571 pins at both corners, 7.7 s
   * - ``gds``
     - KLayout (Python)
     - ``final.gds``: one top cell ``rdoq``, bounding box equal to the LEF
       outline, a label of each LEF pin on a pin shape over its LEF
       rectangle, and no label without a LEF pin
     - pass, 356.886 by 162.0 um, 571 labels, 7 s
   * - ``parasitics``
     - OpenSTA (``sta``)
     - kit and SRAM Liberty at SS, ``rdoq.v``, ``link_design rdoq``,
       ``read_spef rdoq.spef``; every instance on a Liberty cell, no reader
       warning, every driver with a load annotated
     - pass, 169,923 instances, 37 s, 1.4 GB

The GDS carries each pin as a text on the metal's label layer (M4 and M5 at
datatype 2, M9 for the supplies) over a shape on its pin layer (datatype
251), with 571 labels for 571 LEF pins, so the check asks for both. The
layer numbers come from the kit's ``asap7.lyt``, which the GDS was streamed
with.

``report_parasitic_annotation`` lists 809 drivers as unannotated: 713 are
``clkload*`` cells (dummy loads of the clock tree, output on no net) and 96
are unread SRAM ``rd_out`` bits. None has a net with a load, so the step
looks each listed pin up and fails only on a driver whose net has a load.

The written ``rdoq_func.sdc`` counts its port budgets from the register
that sign-off picks as well (``g_lane[2].u_lane.u_branch.branch_cost_n7[132]``),
since the session reads the SPEF. The former ``rdoq.sdc``, written after
extraction in the common session, used ``u_out.g_record[0].held[10]``, which
is also at the mean arrival. Apart from that pin the two files are the same.
``rdoq_shift.sdc`` is new.

Each step was then made to fail once on a copy of its input:

.. list-table::
   :header-rows: 1

   * - bad input
     - step
     - output
   * - ``rdoq.lef`` without ``PIN in_data[5]``
     - ``abstract``
     - ``ss Liberty pin in_data[5] has no LEF pin`` (and ``ff``), ``LEF bus
       in_data has gaps between bits 0 and 127``, ``FAIL views abstract``
   * - the same LEF
     - ``gds``
     - ``1 labels of the top cell are no LEF pin: in_data[5]``, ``FAIL
       views gds``
   * - ``final.gds`` with the top cell renamed ``rdoq_renamed``
     - ``gds``
     - ``top cells are ['rdoq_renamed'], not [rdoq]``, ``FAIL views gds``
   * - ``rdoq.spef`` without the net of ``hold24165/Y``
     - ``parasitics``
     - ``unannotated driver hold24165/Y on net net24147``, ``FAIL views
       parasitics``

In each case make stopped with exit status 2. A second ``make views`` on
the release build ran nothing.

Liberty against sign-off
------------------------

``scripts/views_ports.tcl`` times ``rdoq_ss.lib`` and ``rdoq_ff.lib`` in
OpenSTA, in the read-back top, with the functional budgets restated at the
block's clock pin: 909 ps, 27 and 8 ps uncertainty, the ``BUFx4_ASAP7_75t_R``
driver, 10 fF loads. It reads sign-off's slack from the ``sta.tsv`` of
``signoff-9`` (``timing/func/SS`` and ``FF``). An output port is an endpoint
there. An input gets the worst slack of the endpoints whose worst path
starts at it.

Sign-off's budgets count from its reference register's clock arrival, and
OpenSTA takes that arrival derated: late for setup, early for hold, not the
mean that ``at_mean_arrival`` reports. Sign-off's own reports give it. The
SS hold report times ``in_valid`` from 504.5 ps, and the shift-mode setup
reports start their input budgets at 580.9 ps (SS) and 339.1 ps (FF) on
the same registers. At FF the early arrival, 297.8 ps, follows from the
recorded mean of 318.5 ps. These were passed as ``REFERENCE_LATE`` and
``REFERENCE_EARLY``. Taken at the mean instead, every compared slack moves
by about 38 ps at SS, which at first looked like a model error.

Difference is the Liberty's slack less sign-off's, so a positive figure
means the model is optimistic.

.. list-table::
   :header-rows: 1

   * - check
     - ports
     - SS difference (ps)
     - largest at SS
     - FF difference (ps)
   * - input setup
     - 147
     - -139.4 to +39.9
     - ``in_data[3]``: 40.8 sign-off, 80.7 Liberty
     - -49.1 to +24.6
   * - input hold
     - 147
     - -43.5 to +43.7
     - ``scan_in[2]``: 98.7, 142.4; ``in_valid``: 3.8, 42.8
     - -21.8 to +23.8
   * - output setup
     - 410
     - +12.4 to +28.8
     - ``out_tu_cost1[38]``: 92.5, 121.3
     - +8.6 to +17.5
   * - output hold
     - 410
     - +66.0 to +290.4
     - ``out_tu_dist[41]``: 116.1, 406.5
     - +37.7 to +189.3

Causes we can state:

- Output hold. ``write_timing_model`` gives each output one clock-to-output
  arc, from the latest arrival (``findClkedOutputPaths`` in OpenSTA's
  ``MakeTimingModel.cc`` keeps the max), and the top's hold check uses that
  arc. ``out_tu_dist[41]`` has an arc of 907.8 ps at SS, while its shortest
  path, from ``u_out.g_record[0].held[194]`` through one AO21, arrives at
  628.7 ps. Every other output has a difference of at least 66 ps at SS,
  which is the early-to-late spread of the clock tree (about 10% of a
  570 ps latency) plus the path. Hold at the outputs must therefore not be
  judged from the Liberty. The east-edge receiver's hold should be taken
  from sign-off's figures (116 ps or more at SS, 54 ps or more at FF).
- Input setup, negative differences. Sign-off records only the worst path
  of each endpoint. An input whose worst endpoint is led by another path
  (``in_data[2]``, 235.9 ps in sign-off) keeps a figure from a shorter
  path, while the model holds its worst. These are not model errors.
- Output setup, register outputs. On ``out_data[45]`` (+12.3 ps) the arc is
  687.8 ps, against 698.2 ps from the clock pin in a flat OpenSTA run of the
  same netlist, SPEF and ``func.sdc``. The model was written without a
  driving cell, so its clock pin switches with no slew, which most likely
  gives those 10 ps. The other 2 ps are the top's port driver, which is not
  derated there.

Not explained: the input setup and hold differences of up to 40 ps
(``in_data[3]``, ``scan_in[2]``), where the model's setup constraint is
-170.1 ps against -139.6 ps from the flat path (data 361.3 ps, capture
clock 516.3 ps, setup 15.3 ps), and the extra 16 ps on the ``out_tu_*``
setup arcs. OpenSTA's source sets the design's derates aside while it
builds the model, which would make the arcs nominal, but the
``out_data[45]`` arc is within 10 ps of the derated path, so that does not
account for it.

Not compared: the ring ports (``ring_in``, ``ring_shift``, ``ring_commit``,
``ring_out``, ``scan_in[16]``, ``scan_out[16]``), the resets (bounded by
``set_max_delay -ignore_clock_latency``, which the model has no arc for),
``scan_en`` and ``test_mode`` (held by case analysis), the shift mode and
TT.
