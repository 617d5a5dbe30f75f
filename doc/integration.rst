Integration of fme
==================

``fme`` is delivered as a hard macro, and the chip places two identical instances of it, one
per encode pipe. Each instance is complete in itself. It takes samples and vectors on its west
edge from the integer search, sends results from its east edge to mode decision, and has its
clocks, resets, register port and scan pins on the south edge. The chip team places and
connects both instances without opening them.

This is release 1.3 of the block: release 1.2's function, with each SRAM clock pin gated by its
own access and four register groups of the decision unit gated, re-implemented on the 1.2
outline, macro places, pins and supply grid (``doc/plan.rst``, Release 1.3). The figures were
measured on the final database of the release run r31 (commit ``bc18800``, one ``make signoff``
from a clean clone with an empty build folder), either by our own scripts on the routed block
and its views or, where the text says so, by sign-off. That run ended ``SIGNOFF PASS fme: 29
passed``, and the read-back check of the views below passed at SS and FF. Integrate r31's views.


Changes in release 1.3
----------------------

The chip replaces every view of 1.2 with that of 1.3 and changes nothing else. The abstract is
the same: the die, and every signal pin's layer, centre and size, equal release 1.2's pin table
and pin plan as committed at ``b0b5959`` (``tests/abstract/check.py``), and the supply pins and
obstructions follow from the same floorplan and grid scripts.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - change
   * - ``fme.v``, ``fme_pg.v``, ``fme.spef``, ``fme.gds``
     - new, from a new layout. 16 more clock gates (12 at the SRAM clock pins, four in the
       decision unit); the CLAMPED flag is an ordinary flop, and all 102 spare groups are free
   * - timing views
     - new. The mean insertion of ``clk`` and ``cfg_clk`` at SS and FF is within 0.4 ps of
       1.2's (below), so the chip clocks the registers beside each instance as before
   * - ``fme_scan_chains.txt``
     - new chain orders and lengths (below); 17 chains on the same pins
   * - ``fme_spares.csv``
     - new places; every spare is free
   * - ``fme_func.sdc``, ``fme_shift.sdc``
     - the same constraints and reference registers
   * - power
     - 45.9 mW at TT on the workload against 72.4 mW, and a static IR drop of 0.69% on VDD and
       0.61% on VSS against 1.44% and 1.30%, so the chip's grid budget below still holds

The mean insertion of 1.2 and 1.3, from the clock views (ps):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - clock, corner
     - 1.2 (r28)
     - 1.3 (r31)
   * - ``clk``, SS
     - 200.4
     - 200.7
   * - ``clk``, FF
     - 126.7
     - 126.7
   * - ``cfg_clk``, SS
     - 77.4
     - 77.8
   * - ``cfg_clk``, FF
     - 51.0
     - 51.4

A rebuild of the block must be signed off on its own before its views replace these. Each
release run records its tool versions and machine in ``build/fme/logs/tool_versions.txt``.


Hand-off views
--------------

``make views`` builds every view from the final database and its files, and puts them in
``build/fme/views/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - ``fme.gds``
     - the routed layout, streamed by KLayout with the kit's cell layouts. The six SRAM
       instances are empty cells, because the kit has no layout for ``fakeregfile_64x64``.
   * - ``fme.lef``
     - the abstract: size, signal pins, supply pins on the M9 straps, and obstructions
   * - ``fme.v``
     - the final netlist with scan stitched, without supply pins, for timing
   * - ``fme_pg.v``
     - the same netlist with ``VDD`` and ``VSS`` connected, for chip LVS
   * - ``fme.spef``
     - parasitics extracted from the routed layout, one extraction corner
   * - ``fme_func.sdc``, ``fme_shift.sdc``
     - the constraints of the two modes, as the block is signed off against them
   * - ``fme_ss_early.lib``, ``fme_ss_late.lib``
     - timing views at SS (0.63 V, 100 C), early for hold and late for setup
   * - ``fme_ff_early.lib``, ``fme_ff_late.lib``
     - timing views at FF (0.77 V, 0 C), early for hold and late for setup
   * - ``fme_ss_clocks.txt``, ``fme_ff_clocks.txt``
     - clock insertion delay at the registers at each corner
   * - ``fme_pins.csv``
     - every signal pin with its edge, order, direction, layer and position
   * - ``fme_scan_chains.txt``
     - the flops of each scan chain in order from ``scan_in[k]``
   * - ``fme_spares.csv``
     - every spare cell with its master, lower-left corner (µm), orientation, and whether it is
       free or used

