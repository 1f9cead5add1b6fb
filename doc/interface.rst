Rapakivi-RDOQ interface
=======================

``rdoq`` takes the Cb and Cr transform coefficients of one chroma TU on a
valid/ready stream at its west edge and returns, at its east edge, the levels
and the reconstructed Cb and Cr coefficients of the best joint Cb-Cr mode. The
rate table is loaded over a serial ring at the north edge. This page gives
everything that is visible at the ports. The arithmetic behind the results is
in the specification (``spec.rst``) and in the reference model
(``model/rdoq_model.py``).

Ports
-----

All data ports are synchronous to ``clk`` unless the table says otherwise.
Buses are little-endian (bit 0 is the least significant). No output depends
on an input within a cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - edge
     - function
   * - ``in_valid``
     - in
     - west
     - A beat is offered on ``in_hdr`` and ``in_data``.
   * - ``in_ready``
     - out
     - west
     - The block takes the offered beat at this edge. Driven from a flop.
   * - ``in_hdr``
     - in
     - west
     - 1 for a header beat, 0 for a data beat.
   * - ``in_data[127:0]``
     - in
     - west
     - Header fields or four coefficient pairs.
   * - ``out_valid``
     - out
     - east
     - An output beat is offered.
   * - ``out_ready``
     - in
     - east
     - The receiver takes the beat at this edge.
   * - ``out_last``
     - out
     - east
     - The beat is the last of its TU.
   * - ``out_data[191:0]``
     - out
     - east
     - Four positions of levels and reconstruction.
   * - ``out_tu_mode[1:0]``
     - out
     - east
     - Winning joint mode (1, 2 or 3) of the TU that the beat belongs to.
   * - ``out_tu_dist[42:0]``
     - out
     - east
     - Exact squared error of the winning mode over both planes.
   * - ``out_tu_rate[20:0]``
     - out
     - east
     - Rate of the winning mode in 1/32 bit.
   * - ``out_tu_cost1[43:0]``, ``out_tu_cost2[43:0]``, ``out_tu_cost3[43:0]``
     - out
     - east
     - Cost J of each mode, in cost units.
   * - ``clk``
     - in
     - north
     - Compute clock, 1.1 GHz.
   * - ``rst_n``
     - in
     - north
     - Reset of the ``clk`` domain, active low, asynchronous at the pin.
   * - ``ring_clk``
     - in
     - north
     - Rate-ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - north
     - Reset of the ``ring_clk`` domain, active low, asynchronous at the pin.
   * - ``ring_in``
     - in
     - north
     - Serial data into the shadow table, sampled on ``ring_clk``.
   * - ``ring_shift``
     - in
     - north
     - Shift enable of the ring, sampled on ``ring_clk``.
   * - ``ring_commit``
     - in
     - north
     - Commit request, sampled on ``ring_clk``.
   * - ``ring_out``
     - out
     - north
     - Last bit of the shadow table, from a ``ring_clk`` flop.
   * - ``err_proto``
     - out
     - north
     - Sticky protocol error, from a ``clk`` flop.
   * - ``scan_en``
     - in
     - north
     - Scan shift enable. Hold at 0 in functional mode.
   * - ``test_mode``
     - in
     - north
     - Bypasses the reset synchronisers for scan. Hold at 0 in functional mode.
   * - ``scan_in[16:0]``
     - in
     - north
     - Scan chain inputs: chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``.
   * - ``scan_out[16:0]``
     - out
     - north
     - Scan chain outputs.

The scan ports are tied off in the RTL and connected when the layout flow
stitches the chains.

Input stream
------------

A beat crosses the west port at a rising edge of ``clk`` at which ``in_valid``
and ``in_ready`` are both high. A TU is one header beat followed by
w*h/4 data beats. The sender may hold ``in_valid`` low between any two beats.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - 1:0
     - ``log2w_m2``
     - log2 of the TU width, minus 2 (4 to 32 samples)
   * - 3:2
     - ``log2h_m2``
     - log2 of the TU height, minus 2
   * - 5:4
     - ``bitdepth_m8``
     - chroma bit depth minus 8 (8 to 11 bits)
   * - 6
     - ``csign``
     - CSign of joint coding: 0 for +1, 1 for -1
   * - 13:7
     - ``qp1``
     - Qp'Cb, used by mode 1
   * - 20:14
     - ``qp2``
     - Qp'CbCr, used by mode 2
   * - 27:21
     - ``qp3``
     - Qp'Cr, used by mode 3
   * - 32:28
     - ``cost_shift``
     - right shift from squared error to cost units
   * - 48:33
     - ``lambda``
     - Lagrange multiplier in cost units per bit, unsigned
   * - 127:49
     - reserved
     - ignored; send 0

