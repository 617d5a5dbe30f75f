Plan of fme
===========

``fme`` is the sub-pixel motion refinement unit of the VC-1 encoder. For every macroblock it
takes the integer vectors found by the integer search, tries the half-sample and then the
quarter-sample positions around them, and reports the best 1MV vector, the best vector of each
8x8 block and whether 1MV or 4MV is cheaper. It is an ASAP7 hard macro at 1.0 GHz of about
50,000 placed cells and six SRAM macros, and the chip carries two instances, one per encode
pipe.

What is seen at the ports and registers, including the result arithmetic, is fixed in the
interface specification and is not repeated here. Figures marked as estimates come from the
plan's arithmetic and the design review, not from runs.

The main parameter is ``LANES``, the number of candidate lanes. Four are planned, and two to
four are acceptable after trial synthesis. The requirements allow 320 to 640 cycles per
macroblock over that range, and the schedule takes 320, 384 or 576 (see `Interval per LANES`_).


Data flow
---------

Follow one macroblock through the block. ``fme_in`` registers the west ports, counts beats and
writes each sample beat into the SRAMs, a source row into both source banks and half a patch
row into two of the four reference banks. The vector beats fill a staging register. At
``smp_last``, ``fme_in`` checks framing and spacing, takes a sequence number and a settings bank
from ``fme_cfg``, and if the macroblock is accepted copies the staged vectors into one of two
macroblock contexts.

A fixed number of cycles later, ``fme_sched`` starts the macroblock's 16 search steps. For each
step ``fme_fetch`` reads twelve patch rows from the four reference banks, cuts the 12 samples of
the window out of each 32-sample row and writes them into the window file ``fme_winfile``.
Each cycle the file's five read ports put five window rows on the buses to all lanes. Each
``fme_lane`` filters one candidate, one output row of 8 samples a cycle, and its ``fme_satd``
subtracts the prediction from the source row, transforms, and sums the candidate's SATD.
``fme_decide`` adds the rates, compares the candidates and picks the winners, and ``fme_out``
builds the frame and sends it on the east ports at the fixed latency.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit (instance)
     - function
   * - ``fme_in`` (``u_in``)
     - west port registers, beat counting and framing check, SRAM write address and data,
       vector staging, interval and 80-cycle checks, the two macroblock contexts
   * - ``fme_sram`` (``u_ref0`` to ``u_ref3``, ``u_src0``, ``u_src1``)
     - wrapper of ``fakeregfile_64x64``, four reference banks and two source banks
   * - ``fme_fetch`` (``u_fetch``)
     - reads the reference banks at one address, aligns 32 samples to the 12 of a window row,
       writes the window file, reads the source rows for the SATD
   * - ``fme_winfile`` (``u_winfile``)
     - 12 x 12 x 8-bit flop register file, one row-wide write port, five row-wide read ports
   * - ``fme_lane`` (``gen_lane[i].u_lane``)
     - picks 4 of the 5 rows, bicubic or bilinear filter with the exact rounding, 8 predicted
       samples a cycle
   * - ``fme_satd`` (``gen_lane[i].u_satd``)
     - differences against the source, 4x4 Hadamard rows and columns, absolute sum, adds the
       rate of a 4MV candidate and saturates to 16 bits
   * - ``fme_sched`` (``u_sched``)
     - the fixed step and round schedule, candidate offsets for each lane, window and source
       read addresses, clock-gate enables
   * - ``fme_decide`` (``u_decide``)
     - rate unit, sums of the four block SATDs of each 1MV candidate, half, quarter and
       1MV-or-4MV decisions
   * - ``fme_out`` (``u_out``)
     - frame queue, result formatting, east output registers
   * - ``fme_cfg`` (``u_cfg``)
     - register port in ``cfg_clk``, four-phase crossing, settings banks and status in ``clk``
   * - ``fme_clock_gate``, ``fme_sync``, ``fme_reset_sync``
     - wrappers of the ICG cell, of two-flop synchronizers and of the reset synchronizers

The block is flat. Synthesis keeps the hierarchy only so that the floorplan can find each unit
by module and instance name.


Schedule
--------

Every candidate of one stage of one block is computed from one 12x12 window, and all lanes
share it. A round is 8 cycles. In each round every lane computes one candidate, one output row
a cycle, and in cycle y of the round the file delivers window rows y to y + 4, which hold
everything that output row y needs. A step is all the rounds of one window, and a macroblock
has 16 steps. B steps are the 1MV windows and A steps the 4MV windows of blocks 0 to 3, h
marks the half stage (9 candidates) and q the quarter stage (8 new candidates, since index 0 is
the half winner with its cost kept):

``B0h A0h B1h A0q A1h B2h A1q A2h B3h A2q A3h B0q A3q B1q B2q B3q``

The order keeps every A quarter step at least one step away from its half step, and puts the
four B half steps before any B quarter step, because the 1MV half winner needs all four blocks.
Lanes take the candidates of a step in index order, and a lane with no candidate left in the
last round idles.

Interval per LANES
~~~~~~~~~~~~~~~~~~

A half step takes ``ceil(9 / LANES)`` rounds and a quarter step ``ceil(8 / LANES)``. There are
eight of each, so a macroblock takes ``8 * 8 * (ceil(9 / LANES) + ceil(8 / LANES))`` cycles
with the steps back to back and no idle cycle between them. That is the interval ``I``.

======  ===========  ==============  =====  =======================
LANES   half rounds  quarter rounds  I      lane slots used
======  ===========  ==============  =====  =======================
4       3            2               320    136 of 160 (85%)
3       3            3               384    136 of 144 (94%)
2       5            4               576    136 of 144 (94%)
======  ===========  ==============  =====  =======================