Both netlists leave out tap and fill cells, which hold no devices. The decap cells are in
``fme_pg.v`` for chip LVS and not in ``fme.v``, since they have no signal pins. The kit's OpenRCX rules hold one extraction corner only, so ``fme.spef`` serves both SS
and FF.

**Abstract.** ``write_abstract_lef`` gives the pins, but its obstructions are the block's own
shapes with routing space between them on every layer, and its supply pins include the M8
straps, which the chip cannot reach from outside. ``flow/views.tcl`` therefore rewrites the
abstract. M1 to M8 are covered completely, except for a window at each signal pin that is one
track pitch wider than the pin on each side and reaches out to the edge. M9 is covered between
the supply straps, with 1.0 µm (the wide-metal spacing) kept clear beside each strap over the
full height. The supply pins keep their M9 straps only.

**Constraints.** The port budgets count from the register whose clock arrives nearest the
mean, which the project's SDC finds with a helper of the sign-off tools. The hand-off copies
name that register instead, as found on the extracted layout at SS and FF, and set the clocks
propagated. They are written by ``flow/views_sdc.tcl``, and both modes name the same two
registers.

**Timing views.** Each corner has two Liberty views of the cell ``fme``, which differ only in
the clock-to-output delays. An output has one delay table, and a single value cannot be right
for both checks, because a later output lowers its setup slack but raises its hold slack. The
chip reads both views of a corner, the early one for hold and the late one for setup:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - analysis
     - SS
     - FF
   * - hold (``read_liberty -min``)
     - ``fme_ss_early.lib``
     - ``fme_ff_early.lib``
   * - setup (``read_liberty -max``)
     - ``fme_ss_late.lib``
     - ``fme_ff_late.lib``

The read-back check reads them as follows, one corner per session::

    read_liberty -min fme_ss_early.lib
    read_liberty -max fme_ss_late.lib

The input setup and hold arcs are the same in both views. A view read alone for both checks
gives optimistic hold at the outputs (late view) or optimistic setup (early view).

``write_timing_model`` writes the views of a corner in a session with that corner alone. It
counts the ports' driving cell and load into every arc, so the functional constraints are used
without ``set_driving_cell`` and ``set_load``, and it sets the OCV derates aside, so its arcs
are nominal and start from a sharp edge at the clock pin. ``flow/timing_model.tcl`` then moves
the arcs of each port so that a top reproduces the block's own port slack. For each port and
check it takes two slacks of the worst path. The first is what the nominal arcs give at a top
that sets the budgets from the reference insertion in the clock views, with the 10 fF load. The
second is the block's own slack under the hand-off constraints, with the 5% OCV and the BUFx4
on every input, clocks included. Input setup and hold arcs are moved by the difference. An
output's delay is moved by the setup difference in the late view, and against the hold
difference in the early view. ``VDD`` and ``VSS`` are made supply pins.

``write_timing_model`` gives each output its latest nominal arrival. The kit's pin capacitances
are ranges, so the earliest nominal arrival is lower even without OCV (14.5 ps at SS on
``res_valid`` of the r20 layout). The early view therefore also takes this difference off each
output's rise and fall tables. Note the following when using these views:

* Time them with propagated clocks. With ideal clocks OpenSTA takes the block's clock tree path
  (``min_clock_tree_path`` for setup, ``max_clock_tree_path`` for hold) off arcs that already
  count it, which cost the west inputs 174.6 ps of setup slack at SS when we tried it on the
  views of r16.
