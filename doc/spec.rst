Rapakivi-RDOQ specification
===========================

Rapakivi-RDOQ (``rdoq``) is the joint Cb-Cr trellis quantizer of a VVC
encoder. For each chroma TU it runs the four-state dependent-quantization
trellis once for each of the three joint chroma modes, rebuilds the best path
of the mode with the lowest cost D + lambda*R as a decoder would, and sends
east its levels and reconstruction. D is the exact squared error of each
mode's best path, summed in the trellis itself. It is one flat ASAP7 macro at 1.1 GHz with nine SRAM macros.
The ports, the stream formats and the ring protocol are in ``interface.rst``.
The reference model, ``model/rdoq_model.py``, implements every rule below and
is the judge of bit-exactness.

Arithmetic
----------

All quantities are integers. ``>>`` is an arithmetic shift right (floor),
``clip16(x)`` limits x to [-32768, 32767], and sgn(0) = 0.

Position class
~~~~~~~~~~~~~~

The data arrive in scan order, so a coefficient is known by its scan position
p (0 to N-1). With g = p >> 4 (the coefficient group) and q = p & 15 (the
position inside the group):

.. list-table::
   :header-rows: 1

   * - class
     - positions
   * - 0
     - g = 0 and q < 3
   * - 1
     - g = 0 and q >= 3
   * - 2
     - g > 0 and q < 6
   * - 3
     - g > 0 and q >= 6

Joint coefficient
~~~~~~~~~~~~~~~~~

s is CSign (+1 or -1). For each mode m the joint coefficient c is:

.. list-table::
   :header-rows: 1

   * - mode
     - t
     - c
   * - 1
     - 4*Cb + 2*s*Cr
     - clip16((t*13107 + 32768) >> 16)
   * - 2
     - Cb + s*Cr
     - clip16((t + 1) >> 1)
   * - 3
     - 4*Cr + 2*s*Cb
     - clip16((t*13107 + 32768) >> 16)

13107/65536 is 1/5 less one part in 65,536, so modes 1 and 3 round
(4*major + 2*s*minor)/5 to nearest with that small bias. Mode 2 needs its
clip only in one case: Cb = 32767 and Cr = -32768 with s = -1 give 32768.

Quantizer parameters
~~~~~~~~~~~~~~~~~~~~

For a mode with Qp' = qp, a TU of log2 width lw and log2 height lh, and bit
depth B:

- rect = (lw + lh) & 1
- qi = (qp + 1) mod 6, q6 = (qp + 1) div 6 (dependent quantization uses qp + 1)
- level scale ls = LEVEL[rect][qi], with LEVEL[0] = 40, 45, 51, 57, 64, 72 and
  LEVEL[1] = 57, 64, 72, 80, 90, 102
- quant scale qs = QUANT[rect][qi], with QUANT[0] = 26214, 23302, 20560,
  18396, 16384, 14564 and QUANT[1] = 18396, 16384, 14564, 13107, 11651, 10280
- bdShift = B + rect + ((lw + lh) >> 1) - 4 (VVC's, with the dependent
  quantization term), 6 to 12 here
- dequantization shift n = bdShift - 4 - q6 (-19 to 8)
- quantization shift qsh = 24 + q6 - bdShift (12 to 39)

Dequantization
~~~~~~~~~~~~~~

A signed level k in quantizer state σ gives

- dz = 2k - sgn(k) if σ >= 2, else 2k
- if n > 0: d = clip16((dz*ls + (1 << (n-1))) >> n)
- if n <= 0: d = clip16(dz*ls << -n)

This equals VVC's scaling process with flat scaling matrices
(((dz*16*ls << q6) + bdOffset) >> bdShift, then the clip).

Reconstruction of both planes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the dequantized joint coefficient d:

