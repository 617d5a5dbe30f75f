Interface of fme
================

The block ``fme`` takes one macroblock at a time from the integer search, refines its
macroblock vector and its four 8x8 block vectors to quarter-sample precision, and sends the
refined vectors back with their costs. A macroblock arrives on two valid-only streams on
``clk``, 80 sample beats of 128 bits and 5 vector beats of 64 bits. Its result leaves on a
64-bit valid-only stream as a frame of four beats, a fixed number of cycles after the
macroblock's last sample beat. Picture settings are loaded through a request/acknowledge
register port on ``cfg_clk``, which is asynchronous to ``clk``.

No port has back-pressure. The sender keeps to the spacing rules below, and the receiver takes
every beat in the cycle it is sent. Every input goes first into a flop at the block's edge,
and every output comes straight from a flop.


Parameter, interval and latency
-------------------------------

``LANES`` is the number of candidate lanes, a parameter of ``fme`` from 2 to 4 (default 2, the built value).
Software reads it from the ID register. It sets the interval ``I``, the shortest spacing of
accepted macroblocks, which is also the throughput:

``I = 64 * (ceil(9 / LANES) + ceil(8 / LANES))`` cycles of ``clk``.

======  ===================
LANES   I (cycles)
======  ===================
4       320
3       384
2       576
======  ===================

The latency ``LAT`` is counted from the ``clk`` cycle in which ``smp_last`` is sampled high
with ``smp_valid`` to the cycle in which ``res_first`` is high. It is a constant of the design
for a given ``LANES``. It is the same for every macroblock, picture mode, RND setting and
outcome, including error frames, and it is at most ``I + 80``.


Ports
-----

Signals are active high except the two resets, and are sampled on the rising edge of the clock
named in the table.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 10 63

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - sample beat present
   * - ``smp_last``
     - in
     - 1
     - ``clk``
     - last (80th) sample beat of a macroblock, read only with ``smp_valid``
   * - ``smp_data``
     - in
     - 128
     - ``clk``
     - 16 samples, sample k at bits [8k+7:8k], sample 0 the leftmost column
   * - ``mv_valid``
     - in
     - 1
     - ``clk``
     - vector beat present
   * - ``mv_data``
     - in
     - 64
     - ``clk``
     - one vector and its predictor
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result beat present
   * - ``res_first``
     - out
     - 1
     - ``clk``
     - high on beat 0 of a frame
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - result beat
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 4.0 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - reset of the ``cfg_clk`` domain, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - access request, held until ``cfg_ack``
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - ``cfg_clk``
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - acknowledge, one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid in the ``cfg_ack`` cycle only
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 17
     -
     - scan chain inputs, chains 0 to 15 on ``clk``, chain 16 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 17
     -
     - scan chain outputs

The module header lists the ports in this order. Pin sides and timing budgets are given in the
integration notes.


Sample stream
-------------

A sample beat is a ``clk`` cycle with ``smp_valid`` high. Cycles with ``smp_valid`` low may
come anywhere between beats and are ignored. A macroblock is 80 beats, and ``smp_last`` is
high on the 80th. A cycle with ``smp_last`` high and ``smp_valid`` low is ignored.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - beat
     - content
   * - 0 to 15
     - source row b on beat b, columns 0 to 15
   * - 16 + 2y (y = 0 to 31)
     - patch row y, columns 0 to 15
   * - 17 + 2y
     - patch row y, columns 16 to 31

The source is the 16x16 macroblock being coded. The patch is the 32x32 reference area whose
top-left sample lies at the macroblock's position plus its integer vector, minus 8 samples in
each axis. The reference area at the integer vector itself is therefore patch rows and columns
8 to 23.

Source block b covers source rows ``8*by`` to ``8*by + 7`` and columns ``8*bx`` to
``8*bx + 7``, with ``bx = b mod 2`` and ``by = b div 2`` (raster order).


Vector stream
-------------

