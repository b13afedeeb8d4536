Dojran-QRD specification
========================

Dojran-QRD takes one 4x4 complex channel matrix per subcarrier pair and
returns its QR factors. Each pair is either factorized exactly by complex
Givens rotations with Q accumulated, or updated from the previous factor as
R~ = Q_prev^H H_new, keeping Q_prev and the upper triangle of R~. The choice
follows the greedy budget and the adaptive threshold of *Adaptive Resource
Scheduling for Energy Efficient QRD Processor with DVFS* (Liu, Prabhu, Liu,
Owall), Section III-A.1 (Table II) and Section III-A.2 (equations 5 to 7),
with the corrections given under `Budget and threshold`_. The block is one
flat hard macro, ``dojran_qrd``, in ASAP7 at 1.125 GHz.

Ports, beat formats and registers are in the Dojran-QRD interface
description. The reference model is bit exact to this document; where the
two disagree, this document is corrected first.

Rates and sizing
----------------

We size the block for one 100 MHz carrier at 30 kHz spacing.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - pairs per symbol (NP)
     - 1,638 (3,276 subcarriers)
   * - symbols per second
     - 28,000, so 45.9 M pairs/s
   * - core cycles per symbol window
     - 40,178 at 1.125 GHz, or 24.53 per pair
   * - lane operations
     - exact R_b = 128, update R_u = 64
   * - symbol budget S
     - CPP x LANES x NP lane operations, CPP = 22 cycles per pair
   * - sustained rate at the budget
     - 1125 / 22 = 51.1 M pairs/s
   * - all-exact rate
     - 1125 x LANES / 128 M pairs/s (35.2 M at LANES = 4)

An exact occupies the lanes for 128/LANES cycles and an update for
64/LANES. The largest exact share that fits the budget is
(CPP x LANES - 64) / 64, which is 37.5 % at LANES = 4, 3 % at LANES = 3 and
72 % at LANES = 5. The throughput goal of 51.0 M leaves 0.27 % of a symbol,
about 96 cycles, for bubbles, so the engine must keep the lanes busy
whenever any work can issue.

LANES is a parameter of ``dojran_qrd``. It is set once, from the first
synthesis, to the smallest value within 3 to 5, which is LANES = 3. The
requested size is about 51,000 placed cells, and the locked limits set the
ceiling at 102,000. The block misses it: the release 1.1 layout at
LANES = 3 holds 139,084 placed cells, and no LANES in the range is smaller.
The size check fails on it, and the miss stands on the pending list.

Throughput is measured by the workload run of the testbench. Two symbols
of 1,638 pairs are offered back to back, as fast as s_axis_tready allows
(nine beats in nine cycles, 125 M pairs/s), with the output always ready.
The window runs from the first output beat of pair 100 of the first symbol
to the first output beat of pair 100 of the second, exactly 1,638 pairs,
so the pipeline's fill and drain fall outside it. The figure is
1,638 / (cycles x period) in M pairs/s.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - input unpacker and distance
     - ``qrd_in_unpack``
     - s_axis port registers, beat counter, distance, input-buffer write
   * - budget and threshold
     - ``qrd_budget``
     - per-pair decision, symbol budget, sub-interval statistics, threshold
   * - input buffer
     - ``qrd_in_buffer``
     - IB0 to IB2, 64 records of H_new and Q_prev, 64-entry side store
   * - sequencer
     - ``qrd_sequencer``
     - dispatch, context table, step scheduler, operation stream, stall
   * - Givens coefficient unit
     - ``qrd_givens_coef``, ``qrd_isqrt``
     - norms, inverse square roots, rotation and phase coefficients
   * - lanes
     - ``qrd_lane`` x LANES, ``qrd_cmul``
     - element operations, round and saturate
   * - working buffer
     - ``qrd_work_buffer``
     - WB0 and WB1, rows of exact contexts
   * - output buffer
     - ``qrd_out_buffer``
     - OB0 to OB2, 64 result slots
   * - output packer
     - ``qrd_out_pack``
     - six beats per result set, two-entry output queue whose entries are
       the m_axis port registers
   * - registers
     - ``qrd_apb_bridge``, ``qrd_regs``
     - APB slave on pclk, handshake crossing, register file on clk
   * - bus stage
     - ``qrd_bus_stage``
     - one flop stage for the 512-bit bus and its valid