.. list-table::
   :header-rows: 1

   * - mode
     - Cb'
     - Cr'
   * - 1
     - d
     - (s*d) >> 1
   * - 2
     - d
     - s*d
   * - 3
     - (s*d) >> 1
     - d

s*d with d = -32768 and s = -1 is 32768; in mode 2 that is clipped to 32767.
The distortion of a level is E = (Cb - Cb')^2 + (Cr - Cr')^2, exact (at most
33 bits).

Candidates
~~~~~~~~~~

With a = abs(c), z = (a*qs) >> qsh (0 when qsh >= 31). Each quantizer offers
three candidates, by index:

.. list-table::
   :header-rows: 1

   * - index
     - quantizer Q0 (states 0, 1)
     - quantizer Q1 (states 2, 3)
   * - 0
     - 0
     - 0
   * - 1
     - min(z >> 1, 32767)
     - min((z + 1) >> 1, 32767)
   * - 2
     - min((z >> 1) + 1, 32767)
     - min(((z + 1) >> 1) + 1, 32767)

These are the magnitudes of the two reconstruction points of each quantizer
on either side of the coefficient. The level's sign is that of c (positive
for c = 0).

Rate
~~~~

T[e] is the working rate table (interface.rst). For a magnitude k in state σ at
position class pc, with lc = min(k, 3) and e = 16σ + 4pc + lc:

- R = T[e] + (k >= 3 ? 64*floor(log2(k - 2)) : 0), in 1/32 bit
- lambda*R in cost units: LR[e] + (k >= 3 ? 2*lambda*floor(log2(k - 2)) : 0),
  where LR[e] = (lambda*T[e] + 16) >> 5 is built once per TU

Branch costs
~~~~~~~~~~~~

cs is the header's cost shift. The cost of candidate j in state σ is

  C(σ, j) = min((E_j >> cs) + lambda*R(σ, pc, k_j), 2^24 - 1)

where E_j is the distortion of the candidate's level under the quantizer of σ.
A transition is a (σ, parity) pair, parity being k & 1. Its branch cost
B(σ, π) is the least C(σ, j) over the candidates of parity π, ties to the
lower index, and that index is the transition's candidate. Parity 0 always has
index 0. Parity 1 always has index 1 or 2, because those two magnitudes are
consecutive or both clipped to 32767.

The eight branch costs of a position are normalised: with m the least of them,

  Bn(σ, π) = min(B(σ, π) - m, 2^21 - 1)

Trellis
~~~~~~~

The next state is NS[σ][π] with NS = {0, 2}, {2, 0}, {1, 3}, {3, 1} (VVC's
state transition). Each next state has two incoming transitions:

.. list-table::
   :header-rows: 1

   * - next state
     - lower predecessor
     - upper predecessor
   * - 0
     - (0, even)
     - (1, odd)
   * - 1
     - (2, even)
     - (3, odd)
   * - 2
     - (0, odd)
     - (1, even)
   * - 3
     - (2, odd)
     - (3, even)

The trellis visits the positions from N-1 down to 0, which is the decoder's
order. Before position N-1 the path costs are P = {0, 2^22, 2^22, 2^22} and
the rate sums are S = {0, 0, 0, 0}: only state 0 is reachable, and 2^22 is
larger than any reachable path cost in the first two steps, after which every
state has a reachable predecessor. At each position:

1. If all four P are at least 2^23, 2^23 is taken from each (renormalisation).
2. For each next state, the lower predecessor wins if
   P[lower] + Bn(lower) <= P[upper] + Bn(upper). The new P is the winner's
   sum, the new S is the winner's S plus R of the transition's candidate,
   and the new D is the winner's D plus E of that candidate.
3. The survivor of the next state records the winner (0 lower, 1 upper) and
   the transition's candidate index.

Because every normalised branch is below 2^21, the path costs of reachable
states differ by less than 2^22 and never exceed 2^23 + 3*2^21, so 24 bits
hold them and no path cost saturates. The rate sums stay below
1919*1024 < 2^21. The distortion sums D start at 0 like S and stay below
1024 * 2^33 = 2^43.