A Qp' field holds 0 to 63 + 6*(bit depth - 8), which is VVC's range. Larger
values of the 7-bit field follow the same formulas, although no VVC stream
uses them.

Data beat
~~~~~~~~~

Data beat k of a TU carries the coefficients at scan positions 4k to 4k+3 of
the VVC forward scan (diagonal scan inside each 4x4 coefficient group, the
groups themselves in diagonal order). Position 4k+j is in bits
32j+31 to 32j: Cb in the low half, Cr in the high half, each a 16-bit signed
coefficient.

Output stream
-------------

A beat crosses the east port at a rising edge of ``clk`` at which ``out_valid``
and ``out_ready`` are both high. A TU of N coefficients gives N/4 beats in the
same scan order as its input. Beat k carries positions 4k to 4k+3. Position
4k+j occupies bits 48j+47 to 48j:

.. list-table::
   :header-rows: 1

   * - bits (within the 48)
     - field
   * - 15:0
     - level, signed, as the entropy coder writes it
   * - 31:16
     - reconstructed Cb coefficient, signed
   * - 47:32
     - reconstructed Cr coefficient, signed

The backtrace rebuilds two positions a cycle, so within a TU a new beat is
ready every second unstalled cycle. Beats that waited in the east skid buffer
can still leave in consecutive cycles. ``out_last`` is high on the last
beat of each TU. ``out_tu_*`` belong to the
TU of the beat on ``out_data`` and are constant over all of that TU's beats.
The receiver may hold ``out_ready`` low at any time. ``out_valid``,
``out_last``, ``out_data`` and ``out_tu_*`` stay unchanged while a beat waits.

``out_data`` and ``out_last`` change only when the next beat enters the east
port's register. That happens at an edge after which ``out_valid`` is high,
or at the end of a cycle with a stall event, and the beat then stays hidden
through the stalled cycles that follow (see Stall below). Both keep their
values between beats, and during a reset of the ``clk`` domain from the third
edge after ``rst_n`` falls, except that ``out_last`` falls at that edge.
``out_tu_*`` can change while ``out_valid`` is low.

TUs leave in the order in which they arrived. Only TUs whose header and all
data beats crossed the port give output.

Throughput and latency
----------------------

Latency is counted in unstalled cycles (see Stall below). Number the cycles
by the rising edge that ends them. If the last data beat of a TU crosses the
west port at the end of cycle a and the TU's first output beat is first
offered (``out_valid`` high) in cycle b, the latency is b - a less the stalled cycles
among a, a+1, ..., b-1. It is a constant L(N) for each TU size N = w*h, whatever traffic came
before:

.. list-table::
   :header-rows: 1

   * - N
     - L(N), cycles
   * - general
     - N + L0
   * - 16, 32, 64, 128, 256, 512
     - 80, 96, 128, 192, 320, 576
   * - 1024 (32x32)
     - 1,088 (limit 2,150)

L0 is 64. It is the sum of the sequencer's start-up (5 cycles), the lane
depth (22) and the backtrace's offset to its first beat (37). Back to
back, 32x32 TUs leave at most every 1,040 cycles. The block holds
``in_ready`` low before the last data beat of a TU until the pipeline can take
that TU without a wait, so a TU never waits inside the block.
Holding ``in_ready`` low before a header works the same way. Inside a TU,
``in_ready`` can also be low in a cycle that follows a stalled cycle, because
the west skid then fills.

Stall
-----

The whole pipeline stops for one cycle after each cycle in which either of
these port events happens:

- the receiver holds a beat: ``out_valid`` is high and ``out_ready`` low;
- the sender leaves a gap inside a TU: a header has crossed, the TU's last data
  beat has not, ``in_ready`` is high and ``in_valid`` is low.

A testbench counts exactly these cycles as stalled. A beat that has not yet
been offered on ``out_valid`` is not offered in the cycle after a port event,
so the pause reaches the east port too. A beat that is already offered stays
offered until it crosses. Latency and throughput
figures leave them out. Holding ``in_ready`` low before the last beat or before
a header is not a stall.

Protocol errors
---------------

A header beat where a data beat is due, or a data beat where a header is due,
is a protocol error. The misplaced beat is taken (it crosses the port as usual)
and dropped, and ``err_proto`` rises one edge after the one at which the beat
crosses, and stays high until
``rst_n`` resets the ``clk`` domain.