Each macroblock has five vector beats:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - beat
     - content
   * - 0
     - macroblock vector ``v_mb`` and its predictor ``p_mb``
   * - 1 to 4
     - vector ``v_b`` of block b = beat - 1 and its predictor ``p_b``

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``mv_data`` bits
     - field
     - meaning
   * - [15:0]
     - ``mv_x``
     - vector, horizontal
   * - [31:16]
     - ``mv_y``
     - vector, vertical
   * - [47:32]
     - ``pred_x``
     - predictor, horizontal
   * - [63:48]
     - ``pred_y``
     - predictor, vertical

All four fields are signed 16-bit numbers in quarter samples. The vectors come from an integer
search, so the block ignores their two low (fraction) bits and takes them as 00. Predictors are
used with all their bits.

The vector beats of a macroblock are sent after the previous ``smp_last``, from the cycle
after it up to and including the cycle of the macroblock's own ``smp_last``. They may come in
the same cycles as sample beats. A vector beat in the cycle after an ``smp_last`` belongs to
the next macroblock. A sixth or later vector beat is counted, so the macroblock has a framing
error, and its content is dropped.


Outcome of each macroblock
--------------------------

Let ``t(n)`` be the cycle in which the n-th ``smp_last`` is sampled with ``smp_valid``. Three
conditions are tested at every ``smp_last``:

FRAMING
   The macroblock did not bring exactly 80 sample beats and exactly 5 vector beats. Beats are
   counted from the cycle after the previous ``smp_last``, or from the end of a reset, up to
   and including this ``smp_last``.

OVERRUN
   ``t(n)`` is less than ``I`` cycles after the last accepted ``smp_last``. Exactly ``I`` is
   fine. After a reset there is no accepted ``smp_last`` yet.

LOST
   ``t(n)`` is less than 80 cycles after the previous ``smp_last``, whatever that one's
   outcome was. After a reset there is no previous ``smp_last``.

A macroblock is accepted when it has neither FRAMING nor OVERRUN. Only accepted macroblocks are
processed. A lost ``smp_last`` always has FRAMING as well, because fewer than 80 cycles can
hold no more than 79 sample beats.

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 30

   * - outcome
     - condition
     - frame at ``t(n) + LAT``
     - STATUS flags set
   * - accepted
     - no FRAMING, no OVERRUN
     - result frame
     - none
   * - error
     - FRAMING or OVERRUN or both, not LOST
     - error frame with its own FRAMING and OVERRUN bits
     - FRAMING and OVERRUN as found
   * - lost
     - LOST
     - none, and the next frame sent carries LOST
     - LOST and FRAMING, and OVERRUN if its condition holds

Every ``smp_last``, whatever its outcome, takes the next sequence number. Its sequence number
is the value of MB_COUNT, which then increments by one modulo 65536.

Note that the 80-cycle rule looks only at the previous ``smp_last``, so a chain of short
macroblocks loses every frame in it. For example, with ``smp_last`` at cycles 0 (the first after a
reset, accepted), 50 and 120 (both lost) and 700, the last one is 580 cycles after its
predecessor and makes a frame. It is accepted if it brought 80 sample and 5 vector beats after
cycle 120, since it is 700 cycles after the last accepted one, which is at least ``I`` for
every ``LANES``. Its frame carries LOST = 1 and sequence number 3.


Result frames
-------------

A frame is four beats in four consecutive cycles, with ``res_valid`` high in all four and
``res_first`` high on beat 0 only. The frame of the n-th ``smp_last`` starts exactly at
``t(n) + LAT``. Only an ``smp_last`` at least 80 cycles after the previous one makes a frame,
so frames start at least 80 cycles apart. ``res_valid`` is low between frames.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18

   * - beat
     - [15:0]
     - [31:16]
     - [47:32]
     - [63:48]
   * - 0
     - ``mv1_x``
     - ``mv1_y``
     - ``cost_1mv``
     - status
   * - 1
     - block 0 x
     - block 0 y
     - block 1 x
     - block 1 y
   * - 2
     - block 2 x
     - block 2 y
     - block 3 x
     - block 3 y
   * - 3
     - ``cost_blk0``
     - ``cost_blk1``
     - ``cost_blk2``
     - ``cost_blk3``