Wrappers: ``qrd_sram_64x256`` (fakeram7_64x256), ``qrd_clock_gate`` (ICG
cell with test enable), ``qrd_sync`` (two-flop synchronizer),
``qrd_reset_sync`` and ``qrd_clock_mux`` (test clock for the APB domain).

A pair enters as nine beats. The unpacker computes the distance, writes the
record to the input buffer and hands the distance to the budget unit, which
decides exact or update in pair order and commits the record. The sequencer
dispatches committed pairs in order. An exact is loaded into a working-buffer
context and runs eight steps through the Givens loop. An update takes its
operands straight from the input-buffer record and never uses the working
buffer. Both write a finished result set into the output-buffer slot that
was reserved at dispatch, and the packer sends the sets in input order.

Number formats
--------------

All values are two's complement integers with an implied binary point.
``rnd(x, s)`` is floor((x + 2^(s-1)) / 2^s), which rounds half up, and
``satN(x)`` clamps to [-2^(N-1), 2^(N-1) - 1]. Every value written to a
buffer is rounded once and saturated.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits (I and Q each)
     - fraction bits
     - range
   * - H_new, H_prev, Q_prev, Q out
     - 12
     - 11
     - [-1, 1)
   * - R out
     - 14
     - 11
     - [-4, 4)
   * - working-buffer entry
     - 16
     - 13
     - [-4, 4)
   * - coefficient
     - 16
     - 14
     - [-2, 2)
   * - distance e
     - 29, unsigned
     - 22
     -
   * - distance for the budget, es
     - 16, unsigned
     - 18
     -

A complex entry is packed as {im, re}, re in the low bits.

Element operation
-----------------

A lane computes one element operation per cycle, y = a.u + b.v, with
coefficients a, b and operands u, v, using two complex multipliers. The four
real products of each complex product and their sums are exact; the result
is rounded once:

- y.re = sat16(rnd(a.re u.re - a.im u.im + b.re v.re - b.im v.im, 14))
- y.im = sat16(rnd(a.re u.im + a.im u.re + b.re v.im + b.im v.re, 14))

Exact factorization
-------------------

Loading
~~~~~~~

An exact context holds four rows of eight working entries, row i being
[R row i | Q^H row i]. It is loaded as [H_new row i shifted left by 2 | e_i],
where e_i has 8192 (1.0) in entry i and zeros elsewhere. Rows 0 and 2 are
kept in WB0 and rows 1 and 3 in WB1, so every step reads one row from each.

Steps
~~~~~

An exact runs eight steps on adjacent rows (p, q = p + 1), each of 16
element operations, 128 in all:

.. list-table::
   :header-rows: 1

   * - step
     - kind
     - rows
     - pivot column j
   * - 0
     - rotation
     - 2, 3
     - 0
   * - 1
     - rotation
     - 1, 2
     - 0
   * - 2
     - rotation
     - 0, 1
     - 0
   * - 3
     - rotation
     - 2, 3
     - 1
   * - 4
     - rotation
     - 1, 2
     - 1
   * - 5
     - rotation
     - 2, 3
     - 2
   * - 6
     - phase
     - 0, 1
     - diagonal
   * - 7
     - phase
     - 2, 3
     - diagonal

A step reads rows x_p and x_q, computes four coefficients c1 to c4 and
writes back, for every column m from 0 to 7:

- y_p[m] = c1.x_p[m] + c2.x_q[m] (operation index m)
- y_q[m] = c3.x_p[m] + c4.x_q[m] (operation index 8 + m)

A step of a context is read only after the previous step of that context
has been written back.

Rotation coefficients
~~~~~~~~~~~~~~~~~~~~~

With a = x_p[j] and b = x_q[j], n = a.re^2 + a.im^2 + b.re^2 + b.im^2
(33 bits). If n = 0 the coefficients are (1, 0, 0, 1), that is c1 = c4 =
16384 + 0j and c2 = c3 = 0. Otherwise ``isqrt`` below gives y1 and the
shift sh, and each component w of a and b gives
Cw = sat16(rnd(w . y1, sh)). Then, with neg(x) = sat16(-x):