After a dropped header the current TU goes on taking data beats until it has
N/4 of them, so it may take the first data beats of the TU that the dropped
header began. The data beats left over are then dropped one by one as beats
where a header is due. The next header that arrives where a header is due
starts a new TU, and from there on the stream is processed as usual. TUs that
were complete before the error leave normally, but a TU left open at the port
stalls the pipeline whenever ``in_valid`` is low, so they may wait until it
has its data beats or ``rst_n`` resets the ``clk`` domain.

Rate table and ring
-------------------

The rate table has 64 entries of 10 bits, each a rate in 1/32 bit. Entry
e = 16*state + 4*position_class + level_class (see ``spec.rst``).

The ring is a 640-bit shift register on ``ring_clk``. At each rising edge of
``ring_clk`` with ``ring_shift`` high and the ring out of reset, every bit
moves one place toward ``ring_out`` and ``ring_in`` enters at bit 0. Entry e
occupies bits 10e+9 to 10e, and ``ring_out`` shows bit 639. To load a table,
shift 640 bits in, entry 63's bit 9 first and entry 0's bit 0 last. Blocks on
one ring are chained from ``ring_out`` to ``ring_in``.

A commit is taken at a rising edge of ``ring_clk`` at which ``ring_commit`` is
high, ``ring_shift`` is low and the ring is out of reset. Hold ``ring_commit``
high for one ``ring_clk`` cycle. The commit copies the shadow register into
the pending table in the ``clk`` domain. A TU uses the pending table as it is
at the ``clk`` edge after the one at which the TU's header crosses the west
port, and keeps that table to its end.

Timing rules for the ring:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - rule
     - value
   * - ``ring_shift`` low after a commit
     - for the next 4 ``ring_clk`` edges after the commit edge, and for a
       held commit (below) until 4 ``ring_clk`` edges after ``rst_n`` rises
   * - interval between commits
     - at least 8 ``ring_clk`` cycles; a closer commit may be lost
   * - first TU to use a new table
     - every TU whose header crosses at the 5th ``clk`` edge after the commit
       edge or later (with the ``clk`` domain out of reset)
   * - last TU to use the old table
     - every TU whose header crosses at or before the commit edge
   * - window
     - a header that crosses in between may use either table
   * - ``clk`` running
     - from each commit edge until 8 ``ring_clk`` cycles after it, and for a
       held commit until 8 ``ring_clk`` cycles after ``rst_n`` rises

A commit is held, for these rules, if ``rst_n`` is low at its commit edge or
falls before the 4th ``ring_clk`` edge after it, while ``ring_shift`` is
still low. One that ``rst_n`` meets after its commit edge may reach the
pending table before the reset instead. Either way, every TU whose header
crosses after the reset uses it. The pending and working tables keep their contents through
either reset. After power-up, the table must be loaded and committed before
the first TU, or that TU's levels are undefined.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum low time
     - effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Every TU in flight is dropped and the output stream ends within 3
       ``clk`` edges after ``rst_n`` falls (``out_valid`` and ``out_last`` low
       from then on). ``err_proto`` falls within 3 ``clk`` edges after
       ``rst_n`` falls. The block waits for a header. ``in_ready`` falls within 3 ``clk`` edges after ``rst_n`` falls
       and rises 2 to 4 edges after ``rst_n`` rises. A held commit stays held.
       Rate tables are kept.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - The ring ignores ``ring_shift`` and ``ring_commit`` from the third
       ``ring_clk`` edge after ``ring_rst_n`` falls until the third edge after
       it rises, which may take or ignore them. Hold both low from the fall of
       ``ring_rst_n`` through that edge. A commit that
       has not yet reached the pending table may be lost. The shadow register
       keeps its contents. The ``clk`` domain keeps running.

Both resets may be asserted together and in any order. The ``clk`` must run
while ``rst_n`` is low, and ``ring_clk`` while ``ring_rst_n`` is low.
Otherwise either clock may stop, except where the ring's timing rules
(*Rate table and ring*) keep ``clk`` running.
With ``test_mode`` high the synchronisers are bypassed and each reset acts
directly.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a commit while a TU's table is being built
     - the TU keeps the table it took at its header; the new table starts
       with a later header (rules above)
   * - a commit while the ring shifts
     - not taken: a commit needs ``ring_shift`` low
   * - ``ring_rst_n`` during a commit
     - the commit may be lost; it is never applied twice
   * - ``rst_n`` during a commit
     - the commit is held if ``rst_n`` falls before the 4th ``ring_clk``
       edge after the commit edge (rules above); either way every TU whose
       header crosses after the reset uses it
   * - a misplaced beat while the pipeline is stalled
     - it is taken and dropped as any other; the drop is not a stall
   * - ``out_ready`` low with no beat waiting
     - no effect