A macroblock has 8 x 9 + 8 x 8 = 136 candidate computations. With four lanes, each half step
leaves three lane slots idle in its third round.

Step timing with four lanes, in cycles from the macroblock's first round:

=====  =========  =====  =========  =====  =========  =====  =========
step   cycles     step   cycles     step   cycles     step   cycles
=====  =========  =====  =========  =====  =========  =====  =========
B0h    0-23       A1h    88-111     B3h    176-199    A3q    256-271
A0h    24-47      B2h    112-135    A2q    200-215    B1q    272-287
B1h    48-71      A1q    136-151    A3h    216-239    B2q    288-303
A0q    72-87      A2h    152-175    B0q    240-255    B3q    304-319
=====  =========  =====  =========  =====  =========  =====  =========

Row chase
~~~~~~~~~

There is only one window file, so the next window is written while the last round of the
current one reads. In cycle y of a round (y = 0 to 7) the read ports give rows y to y + 4, so
row k is read for the last time in cycle ``min(k, 7)``. Counting cycles from the start of the
current window's last round, the next window's row k is written in cycle ``k + 1``, one row a
cycle, so rows 8 to 11 fall in cycles 9 to 12. The next window's first round starts in cycle 8, right after the last round,
and in its cycle y (cycle 8 + y) it needs row y + 4. That row was written in cycle y + 5 and can
be read from cycle y + 6, so every row is there two cycles early and no row is overwritten
before its last read. Rounds therefore run back to back across windows and across macroblocks.

Each window row is one read of the four reference banks at the same address, a few cycles
before its write, so the reference banks are read in 12 cycles of every step. The source row
of the block is read in every cycle of a round and delayed to meet the lane's output row.

A quarter step uses the same integer-position window as its half step, because the 12x12
window covers every candidate from -3/4 to +3/4 of a sample. No SRAM or window address
depends on a winner. The half winner steers only the lanes' offsets, phases and tap selects,
which are first needed in the quarter step's first round.

The turn from half to quarter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shortest turn is block 3's 4MV search. A3h's last row is read in cycle 239 and A3q's first
row in cycle 256, with B0q's 16 cycles between them. Within those 16 cycles the last candidate
of A3h must pass the lane, the SATD, the rate adder and the compare, and the winner must be
turned into the eight quarter offsets and registered for the lanes. We give 14 register stages
after the lanes' input register to the lane, SATD, rate and compare pipeline, and two to the
offsets. The other A turns have a whole half step (24 cycles) between.

The 1MV turn is longer. The 1MV half winner needs all four B half steps, and B3h's last read
(cycle 199) comes 40 cycles before B0q's first read (cycle 240).

With three lanes the shortest turn is 24 cycles and with two lanes 32, so four lanes set the
pipeline budget.


Buffers
-------

SRAM bank layout
~~~~~~~~~~~~~~~~

Each SRAM is a ``fakeregfile_64x64``, 64 words of 64 bits (8 samples) with one read and one
write port. The write mask is tied to all ones.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - instance
     - contents
     - address
   * - ``u_ref0`` to ``u_ref3``
     - bank k: patch columns 8k to 8k + 7 of every row
     - {patch buffer (1 bit), patch row (5 bits)}
   * - ``u_src0``
     - source columns 0 to 7 of every row
     - {source slot (2 bits), source row (4 bits)}
   * - ``u_src1``
     - source columns 8 to 15 of every row
     - {source slot (2 bits), source row (4 bits)}

A patch beat of columns 0 to 15 writes banks 0 and 1 at one address, and a beat of columns 16
to 31 writes banks 2 and 3. A source beat writes both source banks. So each beat writes two
macros and no macro is written twice in one cycle.

A window row starts at column 0 to 20 and ends at most at column 31, so one read of all four
reference banks at ``{buffer, row0 + r}`` returns the 32 samples of that patch row, and the
aligner in ``fme_fetch`` selects 12 of them. The SATD of block b needs source columns ``8*bx``
to ``8*bx + 7``, which is one word of source bank ``bx``. That is why the source is split by
column.

Buffer and slot margins
~~~~~~~~~~~~~~~~~~~~~~~

The patch buffer and the source slot advance only at an accepted ``smp_last``. Beats that
arrive after macroblock n's ``smp_last`` go to the buffer and slot that n does not use, and
error macroblocks only ever write there.

Patch buffers. Take n's ``smp_last`` at cycle 0. The next accepted ``smp_last`` is at cycle
``I`` or later, and only after it do beats go to n's buffer again. The first 16 beats of a
macroblock are source rows, so the first patch write into n's buffer is at cycle ``I + 17`` at
the earliest, which is 337 with four lanes. n's last window load is the one for B3q, written
during B2q's last round, in cycles ``P + 297`` to ``P + 308``. The margin is
``337 - (P + 308) = 29 - P`` cycles, about 19 with P near 10. With three and two lanes the
quarter steps are longer and the margin grows to ``37 - P`` and ``45 - P``. Two buffers are
enough. Sending the source first is what gives this margin, since it keeps a new patch out of
a bank for 16 cycles more.

Source slots. The source of macroblock n is read in every round cycle, until ``P + I - 1``.
The beats after the next accepted ``smp_last`` (at ``I`` or later) start at ``I + 1``, so two
slots would let the next-but-one macroblock overwrite n's source while n still reads it. Three
slots are enough. We use four, because a 2-bit slot and a 4-bit row fill the 64 words exactly.

Contexts. Each accepted macroblock copies its vectors, predictors, bank and sequence number
from the staging register into one of two contexts. The next accepted macroblock uses the other
context, and the one after it reuses n's at cycle ``2 * I = 640`` or later, long after n's
frame at ``LAT``. ``fme_out`` keeps its own copy of what it reports, so the engine is free as
soon as the decision is made.