* The input arcs are scalar and do not follow the slew at the pin. The setup arcs are moved
  from a slack without the driving cell and the hold arcs from one with it, so the chip's own
  driver is counted twice for setup and its slew is left out for hold. Both are pessimistic,
  most of all at ``mv_valid``, whose input buffer was placed 70 µm inside the block (11.1 fF at
  the pin).
* Every view is an estimate as long as the SRAM has a typical-only model. No arc passes through
  a bank, but the clock trees drive the banks' clock pins.


Outline and orientation
-----------------------

The outline is a rectangle of 1.6:1, long east-west: a die of 191.808 x 123.120 µm with a
core of 183.168 x 114.480 µm (die area 23,615.4 µm²), fixed with the RTL freeze at commit
``ab28708``. The block keeps a 4.32 µm margin inside its edge with no cells, only the wires to
its pins.

Each instance is placed unrotated and unmirrored (R0). This is the only orientation that keeps
the inputs on the west, the results on the east and the clock pins on the south. A mirrored
copy is not allowed, even for the second pipe:

* MY moves the inputs to the east edge and the results to the west.
* MY also moves every south pin 0.024 µm off the chip's M5 tracks, since the block is a whole
  number of tracks wide and its pins sit 0.012 µm past a track, and its M9 straps no longer fall
  on the chip's M9 grid.
* MX and R180 move the clock and register pins to the north edge.

The LEF declares no ``SYMMETRY``, which tells a placer to keep R0.

Each instance's origin lies on a 2.16 µm grid, the smallest step that keeps both the 0.27 µm
rows and the 0.048 µm M4 and M5 tracks of the chip in line with the block's. In x it must also
put the block's M9 straps on the chip's M9 straps (see `Supply`_). Chip cells keep a halo of
2.16 µm (eight rows) from every edge of the block, so that the chip's rails and taps end clear
of it and the pins have room to escape on M4 and M5. Two instances keep at least two halos
apart. Stacked as in the read-back check, with the upper instance's south pins facing the lower
instance's north edge, they are 10.8 µm apart, which leaves a channel for those 114 pins and for
the chip's M8 straps.

The block uses M1 to M7 for signals and clocks, and M8 and M9 for its power grid. The chip
routes no signal over the block on any layer. Its only wiring over the block is its M9 supply
straps, laid along the block's M9 supply pins.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 60 10 18

   * - edge
     - pins
     - count
     - layer and span
   * - west
     - ``smp_valid``, ``smp_last``, ``smp_data[127:0]``, ``mv_valid``, ``mv_data[63:0]``
     - 195
     - M4, y 4.620 to 118.524 µm
   * - east
     - ``res_valid``, ``res_first``, ``res_data[63:0]``
     - 66
     - M4, y 5.196 to 117.948 µm
   * - south
     - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]`` to the west, ``rst_n`` and ``clk``
       at the middle, then ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``,
       ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``
     - 114
     - M5, x 5.580 to 186.924 µm

Every pin is a 0.024 µm wide, 0.192 µm deep rectangle at the edge, centred on a track of its
layer. The function and protocol of each port are given in the interface specification, and
its register map in the section Registers there.

Pin order
~~~~~~~~~

.. include:: pin_order.rst


Supply
------