After position 0, the final state f is the state with the least P (ties to the
lower state), and the mode's rate is S[f] and its distortion D[f]. D[f] is
exactly the sum of E over the levels of the path that the backtrace follows
from f, because each survivor moves its own E along with its cost. The model
computes both and stops on a difference.

In ``rdoq_acs`` the comparison of step 2 runs beside the two adds. The lower
predecessor wins when P[lower] - P[upper] + (Bn(lower) - Bn(upper)) is not
positive. The branch difference is formed a stage earlier, outside the loop.
P[lower], the inverse of P[upper] and the branch difference go through one
carry-save row, and the carry into the sign bit of their sum is found by a
tree of two-bit magnitude compares, as in "Floating-Point Comparator with ReLU
Operator for Machine Learning Enhancement", Section 2.0.2 (equations 2.1 and
2.2 at the leaves, 2.3 and 2.4 at the nodes). Because the tree compares the
two carry-save rows as unsigned numbers, no sign bit is flipped. The winner's
sum is selected after the compare. S and D do not feed the compare, so we
update them one cycle later, from the registered pick and the registered E
and R of each transition. That keeps their 21- and 43-bit selects off the
loop's critical path.

Backtrace
~~~~~~~~~

From f, the path is followed in forward scan order. At position p the
survivor of the current state gives the predecessor σ_p, which is the
quantizer state of position p, and the candidate index j_p. The level is
sgn(c_p)*k where k is candidate j_p of the quantizer of σ_p, and the next
position continues from state σ_p. The path starts position N-1 in state 0,
as a decoder does.

Decision
~~~~~~~~

For each mode, D is the exact sum of E over the path's levels (at most 43
bits), taken from the trellis, and R its rate. The mode's cost is

  J = (D >> cs) + ((lambda*R + 16) >> 5)

which fits 44 bits. The mode with the least J wins, ties to the lower mode.
The output carries the winner's levels, the Cb' and Cr' of each of its
levels, its D and R, and all three J.

Units and internal interfaces
-----------------------------

Every unit is one module in its own file under ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``rdoq``
     - top: units, stall fan-out, scan ports
   * - ``rdoq_in_skid``
     - two-entry west skid buffer, ``in_ready`` flop
   * - ``rdoq_seq``
     - header decode, per-TU operands, buffer rotation, schedule, broadcast
   * - ``rdoq_qparams``
     - quantizer parameters of one mode from Qp', size and bit depth
   * - ``rdoq_coef_buf``
     - one 256x128 coefficient buffer
   * - ``rdoq_rate_ring``
     - shadow shift register and commit request on ``ring_clk``
   * - ``rdoq_rate_table``
     - pending and working tables, two R and lambda*R banks and their build
   * - ``rdoq_lane``
     - one trellis lane: joint coefficient, candidates, branch costs, ACS,
       survivor packing
   * - ``rdoq_joint``
     - joint coefficient of one mode
   * - ``rdoq_cand``
     - candidate magnitudes from the joint coefficient
   * - ``rdoq_dequant``
     - dequantization and clip of one level
   * - ``rdoq_branch``
     - branch costs and candidates of the eight transitions, normalised
   * - ``rdoq_acs``
     - four-state add-compare-select with rate sums
   * - ``rdoq_cmp2``
     - two-bit magnitude compare cell of the ACS compare tree
   * - ``rdoq_surv_bank``
     - one 256x64 survivor bank
   * - ``rdoq_backtrace``
     - mode decision start, path following of the winner and output pass
   * - ``rdoq_recon``
     - one reconstruction unit: level, Cb' and Cr'
   * - ``rdoq_decide``
     - mode decision
   * - ``rdoq_out``
     - east skid buffer and per-TU record registers
   * - ``rdoq_stall``
     - stall flops, one copy per region
   * - ``rdoq_sram_256x128``, ``rdoq_sram_256x64``
     - SRAM wrappers with read-data capture
   * - ``rdoq_clkgate``
     - clock gate wrapper (ICGx1)
   * - ``rdoq_sync``
     - two-flop synchroniser wrapper