Vectors are signed 16-bit numbers in quarter samples and are absolute, that is the refined
vector itself and not an offset. A refined vector beyond the 16-bit range wraps modulo 65536. Costs are unsigned 16-bit numbers.

.. list-table:: Status field (beat 0, bits [63:48])
   :header-rows: 1
   :widths: 12 14 74

   * - bit
     - name
     - meaning
   * - 0
     - DEC4MV
     - 1 when 4MV was chosen, 0 for 1MV
   * - 1
     - FRAMING
     - this macroblock had a framing error
   * - 2
     - OVERRUN
     - this macroblock came too soon after the last accepted one
   * - 3
     - CLAMP
     - a block window of this macroblock was clamped
   * - 4
     - BANK
     - the settings bank of this macroblock
   * - 5
     - LOST
     - an ``smp_last`` since the previous frame's ``smp_last`` had no frame
   * - 7:6
     - 0
     -
   * - 15:8
     - SEQ
     - low 8 bits of this macroblock's sequence number

FRAMING, OVERRUN, CLAMP, the vectors and the costs always belong to the frame's own
macroblock. Only LOST tells of an earlier one. BANK is the active bank as left by this
macroblock's own ``smp_last``, so it includes a bank switch that matched this macroblock
(see `Settings banks and picture switching`_).

What an accepted macroblock reports depends on the picture mode of its bank:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - field
     - modes 0, 1, 2 (1MV)
     - mode 3 (mixed)
   * - ``mv1``, ``cost_1mv``
     - the 1MV winner and its cost
     - the 1MV winner and its cost
   * - block vectors
     - ``mv1`` in all four
     - each block's own winner
   * - block costs
     - 65535 in all four
     - each block's own winner's cost
   * - DEC4MV
     - 0
     - 1 when ``cost_4mv < cost_1mv``
   * - CLAMP
     - 0
     - 1 when an A window was clamped

