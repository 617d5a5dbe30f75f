r10: port registers and the clock tree
======================================

Run r07 failed two clocks items::

    port_skew/func/SS/clk: 0.060063 ns (at most 0.05), u_in/beat_mv_y[4]_reg/CLK at 0.3885, mean 0.3284
    slew/func/TT: 89.326 ps (at most 60), u_in/beat_mv_y[4]_reg/CLK; 48 of 10460 pins over

and the own clock tree check (436.8 ps insertion and 162.1 ps skew at SS against the plan's 350 and 100).

Cause: the west port registers sit between the west edge and the SRAM column (x from 4 to 12 um), where the tree
builder places no leaf buffer. Their leaf nets ran 80 to 130 um from drivers at x = 40 to 100 um, with about 100 ps
of slew at the clock pins, and came 60 ps after the mean. Gated context leaves were slow in the same way wherever
registers are sparse. The port-skew figures below come from a script that gave sign-off's 60.1 ps on the r06 block.

Tries, on the r07 placement at the tree stage (placement parasitics, SS and FF):

.. list-table::
   :header-rows: 1

   * - try
     - clk port registers from the mean (ps)
     - insertion / skew at SS (ps)
     - worst register clock slew at SS (ps)
     - kept
   * - tree builder only
     - up to +61.0
     - 431.9 / 144.6
     - 116.3
     - no
   * - sink clustering 16 / 25 um, balanced levels
     - up to +40.7
     - 491.9 / 245.6
     -
     - no
   * - BUFx16f root and buffer list
     - up to +64.3
     - 425.8 / 155.3
     - 110.1
     - no
   * - two port subtrees from the tree builder
     - -8 to +34
     - 489 / 175
     - 116
     - no
   * - six port subtrees, far-sink buffers fed from the level above
     - -18 to +15
     - 534 / 224
     - 54
     - no: hold repair stopped 48 ps short
   * - six port subtrees, far-sink buffers fed from the leaf
     - -13.8 to +23.6
     - 481.7 / 194.5
     - 58.8
     - yes

Fix (``flow/cts.tcl``): the 257 ungated ``clk`` port registers are taken off before the tree and get six trees of
their own (west or east, a third of the height each), each with a BUFx16f root fed where the tree's arrival meets
the mean and BUFx8 leaves of at most 12 registers, then centred at SS and FF. Far sinks get BUFx8 buffers from their
leaf. A second hold pass clears the scan inputs behind those buffers. At the tree stage of this try: TT worst
register clock-pin slew 41.8 ps, port registers within -12.3 to +23.4 ps of the mean at SS and FF, setup +1.4 ps
and hold +7.0 ps. The cost is a larger tree (480 ps insertion, 193 ps skew at SS), so the plan's targets stay
unmet. Sign-off's figures on the rebuilt block are in run r12.