- c1 = (C_a.re, neg(C_a.im)), the conjugate of a / r
- c2 = (C_b.re, neg(C_b.im)), the conjugate of b / r
- c3 = (neg(C_b.re), neg(C_b.im)), which is -b / r
- c4 = (C_a.re, C_a.im), which is a / r

so the pivot becomes r = ``|[a b]|``, real, and x_q[j] becomes zero up to
rounding. The matrix [[c1, c2], [c3, c4]] is unitary up to rounding.

Phase coefficients
~~~~~~~~~~~~~~~~~~

A phase step on (p, q) takes d_p = x_p[p] and d_q = x_q[q], the diagonal
entries, with n0 = ``|d_p|^2`` and n1 = ``|d_q|^2``.
c1 = (C_dp.re, neg(C_dp.im)) from n0, c4 = (C_dq.re, neg(C_dq.im)) from n1,
and c2 = c3 = 0. Both norms use the same ``isqrt``, one cycle apart. Where n0 or n1 is zero, that coefficient is 16384 + 0j.
After step 7 every diagonal entry is real and non-negative up to rounding.

Inverse square root
~~~~~~~~~~~~~~~~~~~

``isqrt(n)`` for 0 < n < 2^33:

1. s is the even number from 0 to 32 with 2^32 <= n . 2^s < 2^34;
   nn = n . 2^s (34 bits).
2. Seed: t = nn >> 28 (16 to 63), y0 = SEED[t] =
   round(32768 / sqrt((t + 0.5) / 16)), from 32268 at t = 16 to 16448 at
   t = 63, rounded half up in double precision. The table is generated by
   the model.
3. One Newton step, with M = nn >> 16 (18 bits):

   - sq = (y0 . y0 + 2^13) >> 14
   - my = (M . sq + 2^15) >> 16
   - y1 = (y0 . (3 . 2^16 - my) + 2^16) >> 17

4. The shift is sh = 14 - (s - 6) / 2, from 1 to 17.

y1 approximates 2^15 / sqrt(nn / 2^32), and a coefficient
rnd(w . y1, sh) equals w / sqrt(n) in the coefficient format.

Results of an exact
~~~~~~~~~~~~~~~~~~~

After step 7, with x_i the final rows:

- R[i][j], j >= i: (sat14(rnd(x_i[j].re, 2)), sat14(rnd(x_i[j].im, 2))).
- The diagonal of an exact is forced real and non-negative: R[i][i].im = 0
  and a negative R[i][i].re becomes 0.
- Q[i][j] = conj(Q^H[j][i]): re = sat12(rnd(x_j[4 + i].re, 2)),
  im = sat12(rnd(-x_j[4 + i].im, 2)).

Update
------

An update computes R~ = Q_prev^H H_new from the input-buffer record in 64
element operations. Operation o has i = o >> 4, c = (o >> 2) & 3 and
k = o & 3, and computes with a = conj(Q_prev[k][i]) shifted left by 3
(coefficient format), u = H_new[k][c] shifted left by 2 (working format)
and b = v = 0:

- y_o = the element operation above, which is the product rounded to 13
  fraction bits
- R~[i][c] = sat16(y_(i,c,0) + y_(i,c,1) + y_(i,c,2) + y_(i,c,3))
- R out[i][c], c >= i: (sat14(rnd(R~.re, 2)), sat14(rnd(R~.im, 2))), complex
  on the diagonal too
- Q out = Q_prev, unchanged

The four partial products of one entry are summed at write-back, so an
update has no dependency between its operations.

Operation stream and the Givens loop
------------------------------------

The sequencer issues element operations to the lanes in a single stream,
LANES per cycle, across step, context and pair boundaries, so an exact costs
exactly 128/LANES lane cycles and an update 64/LANES on average. The
coefficients and operands of the current and the next step are broadcast to
all lanes, and each lane selects its own a, b, u and v by the operation
index that it holds.