An error frame (FRAMING or OVERRUN) has zero vectors and costs of 65535. Beat 0 is
``{status, 16'hFFFF, 16'h0000, 16'h0000}``, beats 1 and 2 are zero and beat 3 is all ones.
Its status holds FRAMING and OVERRUN as found, LOST if an earlier ``smp_last`` lost its frame,
BANK, SEQ, and zero in DEC4MV and CLAMP.


How results are computed
------------------------

This section defines every result bit of an accepted macroblock.

Windows
~~~~~~~

Each block b is searched in two 12x12 windows of the patch, one for the 1MV search (the B
window) and one for the 4MV search (the A window). A window is fixed by its top-left patch
position ``(row0, col0)`` and by the integer vector ``v_eff`` of its candidate (0, 0), whose
prediction is window rows and columns 2 to 9.

* B window: ``col0 = 6 + 8*bx`` and ``row0 = 6 + 8*by``. It is never clamped, and
  ``v_eff = v_mb``.
* A window: ``col0 = 6 + 8*bx + (v_b.x - v_mb.x) / 4`` and
  ``row0 = 6 + 8*by + (v_b.y - v_mb.y) / 4``, each then clamped to 0 to 20. The division is
  exact because the fraction bits are zero. The differences are taken in 17 bits, so they
  never wrap. ``v_eff = v_mb + 4 * (col0 - 6 - 8*bx, row0 - 6 - 8*by)``, which equals
  ``v_b`` when nothing was clamped.

Window sample ``W(r, c)`` is patch sample ``(row0 + r, col0 + c)``, with r and c from 0 to 11.
In mode 3, CLAMP is set when the clamp changed ``row0`` or ``col0`` of any of the four A
windows. Modes 0 to 2 search no A window, and their CLAMP is 0.

For example, block 1 (bx = 1, by = 0) with ``v_1 - v_mb = (x +12, y -8)`` quarter samples
has ``col0 = 6 + 8 + 3 = 17`` and ``row0 = 6 - 2 = 4``. With ``v_1 - v_mb = (x +40, y 0)`` it
would need ``col0 = 24``, which is clamped to 20. CLAMP is then set and
``v_eff = v_mb + (x +24, y 0)``.

Candidates
~~~~~~~~~~

A candidate is an offset ``d = (dy, dx)`` in quarter samples from ``v_eff``, and its vector is
``v_eff + d``. Each search has two stages:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - candidates by index
   * - half
     - 0: (0, 0). 1 to 8: (-2, -2), (-2, 0), (-2, 2), (0, -2), (0, 2), (2, -2), (2, 0), (2, 2)
   * - quarter
     - 0: the half winner h, with its half-stage cost kept. 1 to 8: h + (-1, -1), (-1, 0),
       (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1)

So ``dy`` and ``dx`` always lie in -3 to +3.

Prediction
~~~~~~~~~~

The 8x8 prediction of candidate d is ``P(y, x)`` for y and x from 0 to 7. Split each offset into
an integer and a fraction, ``iy = floor(dy / 4)`` and ``fy = dy - 4*iy`` (0 to 3), and likewise
``ix`` and ``fx``. The base sample of ``P(y, x)`` is ``S(0, 0)``, where
``S(m, n) = W(2 + y + iy + m, 2 + x + ix + n)``. All ``>>`` below are arithmetic shifts, and
``clip`` limits to 0 to 255.

The filters and their rounding follow SMPTE 421M-2006, VC-1 Compressed Video Bitstream Format
and Decoding Process, in its clauses on bicubic and bilinear interpolation of luma samples for
motion compensation. RND is the rounding-control bit of the macroblock's settings bank.

Modes 0, 1 and 3 use the bicubic filters, with taps at ``m`` (or ``n``) = -1, 0, 1, 2:

=========  ====================  ===========================
fraction   taps                  shift for the 1-D and 2-D cases
=========  ====================  ===========================
1          (-4, 53, 18, -3)      6, and ``sv`` or ``sh`` = 5
2          (-1, 9, 9, -1)        4, and ``sv`` or ``sh`` = 1
3          (-3, 18, 53, -4)      6, and ``sv`` or ``sh`` = 5
=========  ====================  ===========================

* ``fy = 0`` and ``fx = 0``: ``P = S(0, 0)``.
* ``fy > 0`` and ``fx = 0``: ``P = clip((sum of taps(fy)[m] * S(m, 0) + 32 - r) >> 6)``, or
  ``(sum + 8 - r) >> 4`` when ``fy = 2``, with ``r = 1 - RND``.
* ``fx > 0`` and ``fy = 0``: the same along the row, ``taps(fx)[n] * S(0, n)``, with
  ``r = RND``.
* both above zero: first, for each of the columns ``n`` = -1 to 2,
  ``V(n) = (sum of taps(fy)[m] * S(m, n) + r1) >> s`` with ``s = (sh + sv) >> 1`` and
  ``r1 = 2^(s-1) - 1 + RND``. ``V`` is kept as a signed 16-bit value and is not clipped. Then
  ``P = clip((sum of taps(fx)[n] * V(n) + 64 - RND) >> 7)``.

An 8x8 prediction therefore filters 11 columns vertically before the horizontal pass.

Mode 2 uses the bilinear filter. Its candidates are at half-sample positions only, so
``fy`` and ``fx`` are 0 or 2:
``P = ((4 - fx)(4 - fy) S(0,0) + fx (4 - fy) S(0,1) + (4 - fx) fy S(1,0) + fx fy S(1,1) + 8 - RND) >> 4``.

For example, with RND = 0 and ``d = (0, 2)`` (a horizontal half sample) over samples 10, 20,
30, 40 at ``n`` = -1 to 2, the bicubic result is ``(-10 + 180 + 270 - 40 + 8) >> 4 = 25``.

SATD
~~~~

The difference ``D(y, x) = source(8*by + y, 8*bx + x) - P(y, x)`` is split into four 4x4
sub-blocks. For each, ``T = H * D * H`` with ``H`` the Sylvester Hadamard matrix, with rows
(1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1) and (1, -1, -1, 1), without normalization, and
``SATD4`` is the sum of ``|T|`` over its 16 entries. The SATD of the candidate is the sum of
the four ``SATD4``, which can reach 18 bits.

Rate
~~~~

``R(v, p) = min(65535, LAMBDA * (TBL[c(|v.x - p.x|)] + TBL[c(|v.y - p.y|)]))``

The candidate vector ``v`` is formed in 16 bits: the integer vector plus the candidate's
offset wraps modulo 65536, exactly as the vector in the result frame, and the rate is taken
from that wrapped vector. The differences are then taken in 17 bits, so they never wrap. ``c(0) = 0`` and
``c(d) = min(15, floor(log2 d) + 1)``, so d of 1 gives 1, 2 to 3 give 2, 4 to 7 give 3, and
16,384 and above give 15. ``TBL`` is the bank's 16-entry table and ``LAMBDA`` its 16-bit
multiplier. For example, ``v - p = (x 20, y 0)`` with ``TBL[5] = 9``, ``TBL[0] = 1`` and
``LAMBDA = 4`` gives ``R = 4 * (9 + 1) = 40``.

Costs and decisions
~~~~~~~~~~~~~~~~~~~

* A 4MV candidate of block b costs ``min(65535, SATD + R(v_eff + d, p_b))``.
* A 1MV candidate costs ``min(65535, SATD_0 + SATD_1 + SATD_2 + SATD_3 + R(v_mb + d, p_mb))``,
  where ``SATD_b`` is block b's SATD at offset d in its B window. The rate is added once,
  because 1MV codes one vector.
* ``cost_4mv = min(65535, sum of the four block winners' costs)``.

In each stage the candidate with the lowest cost wins, and a tie goes to the lower index.
Modes 1 and 2 stop after the half stage and report its winner. Modes 0 and 3 go on to the
quarter stage. In mode 3, ``DEC4MV = 1`` only when ``cost_4mv < cost_1mv``, so 1MV wins a tie.
Modes 0 to 2 skip the 4MV search, but the schedule and ``LAT`` do not change.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - mode
     - search
     - filter
   * - 0
     - 1MV, quarter sample
     - bicubic
   * - 1
     - 1MV, half sample
     - bicubic
   * - 2
     - 1MV, half sample
     - bilinear
   * - 3
     - mixed 1MV and 4MV, quarter sample
     - bicubic


Register port
-------------

Each access is a four-phase handshake on ``cfg_clk``. The clock may stop between and within
accesses, and an access completes when it runs again. It must run while ``cfg_rst_n`` is low,
and at power-up as given in `Resets`_.

1. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and
   holds all four until it sees ``cfg_ack``.
2. The block answers with ``cfg_ack`` high for exactly one cycle. For a read, ``cfg_rdata`` is
   valid in that cycle only.
3. The master drops ``cfg_req`` after it sees ``cfg_ack`` and keeps it low for at least one
   ``cfg_clk`` cycle before the next request.
4. The block starts a new access only after it has sampled ``cfg_req`` low following the
   acknowledge. A master that holds ``cfg_req`` high gets no second acknowledge.

``cfg_ack`` is never high without a request. The number of cycles from ``cfg_req`` to
``cfg_ack`` is not fixed, because each access crosses into ``clk`` and back. At the rated clocks
``cfg_ack`` rises within 6 ``cfg_clk`` cycles of the first ``cfg_clk`` edge that samples
``cfg_req`` high, with both domains out of reset. The shortest legal sequence of two accesses
looks like this:

=============  ====  =====  ====  =====  ====
``cfg_clk``    k-1   k      k+1   k+2    k+3
=============  ====  =====  ====  =====  ====
``cfg_req``    1     1      0     1      1
``cfg_ack``    0     1      0     0      0
=============  ====  =====  ====  =====  ====

Reads have no side effect. A write changes only the register written, except that a
SWITCH_SEQ write also sets PENDING or LATE in STATUS. Repeating an access right away therefore
leaves the same state as making it once.


Registers
---------

Addresses are 8-bit word addresses. An address not listed reads 0 and ignores writes, and every
access is acknowledged. Reserved bits read 0 and ignore writes, and so do read-only fields.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 56

   * - address
     - register
     - reset
     - contents
   * - 0x00
     - ID
     - see text
     - [7:0] LANES (RO), [15:8] REVISION (RO)
   * - 0x01
     - STATUS
     - 0
     - error flags and bank state, see below
   * - 0x02
     - MB_COUNT
     - 0
     - [15:0] sequence number of the next ``smp_last`` (RO)
   * - 0x03
     - SWITCH_SEQ
     - 0
     - [15:0] first macroblock of the next picture (RW)
   * - 0x10, 0x20
     - CTRL of bank 0, 1
     - 0x3
     - [1:0] MODE (RW), [4] RND (RW)
   * - 0x11, 0x21
     - LAMBDA of bank 0, 1
     - 0
     - [15:0] LAMBDA (RW)
   * - 0x14 to 0x17, 0x24 to 0x27
     - TABLE0 to TABLE3 of bank 0, 1
     - 0
     - four 8-bit table entries (RW)

TABLEi holds entries ``4i`` to ``4i + 3``, with entry ``4i + j`` in bits ``[8j+7:8j]``. For
example, TABLE1 = 0x0D0B0907 sets ``TBL[4] = 7``, ``TBL[5] = 9``, ``TBL[6] = 11`` and
``TBL[7] = 13``. The reset CTRL value 0x3 selects mode 3 with RND = 0.

.. list-table:: STATUS (0x01)
   :header-rows: 1
   :widths: 8 14 10 68

   * - bit
     - field
     - access
     - meaning
   * - 0
     - FRAMING
     - W1C
     - an ``smp_last`` had a framing error
   * - 1
     - OVERRUN
     - W1C
     - an ``smp_last`` came less than ``I`` cycles after the last accepted one
   * - 2
     - LOST
     - W1C
     - an ``smp_last`` came less than 80 cycles after the previous one and had no frame
   * - 3
     - LATE
     - W1C
     - a SWITCH_SEQ write named a macroblock that had already passed
   * - 4
     - CLAMPED
     - W1C
     - a result frame left with CLAMP = 1
   * - 8
     - ACTIVE
     - RO
     - the bank that the next macroblock uses unless a switch matches it
   * - 9
     - PENDING
     - RO
     - a bank switch is armed
   * - 10
     - IDLE_BUSY
     - RO
     - an accepted macroblock that uses the idle bank has not yet sent its frame

The five flags are sticky. Writing 1 to a flag clears it, and writing 0 leaves it. A flag is
set by a ``clk`` edge, and a read whose ``clk`` cycle follows that edge sees it:

* FRAMING, OVERRUN and LOST at the end of cycle ``t(n) + 2`` of the ``smp_last`` that has the
  error.
* LATE at the end of the cycle in which the SWITCH_SEQ write takes effect in ``clk``.
* CLAMPED at the end of a cycle with ``res_first`` high and CLAMP (bit 51 of ``res_data``)
  high, which is beat 0 of a frame whose macroblock was accepted in mode 3 with an A window
  clamped. An error frame has CLAMP = 0, so it never sets CLAMPED.

MB_COUNT, ACTIVE and PENDING change at the end of cycle ``t(n) + 2`` of each ``smp_last``.

Software can read STATUS once per picture to learn whether any vector of the picture came from
a clamped window, without watching every result frame. Software reads STATUS and clears CLAMPED
after the frame of the picture's last macroblock and before that of the next picture's first.

ID holds fixed values and reads 0x00000102 in this release. LANES in bits 7:0 is the number of
candidate lanes and sets the interval ``I`` (2 in this design). REVISION in bits 15:8 numbers
the releases of the block that differ at the ports:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - REVISION
     - change
   * - 0
     - first release (releases 1.0 and 1.1 of the layout)
   * - 1
     - STATUS bit 4, CLAMPED (release 1.2, a metal-only change of the 1.1 layout)


Settings banks and picture switching
------------------------------------

There are two settings banks. Each macroblock takes its bank at its ``smp_last`` and keeps it
to the end, so software prepares the next picture's settings in the idle bank while the current
picture runs. The bank that ACTIVE does not name is the idle bank. A bank is in use from the
end of cycle ``t(n) + 2`` of the accepted ``smp_last`` of a macroblock that takes it to the end
of cycle ``t(n) + LAT + 2``. IDLE_BUSY is 1 while the idle bank is in use.

The normal sequence for a new picture is:

1. If PENDING or IDLE_BUSY is 1, wait until both read 0.
2. Write CTRL, LAMBDA and TABLE0 to TABLE3 of the idle bank.
3. Write SWITCH_SEQ with the sequence number of the new picture's first macroblock.
4. Check STATUS. PENDING = 1 means the switch is armed, and LATE = 1 means the target had
   already passed.

A SWITCH_SEQ write arms exactly one switch. At the write, if
``(value - MB_COUNT) mod 65536 >= 32768`` the target has already passed, so no switch is armed,
PENDING is cleared and LATE is set. Otherwise PENDING is set. A new write replaces a pending
switch, and a write whose target has passed cancels it. SWITCH_SEQ reads back the last value
written either way.

At each ``smp_last``, whatever its outcome, the block compares the macroblock's sequence
number with SWITCH_SEQ. If PENDING is set and they are equal, ACTIVE flips and PENDING is
cleared, and this macroblock and the ones after it use the new bank.

A SWITCH_SEQ write that reaches the ``clk`` domain in the same cycle as an ``smp_last`` is
ordered after it. The ``smp_last`` is counted first, and its own match test uses SWITCH_SEQ
and PENDING as they were before the write. The write is then tested against the incremented
MB_COUNT. Software cannot place a write against a given ``smp_last``, because the write crosses
clocks, but both outcomes are defined. For example, with MB_COUNT = 100 and the write
SWITCH_SEQ = 100 made while macroblock 100 arrives, either the write is first, the switch is
armed and matches macroblock 100, or the ``smp_last`` is first, MB_COUNT becomes 101 and the
write sets LATE. Software that finds LATE set chooses a later macroblock and writes again.

A write to any register of a bank that a macroblock in flight uses gives that macroblock
undefined vectors, costs, DEC4MV and CLAMP. Its frame still leaves at ``t(n) + LAT`` with its
other status bits. This includes writing the idle bank after SWITCH_SEQ has armed a switch
to it. Bank 0 is active after reset, and it may be written freely before the first macroblock
is sent.


Resets
------

Both reset pins are asynchronous inputs, active low, synchronized inside the block in their
own domain. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 17 65

   * - reset
     - minimum low
     - effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - The engine, both settings banks, STATUS, MB_COUNT and SWITCH_SEQ return to their reset
       values. Macroblocks in flight are dropped and get no frame. Sample and vector beats are
       ignored while ``rst_n`` is low, and are ignored at the first two rising ``clk`` edges
       after it rises.
       A register request raised during the reset is acknowledged after the reset ends, and
       its write then takes effect.
   * - ``cfg_rst_n`` alone
     - 4 ``cfg_clk`` cycles
     - The reset acts at the third ``cfg_clk`` edge at which the pin is low. Before that edge an
       access in flight may still be acknowledged, with its write applied and its read data
       valid. From that edge ``cfg_ack`` stays low and any request is withdrawn. A withdrawn
       write is applied or not, and the order is free. A withdrawn read is lost. A ``cfg_req``
       that is high when the reset ends, whenever it was raised, is taken as a new access. The
       settings, STATUS, MB_COUNT, SWITCH_SEQ and the streams are not affected. At power-up
       ``cfg_ack`` and ``cfg_rdata`` are undefined until the port's reset acts.
   * - both
     - both minimums
     - Everything above. The two resets may be released in either order. At power-up,
       ``rst_n`` rises only after ``cfg_clk`` has had three rising edges with ``cfg_rst_n``
       low.

The first transfer after a reset:

* Beats sampled at the first two rising ``clk`` edges at which ``rst_n`` is high are ignored,
  and beats from the third edge on are taken. Beats are counted for framing from that edge, so
  a macroblock whose first beats came earlier ends with FRAMING.
* A register request may be raised in the first ``cfg_clk`` cycle after ``cfg_rst_n`` rises.
  The block holds it until both domains are out of reset.
* The first ``smp_last`` after ``rst_n`` has no previous one, so it is neither LOST nor
  OVERRUN.

Result frames and ``rst_n``. ``res_valid`` goes low within four ``clk`` cycles after
``rst_n`` falls and stays low until the frame of the first macroblock sent after the reset. A
frame that was being sent may be cut after any beat. The receiver discards a frame of fewer than
four beats. A frame that completes its four beats is valid.

Register accesses and ``rst_n``. An access open when ``rst_n`` falls may be acknowledged during
or after the reset, with its write lost or applied and its read data undefined. Software
repeats such an access after the reset.


Where requests meet
-------------------

The table lists every place where two requests can meet on one register, bank, buffer or port,
and what happens.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - meeting
     - outcome
   * - SWITCH_SEQ write and ``smp_last`` in the same ``clk`` cycle
     - ``smp_last`` first, then the write, as described above
   * - SWITCH_SEQ write while a switch is pending
     - the new write replaces it, or cancels it and sets LATE if its target has passed
   * - ``smp_last`` that matches SWITCH_SEQ and has FRAMING, OVERRUN or LOST
     - the switch takes place all the same, and the error frame reports the new bank
   * - a sticky flag set by its event (an ``smp_last``, a SWITCH_SEQ write, or beat 0 of a
       frame for CLAMPED) and a W1C write of that flag in the same cycle
     - the flag stays set, so no event is lost
   * - a read of STATUS or MB_COUNT in the cycle in which the block updates it
     - the value before or after the update, order free. All fields of one read come from the
       same ``clk`` cycle
   * - a read of STATUS between the set times of two flags, such as an ``smp_last`` with
       FRAMING in cycle 100 and beat 0 of a clamped frame in cycle 101
     - each flag as of the read's ``clk`` cycle. In the example CLAMPED is set at the end of
       cycle 101 and FRAMING at the end of cycle 102, so a read of cycle 102 shows CLAMPED
       without FRAMING, and a W1C write of both in that cycle leaves FRAMING set
   * - a write to a bank used by a macroblock in flight
     - gives that macroblock undefined vectors, costs, DEC4MV and CLAMP. Its frame still leaves
       at ``t(n) + LAT`` with its other status bits
   * - a write to a read-only field, a reserved bit or an unused address
     - ignored and acknowledged
   * - a new ``cfg_req`` before the block has sampled ``cfg_req`` low after the last
       acknowledge
     - not taken, no second acknowledge
   * - a register access and ``rst_n``
     - a request raised during the reset is acknowledged after it, and its write takes effect.
       One open when ``rst_n`` falls may be acknowledged during or after the reset, with its
       write lost or applied and its read data undefined
   * - a register access and ``cfg_rst_n``
     - withdrawn, unless it is acknowledged before the reset acts. A withdrawn write is applied
       or not, order free
   * - release of ``rst_n`` and ``cfg_rst_n``
     - either order, same result
   * - a vector beat in the cycle of an ``smp_last``
     - belongs to that macroblock. In the cycle after, it belongs to the next
   * - a sample beat and a vector beat in the same cycle
     - both taken, independently
   * - two ``smp_last`` less than 80 cycles apart
     - the second is lost
   * - ``smp_last`` while an accepted macroblock is still processed
     - OVERRUN if less than ``I`` cycles after it. The running macroblock is not disturbed
   * - beats of a new macroblock and the buffers that the engine is reading
     - never the same buffer, because the patch buffer and source slot advance only at an
       accepted ``smp_last``, and no error macroblock disturbs one in flight
   * - a frame being sent and ``rst_n``
     - the frame may be cut after any beat, and the receiver discards a frame of fewer than
       four beats
   * - two frames
     - never overlap, being at least 80 cycles apart


Scan
----

``scan_en`` is held low in functional operation. With ``scan_en`` high both clocks shift at up
to 100 MHz through 17 chains, chains 0 to 15 on ``clk`` and chain 16 on ``cfg_clk``. The scan
flops have only an inverted output, so a chain may invert its data from flop to flop. The test
patterns take the polarity of each chain from the stitched netlist. Until the chains are
stitched after placement, ``scan_out`` is tied low.