Schedule, latency and throughput
--------------------------------

For a TU of N coefficients the trellis takes N cycles of input, one pair a
cycle, plus the lane's pipeline depth. The mode decision follows at once, and
the output pass replays the winner at two positions a cycle, N/2 cycles, so a
beat leaves at most every second cycle. The sequencer accepts a TU's last data beat only in a
cycle after which the trellis, the TU's lambda*R bank, a survivor bank and
the backtrace will each be ready exactly when the TU reaches them. It keeps a
down-counter for each of these in unstalled cycles, so ``in_ready`` for the
last beat is computed a cycle ahead from flops. From the last beat on, every
step of the TU happens at a fixed offset, which makes the latency a constant
L(N) = N + L0 with L0 = 64 (5 cycles of sequencer start-up, the lane depth
of 22 and the backtrace's 37 cycles from its start to its first beat: 22 for
the decision, 10 in the reconstruction units and 5 for the survivor read, the
beat assembly and the east skid). For 32x32 that is 1,088 cycles.

The last beat's crossing starts the schedule in the first unstalled cycle
after it. The lanes' operand sets are loaded in the third cycle and the first
pair is broadcast in the fifth. The backtrace starts one cycle after the
lanes' ``done``. The working table is loaded at the edge after a header
crosses, and the TU's lambda*R bank is ready 18 cycles after the sequencer
takes the header: the build uses four 16x5 partial-product multipliers over
three stages, because a full 16x10 multiply-add does not fit a cycle.

Headers are taken only when a coefficient buffer and a lambda*R bank are free
and the previous TU's bank has been built, because the working table is loaded
at the header.

The stall freezes every counter and pipeline register, so these statements
hold in unstalled cycles.

Stall
-----

The stall is the port rule of ``interface.rst``: a cycle with ``out_valid``
high and ``out_ready`` low, or with a TU open at the west port, ``in_ready``
high and ``in_valid`` low, freezes the pipeline in the next cycle. The event is
registered in stall flops at the middle of the die, one copy per region with
keep attributes. The copies drive clock-gate enables, SRAM enables and the
west skid's take of the next beat.
The skid buffers hold the beat that is in flight when the stall starts, so two
entries suffice on each side.

SRAMs
-----

The kit's SRAM model drives X on its read data after a cycle without an
enabled read. Each wrapper therefore captures the read data in a register
after every enabled read and holds it over stalls and idle cycles. SRAM
enables are held low while ``scan_en`` is high.

Each TU of N coefficients makes exactly these accesses, which set the SRAMs'
share of the power:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - SRAM
     - writes
     - reads
   * - the TU's coefficient buffer
     - N/4, one per data beat
     - N/2, since the sequencer and the backtrace each read every word once
   * - each lane's survivor bank of the TU's parity
     - N/4
     - N/4 in the winner's lane, none in the other lanes

Outside these accesses every SRAM stays disabled, in idle and stalled cycles
alike. A TU that a reset drops makes only the accesses that it reached before
the reset.

Clocks, resets and test
-----------------------

``clk`` feeds every register but the ring. Registers sit behind clock gates,
one per register group, whose enable is the inverted stall combined with the
group's own valid, ORed with the synchronised reset so that a reset reaches
registers whose gates would otherwise be closed. ``ring_clk`` clocks only the
ring. The only crossings are the commit request and acknowledge synchronisers
and the qualified copy of the shadow register into the pending table, whose
enable comes from the synchronised request. The pending table's gate and the
commit logic do not depend on the stall.