Exact steps have priority at the lanes, and an update's operations fill the
lane cycles that no step can use. An update followed by a long run of
exacts can therefore wait until dispatch stops for want of output slots.
Results leave in input order, so every result behind the update waits with
it and m_axis falls silent meanwhile. The lanes keep working on exact steps
through the wait, and throughput holds.

The Givens loop runs from a working-buffer read through pivot extraction,
norms, inverse square root, coefficients, broadcast, the element operation
and write-back. Its stages are tabulated below. With span = ceil(16/LANES),
the cycles in which a step's 16 operations issue, the loop is 18 + span
cycles: 24 at LANES = 3 and 22 at LANES = 4 and 5, including one register
stage for each crossing of the bus band. A step holds the lanes for
16/LANES cycles, so (18 + span) x LANES / 16 contexts in rotation keep them
busy: 4.5 at LANES = 3, 5.5 at 4 and 6.9 at 5. The sequencer keeps up to
8 exact contexts in the working buffer at LANES = 3 and 4, and 10 at
LANES = 5. There at most 8 are under way and the other two are loaded ahead,
so that a finishing context is replaced at once.

.. list-table:: Givens loop, cycles from the read request
   :header-rows: 1

   * - stage
     - cycles
   * - working-buffer read
     - 1
   * - read capture with pivot selection
     - 1
   * - squares, carry-save
     - 1
   * - norms
     - 1
   * - isqrt: normalize and seed
     - 1
   * - isqrt: M.sq, carry-save
     - 1
   * - isqrt: 3 . 2^16 - my
     - 1
   * - isqrt: y0 . (3 . 2^16 - my), carry-save
     - 1
   * - isqrt: y1
     - 1
   * - coefficient scaling with the rounding half, carry-save
     - 1
   * - rounding sum and shift
     - 1
   * - negation and coefficient assembly
     - 1
   * - bank load and issue registers (southward crossing of the band)
     - 1
   * - lane operand select
     - 1
   * - complex multiply, partial sums
     - 1
   * - complex multiply, products
     - 1
   * - sum, round and saturate
     - 1
   * - result collection (northward crossing of the band)
     - 1
   * - remaining issue cycles of the step
     - span - 1
   * - write-back
     - 1

Products in the coefficient stages pass between stages as a sum and a carry
word, so no path through a stage crosses more than one carry chain. The two
norms of a phase step go through one pipelined inverse square root in
consecutive cycles. c4 therefore follows the other coefficients by one cycle;
it is in place before operation 8 of the step issues, which is never in the
step's first issue cycle for LANES up to 5.

Working-buffer slot rule
~~~~~~~~~~~~~~~~~~~~~~~~

Each working-buffer SRAM has one port, so in every cycle it is read, written
or idle. Accesses are: context loads (two writes per SRAM), step reads and
write-backs (one each per SRAM per step) and drains (two reads per SRAM).
A write-back has priority. A read is granted only in a cycle in which no
write to that SRAM is due, and never in the cycle right after the read of a
phase step, whose second norm uses the inverse square root in that cycle.
Among reads, drains and loads go ahead of step reads at LANES = 3 and 4. At
LANES = 5 a step read goes first, because drains and loads ahead of step
reads would leave the lanes idle through each turnover. With the two spare
contexts, turning over contexts costs at most 0.05 lane cycles per exact at
LANES = 5, and nothing at LANES = 3 and 4.
The rows of a step are read once and held in
registers until the lanes have taken its last operation. The wrappers assert
that no SRAM is read and written in the same cycle. Per exact each SRAM sees
20 accesses against 128/LANES cycles, at most 78 % of its slots at
LANES = 5.

Latency of a lone pair
~~~~~~~~~~~~~~~~~~~~~~

A pair that arrives with the engine idle, its beats on consecutive cycles
and m_axis_tready high has the latency below, counted from the clk edge that
takes its beat 8 to the edge that takes its result beat 0. Each idle cycle
after beat 5 takes one cycle off, two at most, so at LANES = 3 an update
takes 44, 43 or 42 cycles and an exact 212, 211 or 210.