Window geometry
---------------

The window rule is in the interface specification. Its sizes follow from the filters. An 8x8
block at offsets from -3/4 to +3/4 of a sample has an integer part of -1 or 0, and the 4-tap
filters reach one sample before and two after it. The rows needed are therefore -2 to +9
around the block's top row, 12 rows, and the same for columns. Window sample (2, 2) sits over
the block's top-left sample at the window's own integer vector.

The 32x32 patch starts 8 samples above and to the left of the macroblock's area at its integer
vector. The B window of block b starts at ``(6 + 8*by, 6 + 8*bx)``, and an A window may move
from start 0 to start 20, which is block vectors from 6 samples before to 14 samples after the
macroblock vector for block 0 (and the mirror for block 3). A block vector beyond that is
clamped to the nearest window inside the patch, and the result's CLAMP bit is set.


Latency budget
--------------

Every stage sits at a fixed offset from the macroblock's ``smp_last``, so the latency is the
same for every macroblock and mode. The first round starts ``P`` = 13 cycles after ``smp_last``.
That covers the input register, the context capture and the first window load, whose first
read is 9 cycles before the first round. After the 16 steps, 24 cycles take the last
candidates through the lanes, the SATD units, the rate, the compares, the 1MV or 4MV choice
and the east output register, so ``LAT = P + I + 24``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - LANES
     - I
     - LAT
     - limit ``I + 80``
   * - 4
     - 320
     - 357
     - 400
   * - 3
     - 384
     - 421
     - 464
   * - 2 (built)
     - 576
     - 613
     - 656

The margin of 43 cycles is the same for every LANES, because only the 16 steps grow with
``I``. The testbench measures LAT in every run (613 with two lanes, 357 with four).

Frames leave at ``t(n) + LAT`` and start at least 80 cycles apart, so ``fme_out`` holds at most
``floor((LAT - 1) / 80) + 1`` frames between their ``smp_last`` and their first beat. That is
five with four lanes (LAT at most 400), six with three lanes and eight with two at the planned
latency, so the queue is sized from LAT and not fixed at five.


Errors
------

The error rules are in the interface specification. Here we only note how they fit the design.
Framing and overrun are known at ``smp_last`` only, so the beats of an error macroblock have
already been written, but always into the buffer and slot that no accepted macroblock in flight
uses. The pointers do not advance, so the next macroblock overwrites them. An error frame needs
no engine work. ``fme_out`` queues it like any other frame with its status and sends fixed
zero and all-ones fields at ``t(n) + LAT``. A lost ``smp_last`` takes a sequence number and
sets a pending LOST bit for the next queued frame.


Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - clock
     - period
     - drives
   * - ``clk``
     - 1.0 ns
     - everything except the register port's front end
   * - ``cfg_clk``
     - 4.0 ns
     - the port side of ``fme_cfg`` only, asynchronous to ``clk``
   * - both, mode ``shift``
     - 10 ns
     - scan shift and capture, with ``scan_en`` free

A register access crosses by a four-phase level handshake. The request level goes from
``cfg_clk`` to ``clk`` through an ``fme_sync`` two-flop synchronizer, and the acknowledge level
comes back the same way. The address, write data and read-back registers are held stable by the
handshake and cross as qualified data. Their paths are bounded with ``set_max_delay`` of 1.0 ns
with ``-ignore_clock_latency`` and have ``set_false_path -hold``. One ``clk`` period is enough,
because the data are captured only after the request has passed two more flops.

Each reset pin goes through its own ``fme_reset_sync`` and is used synchronously. The
synchronizer delays both edges, so each reset acts at the third edge of its clock at which the
pin is low and ends at the third at which it is high. There are no asynchronous resets,
because no ASAP7 scan flop has one. Datapath flops have no reset. Valids and control state do.

The minimum reset lengths in the interface specification are derived as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - reset
     - what it must cover
     - cycles
   * - ``rst_n``
     - the synchronizer asserts the internal reset (up to 3 ``clk`` cycles). One cycle of it
       clears every valid and state register, since every clock gate is open under reset. The
       acknowledge level, forced low, then reaches the port side through two ``cfg_clk`` flops
       and the port register (3 ``cfg_clk`` cycles, 12 ``clk`` cycles) before the ``clk`` side
       can answer again
     - 3 + 1 + 12 = 16 ``clk``
   * - ``cfg_rst_n``
     - the synchronizer asserts (up to 3 ``cfg_clk`` cycles), then one cycle clears the request
       level and ``cfg_ack``. The ``clk`` side sees the request low within three ``clk``
       cycles and drops its acknowledge well before the port side leaves reset
     - 3 + 1, so 4 ``cfg_clk``
   * - power-up order
     - the ``clk`` side takes the request level and the held request from the port side, and
       both are random at power-up until the port side's reset has acted. If ``rst_n`` ended
       first, the ``clk`` side could carry out a random write, so ``rst_n`` rises only after
       the port side's reset has acted
     - 3 ``cfg_clk`` rising edges with ``cfg_rst_n`` low before ``rst_n`` rises

Clock gating uses the ICG cell behind ``fme_clock_gate``, with SE from ``scan_en``. The schedule
enables the lanes and SATD units only in steps that are evaluated, so they rest during the A
steps in 1MV modes and during the quarter steps in half-sample modes. The window file rows are
enabled on write and the settings registers on write. Each SRAM clock pin has a gate of its
own, opened by that bank's write or read enable, because the macro takes power on every edge of
both clock pins whether or not it is accessed. A synchronous reset reaches a flop only on a clock
edge, so every gate's enable is also true while its domain's reset is asserted. The SRAM gates
are the one exception: the macro has no reset, so they stay shut in reset like any bank that is
not accessed.