Each reset is synchronised in its own domain by two flops and used as a
synchronous reset, since no scan flop of the kit has an asynchronous reset.
``test_mode`` bypasses the synchronisers. Only control registers are reset.
The datapath is qualified by valids.

Full scan has sixteen chains on ``clk`` and one on ``ring_clk``, stitched by
location after placement. The flow maps flops to DFFHQNx1 and swaps them for
SDFHx1.

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

``clk`` enters on M5 at the middle of the north edge, and ``ring_clk`` 134 um
further west, above the rate-table strip. Each gets an H-tree of LVT buffers
(BUFx12 at the root, BUFx4 to BUFx12 below) from its port. The tree builder
clusters sinks in groups of at most 20 within 40 um, and builds the tree
below each clock gate on its own. On ``clk`` the top tree reaches the 256
clock gates (ICGx1, one per register group, 258 after the builder copied two)
and the 42 registers that have no gate. Clock wires are estimated on M5 and
get a buffer every 40 um, because longer branches left clock pins with up to
170 ps of slew at SS.

Every leaf net is then cut into groups of flops no wider than 20 um in half
perimeter, with no SRAM or pin channel between them, and each group gets a
leaf buffer at its centre, a copy of the original on the same input net. The
builder moves tree points that fall on a macro to the macro's edge, which
left leaf buffers in a pin channel up to 38 um from their flops on the far
side of the SRAM. With the groups, the long wires are those into the leaf
buffers, which the global router puts on M4 to M7. Tree cells that stand in
an SRAM or its channel are moved to the box edge nearest their wires, and
the tree is legalised before the trim, so that each trim cell goes in beside
a legal cell.

The builder leaves the flops of gates with shallow subtrees early. A trim
step therefore measures every flop's arrival at SS and puts delay cells
(HB1 to HB4 and BUFx2, 22 to 72 ps each at SS) ahead of each leaf whose flops arrive more than
11 ps before the 0.995 quantile of all flops. A leaf net that also drives
clock cells first gets a buffer of its own for its flops. The stall
registers' leaves are not trimmed, because their paths end at clock-gate
enables, whose gates are clocked about 290 ps before the flops. In run
``signoff-12`` the flops arrived from 399.9 to 562.3 ps before the trim, the
target was 548.7 ps, and the step added 4,248 delay cells and leaf buffers.
The leaf step had cut 1,938 leaf nets into groups with 784 new leaf buffers.

The nine SRAM clock pins leave the net before the tree is built, since the
builder would otherwise put them on a tree of their own, clocked far ahead of
the flops around them. Each SRAM then gets a BUFx4 in its pin channel, fed
from a net of the free-running part of the tree (reached from the port
through buffers only, so that no SRAM sits behind a clock gate). The net is
chosen so that the SRAM is clocked about 55 ps at FF ahead of the flops that
launch into it, which covers the macro's 50 ps hold time without hold buffers
on its inputs. The leads came out at 41.2 to 57.1 ps at FF in run ``signoff-12``.