The block's supply pins are its M9 straps, 1.6 µm wide at a pitch of 21.6 µm. The nine VSS
straps lie from x = 7.52 µm and the nine VDD straps from x = 10.72 µm (west edges, from the
block's origin), and all run from y = 4.311 to 118.809 µm. Underneath, the block's own grid has
M8 straps (1.6 µm wide, 5.4 µm pitch), M7, M6 and M5 straps, and M1 and M2 rails.

The chip runs a VDD and a VSS M9 strap of 1.6 µm over each pin strap, across the whole
instance from its south edge to its north edge, and ties them to its own grid outside the
block, for example with M8 straps north and south of it. In the chip's M9 grid, an instance
origin x0 is legal when a chip VSS strap is centred at x0 + 8.32 µm.

The block's static IR drop measured 0.692% on VDD and 0.608% on VSS (4.8 mV and 4.3 mV) in
the sign-off run r31, fed at its M9 pins, with each SRAM bank at its Liberty power on the
workload plus the 2 mW that the limits add, so it is an estimate. Block and chip drops add up
and the limit is 2% per rail. The chip's grid was budgeted on release 1.2's drop (1.437% and
1.301%), so it must keep its own drop, from its supply to the block's M9 pins, within 0.56% on
VDD and 0.69% on VSS (3.9 mV and 4.8 mV at 0.7 V, rounded down), and 1.3 leaves more margin
than that.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - pin
     - timing
     - notes
   * - ``clk``
     - 1.0 ns (1.0 GHz)
     - compute clock
   * - ``cfg_clk``
     - 4.0 ns (250 MHz)
     - register port clock, asynchronous to ``clk``
   * - both, scan shift
     - 10 ns (100 MHz)
     - with ``scan_en`` high
   * - ``rst_n``
     - asynchronous, active low, at least 16 ``clk`` cycles
     - reset of the ``clk`` domain, synchronized inside
   * - ``cfg_rst_n``
     - asynchronous, active low, at least 4 ``cfg_clk`` cycles
     - reset of the ``cfg_clk`` domain, synchronized inside

The effect of each reset and the derivation of its minimum length are in the interface
specification. The two resets may be released in either order. At power-up, ``rst_n`` rises
only after ``cfg_clk`` has had three rising edges with ``cfg_rst_n`` low. Apart from that rule
the resets need no timing against their clocks. Inside the block each goes to its synchronizer
within 1.0 ns.

``cfg_clk`` is asynchronous to ``clk``. The register port crosses between the two inside the
block, so the chip needs no relation between them. ``cfg_clk`` may come from any source that
runs while ``cfg_rst_n`` is low and meets the power-up rule, so a clock from a PLL that locks
after ``rst_n`` rises does not qualify.

Insertion delay
~~~~~~~~~~~~~~~

Each instance has its own clock trees, each from a BUFx16f root. The table gives the insertion
delay from a sharp edge at the pin to the registers (SRAM banks aside), with propagated clocks
and the extracted parasitics, as ``flow/timing_model.tcl`` writes it to the clock views (r31).
Earliest and latest count the 5% OCV, and the mean is over the midpoints.

.. list-table:: Insertion delay at the registers (ps), r31
   :header-rows: 1
   :widths: 16 12 12 12 12 36

   * - clock, corner
     - earliest
     - mean
     - latest
     - registers
     - reference register (early to late)
   * - ``clk``, SS
     - 165.3
     - 200.7
     - 233.5
     - 10,445
     - 184.5 to 217.0
   * - ``clk``, FF
     - 105.5
     - 126.7
     - 148.4
     - 10,445
     - 116.8 to 136.6
   * - ``cfg_clk``, SS
     - 62.9
     - 77.8
     - 95.7
     - 122
     - 72.7 to 86.0
   * - ``cfg_clk``, FF
     - 42.0
     - 51.4
     - 61.4
     - 122
     - 47.3 to 55.7

The ``clk`` registers include the 102 spare flops.

With a BUFx4 driving the pin, as sign-off has it, the mean ``clk`` arrival was 227.1 ps at SS in
the sign-off run r31, and the project's clock tree check found the latest clock pin at 270.5 ps.
The SRAM clock pins, each behind its gate, lay 17.4 to 24.6 ps after the registers' mean at SS
and 5.1 to 12.1 ps after it at FF.

The port budgets count from the reference register, so the chip balances each instance's
``clk`` pin as a sink whose own insertion is the block's mean: the integer search registers
that drive the west inputs and the mode decision registers that take the east results are
clocked that much later than the instance's ``clk`` pin. Both instances are built alike, so
the chip gives their ``clk`` pins the same arrival, and the same holds for ``cfg_clk``. The
two instances exchange no signals, so skew between them costs nothing inside the blocks. The
Liberty views carry the internal tree as ``min_clock_tree_path`` and ``max_clock_tree_path``
on each clock pin.

The block meets its own skew target at its ports. In the sign-off run r31 every port register
of ``clk`` lay within 22.6 ps of the mean ``clk`` arrival at SS and within 11.9 ps at FF,
against a limit of 50 ps. Those of ``cfg_clk`` lay within 10.3 ps at SS and 5.8 ps at FF.


Port budgets
------------

Every input goes first into a flop at the block's edge and every output comes straight from a
flop, so no combinational path crosses the block. The budgets below are the time outside the
block, counted from the clock arrival at the reference register that the hand-off constraints
name. Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF in both modes.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - ports
     - mode
     - budget
   * - ``smp_*``, ``mv_*``
     - ``func``
     - input delay 0 to 400 ps of ``clk``, since the integer search sits next door
   * - ``res_*``
     - ``func``
     - output delay 0 to 500 ps of ``clk``, since mode decision is farther away
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - ``func``
     - input and output delay 0 to 2.0 ns of ``cfg_clk``
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``func``
     - 0 to 0.3 ns of ``clk``
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``func``
     - 0 to 1.2 ns of ``cfg_clk``
   * - every port on a clock, and ``scan_en``
     - ``shift``
     - input and output delay 0 to 3.0 ns (30% of the 10 ns shift period)

The read-back check (below) times two instances from the Liberty views against these budgets,
next to the block's own port slack, timed flat from the hand-off netlist, SPEF and SDC as in
sign-off. The worst slack of each group, in ps, on the final database of r31, with the
instances read from its early and late views:

.. list-table:: Port slack at SS (setup and hold), block and each instance, r31
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - ports
     - block setup
     - pipe 0
     - pipe 1
     - block hold
     - pipe 0
     - pipe 1
   * - samples and vectors
     - 305.0
     - 302.1
     - 302.1
     - 41.1
     - 34.3
     - 34.3
   * - results
     - 272.7
     - 273.5
     - 273.5
     - 99.2
     - 98.4
     - 98.4
   * - register port in
     - 1824.0
     - 1819.8
     - 1819.8
     - 44.3
     - 38.7
     - 38.7
   * - register port out
     - 1760.0
     - 1760.8
     - 1760.8
     - 118.1
     - 117.5
     - 117.5
   * - scan, chains 0 to 15, in
     - 474.0
     - 472.1
     - 472.1
     - 22.8
     - 18.7
     - 18.7
   * - scan, chains 0 to 15, out
     - 409.2
     - 410.0
     - 410.0
     - 83.5
     - 82.8
     - 82.8
   * - scan, chain 16, in
     - 2649.9
     - 2647.4
     - 2647.4
     - 29.5
     - 25.3
     - 25.3
   * - scan, chain 16, out
     - 2573.6
     - 2574.7
     - 2574.7
     - 159.6
     - 158.8
     - 158.8

.. list-table:: Port slack at FF (setup and hold), block and each instance, r31
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - ports
     - block setup
     - pipe 0
     - pipe 1
     - block hold
     - pipe 0
     - pipe 1
   * - samples and vectors
     - 439.1
     - 438.1
     - 438.1
     - 9.7
     - 7.6
     - 7.6
   * - results
     - 375.0
     - 375.9
     - 375.9
     - 44.7
     - 44.0
     - 44.0
   * - register port in
     - 1896.8
     - 1894.7
     - 1894.7
     - 12.5
     - 10.2
     - 10.2
   * - register port out
     - 1870.3
     - 1871.1
     - 1871.1
     - 55.8
     - 55.1
     - 55.1
   * - scan, chains 0 to 15, in
     - 550.6
     - 549.4
     - 549.4
     - 10.0
     - 7.9
     - 7.9
   * - scan, chains 0 to 15, out
     - 535.7
     - 536.5
     - 536.5
     - 41.9
     - 41.3
     - 41.3
   * - scan, chain 16, in
     - 2709.3
     - 2708.1
     - 2708.1
     - 11.6
     - 9.9
     - 9.9
   * - scan, chain 16, out
     - 2670.2
     - 2671.1
     - 2671.1
     - 81.0
     - 80.1
     - 80.1

The block meets every budget at both corners, and the views agree with it within the bounds of
the read-back check. At the inputs they read up to 6.8 ps pessimistic (samples and vectors,
hold at SS). At the outputs they read up to 0.9 ps optimistic for setup (results at FF) and up
to 0.8 ps pessimistic for hold. The smallest hold margins of the block are at FF on the samples
and vectors (9.7 ps), the scan inputs of both kinds (10.0 and 11.6 ps) and the register port
inputs (12.5 ps), so the chip must not deliver these earlier than its budget says.


Scan chains
-----------

There are 17 chains. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15
shift on ``clk`` and chain 16 on ``cfg_clk``, both at up to 100 MHz in the ``shift`` mode, with
``scan_en`` high. The lengths below are those of the chain list of release 1.3, which is also
the view ``fme_scan_chains.txt``. The 102 spare flops are on no chain.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - chains
     - clock
     - flops
     - data at ``scan_out``
   * - 0, 2, 3, 6, 9, 10, 11, 13, 14, 15
     - ``clk``
     - 652, 635, 648, 648, 652, 638, 652, 648, 654, 634
     - as shifted in
   * - 1, 4, 5, 7, 8, 12
     - ``clk``
     - 655, 645, 649, 639, 651, 643
     - inverted
   * - 16
     - ``cfg_clk``
     - 122
     - as shifted in

Every scan flop has an inverted output only, so a bit that enters a chain of L flops leaves it
after L shift cycles, inverted when L is odd. Loading the longest chain (chain 1) takes 655
cycles, 6.55 µs at 100 MHz.

``scan_en`` is held low in functional operation, and the ``func`` mode holds it at 0. In the
``shift`` mode it is timed like the other shift inputs, 0 to 3.0 ns of ``clk``, so sign-off
times its change between shift and capture at the SE pin of every flop and clock gate. That
one budget also covers chain 16 and the other registers on ``cfg_clk``, which are timed from
``clk`` on the common edge. The chip therefore drives ``scan_en`` within the budget of ``clk``,
pulses ``cfg_clk`` on the same edge as ``clk`` while it shifts and captures, and keeps
``scan_en`` low whenever the block runs at speed.

In functional mode ``scan_in`` reaches only SI pins that ``scan_en`` turns off, and
``scan_out`` shows the last flop of its chain, but the functional constraints still budget
them so that no port is left unconstrained. The chip holds these ports to those budgets, or
ties ``scan_in`` and leaves ``scan_out`` unread there.


Spare cells
-----------

The block carries 102 groups of spare cells on a regular grid, one group near the centre of
each tile of a 15 x 8 grid over the core, with the tiles that reach into an SRAM halo or pin
band left out. A group has two each of ``INVx2``, ``BUFx2``, ``NAND2x1`` and ``NOR2x1``, one
each of ``AOI21x1``, ``OAI21x1``, ``XOR2x1`` and ``AO22x1``, one ``SDFHx1`` scan flop and one
``TIELOx1``, all in LVT. The kit has no 2:1 mux, so ``AO22x1`` with a spare inverter stands in
for one. Instances are named ``spare_R_CC_N`` (grid row R, column CC, cell N of the group, and
``_tie`` for the tie cell), and ``fme_spares.csv`` gives each one's master and place.

Every input of a free spare is tied low through its group's ``TIELOx1`` and every output is
open. The spare flops are clocked by ``clk`` from the register tree, and a free one is on no
scan chain. ``fme_spares.csv`` marks each spare ``free`` or ``used``. Release 1.2 used 16 of
them (``doc/plan.rst``, Release 1.2). Release 1.3 was built whole from its sources, so every
spare of it is free.

A metal-only change uses a spare like this, and release 1.2 was made this way:

1. Pick the nearest free spare of each kind to the pins that it will join.
2. Cut each input that the change uses from the group's tie net (``spare_R_CC_low``).
3. A spare flop already has its clock. Its ``D`` and its ``QN`` load are new, and it joins the
   nearest scan chain: its ``SI`` takes the previous flop's output, its ``SE`` that flop's scan
   enable, and its ``QN`` drives the next flop's ``SI``.
4. Route only the changed nets, on M2 to M7 with their pin vias on M1, with every other wire
   held. M8 and M9 hold the supply mesh and do not change.

**Revision number.** REVISION in ID bits 15:8 reads 1. Release 1.2 set bit 8 with a spare
inverter and a spare NAND2 on the read-back path; since release 1.3 it is in the RTL
(``fme_cfg``, parameter ``REVISION``) and synthesized like the rest. A later metal-only change
sets another bit ``8 + k`` with an inverter and a NAND2 from a free group near
``u_cfg/read_data[8 + k]_reg``, ORing ``select_id`` into that register's D input.

The chip's own ECO flow then times the change with the block's netlist, as for any other
change inside a hard macro.


Power
-----

The block took 45.9 mW at TT on the sustained workload of the testbench in the sign-off run r31,
of which 19.7 mW is in the six SRAM banks (12 mW of it the 2 mW a bank that the limits add).
Release 1.2 took 72.4 mW. It is an estimate, because the banks have a typical-only model. Two
instances take about 92 mW, about 131 mA at 0.7 V.


Read-back check
---------------

``make check_views`` reads the views back as the chip would:

1. It times the block flat from ``fme.v``, ``fme.spef`` and ``fme_func.sdc`` at SS and at FF,
   one corner per session, for the worst setup and hold slack of each port group, and reads
   ``fme_shift.sdc`` against the same netlist at SS.
2. At each corner, in a session of its own, it reads the kit's technology LEF, ``fme.lef`` and
   that corner's early and late Liberty views (``-min`` and ``-max``), and compares the pins of
   the abstract with those of each view, their directions and the supply pins.
3. It builds a top with two instances that share ``clk``, ``cfg_clk``, both resets and
   ``scan_en``, stacks them R0 on the 2.16 µm grid with 10.8 µm between them, and checks that
   every signal pin lies on the edge and layer given above and on a chip track.
4. It builds a chip grid of M8 and M9 straps with the block's M9 width, pitch and phase, runs
   ``global_connect``, and checks that each instance's ``VDD`` and ``VSS`` pins are on their
   nets, that every M9 pin strap lies under a chip strap of its own net and touches none of the
   other, and that ``check_power_grid`` finds both nets connected.
5. It times the top with propagated clocks against the budgets above, and fails on any port
   group that has no constrained path or negative slack, or whose setup or hold slack differs
   from the block's own by more than the views allow (5 ps optimistic, 25 ps pessimistic).
   Every group is held to these bounds, inputs and outputs alike.

``make check_views_selftest`` gives the check six bad inputs at SS, and each must fail:

* an abstract with the pin ``smp_data[5]`` taken out
* no early SS view
* the FF views delivered as the SS views
* the late SS view delivered as the early one too, so that hold at the outputs reads optimistic
* the early SS view delivered as the late one too, so that setup at the outputs reads optimistic
* the second instance mirrored (MY)

The check does not cover:

* the views away from the conditions of the budgets. Their arcs are moved to the block's own
  port slack for a BUFx4 at each input, 10 fF at each output and a sharp edge at the clock
  pins, which are the conditions of the top, so there the comparison tests how the views are
  read back and stitched rather than the timing model itself
* routing at the chip level, and with it pin access, DRC and antennas outside the block
* the chip's IR drop, electromigration and supply noise, since it only checks connectivity
* coupling between chip wires and the block
* port timing in the ``shift`` mode, which the check reads for its constraints only and
  sign-off times
* the asynchronous resets and the crossing between ``clk`` and ``cfg_clk``, which stay inside
  the block
* a real chip clock tree, since the clock pins of both instances get the same sharp edge
* the TT corner and power
* the GDS and ``fme_pg.v``, which only chip LVS reads
