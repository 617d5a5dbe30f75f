Integration of fme
==================

``fme`` is delivered as a hard macro, and the chip places two identical instances of it, one
per encode pipe. Each instance is complete in itself. It takes samples and vectors on its west
edge from the integer search, sends results from its east edge to mode decision, and has its
clocks, resets, register port and scan pins on the south edge. The chip team places and
connects both instances without opening them. The block is not signed off yet; the figures
below come from its first whole sign-off run and name what is still open.


Hand-off
--------

Everything below is built by make from a clean checkout of the block's repository, with
``make views``, and lands in ``build/fme/views/``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - view
     - file
     - contents
   * - GDS
     - ``fme.gds``
     - the routed layout, streamed by KLayout with the kit's cell layouts; the six SRAM
       instances are empty cells, because the kit has no layout for ``fakeregfile_64x64``
   * - LEF
     - ``fme.lef``
     - the abstract from ``write_abstract_lef``, with pin shapes, supply straps and obstructions
   * - Liberty, SS and FF
     - ``fme_ss.lib``, ``fme_ff.lib``
     - timing models from ``write_timing_model`` at SS (0.63 V, 100 C) and FF, each written
       in a session with that corner alone
   * - netlist
     - ``fme.v``
     - the final Verilog netlist with scan stitched, without tap and fill cells
   * - SPEF
     - ``fme.spef``
     - parasitics extracted from the routed layout
   * - SDC
     - ``fme.sdc``
     - the constraints of mode ``func``; mode ``shift`` is in the repository's constraints
   * - pin order
     - ``fme.lef``
     - the order of the pins along each edge

The Liberty views are written from the functional constraints without their
``set_driving_cell``, because ``write_timing_model`` would otherwise count the port's driver
into every arc and the chip would read hold about 25 ps too optimistic.

Every figure of the Liberty views on a path that starts or ends at an SRAM bank is an
estimate. The banks have a typical view only, which the flow derates by 10% at both corners,
so the SRAM's own clock-to-output and setup are the typical figures at SS and at FF alike.


Outline and placement
---------------------

The outline is a rectangle of 1.6:1, long east-west: a die of 191.808 x 123.120 µm with a
core of 183.168 x 114.480 µm (die area 23,615.4 µm²), sized for 54% utilization from the first
two-lane synthesis. It is fixed with the RTL freeze at commit ``ab28708``.
Place each instance unrotated and unmirrored (R0), because any other orientation moves the
inputs off the west or the clock pins off the south edge.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 62 12

   * - edge
     - pins
     - count
   * - west
     - ``smp_valid``, ``smp_last``, ``smp_data[127:0]``, ``mv_valid``, ``mv_data[63:0]``
     - 195
   * - east
     - ``res_valid``, ``res_first``, ``res_data[63:0]``
     - 66
   * - south
     - ``clk`` and ``rst_n`` near the middle, ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``,
       ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``,
       ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - 114

The positions of the pins are in the LEF view, in bus order along each edge. Their function and
protocol are given in the interface specification.


Supply
------

The block's supply pins are its VDD and VSS straps on M8 and M9, and the chip's grid connects
to them from above. Signals and clocks inside the block stay on M7 and below. Its own static IR drop
is held within 2% per rail, counting 2 mW for each of its six SRAM macros. The chip's grid adds
its own drop to the block's, so the chip budgets its share from what is left of the total. The
block's own drop measured 1.46% on VDD and 1.37% on VSS in sign-off run r12, fed at its M9 pins,
with 7.5 mW for each SRAM bank (its Liberty power on the workload and the 2 mW that the limits
add), so it is an estimate.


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
     - compute clock, pin near the middle of the south edge
   * - ``cfg_clk``
     - 4.0 ns (250 MHz)
     - register port clock, asynchronous to ``clk``
   * - both, scan shift
     - 10 ns (100 MHz)
     - with ``scan_en`` high
   * - ``rst_n``
     - asynchronous, active low
     - reset of the ``clk`` domain, synchronized inside
   * - ``cfg_rst_n``
     - asynchronous, active low
     - reset of the ``cfg_clk`` domain, synchronized inside

The two instances may share clock sources, but each has its own clock pins and its own
internal clock trees. The minimum reset lengths and the effect of each reset are in the
interface specification. In sign-off run r12 the ``clk`` insertion delay at the registers
averaged 334 ps at SS and the latest clock pin was at 507 ps. Five port registers
(``u_in/sram_wdata``) lay up to 104 ps from the mean, against a limit of 50 ps, which is still
open.

``scan_en`` is tied low in functional operation. Shift runs both clocks at 100 MHz with
``scan_en`` high. Every scan flop has an inverted output only, so a bit that enters a chain of
L flops leaves it after L shift cycles, inverted when L is odd.

In shift mode the scan ports have 30% of the 10 ns period outside the block, each way. In
functional mode ``scan_in`` reaches only SI pins that ``scan_en`` turns off, and ``scan_out``
shows the last flop of its chain, but the functional constraints still budget them so that no
port is left unconstrained: 0.3 ns outside the block for chains 0 to 15, on ``clk``, and 1.2 ns
for chain 16, on ``cfg_clk``, counted from the mean clock arrival at the registers. The chip
holds these ports to those budgets, or ties ``scan_in`` and leaves ``scan_out`` unread there.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 25 25 50

   * - chains
     - clock
     - flops
   * - 0 to 6, 8 to 14
     - ``clk``
     - 646 each
   * - 7 and 15
     - ``clk``
     - 647 each
   * - 16
     - ``cfg_clk``
     - 122

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The flow writes the order of each
chain's flops to ``build/fme/scan_chains.txt``.


Port budgets
------------

Every input goes first into a flop at the block's edge and every output comes straight from a
flop, so no combinational path crosses the block. The budgets below are what the block is
signed off against. The chip meets its side of them.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - ports
     - mode
     - budget
   * - ``smp_*``, ``mv_*``
     - ``func``
     - input delay 0 to 400 ps of ``clk``, since the integer search sits next door
   * - ``res_*``
     - ``func``
     - output delay 0 to 500 ps of ``clk``, since mode decision is farther away
   * - ``cfg_*``
     - ``func``
     - input and output delay 0 to 2.0 ns of ``cfg_clk``
   * - all
     - ``shift``
     - input and output delay up to 30% of the 10 ns shift period
   * - all
     - both
     - driven by ``BUFx4_ASAP7_75t_R``, loaded with 10 fF