Every flop is a scan flop (``SDFH``, inverted output only, so chains invert). There are 16
chains on ``clk`` and one on ``cfg_clk``, stitched by location after placement. The flow's SDC
leaves ``scan_en`` free, so that shift paths through clock gates are timed and repaired for
hold.

The ``func`` mode holds ``scan_en`` at 0. The ``shift`` mode runs both clocks at 10 ns and
leaves ``scan_en`` free. It is timed like every other port on a clock in that mode, with an
input delay of 0 to 3.0 ns (30% of the period) from the ``clk`` reference register. Sign-off
then checks setup and hold at SS and FF at every SI pin, at the SE pin of every flop and at the
SE pin of every clock gate, and so times the change of ``scan_en`` between shift and capture as
well as the shift itself. The SE pins of chain 16 and of the other registers on ``cfg_clk`` are
timed from ``clk`` to ``cfg_clk`` on the common edge of the two shift clocks, so the chip must
pulse both clocks together while it shifts and captures.

We keep no shift-timing script of our own. Sign-off's ``slack`` check in the ``shift`` mode
times every SI, SE and clock-gate SE pin at SS and FF, and its ``constrained`` check fails on
any register without a clock, which covers all that such a script would check. A scan shift
simulation of the final netlist shifts a pattern through every chain as well.

Clock trees
~~~~~~~~~~~

Both clock pins sit near the middle of the south edge, ``clk`` beside ``rst_n`` and ``cfg_clk``
at the west end of the register-port group, so that the tree's root is as close as the pin
rules allow to the middle of the block.

The RTL has one clock gate for each register group that loads together (``fme_clock_gate``
around an ICG cell). Some of those groups are large and spread out: each lane's gate drives
1,450 flops over most of the block, the decision unit's accumulator gate 324 and each window-file
row 96. A gate that drives its group from one place needs a deep subtree of its own, and the
tree builder then pads every other path to match, so we split the gates after placement. At the
scan stage every gate with more than 16 sinks, or with sinks more than 30 µm apart, becomes a set
of clones with the same ``ENA``, ``SE`` and ``CLK`` inputs, one for each cluster of at most 16
sinks within 30 µm, found by halving the sink set at its median along the longer side. Each
clone is placed at the centre of its cluster and is an ICGx5 in LVT, strong enough to drive its
cluster with no buffer. The flops keep their gate's enable, so the function and the register
names are unchanged; sign-off's equivalence checks prove gates as enables and accept cloned
ones. On the current placement this gives 758 clones.

The tree builder then builds one tree for each clock on the root net only, with a BUFx16f root
and BUFx4, BUFx8 and BUFx12 buffers in LVT, the flops' own Vt. Every clone, and every SRAM gate,
is a sink of that tree, like a leaf buffer. The builder puts gates in clusters
of 4 within 20 µm, and the ungated registers in clusters of 20 within 30 µm, which keeps every
clock pin under 60 ps of slew at SS. It builds the gate tree and the register tree of ``clk``
separately and joins them at the root, and their leaves then spread over about 100 ps. A short
balancing pass follows: a leaf that is more than 20 ps early at SS (and early at FF) gets a
BUFx4 in front of it, a leaf buffer more than 20 ps late is made one size stronger, and so is
any clock buffer that drives a pin over 55 ps of slew. It repeats until nothing changes, at most
six rounds. Moving late leaves up the tree, or strengthening the buffers above them, was tried
and did not converge, because it moved their neighbours as well.

