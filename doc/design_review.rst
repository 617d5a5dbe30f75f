Design review of fme
====================

The plan of ``fme`` was reviewed before any design work by reviewers who had only the
requirements and the plan. Each worked concrete cases through the plan to break it, and
reported only faults that they could show with a failing case. R1 to R9 come from that
review, and R10 to R14 from a second review of the fixed plan. R15 to R20 come from a review of
the changed clock architecture (clock gates split among their sinks, one builder tree per root
net, leaf balancing and chains ordered by gate), by a reviewer new to the design. R21 to R24
come from a review of the release 1.2 change (STATUS bit 4, CLAMPED, and ID bits 15:8,
REVISION) and its specification before the RTL was changed, by a reviewer who had no part in
the change. R25 to R29 come from a review of the release 1.3 plan (each SRAM clock pin gated by
its own access, and the block re-implemented on the 1.2 outline) before it was fixed, and R30 to
R32 from a review of the SRAM gating change before the RTL was changed, each by one reviewer who
had no part in it. The plan and the interface specification carry every fix below.

Covering runs are named as the testbench runs them (``workload``, ``switch``, ``regs``,
``resets``, ``crossing``, ``errors``, ``directed``) or as the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1
     - The 1MV cost summed four block costs that each held the rate, so the rate counted four
       times. Uniform motion v = (x 20, y 0), p = 0, ``TBL[5] = 9``, ``TBL[0] = 1``,
       ``LAMBDA = 4``: 1MV and 4MV tie at the SATD sum plus 160, one block 1 better in SATD
       flips the choice to 4MV, and the 1MV search acts as if LAMBDA were four times larger.
     - high
     - B steps give SATD only, and ``fme_decide`` adds ``R(v, p_mb)`` once for each 1MV
       candidate and saturates. 1MV wins a tie with 4MV.
     - ``directed``: uniform motion expecting ``cost_1mv`` = SATD sum + 40 and a 1MV
       decision, and two 1MV candidates that differ by 2 bits and 100 SATD
   * - R2
     - Settings were taken at every ``smp_last`` from registers written across the clock
       crossing. A picture change (mode 3 to mode 1, new LAMBDA, 16 table writes) takes about
       430 ns of handshakes, longer than one 320-cycle interval, so the first macroblocks of a
       picture got the old mode or a half-loaded table.
     - high
     - Two settings banks, the table packed four entries a word, and SWITCH_SEQ naming the
       first macroblock of the next picture. Banks swap at that ``smp_last``, each macroblock
       carries its bank, and IDLE_BUSY shows when the idle bank is free.
     - ``switch``: back-to-back pictures at the minimum interval, mode and RND
       changing, settings written during the earlier picture, all four modes with RND 0 and 1
   * - R3
     - Vectors and settings rotated at every macroblock. With n accepted, n + 1 overrun and
       n + 2 accepted, n + 2's vector beats may arrive from 321 cycles after n's ``smp_last``
       while n needs its vectors until its frame at about 350, so n + 2 overwrote n's context
       during n's last rounds.
     - medium
     - A vector staging register, two contexts copied at an accepted ``smp_last``, a separate
       copy in ``fme_out``, and every per-macroblock pointer advancing only at an accepted
       ``smp_last``.
     - ``errors``: overrun then accepted macroblock at the minimum interval, vector beats sent
       in the first allowed cycle
   * - R4
     - Framing errors made frames at the fixed latency however short the macroblock.
       ``smp_last`` at T and T + 1 gave overlapping frames, and the pending frames had no bound.
     - medium
     - An ``smp_last`` fewer than 80 cycles after the previous one makes no frame. Its error
       goes to STATUS and to the next frame, and the frames pending stay bounded.
     - ``errors``: ``smp_last`` 1, 2, 3 and 79 cycles after a good macroblock, with frame
       spacing and flags checked
   * - R5
     - The platform's model of ``fakeregfile_64x64`` has one address, other port names and
       ORs its writes, so RTL and netlist simulation could not read one buffer while writing
       the other.
     - medium
     - The project's own model with the LEF's pins, plain overwrite and read data registered
       on ``rclk``, used as the macro's model in every simulation.
     - every bench run, on RTL and in sign-off's gate simulation. ``workload`` rewrites each
       patch buffer and source slot several times with new data
   * - R6
     - A register whose clock gate is off during ``rst_n`` never sees the synchronous reset.
       After a reset from a random start CTRL, LAMBDA, STATUS and the table read X, or keep
       their old values after a reset in mid-traffic.
     - high
     - Every clock gate's enable is also true while its domain's synchronized reset is
       asserted. The SRAM banks' gates of release 1.3 are the one exception, since the macro has
       no reset (R27).
     - ``resets``: ``rst_n`` alone from a random start with no writes and in mid-traffic, every
       register read back against its reset value. Four-state simulation (``tests/xprop/run.sh``) with no control output
       unknown after reset
   * - R7
     - With ``scan_en`` held at 1 in the flow, every ICG passes no edge in OpenSTA, so shift
       paths between gated flops stayed untimed and unrepaired for hold while sign-off times
       them at FF.
     - medium
     - The flow's SDC leaves ``scan_en`` free, and so does sign-off's ``shift`` mode.
     - sign-off ``shift`` mode hold at FF. Scan shift simulation through every chain (``tests/scan/shift.sh``)
   * - R8
     - An ``rst_n`` taking effect at beat 2 of a result frame left mode decision with two beats
       of a frame.
     - medium
     - The interface states that a reset cuts a frame and that the receiver discards a frame
       of fewer than four beats.
     - ``resets``: reset at each beat of a frame, the cut frame and the next good frame checked
   * - R9
     - The quarter window seemed to be addressed from the half winner. With the row chase its
       SRAM read is due 8 cycles before its first round, which left A3h to A3q only 8 pipeline
       stages and no slack.
     - high
     - A quarter step reads the same integer-position window as its half step. The winner
       steers only the lanes' phases and taps, first needed at the step's first round, and the
       lane-to-compare pipeline fits in 14 stages of the 16-cycle turn.
     - ``directed``: mode 3 with block 3's half winner at (-1/2, -1/2) and (+1/2, +1/2), and
       windows clamped at start 0 and 20. An assertion that no window read address depends on a
       winner (an immediate assertion in ``fme_sched``). The turn is derived in cycles in the plan
   * - R10
     - Sign-off's ``shift`` mode holds ``scan_en`` at 1, so an ICG passes no edge in OpenSTA
       and the scan-in paths of every flop behind a clock gate go untimed at sign-off. A hold
       miss on such a path would break a chain on silicon without any check failing.
     - medium
     - Sign-off's ``shift`` mode leaves ``scan_en`` free and gives it the shift budget of the
       other inputs, so every SI pin and every SE pin of a flop or a clock gate is timed, and a
       scan flop without a clock fails the ``constrained`` check.
     - sign-off ``slack`` in mode ``shift`` at SS and FF, and ``constrained``
   * - R11
     - What ``cfg_req`` does after ``cfg_ack`` was open. A master that kept ``cfg_req`` high,
       or raised it again at once, could get a second acknowledge for one access, or have a
       new access missed.
     - medium
     - ``cfg_req`` stays low for at least one ``cfg_clk`` cycle after ``cfg_ack``, and the
       block starts another access only after it has sampled it low.
     - ``regs``: the shortest gap, and a held request that gets no second acknowledge
   * - R12
     - A SWITCH_SEQ write that arrived after its macroblock had passed stayed armed until the
       sequence number came round again, so the banks swapped 65,536 macroblocks later in the
       middle of some other picture.
     - high
     - Each write arms one swap. A target already passed, ``(SWITCH_SEQ - MB_COUNT) mod 65536
       >= 32768``, is cancelled and sets LATE. The order of a write and an ``smp_last`` in the
       same cycle is specified.
     - ``regs``: a late write (LATE set, no swap) and a repeated write after its macroblock
       passed. ``switch``
   * - R13
     - A register access in flight when ``rst_n`` falls can be acknowledged during the reset
       with its write lost, and software would take the setting as written.
     - low
     - Specified rather than fixed. Software repeats any access whose request came before
       ``rst_n`` fell and whose acknowledge came after. A reset of ``clk`` returns the settings
       to their reset values anyway, so software reprograms them after it.
     - ``crossing``: ``rst_n`` at each cycle offset of a register transfer
   * - R14
     - After a lost ``smp_last`` the next frame reported the lost macroblock's error flags as
       its own, so mode decision could not tell which macroblock had failed.
     - medium
     - A LOST status bit. FRAMING and OVERRUN, the vectors and the costs belong to the frame's
       own macroblock.
     - ``errors``: short ``smp_last`` cases with LOST and the next frame's own flags checked
   * - R15
     - The 50 ps port-register limit had no row among the plan's clock targets and no mechanism
       behind it. With 100 ps of skew, the mean can lie anywhere in the spread, and a late clone
       or BUFx12 leaf that balancing cannot strengthen stays late.
     - high
     - The limit is sign-off's and is judged there at every corner. The plan now names it beside
       the tree targets. Port registers get no tree of their own, because the balanced tree held
       them within ±20 ps in the trials; the routed figure decides.
     - sign-off ``clocks`` (port skew) on the routed block of r15
   * - R16
     - Gated and ungated flops share only the root, so their whole insertion is uncommon to
       OCV: about 30 ps of setup at SS and 21 ps of hold at FF, on top of the spread between
       the two trees. On the window-file read at RVT this could leave about -2 ps.
     - medium
     - No change to the structure. The file's read path has 371.6 ps of slack at SS after
       placement in r15 (ideal clocks), and sign-off times it with propagated clocks and OCV.
     - ``tests/timing/winfile_read.tcl`` in CI; sign-off ``slack`` on r15
   * - R17
     - Scan inputs hold only inside a cluster. Every boundary between clusters in a chain is a
       hop between two leaves up to 80 ps apart at FF, and chains are stitched before the tree,
       so the order cannot follow leaf arrival.
     - medium
     - The plan no longer claims SI holds without delay cells. The flow SDC leaves ``scan_en``
       free, so the tree stage, routing and the post-route repair repair SI hold at FF with the
       other hold paths. No lockup latch is needed within one clock.
     - sign-off ``slack`` in both modes, setup and hold at SS and FF
   * - R18
     - Slew at the clock pins behind a clone is neither repaired nor measured in shift mode,
       where SE held at 1 passes no edge in OpenSTA.
     - medium
     - Clusters are at most 16 sinks within 30 µm, which kept every pin behind a clone under
       60 ps at SS in the trials, and the balancing pass strengthens any clock buffer that drives
       a pin over 55 ps. Sign-off reads clock slew in both modes.
     - sign-off ``clocks`` (clock slew, func and shift) on r15
   * - R19
     - Clock gating now saves only the last hop: the tree down to every clone toggles every
       cycle, so clock power may rise against r11.
     - medium
     - Measured rather than changed: sign-off's power on the workload run of r15 is compared
       with the 75.0 mW of r12.
     - sign-off ``power`` on r15, against r12
   * - R20
     - The plan said the ``cfg_clk`` registers need no tree of their own while it builds one tree
       for each clock, compared a tree-stage estimate with a routed figure, and did not say
       whether any clock gate drives another.
     - low
     - Reworded. No clock gate drives another: every gate's clock input is ``clk`` or
       ``cfg_clk``, so a tree on the two root nets reaches every gate.
     - the scan stage's log lists every split gate and its clock
   * - R21
     - The draft said that every flag is set by the edge that ends the cycle of its event. FRAMING,
       OVERRUN and LOST are set two cycles after their ``smp_last``, CLAMPED at the end of beat 0.
       With an ``smp_last`` with FRAMING in cycle 1584 and a clamped beat 0 in 1585, a read of
       cycle 1586 returns CLAMPED without FRAMING, and a W1C write of both in that cycle leaves
       FRAMING set, which the draft allowed in no cycle.
     - medium
     - The specification gives each flag's set time in port cycles (``t(n) + 2`` for the three
       macroblock flags, the end of beat 0 for CLAMPED), and a row of the table of meeting
       requests works the example through. The RTL is as reviewed.
     - ``clamped``: an ``smp_last`` with FRAMING, and one with LOST, at -3 to +1 cycles from a
       clamped beat 0, with STATUS reads and W1C writes swept across both set times against the
       bench's per-cycle model. A design with CLAMPED one cycle late, or FRAMING at ``t(n) + 1``,
       fails it (shown once on scratch copies of the RTL)
   * - R22
     - The flag's flop joins a scan chain, so that chain grows by one flop and its output
       polarity flips. The 1.1 chain list, chain table and patterns no longer fit, and a flop on
       ``clk`` placed into chain 16 (``cfg_clk``) would take a hold path across the two trees.
     - medium
     - The flop joins the ``clk`` chain that holds LATE and OVERRUN, between them, on their clock
       leaf. The patch writes the new chain list, the view ``fme_scan_chains.txt`` and the
       integration notes follow it, and the scan simulation takes each chain's polarity from its
       new length.
     - scan shift simulation on the patched netlist (``check_scan``), sign-off hold in ``shift``
   * - R23
     - With the RTL edited in place, the 1.1 testbench fails on the changed design (ID reads
       0x102 and was taken as LANES), and ``make`` no longer rebuilds the 1.1 database that the
       change is made on.
     - medium
     - The RTL and bench change is the patch ``eco/release_1v2.patch``, which make applies to a
       copy. ``rtl/`` and ``tb/`` stay at release 1.1, the base is rebuilt from them, and the bench
       reads ID bits 7:0 as LANES.
     - ``make check_base`` (stage keys, routed DEF and LEF equal to run r24), bench runs on the
       patched copy
   * - R24
     - The specification did not state the ID word of this release.
     - low
     - ID reads 0x00000102.
     - ``clamped`` (ID read and four writes to it), the four-state reset run, unit test
       ``clamped``
   * - R25
     - The chip clocks the integer-search and mode-decision registers at release 1.2's mean
       ``clk`` insertion (126.7 ps at FF). A new tree whose mean lands 10 ps later takes input
       hold at each instance from 7.8 ps to about -2 ps, while the block's own port check, made
       against its own mean, still passes. The chip's grid budget (0.56% on VDD, 0.69% on VSS)
       also rests on 1.2's drop.
     - high
     - The mean insertion of ``clk`` and ``cfg_clk`` at SS and FF stays within 5 ps of 1.2's,
       and the IR drop on each rail is no higher than 1.2's. Where either is missed, the
       integration notes give the chip's change and the release is not a drop-in.
     - the clock views' insertion table and the IR figures of the release run, beside 1.2's
   * - R26
     - An abstract check that reads ``doc/pin_order.rst`` compares 1.3 with itself, since the
       build writes that table from the new database before the check reads it. The locked die
       area alone passes a different width and height.
     - medium
     - ``tests/abstract/check.py`` compares the LEF with release 1.2's pin table, pin plan and
       die as committed at ``b0b5959``: width, height, and each pin's layer, centre and size.
     - ``check_abstract`` in ``make signoff``, with its self-test on a copy with one pin moved
       and one with the die changed
   * - R27
     - The clock gate passes every edge while ``scan_en`` is high, so both SRAM pins pulse in
       every shift cycle, and a bench that expects no pulse without an access fails by design.
       Rule R6 would also pulse them through reset.
     - medium
     - The unit bench expects a pulse in every cycle with ``scan_en`` high and checks the first
       capture edge after it falls. The SRAM gates are the exception to R6.
     - ``tests/unit/fme_sram_tb.sv`` across reset and ``scan_en`` changes
   * - R28
     - Folding the 1.2 patch into the sources while the 1.2 change flow is still the default
       build makes ``make signoff`` build a layout of the 1.2 RTL that nobody signed off.
     - medium
     - The fold lands in the commit that makes the full flow from the sources the default
       build, and the README says that the signed-off release is 1.2, built from its own commit,
       until 1.3 is signed off.
     - the README at commit ``2c95e98``, and ``make signoff`` at the release 1.3 commit
   * - R29
     - "Every mutant killed" cannot hold: 1.2 catches 28 of 30 and 18 of 20 of sign-off's
       mutants, four survivors have no effect at the ports, and the locked bench cannot be
       changed to chase them.
     - medium-low
     - Sign-off's mutant bars pass, and every mutant on the project's own list is killed: the
       ten of release 1.2 and those on the gating.
     - ``make ci`` (``tests/mutants/run.sh``) and the release run's ``mutants`` check
   * - R30
     - With the SRAM gate in the tree where the SRAM clock pin was, the pin is clocked one gate
       delay later, 27 to 29 ps at FF. On r28 the worst hold at the 468 SRAM input pins at FF
       was +9.8 ps, with 177 pins under 30 ps against the macro's 50 ps hold time, so about that
       many go negative before repair. The setup side of those pins gains as much, and the read
       data paths lose about 50 ps at SS of their 380 ps.
     - medium
     - None in the tree: the hold repair after the tree buffers the SRAM inputs, and its count
       is recorded beside 1.2's. The tree builder places the gate where the pin was, and the
       gate adds the ICGx5 delay.
     - the hold buffer count of the clock tree stage, sign-off hold at FF at the SRAM pins
   * - R31
     - The two gates of a bank were placed at their pins' height, which lies one track apart,
       so they overlapped until detailed placement moved one of them.
     - low
     - The second gate of a bank goes one row lower.
     - the scan stage's log and ``check_placement`` at the scan and clock tree stages
   * - R32
     - R6 and the plan's clock section said that every gate is open in reset and every SRAM
       clock pin is a sink of the tree, against the changed RTL.
     - low
     - R6 and the plan give the SRAM gates as the exception, and the plan's clock section
       describes the SRAM gates.
     - reading only; the behaviour is covered by ``tests/unit/fme_sram_tb.sv``

The gating of four register groups of ``fme_decide`` in release 1.3 was reviewed in the same way
after its RTL was written, and no fault was shown. The reviewer worked every reader of the gated
registers, reset in the cycles of ``final_go`` and ``gather_valid``, shift and capture, and the
enable paths, and saw ``make check-formal`` fail in 13 s with the compose gate enabled a cycle
early.

Found sound by the first review: the stream framing against the bank layout, the filter reach
of every candidate in the 12x12 window, the rounding formulas (checked against a public VC-1
implementation, not against SMPTE 421M itself), the 320, 384 and 576-cycle schedules, the row
chase, the buffer and source-slot margins at the minimum interval, a latency of about 350
cycles, the reset minimum lengths against the handshake, the window file's one-cycle read
(about 300 ps of slack at LVT SS, 120 ps at RVT), SRAM to file (about 300 ps), the SRAM columns
and channel against the outline, tap distance, pins per edge and port budgets.

Not judged for lack of figures, and left to the runs: IR drop (sign-off drop check), clock
insertion and port-register skew (sign-off timing), the SLVT share (``tests/backend/slvt.tcl``), and
congestion at the window file (placement run). The review estimated about 34% of the vertical
tracks over the file taken before the lane wiring, with no overflow shown.