Arrivals in the build of run ``signoff-12`` (clock stage and route stage from
the flow's own reports, the last column from the sign-off command and the
project's measurement on the final layout):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - clock stage
     - routed, before the ECO stage
     - final layout
   * - ``clk`` flops at SS
     - 507.6 to 562.8 ps
     - 506.9 to 590.8 ps
     - spread 83.9 ps
   * - ``clk`` SRAM clock pins at SS
     - 443.4 to 478.1 ps
     - 432.5 to 482.5 ps
     - not reported
   * - ``clk``, every clock pin
     - not reported
     - not reported
     - 406.2 to 630.0 ps at SS, 233.7 to 373.3 ps at FF
   * - ``clk`` mean flop arrival, SS and FF
     - 543.8 and 315.5 ps
     - 534.3 and 312.3 ps
     - 534.2 and 312.3 ps
   * - ``clk`` port registers at SS
     - within 34.9 ps of their own mean (542.5 ps)
     - within 26.4 ps of their own mean (535.6 ps)
     - within 25.1 ps of the mean flop arrival (limit 45.5)
   * - ``ring_clk`` flops at SS
     - 189.1 to 196.3 ps
     - 176.9 to 190.2 ps
     - mean 181.1 ps

The worst clock-pin slew on the final layout is 28.0 ps at TT, against the
60 ps that sign-off allows (a flop of lane 2's branch unit).

Unit interfaces
---------------

A cycle is unstalled when the registered ``stall`` is low. Every pipeline
register and counter moves only in unstalled cycles. Each register group sits
behind its own ``rdoq_clkgate`` whose enable is ``(~stall & group_valid) |
rst``. A few places run in every cycle, and each says why: the west skid and
the port-side TU tracking (they take the beat in flight and form the stall
event), the east skid (it drains to the port), the SRAM wrappers' read
capture, the commit logic and pending table, and the stall flops.

Constants that tie the units' timing together stand in ``rdoq_pkg``.

Broadcast (``rdoq_seq`` to each ``rdoq_lane``), registered in the sequencer,
at most one pair per unstalled cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``bc_valid``
     - a pair is present
   * - ``bc_first``, ``bc_last``
     - the pair is position N-1 (first of the TU) or position 0 (last)
   * - ``bc_pos[9:0]``, ``bc_pclass[1:0]``
     - scan position and its position class
   * - ``bc_cb[15:0]``, ``bc_cr[15:0]``
     - the coefficients
   * - ``bc_set``
     - which of the lane's two operand sets the TU uses
   * - ``op_load``, ``op_set``, ``op_bank``, ``op_mode[3]``
     - loads operand set ``op_set`` of every lane: the survivor bank and
       each mode's ``mode_op_t``. It comes after the last pair that used the
       set has left the lane (``LANE_DEPTH`` cycles after its broadcast) and
       before the first pair that uses it.

Rate row (``rdoq_rate_table`` to each lane): ``rate_row[16]`` of
``rate_entry_t``, entry 4σ + lc of the TU's bank at the pair's position
class, for the pair broadcast exactly ``RATE_LEAD`` unstalled cycles earlier.
The sequencer hands the rate table the class, bank and valid of that pair one
cycle ahead.

Lane results: a survivor write port (``surv_we``, ``surv_bank``,
``surv_addr[7:0]``, ``surv_wdata[63:0]``; word w holds positions 4w to 4w+3,
position 4w+j and next state s' in bits 16j+4s'+3 to 16j+4s', as
{0, candidate index[1:0], predecessor bit}), and ``done`` with
``done_state[1:0]``, ``done_rate[20:0]`` and ``done_dist[42:0]``,
``LANE_DEPTH`` cycles after the TU's last pair was broadcast. The lane holds
them until its next ``done``. The lane of mode 1 also hands the lanes of
modes 2 and 3, which run in step with it, its level-zero error (Cb^2 + Cr^2,
the same in every mode) and that error's cost term (``zero_error``,
``zero_partial``), and the pair itself just before the branch stages
(``pair_out``), so they carry neither through their own stages.

Reconstruction unit: from ``in_valid``, ``in_cb``, ``in_cr``,
``in_state[1:0]`` and ``in_cand[1:0]`` it gives, ``RECON_DEPTH`` cycles later,
``out_valid``, ``out_level[15:0]``, ``out_cb[15:0]`` and ``out_cr[15:0]``. The
winner's operands (a ``mode_op_t``) are held by the backtrace for the whole
TU and reach every stage of both units directly. They are loaded at the
decision, which comes only after the previous TU's last position has left
the units, and an assertion in ``rdoq_backtrace`` checks that.

Backtrace: ``bt_start`` with ``bt_desc`` (size, coefficient buffer, survivor
bank parity and the three modes' operands) in an unstalled cycle at or after
the lanes' ``done``, with their ``done_state``, ``done_rate`` and
``done_dist``. The decision is ready ``DECIDE_DEPTH`` cycles later. The
backtrace then reads its coefficient buffer and the winner's survivor bank of
that parity through read ports with one cycle of latency, presents its first
output beat at the east port ``BT_FIRST_BEAT`` cycles after ``bt_start``, and
can take the next ``bt_start`` ``N/2 + BT_BUSY0`` cycles after this one.

SRAM wrappers: read data is valid from the cycle after an enabled read until
the next enabled read. Enables are ``req & ~stall & ~scan_en``.

Floorplan
---------

The data flow west to east, and so does the floorplan. The coefficient
buffers sit flush with the south edge in the west half, their pins facing east
into 8 um channels, with the ring and the rate tables in the strip above them
under the north ring ports. The lanes run as stripes through the middle, the
survivor banks stand in one column of two per mode, flush south and facing
west toward the lanes, and the reconstruction units, mode decision and east
skid fill the east end. ``flow/floorplan.tcl`` finds each macro by master and
instance name and scales the plan's x positions to the core it computes.

The outline follows from the synthesized area. The script first removes the
fanout buffers that ABC put in, then sums the area of the cells and macros
left, divides it by the 52% starting utilization to get the core area, and
solves for a die of aspect 2.2 with a 2.16 um margin between die and core on
every side. The margin is a whole number of rows and of M4 pitches, so an
SRAM flush with the core edge has its pins on M4 tracks. The core is then
rounded to whole rows (0.27 um) and sites (0.054 um). For the frozen RTL the
floorplan of run ``signoff-9`` gives:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized netlist
     - 156,772 cells and 9 macros, from which the script removes 8,296
       buffers
   * - cells and macros left
     - 148,485 instances, 28,907.8 um2
   * - core
     - 352.566 x 157.680 um (6,529 sites by 584 rows), 55,592.6 um2
   * - die
     - 356.886 x 162.000 um, 57,815.5 um2, aspect 2.203
   * - utilization
     - 52.0% at the start, 61.3% in the final layout (run ``signoff-12``)

The outline was locked with the limits at RTL freeze (at most 58,000 um2,
aspect 2.15 to 2.25). The plan's 254 x 115 um had assumed 48,000 cells.

The plan's x positions are set out on a 254 um core, so on this core they
scale by 352.566 / 254 = 1.388. The macros then land as follows (lower left
corners, run ``signoff-9``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 18 8 18

   * - macros
     - x (um)
     - y (um)
     - orient
     - pin channel
   * - coefficient buffers C0, C1, C2 (256x128, 16.72 x 84.0 um)
     - 35.856, 60.588, 85.320
     - 2.16 to 86.16
     - MY
     - 8 um east of each
   * - survivor banks of lanes 0, 1, 2 (256x64, 16.72 x 42.0 um), parity 0
       below parity 1
     - 227.070, 251.802, 276.534
     - 2.16 to 44.16 and 45.36 to 87.36
     - R0
     - 8 um west of each

Each pin channel is a soft placement blockage, and rows within 1.08 um of a
macro are cut. The macro sizes and pin positions are those of the kit's
fakeram abstracts, so the outline and these positions are estimates until
real SRAMs replace them.

Pins follow their interfaces. The west and east pins are M4 shapes of
0.192 x 0.024 um on the die edge, spread evenly over the core height: the 131
``in_*`` pins in bit order from the south, about 1.19 um apart, and the 393
``out_*`` pins about 0.40 um apart, ``out_valid``, ``out_ready`` and
``out_last`` lowest, then ``out_data`` and the ``out_tu_*`` fields. The north
pins are M5 shapes of 0.024 x 0.192 um. ``clk`` is at x = 178.4 um, the
middle of the edge, with ``rst_n`` 2 um west of it and ``test_mode``,
``scan_en`` and ``err_proto`` 2 to 4 um east. The ring ports and the scan
ports of chain 16 sit at x = 43.8 to 50.8 um, above the rate-table strip.
Each ``clk`` chain has its ``scan_in`` and ``scan_out`` above the 22 um
stripe of flops that it covers. Signals and clocks route on M2 to M7.

Power grid
----------

M1 and M2 carry the cell rails at the 0.54 um row pitch. Straps run on M5
(0.12 um wide, 2.16 um pitch), M6 (0.288 um, 4.32 um) and M7 (0.544 um,
8.64 um), and M8 and M9 form a mesh of 1.6 um straps at 21.6 um pitch that
carries power only. The block's supply pins are the M9 straps themselves: 16
for VDD and 17 for VSS, each 1.6 um wide, running north to south over the
core height. The SRAMs' M4 supply stripes join the M5 straps. The M6 to M7
vias use a 0.078 um cut pitch and the M8 to M9 vias 0.114 um, because the
kit's default via arrays break the deck's cut spacing there. The static drop
limit is 3% per rail, with 7 mW for each 256x128 macro and 4 mW for each
256x64 macro.

Run ``signoff-12`` analysed the static drop on the final layout at TT (0.7 V),
with the power of the workload run and ideal supplies on the M9 pins:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power, workload run at TT
     - 150.8 mW (SRAMs 73.0, clock tree 31.0, registers 31.2, combinational
       logic 15.6)
   * - worst drop on VDD
     - 5.95 mV, 0.85% (limit 3%)
   * - worst drop on VSS
     - 5.29 mV, 0.76% (limit 3%)
   * - place of the worst drop
     - survivor bank ``g_lane[1].g_surv[0]``, near (260, 23) um

The SRAM power comes from the typical-only fakeram model and the figures per
macro above, so the power and the drop are estimates. The activity comes from
a simulation without cell delays, so glitch power is left out. In a chip the
drop of the chip's own grid up to these pins adds to the block's.

Size
----

The plan first counted about 48,000 to 56,000 cells at one cell per adder
bit, which is a lower bound. The frozen RTL synthesizes to a netlist of
156,772 cells (148,455 as the size check counts them, buffers and ties
aside, runs ``signoff-9`` to ``signoff-12``), so the planned size is 150,000 cells at three
lanes and the ceiling is 300,000. The outline grew with it to 356.9 x 162.0
um (57,815 um2) at 52% starting utilization. The counts by unit come from
the synthesis report (``build/rdoq/reports/synth_units.txt``, written by
``flow/synth.tcl``), which counts 157,333 cells in all:

==============================================  =========  =======  ======
unit                                            instances  cells    flops
==============================================  =========  =======  ======
lanes (``rdoq_lane``)                           3          116,008  16,724
rate table and banks (``rdoq_rate_table``)      1          17,180   6,008
backtrace, decision, reconstruction             1          12,845   1,439
sequencer (``rdoq_seq``)                        1          3,674    619
output pass and east skid (``rdoq_out``)        1          2,322    789
survivor banks and coefficient buffers          9          2,739    792
rate ring (``rdoq_rate_ring``)                  1          1,294    643
west skid, stall, reset synchronisers           4          822      286
top-level glue                                             449      0
total                                                      157,333  27,300
==============================================  =========  =======  ======

Inside each lane the branch unit takes 23,617 cells and the add-compare-select
7,043.

The lanes hold three quarters of the design. Each lane's branch unit builds
eight exact 16-bit squares (lane 0 ten) for the distortion of its candidates
over both planes, and carries the branch data through nine wide pipeline
stages. The rate table keeps its two 64-entry R and lambda*R banks in flops.
Many flops also need an inverter, because the kit's scan flop has only a QN
output. The measure pass of the plan was dropped, since each lane already
carries its mode's distortion. ``NUM_LANES`` stays at three because two lanes
miss the throughput and latency limits.