Port registers and SRAM gates need no subtree of their own, and ``cfg_clk`` has its one tree
with no balancing pass. After balancing, the port registers of ``clk`` lay within ±20 ps of the
mean at SS and FF, and the SRAM clock pins about 10 ps before it, in the trial runs of this plan
on the r11 placement. Since release 1.3 each SRAM clock pin follows its gate by one gate delay,
and lies after the mean (Release 1.3). Sign-off holds every port register within 50 ps of the mean at every
corner. No clock gate drives another, so the tree on the two root nets reaches every gate.
Clock wires are estimated on M5 (19 Ω/µm rather than the platform's 51 Ω/µm) and are routed on
M4 to M7, so that the routed tree matches its estimate.

The scan chains follow the clock structure. Each chain takes the flops of one gate clone, or of
one cluster of ungated flops, in a row, and orders the clusters by location within the chain's
strip. Neighbours in a chain then mostly share a leaf. Where a chain passes from one cluster to
the next, the two leaves can be up to 80 ps apart at FF, and hold repair pays for that hop, as
for any other hold path, since the flow leaves ``scan_en`` free.

After the tree the SDC is read again with the tree's latencies, setup is repaired at SS with a
20 ps margin and hold at FF with a 10 ps margin, and the block is legalized.

.. list-table:: Clock tree targets, at the registers on the routed block
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``clk``
     - ``cfg_clk``
   * - insertion delay at SS, at most
     - 350 ps
     - 350 ps
   * - skew at SS and at FF, at most
     - 100 ps
     - 100 ps

The skew target is a tenth of the ``clk`` period. Skew beyond the 8 ps hold uncertainty has to
be paid for with hold buffers, and the SI paths of the chains are the shortest paths in the
block. Insertion delay does not eat the port budgets, because those count from the mean clock
arrival, but it sets how far the latest registers are from that mean (the west input
registers are the farthest from the root).

With gates split and the tree built on the root nets, the tree stage of run r14 gives 304.5 ps
of insertion and 91.7 ps of skew at SS, and 205.6 and 80.2 ps at FF, on placement estimates,
with 409 tree cells and 1,704 hold buffers. On the routed block of r16 the project's clock tree
check reads 283.5 ps of insertion and 93.3 ps of skew at SS, and 180.6 and 66.6 ps at FF.
The tree of run r11, built with one gate per
register group, had 507 ps and 243 ps at SS on the routed block and took 3,559 hold buffers at
the tree stage.


Floorplan
---------

Size
~~~~

Before synthesis we estimated 7,400 to 8,600 µm² of standard cells and 1,405 µm² of SRAM
(six macros of 8.36 x 28 µm), which at 54% would need a core of about 161 x 101 to
172 x 108 µm. The first synthesis found the lanes twice as large as that estimate: a lane with
its SATD unit is about 20,000 cells, because each cycle computes eleven vertical and eight
horizontal four-tap sums of 16 to 24 bits. ``LANES`` is therefore 2, the value nearest the
planned size of about 50,000 placed cells, and the outline was sized from that netlist.

.. list-table:: From the first synthesis
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - LANES = 4
     - LANES = 3
     - LANES = 2 (built)
   * - cells synthesized
     - 114,774
     - 91,620
     - 67,195
   * - standard-cell area without SRAM (µm²)
     - 15,195
     - 12,187
     - 9,108
   * - cells placed
     - 117,894
     -
     - 71,113
   * - interval (cycles)
     - 320
     - 384
     - 576

The four- and three-lane counts come from the RTL before its last timing changes (run r01 in
``runs/``); the two-lane figures are those of the built netlist (run r03).

The two-lane netlist with its scan flops (9,918 µm²) and the SRAMs (1,405 µm²) need a core of
20,969 µm² at 54%: 183.2 x 114.5 µm, in a die of 191.8 x 123.1 µm with a 4.32 µm margin.
The two SRAM columns are about 92 µm tall with their halos, so they fit the height. This
outline is fixed at RTL freeze (see below).

Placement
~~~~~~~~~

The floorplan follows the data flow from west to east::

       north
     +---+------+-----+------+-------+-------------------------------+---------+
     |   | ref0 |     | ref2 |       | lane 0: filter ......... SATD |         |
     | W |      |  c  |      |       | lane 1: filter ......... SATD | decide  |
     | e | ref1 |  h  | ref3 | win   |-------------------------------|         |
     | s |      |  a  |      | file  | lane 2: filter ......... SATD |  out    |
     | t | src0 |  n  | src1 |       | lane 3: filter ......... SATD |         |
     |   |  >   |     |  <   |       |                               |   cfg   |
     +---+------+-----+------+-------+-------------------------------+---------+
       south: clk and rst_n near the middle, cfg_*, scan_*

The marks ``>`` and ``<`` show the side on which each SRAM column has its pins.

* The west band (x 0 to 12 µm) holds the port registers and write staging.
* Two SRAM columns of three macros sit flush with the core's top and bottom edges with a 2 µm
  halo and room for hold buffers at their pins. Reference banks 0 and 1 and source bank 0 are
  mirrored so that their pins face east, reference banks 2 and 3 and source bank 1 face west,
  and the 16 µm channel between them holds the SRAM interface logic and the 32-to-12 aligner.
* The window file sits east of the SRAM columns, centred vertically. Its five read buses run north
  and south to the lanes.
* Four lane strips run east from the file, lanes 0 and 1 above its centre line and 2 and
  3 below, each with its filter at the west end and its SATD at the east end.
* The east band holds ``fme_decide`` and ``fme_out``, with the results on the east edge, and
  ``fme_cfg`` sits in the south-east near the register-port pins.

The window file and its buses are the hot spot. The review estimated about 34% of the vertical
tracks over the file taken before the lane wiring, with no overflow shown, so the file gets a
placement density limit around it if the first placement shows congestion.

Spare cells and decap
~~~~~~~~~~~~~~~~~~~~~

A logic fix found after the base layers are made can only be done in metal, so the block
carries spare gates. Right after global placement, ``flow/spares.tcl`` drops a group of spares
at the centre of each tile of a 15 x 8 grid over the core, which puts the groups about 12 µm
apart east-west and 14 µm north-south. A group whose two rows would touch an SRAM halo or pin
band is left out, which removes 18 of the 120 points and leaves 102 groups. The legalizer then
moves each cell by 0.3 µm on average. Each group holds these cells, all in LVT:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - cell
     - count
     - use
   * - ``INVx2``, ``BUFx2``
     - 2 each
     - inversion, buffering, and the select inversion of a mux
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any small function
   * - ``AOI21x1``, ``OAI21x1``, ``XOR2x1``
     - 1 each
     - and-or terms, comparisons
   * - ``AO22x1``
     - 1
     - a 2:1 mux with a spare inverter, because the kit has no MUX2
   * - ``SDFHx1``
     - 1
     - a register
   * - ``TIELOx1``
     - 1
     - the group's tie-off

That is 14 cells a group and 1,428 in all, about 1.9% of the placed cells. Every input is tied
low through the group's own tie cell and every output is left open. The gates and tie cells are
``dont_touch``, so repair never resizes or removes them. The spare flops are not, because the
tree builder stops on a ``dont_touch`` flop. They are clocked by ``clk`` from the register tree,
so that a fix that needs a register finds its clock already there, and they are kept off the
scan chains, so that taking one into use breaks no chain. A spare flop that a change takes
into use joins the nearest chain by metal, as release 1.2's flag did. The floorplan check counts
the free ones apart. Its scan line gives the number of scan flops, how many of them are free or
used spares, and fails a spare flop that is only partly tied, and its chain line requires every
scan flop but the free spares to be on a chain. Its spare line fails on a spare gate
without ``dont_touch`` and on any spare in a halo or pin band.

A metal-only change cuts the inputs that it needs from the group's tie net and routes the new
connections on M2 to M7, the block's signal layers. ``fme_spares.csv`` lists every spare with
its master and place (see the integration notes).

Decap goes in at the end of the global route stage, after the last placement change before
routing, so that the router sees it. ``flow/decap.tcl`` cuts the core into bins of 10.8 µm and
leaves out every bin whose cells fill more than 70% of its rows, and the SRAM pin bands, which
are kept for the hold buffers at the banks' inputs. In the other bins it puts ``DECAPx10``,
``DECAPx6`` and ``DECAPx4`` cells into each row gap, abutting the cell on the gap's left and in
that cell's Vt so that the implants run on. The right-hand 40% of each gap, and at least 8 sites,
stays free for the buffers of the post-route repair, which are placed next to the cells that
they drive. Plain filler closes the rest of every row after routing, as before.
In run r22 that gave 7,270 decap cells with 1,521.3 µm², about 7% of the core, and 30 bins were
too full for any. Decap cells have no signal pins, so global routing and its overflow do not see
them, and the router sees them only as cell shapes on M1.


Timing and implementation
-------------------------

The window file read is one cycle, from the file's row-address register through the row select
to each lane's input register, and meets setup at SS with no multicycle exception. The review
estimated about 300 ps of slack at LVT and 120 ps at RVT for this path, and about 300 ps from
SRAM to file. The SRAM has a typical view only, so every SRAM path figure is an estimate.

Units are pipelined for about 12 to 15 gate levels a stage, and no stage holds more than one
adder wider than 12 bits unless it is a single carry chain of at most 16 bits.

* Vt: LVT first for flops and the clock tree, RVT where slack allows, SLVT only in repair and
  at most 25% of cells.
* Routing: signals and clocks on M2 to M7. Power on M1, M2, M5 and M6, with a mesh on M8 and
  M9 whose straps are the block's supply pins.
* Corners: SS (0.63 V, 100 C) for setup, FF for hold, TT for power.
* Static IR drop within 2% per rail, taking 2 mW for each SRAM macro.


RTL freeze
----------

The RTL is frozen at commit ``ab28708``. From here on an RTL change needs a reason from a
report, a review or a failing test, and is given with it in the commit and in ``runs/``. The
last changes before the freeze came from the first sign-off run: the context registers of
``fme_in`` are held by their clock gate alone (the capture decode as a hold mux on 480 flops
missed setup by 11.3 ps at SS), and the register arrays of the lanes and SATD units are
packed, so that synthesis and the RTL comparison name their flops alike.

One change has been made since, at commit ``0c85180``, with sign-off run r12's worst setup path
as its reason: the predictor select of the rate table jobs in ``fme_decide`` is decoded into a
one-hot register when a job starts, instead of being decoded from ``job_block`` on every cycle
(-21.9 ps at SS). ``tests/formal`` proves the module equal to its frozen version cycle for cycle.
No port or unit boundary changed.

The outline is fixed with it, at 54% starting utilization:

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - figure
     - value
   * - die width
     - 191.808 µm
   * - die height
     - 123.120 µm
   * - die area (``die_area_um2``)
     - 23,615.4 µm²
   * - core
     - 183.168 x 114.480 µm (20,969.1 µm²), 4.32 µm margin
   * - utilization at the floorplan
     - 53.5% with the frozen netlist (54% for the netlist that sized it)


Release 1.0
-----------

Version 1.0 of ``fme`` is the RTL, constraints and flow of commit ``b9f86b7``. It was built
with one ``make signoff`` from a clean checkout of that commit (run r20) and signed off with
``SIGNOFF PASS fme: 28 passed``, with every project check passing, the read-back of the
hand-off views included. A later change to any file that the build reads makes a new version.

Release 1.1
-----------

Version 1.1 (commit ``d08ddd5``, run r24) keeps the RTL, the outline, the pins and the limits
of 1.0 and respins the layout. It adds the spare cells and decap described above, an early and
a late timing view at each corner, the repair's hold margin at the ports, and the timing of
``scan_en`` in the ``shift`` mode. It was built and signed off in the same way as 1.0, and 1.0
stays buildable from its own commit.


Release 1.2
-----------

Version 1.2 adds STATUS bit 4 (CLAMPED) and ID bits 15:8 (REVISION = 1) to the 1.1 layout as a
metal-only change, made with its spare cells and new wiring. Base layers, cell places, pins and
outline stay as 1.1 has them.

**Base and change.** ``rtl/``, ``tb/`` and every stage script stay as they were at release 1.1,
so ``make final`` still builds the 1.1 layout into ``build/fme``. ``make check_base`` holds that
build to run r24: every stage key, the routed DEF and the LEF must match the hashes in
``eco/base_r24.sha256``. The RTL and bench change is the patch ``eco/release_1v2.patch``, which
``eco/apply.sh`` applies to a copy in ``build/eco/src`` (``make eco_sources``). The copy is the
new design: the release synthesis script synthesizes it, the bench and sign-off's ``rtl`` check
read it, and CI runs its bench, coverage, unit benches, reset run and mutants.

**The logic that changed.** Synthesizing the copy with ``flow/synth.tcl`` and comparing the
netlist with the base (``tests/patch/netlist_diff.py``) gives one new register,
``u_cfg/clamped_flag_reg``, one new port of ``u_cfg`` (``frame_clamped``) and one new gate at
the top (``res_first & res_data[51]``). 65 of the 74 modules are identical. The other seven
differ in gate names and structure although their RTL did not change, since each synthesis
names and maps afresh, so the patch is made from the RTL change and not from a netlist diff. In
the layout the change is:

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - function
     - logic, on the base's nets
     - spares
   * - set term, beside the result registers
     - ``res_first & res_data[51]`` from the flops' inverted outputs
     - NOR2 ``spare_1_14_7``
   * - the flag
     - a scan flop on ``clk``, stored as the flag
     - SDFHx1 ``spare_0_11_12``
   * - W1C of bit 4
     - ``keep = ~(execute_valid & execute_write & select_status & access_write_data[4])``
     - NOR2 ``spare_0_11_6``, ``spare_0_11_7``, NAND2 ``spare_0_11_5``
   * - next state
     - ``~rst & ((flag & keep) | set)``
     - INV ``spare_0_11_0``, AOI21 ``spare_0_11_8``, NOR2 ``spare_0_12_6``
   * - STATUS read
     - ``read_data[4]`` takes ``read_value[4] | (select_status & flag)``
     - INV ``spare_0_11_1``, OAI21 ``spare_0_11_9``, BUF ``spare_0_12_2``
   * - ID read
     - ``read_data[8]`` takes ``read_value[8] | select_id``
     - INV ``spare_0_12_1``, NAND2 ``spare_0_12_4``
   * - scan
     - the flag joins chain 10 between ``u_cfg/table1[46]_reg`` and ``u_cfg/table1[41]_reg``
     - BUF ``spare_0_12_3`` ahead of its SI, BUF ``spare_0_11_2``, ``spare_0_11_3`` after its QN

``blocks/fme/patch.tcl`` names each spare and each connection that it makes or cuts, and takes
the base's signals from the pins that drive or use them, never from wires.
``flow/patch.tcl`` cuts each used input from its group's tie net, checks that no cell was
added, moved or changed, and reports each spare's distance to the pins that it joins against
the nearest free spare of its kind (``reports/patch_spares.txt``). Every spare used is the
nearest of its kind. The chain link is the one that the flop lies on, so the chain gains no
wire. The three scan buffers and the read buffer hold paths into flops whose clocks come through
a gate up to 26 ps after the flag's at FF, which had -6.0, +5.2 and +1.0 ps of hold at FF
without them.

**Routing.** The router rips up neighbours wherever a new wire meets them, clock trunks
included, and the first trial moved 18 nets that the patch never touched. So
``flow/patch_route.tcl`` routes the 31 changed nets in a session read from the patched DEF, with
every other routed net held as special wires, and the patch stage encodes the new wiring into
its own database. The router does not check corner spacing against held wires, which left 8
conflicts in trial r25, so a detailed routing pass over the whole block follows and clears
them. That pass moved 25 other nets in r26 and in the release run r28 (21 in their geometry, seven clock trunk nets among
those), which ``signoff/pending`` lists (``runs/r25_patch_trials.rst`` gives the attempts). The
changed wiring lies on M1 to M6 and V1 to V5 (11 masks). M7, M8, M9 and the supply grid are
unchanged, and 254.3 µm of wire was added.


Release 1.3
-----------

Version 1.3 recovers power. In 1.2 both clock pins of every bank were tied to ``clk``, and the
macro's Liberty charges 1.345 pJ on each edge of each pin, so the six banks took 32.3 mW of the
block's 72.4 mW at their clock pins alone (run r29). Each pin is now pulsed only in the cycles of
its own access. The block is re-implemented from the changed RTL on the 1.2 outline, macro
places, pin plan, supply grid, spare cell plan and decap, so the chip takes it as a drop-in: the
same abstract and function, with new timing and power views.

**SRAM gates.** ``fme_sram`` feeds ``wclk`` from a ``fme_clock_gate`` enabled by ``wen`` and
``rclk`` from one enabled by ``ren``, with SE from ``scan_en`` like every other gate. The macro's
``wen_in`` and ``ren_in`` stay driven by the same nets. The enables leave registers
(``ref_wen``, ``src_wen``, the read valids of the fetch) or a few cells after them, so the gate's
enable has the same cycle as the macro pin it shadows. On r28 the enables met the macro's 50 ps
setup with 413 ps to spare at SS, and the ICGx5's setup of 53 to 80 ps leaves more than 300 ps,
so no enable moves a cycle earlier and there is no timing exception. The gates stay shut in reset
(R27). In shift both gates pass every edge, as the ungated pins did, and at the first capture
edge after ``scan_en`` falls the pins follow the enables again.

A read of the address written in the same cycle returns the old word, as before. With two gates
the two edges can skew apart, but the macro has no check between ``wclk`` and ``rclk``, and the
schedule never reads and writes one address in one cycle (Buffer and slot margins).

**Placement and tree.** At the scan stage each SRAM gate is placed just outside its macro's halo,
level with the pin it drives, the read gate one row below the write gate. The tree builder treats
the gate as a sink where the pin was, and the pin follows one ICGx5 delay later (27 to 29 ps at
FF, 49 to 53 ps at SS). That delay helps setup into the macro and costs hold at its inputs, where
the macro asks for 50 ps, so the hold repair after the tree buffers more SRAM input pins than in
1.2 (R30). The read data paths lose the same delay from about 380 ps of slack at SS. In run r30
the SRAM pins lay 17.9 to 25.1 ps after the registers' mean at SS and 5.3 to 12.4 ps after it at
FF, the tree stage placed 1,435 hold buffers (1.2: 1,451), and the SRAM inputs kept +10.8 ps of
hold at FF after the repair. The latest SRAM enable, the source banks' read, met the gate's setup
with 364.6 ps at SS, and the read data 352.9 ps.

**Decision unit.** The power report of 1.2 also found 1,152 ungated flops in ``fme_decide``,
costing 2.2 mW with their share of the tree, most of them changing in under 5% of the cycles. Four
groups now sit behind gates: the A-step winner and cost registers (enabled by ``a_now``), the
B-step ones (``b2_valid``), the gather stage of the result (``final_go``) and its compose stage
(``gather_valid``). The first two kept their load condition. The last two loaded every cycle
before, and now load only for a finished macroblock. ``fme_out`` reads the result only with
``result_valid``, so the ports do not change. ``make check-formal`` proves the unit equivalent to
its frozen RTL, with the result data compared while ``result_valid`` is set.

**Drop-in.** The chip clocks the registers beside each instance at the block's mean insertion,
and its grid budget rests on the block's IR drop. So the mean insertion of ``clk`` and
``cfg_clk`` at SS and FF must stay within 5 ps of 1.2's (200.4 and 126.7 ps for ``clk``, 77.4 and
51.0 ps for ``cfg_clk``, from the 1.2 clock views), and the IR drop on each rail must be no higher
than 1.2's (VDD 1.44%, VSS 1.30%). The release run r31 gave 200.7, 126.7, 77.8 and 51.4 ps, and 0.69%
and 0.61%. ``tests/abstract/check.py`` holds the LEF to 1.2's die, pin
table and pin plan as committed at ``b0b5959``. The target for power on the workload at TT is at
most 50.0 mW, a goal in ``signoff/fme.toml``; r31 took 45.9 mW, of which the SRAM clock pins
6.9 mW.