.. list-table::
   :header-rows: 1

   * - kind
     - cycles
     - LANES = 3
     - LANES = 4
     - LANES = 5
   * - update
     - 22 + ceil(64/LANES)
     - 44
     - 38
     - 35
   * - exact
     - 20 + 8 (18 + span)
     - 212
     - 196
     - 196

Both kinds are dispatched 7 cycles after beat 8. Two of those cycles are
spent waiting for the distance, which reaches the budget unit 6 cycles
after beat 5. An update issues its operations from the fourth cycle after
dispatch, over ceil(64/LANES) cycles, and its result set is written to the
output buffer 8 cycles after the last issue.

An exact is written into the working buffer in the third and fourth cycles
after dispatch and reads its first step in the fifth. A lone context reads
each step in the cycle after the write-back of the one before, so its eight
steps take 8 (18 + span) cycles from the first read to the last write-back.
The drain reads follow that write-back directly, and the set is written to
the output buffer 3 cycles after the second one.

The first result beat leaves 4 cycles after the output-buffer write.

Budget and threshold
--------------------

Decisions are made in pair order by ``qrd_budget`` and depend only on the
pair sequence, its symbol starts and the configuration, never on input or
output timing.

Distance
~~~~~~~~

e is the sum over the 16 entries of (dI^2 + dQ^2), with d = H_new - H_prev
(13-bit differences), so it has 22 fraction bits. The budget uses
es = min(e >> 4, 65535).

Symbol and budget
~~~~~~~~~~~~~~~~~

A pair whose beat 0 carries s_axis_tuser starts a symbol: its index n is 0,
later pairs count up. At a symbol start the unit latches CPP, NP, WPP (the
window per pair in sixteenths of a cycle, 392 = 24.5 by default), A (the
allowance, 1,536 cycles by default) and beta from the registers, and sets
R = CPP x LANES x NP and the state to normal.

For pair n with k = NP - n pairs left, this one included:

1. If n >= NP, the pair is an update, counted as exhausted.
2. The real-time cap: R = min(R, cap(k)), with
   cap(k) = (LANES x (k x WPP + 16 x A)) >> 4.
3. Guard lines, in the normal state only: if R >= 128 k the state becomes
   overflow; else if R <= 64 k it becomes exhaustion. Both last to the end
   of the symbol.
4. Decision: overflow gives exact, exhaustion gives update, and in the
   normal state the pair is exact when es > theta (a tie is an update).
5. R = R - 128 for an exact, R - 64 for an update.

The cap depends on the pair index alone, so identical input gives identical
decisions at any input timing. It removes budget that the engine banked
while waiting for input, which the input buffer could never repay: the
overflow guard can only fire once LANES x 16 x A >= k (2048 - LANES x WPP),
for the last 204 pairs at LANES = 4 with the defaults.

Threshold
~~~~~~~~~

A symbol is cut into sub-intervals of 256 pairs, m = 0, 1, ...; a last
sub-interval shorter than 256 pairs gathers no statistics. Over a full
sub-interval the unit sums s1 = sum(es) and s2 = sum(es^2). When the
decision of pair 256m + 255 is made and 256(m + 1) < NP:

- mu = s1 >> 8, var = (s2 >> 8) - mu^2, sigma = floor(sqrt(var))
- mu^ = (beta mu + (256 - beta) mu^ + 128) >> 8, and sigma^ likewise
  (equation 7, beta in 256ths, 128 by default)
- with n' = NP - 256(m + 1) and R' the budget after that decision,
  num = 128 n' - R' and den = 64 n'; q12 = 0 if num <= 0, 4096 if
  num >= den, else floor(4096 num / den)
- x = 2 q12 - 4096, x3 = (((x x) >> 12) x) >> 12
- z = (5134 x + 1344 x3) >> 12, the two-term series of equation 6
  (5134 and 1344 are sqrt(2 pi)/2 and sqrt(2 pi) pi/24 in 4096ths)
- theta = clamp(mu^ + ((sigma^ z) >> 12), 0, 65535)