Verification
------------

The reference model (``model/fme_model.py``) is written from the interface specification and
checked by its own self-test. ``model/gen_cases.py`` builds the case sets in ``tests/cases/``
from it, and asserts that each directed set shows what it is for. The testbench
(``tb/fme_tb.sv``) drives the ports only and checks every frame against those sets, with the
status fields worked out from what it drove. Its eight runs are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - contents
   * - ``workload``
     - mode 3 at the minimum interval, throughput and latency figures, activity for power
   * - ``switch``
     - eight pictures back to back, every mode with RND 0 and 1, settings written to the idle
       bank during the picture before
   * - ``regs``
     - every register, both banks, W1C, the shortest request gap, a held request, SWITCH_SEQ
       on time, late and repeated
   * - ``resets`` (seeds 1 and 2)
     - ``rst_n`` in mid-traffic from a seeded point, reset during each beat of a frame, the
       first macroblock after reset in full
   * - ``crossing``
     - ``rst_n``, ``cfg_rst_n`` and both, at every cycle offset of a register transfer, and an
       access in the first cycle after each reset
   * - ``errors``
     - overrun then accepted macroblock with early vector beats, ``smp_last`` 1, 2, 3 and 79
       cycles after a good one, framing errors on both beat counts
   * - ``directed``
     - rate cases, clamped windows, saturation, window bounds, vector wrap, every rate class
       pair and every 4MV winner offset in both banks