Shifts of signed values are arithmetic, that is floor division. Equation 5
as printed gives minus the count of affordable exacts, not a share; q is the
update share of the remaining budget, (n' R_b - R') / (n' (R_b - R_u)),
clamped to 0 to 1, which is the quantile p of equation 6. sigma^ = 0 gives
theta = mu^.

The new theta is used from pair 256(m + 1) + 32 on, fixed by index. The
computation takes under 200 cycles and 32 pairs arrive in no less than 288,
but if theta were late the decision of that pair would wait for it.

theta, mu^ and sigma^ carry over from one symbol to the next. They are
loaded from THETA_INIT, MU_INIT and SIGMA_INIT at the first symbol start
after a core reset and at the first symbol start after 1 is written to
CTRL.RELOAD; a threshold still pending at a symbol start is dropped.

Special cases
~~~~~~~~~~~~~

- R is signed, 21 bits (-131,008 to 644,805), and may go negative in the
  exhaustion state.
- A pair with n >= NP leaves R and the state unchanged; it is an update
  counted as exhausted, never as overflow. n does not wrap, and the header
  carries n mod 2048.
- Pairs accepted before any symbol start (possible only when the first
  pair with s_axis_tuser was dropped) are decided with NP = 0, so each is an
  update counted as exhausted, indexed from 0. THETA reads 0 until the
  first symbol start.
- Every pair of a full sub-interval counts in s1 and s2, whatever the
  state. A threshold is computed only when 256(m + 1) < NP, so a symbol of
  256 pairs or fewer gathers no statistics.
- theta, mu^ and sigma^ are committed together just before the decision of
  pair 256(m + 1) + 32, which uses the new theta, even when that pair is
  past NP. A symbol start drops all three if still pending.
- BETA above 256 acts as 256.
- A symbol start travels with its pair: if that pair is dropped, no symbol
  start happens and later pairs continue the old index.
- The unity matrix in the 12-bit formats has 2047 on its diagonal, because
  1.0 does not fit; an exact of the unity matrix also gives Q = 2047 I.
- conj(Q_prev) shifted left by 3 is exact, with no saturation: the largest
  value, 16384, fits the coefficient format. The four partial products of
  an update entry are summed at full width (18 bits) before sat16.
- Q.im = sat12(rnd(-x.im, 2)), which differs from -rnd(x.im, 2) on ties.

Backlog under a steady source
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take a source at the carrier's rate, one pair per W = 24.53 cycles, output
always ready, and C pairs of buffering: 64 input-buffer records, the exact
contexts and the pair in the unpacker, so 73 at LANES = 3 and 4 and 75 at
LANES = 5.

- The most exacts that can come first are those before exhaustion,
  n_x = ceil((S - 64 NP) / 64), 615 at LANES = 4. The engine then needs
  128/LANES cycles a pair, plus at most 0.05 cycles for turning over
  contexts, call it T_x. For the 1,178 exacts of the workload at LANES = 5
  that is 59 cycles, within the 96 that the throughput goal leaves. Source pair m is accepted once pair m - C has
  been dispatched, so its delay against its steady schedule is
  (m - C) T_x - m W, largest for the last exact, m = n_x + C:
  D = n_x (T_x - W) - C W, 2,834 cycles at LANES = 4. The updates that
  follow take 16 cycles against 24.53 and recover the delay well before
  the window ends.
- A static channel is the case of R4: every pair is an update until the
  overflow guard fires, which the cap delays to the last 204 pairs. Their
  burst builds a backlog of 204 (32 - 24.53) / 24.53 = 62 pairs, which the
  input buffer holds, so the source is never held off.

This count is optimistic where the exacts end: the updates that follow
hold no exact context, are dispatched at most two at a time, and their
operations wait at the lanes behind the exact steps still in flight, so
the source pairs around the change from exacts to updates wait longer
than D. No pair of a changing channel is delayed by more
than max(D, 0) + 300 cycles, the 300 covering the latency from the last
beat to dispatch and the exact steps still in flight when the updates
begin, and no pair of a static channel by more than 200 cycles. D is
negative at LANES = 3 and 5, where no pair is held off.

The bench's steady run, at the design's LANES = 3, holds both channels to
200 cycles.

Flow control and stall
----------------------

s_axis_tready is registered and is high when an input-buffer record is free
for the pair being received and the decision path is not waiting for a
threshold. A pair is dispatched only when its output slot (its sequence
number mod 64) is free, so work in flight always has a slot and output
backpressure never holds the lanes in the middle of a pair.

The synchronized core reset takes priority over every load enable, so a
register with a reset returns to its reset value whatever its enable.

The budget unit prepares the values that a symbol start latches in advance.
After a write that changes CYCLES_PER_PAIR, PAIRS_PER_SYMBOL,
WINDOW_PER_PAIR, ALLOWANCE or BETA this takes about 15 cycles, and a
threshold computation that runs meanwhile goes first. A symbol start in that
time waits for the new values, and s_axis_tready may fall meanwhile.

The global stall freezes the sequencer, coefficient unit and lanes when they
have nothing to issue: no context or update in flight, and either no
committed pair in the input buffer or no free output slot. Each half of the
die registers its own copy of the output ready and the buffer flags and
decodes the stall locally, so the stall acts on the cycle after the ready
changes. The copy of the output ready is the output buffer's registered
slot flag, so m_axis_tready itself reaches none of these copies. The stall
drives the enables of the engine's clock gates, so the engine draws no
clock power while idle; every gate enable is settled before that gate's
clock edge. The port registers and the stall copies are not gated (see
`Floorplan and clocking`_) and are clocked in every cycle. The
synchronized core reset forces every gate enable on and the stall off, so
synchronous resets reach every register.

Output stage
~~~~~~~~~~~~

The packer reads a result set from the output buffer into a 768-bit set
register and offers its six beats in turn to a two-entry output queue.
The entries are the m_axis port registers, and the beat leaving is
selected after them by a registered read pointer:

- push = set_valid and count < 2. A push writes the offered beat into the
  entry at the write pointer, and moves the write pointer and the one-hot
  beat counter on. The push of beat 5 empties the set register.
- pop = m_axis_tvalid and m_axis_tready. A pop moves the read pointer on.
- count, 0 to 2, follows push and pop, and m_axis_tvalid is count > 0
  ANDed with the synchronized core reset.
- A read of the next set is requested when the set register is empty or
  pushes beat 5 at this edge, and no read is in flight. The output-buffer
  slot is freed at that read.

The entries load from registered state alone, and m_axis_tready reaches
only the read pointer, the count and the pair-out statistic flag. The read
pointer is kept as 8 equal copies, each driving the selects of at most 17
of the 130 port bits, to avoid one flop fanning out to all of them. A count
of 3 (from scan or a fault) allows no push and drains through a pop.

With m_axis_tready high a set leaves in 6 consecutive cycles, and
m_axis_tvalid is low for one cycle before the next set, because the next
read is requested only as beat 5 is pushed. At 7 cycles a set against 22
cycles a pair at the budget, this costs no throughput.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - core_clk
     - clk
     - 0.889 ns
     - datapath, buffers, bus stage, register file
   * - apb_clk
     - pclk
     - 10 ns, asynchronous to core_clk
     - APB slave and its side of the handshake

rst_n (core) and presetn (APB) are active low, asserted asynchronously and
released through ``qrd_reset_sync``, two flops deep, so the synchronized
reset rises at the second clock edge after its port rises. Other flops
reset synchronously or not at all, so every flop except the synchronizers'
has a scan twin. The
handshake outputs of each domain (s_axis_tready and m_axis_tvalid, and
apb_pready) are ANDed with that domain's synchronized reset, so no transfer
completes on the edge after a reset asserts.

Core reset alone
  Every core-domain register returns to its reset value: the unpacker,
  input buffer pointers and side store, budget state, contexts, output
  buffer pointers, packer, register file (configuration and statistics)
  and the bus stage's valid. SRAM contents are not cleared but can no
  longer be reached. No result that was in flight leaves after the reset.
  After release the unpacker discards beats until one with s_axis_tuser
  set, which it takes as beat 0 of a new symbol. An APB access while the
  core is in reset, or in flight when it asserts, completes with
  apb_pslverr = 1 and prdata = 0, and leaves every register at its reset
  value.

APB reset alone
  The bridge returns to idle and apb_pready stays low while presetn is
  low. An access in flight is abandoned on the APB side; if its request had
  already crossed, the core completes that one register access, so a write
  may or may not take effect. The core domain and the data path run on
  undisturbed. pclk may be stopped while presetn is low, because the core
  domain does not need it.

Modes are ``func`` and ``shift`` (scan shift). In shift, scan_mode = 1 and
scan_en = 1, core_clk runs at 10 ns and ``qrd_clock_mux`` puts the APB
domain on it, so every flop shifts on one clock. Scan is full scan in 16
chains balanced to one flop, stitched by placement after synthesis. The
RTL carries the scan ports; scan_out is driven low until the chains are
stitched.

Floorplan and clocking
----------------------

The outline is a rectangle of aspect 1.4:1 with its long edges north and
south, sized for 53 % utilization, (standard cells + macros) / core, on the
synthesized netlist. The plan's estimate of 60,000 cells (9,600 um^2) and
eight SRAMs of 1,556 um^2 gave 41,600 um^2, about 241 x 173 um. The
outline was recomputed from the netlist frozen at LANES = 3 and is fixed
from then on, so that a later RTL change cannot grow it: die 279.396 x
198.720 um (55,521.6 um^2, within the 55,800 um^2 limit), core 275.076 x
194.400 um. The utilization is reported at each run instead.

- North strip: IB0 to IB2, WB0 and WB1 flush with the north core edge,
  in facing pairs (R0 and MY) because each SRAM has its pins on one
  vertical face, with a logic channel between the faces. The unpacker sits
  under the s_axis pins, the APB logic under its pins, and the coefficient
  unit and sequencer below the working buffer.
- Bus band: a horizontal corridor of about 30 um at mid-height. The bus
  runs on M4 and M6 from the west pins to its flops at mid-width and on to
  the east pins, and north-south traffic crosses it on M5 and M7.
- South half: the lanes, OB0 to OB2 flush with the south edge, and the
  packer under the m_axis pins.

The Givens loop crosses the band twice, once for operands and once for
write-back, and each crossing has its own register stage in the loop table.

Power uses M1 and M2 rails, sparse M5 and M6 straps over the standard
cells, M5 straps over each SRAM to its M4 pins, and an M8 and M9 mesh with
the block's power pins on M9. Signals use M1 to M7. The static drop target
is 3 % per rail with 2.5 mW per SRAM.

One core clock tree has the ICGs placed near their registers and the SRAM
clock pins on the register tree; a small tree serves the APB domain. The
SRAM inputs need 50 ps of hold at every corner against about 30 ps of
clock-to-output at FF, so the SRAM clock branches are delayed or hold
buffers are placed in the pin channels, and their count is recorded.
LVT is the base flavour; SLVT goes only to critical paths, at most 28 % of
cells. At least 85 % of flops sit behind clock gates.

Every core-domain register on a port path is clocked from the ungated core
clock tree. These registers must be clocked within 5 % of the period
(44.5 ps) of the core clock's mean arrival at every corner, and a gate with
few registers below it is clocked late. A port register is one whose D
input cone holds a core-domain input port, or whose output reaches a
core-domain output port with no register between, in function mode. The
list is taken from the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - port path
   * - bus stage data, fft_out_valid
     - 513
     - fft_in to D, Q to fft_out
   * - unpacker beat registers (data, last, user), beat_valid
     - 131
     - s_axis to D
   * - unpacker tready_q
     - 1
     - s_axis_tvalid to D, Q to s_axis_tready
   * - output entries (data, last, user)
     - 260
     - Q to m_axis
   * - output read pointer copies, count
     - 10
     - m_axis_tready to D, Q to m_axis
   * - pair-out statistic flag
     - 1
     - m_axis_tready to D
   * - core reset synchronizer, second stage
     - 1
     - Q to s_axis_tready and m_axis_tvalid

The bus stage's data flops and the unpacker's beat registers load at every
edge with no enable, and their valid flags carry the meaning. The other
port registers hold with load enables. The chain ends that drive scan_out
are port registers as well, so they must be ungated flops when the chains
are stitched after placement.