The bench of release 1.2, in the patch, models CLAMPED and REVISION and adds a ninth run,
``clamped``: the flag set by clamped frames in mode 3 and never by unclamped frames, modes 0 to
2 (case sets ``clampm0`` to ``clampm2``) or error frames of clamped macroblocks, W1C with every
mix of bits, a W1C write swept across beat 0, an erroneous ``smp_last`` swept around a clamped
beat 0, a bank switch between mode 3 and mode 1, ``rst_n``, and ID with writes to it. The unit
bench of ``fme_cfg`` tests the same cycle by cycle.

Release 1.3 adds a unit bench of ``fme_sram`` (``tests/unit/fme_sram_tb.sv``). Over 20,000
random cycles against an ungated macro it counts the edges at each clock pin: one in each cycle
of that pin's access and none otherwise while ``scan_en`` is low, one in every cycle while it is
high, and the same from the first capture edge after ``scan_en`` falls. It compares every word
read with the ungated macro's, a read of the address written in the same cycle among them,
across the bench's own resets with the enables low or random. A checker bound into the block
for the top-level runs (``tests/activity/fme_activity.sv``) holds each SRAM clock pin, each
lane's delay clock and the four new gates of ``fme_decide`` to the same rule on the real traffic:
an edge exactly in the cycles whose enable or ``scan_en`` is high.

``tests/mutants/run.sh`` makes the project's own mutants, each in a scratch copy of the RTL: the
ten of release 1.2 on the CLAMPED and REVISION lines, which the sign-off draw does not reach, and
twelve on the gating (each SRAM gate's enable tied high, the two gates swapped, each gate dropped
from its pin, the gate's SE dropped, the delay line's gate enable and each new ``fme_decide``
gate's enable tied high, and the delay line's ``|delay_valid`` term stuck at 1, as sign-off's
surviving mutant has it). A mutant that ties an enable high changes only power, so only the unit
bench or the activity checker can kill it. Every one is killed (471 s beside a sign-off run).

The mutant draw of sign-off catches 28 of 30 over all modules and 18 of 20 in control logic
(commit ``86c157a``, the frozen RTL). Four mutants survive, and none of them changes a port
while ``scan_en`` is low:

* the clock-gate enable of a lane's delay line stuck at 1, which clocks stages whose valid
  bits already qualify them, so it only costs power (killed since release 1.3 by the activity
  checker, among the project's own mutants);
* an inverted bit of the 4MV rate table of blocks 1 and 3, which the mutation tool builds into
  the flop's hold path, so the bit toggles on each later clock of the table and is right again
  when the table is read after its fill;
* the reset value of the registered "macroblock accepted" event, which starts the engine on a
  phantom macroblock after reset; the buffer and context pointers then advance together, and
  its results are never reported;
* the reset value of ``source_valid`` in ``fme_fetch``, which only gates the clock of the
  source row register, so the register loads once more in the first cycle after reset and is
  loaded again by the first real source read before anything uses it.

The other three are listed rather than tested, because the specification gives them no effect
that a test at the ports could see.
