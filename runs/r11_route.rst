r11: the frozen RTL through routing
===================================

The frozen RTL (``ab28708``) with the synthesis of ``af2e729``, the M8 pitch of r09 and the clock trees of r10,
through every stage to the filled block, at commit ``e5be9a9`` for the flow (the repair stage of ``fff5082`` was run
on the routed block and then taken out of the chain by ``4768a54``). Slack on estimated parasitics up to global
routing, extracted after it, SS and FF.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - note
   * - placed
     - 70,016
     - 54.7%
     - +16.1
     - -14.2
     - ideal clocks
   * - scan chains
     - 69,588
     - 54.7%
     - -36.0
     - -10.8
     - 17 chains of 645, 646 and 122 flops
   * - clock trees, repair
     - 81,560
     - 60.0%
     - +6.8
     - +5.8
     - port groups within -7.1 to +17.6 ps of the mean
   * - global route, repair
     - 85,075
     - 61.3%
     - -5.2
     - -21.0
     - no overflow; M2 50%, M3 43%, M4 30%, M5 to M7 14% or less
   * - detailed route, fill
     - 85,075
     - 61.3%
     - -21.9
     - -12.1
     - 0 router violations, 0 antenna violations, 68 minutes on 8 threads, 27.7 GB peak

The worst setup path runs from ``u_decide/job_block[1]_reg`` through the operand select of ``fme_decide`` (fanouts of
44 and 28) and is launched 72 ps later on the tree than it is captured (432 against 360 ps), which the larger tree of
r10 allows. The hold misses at FF are SRAM read addresses (``u_sched/load_addr``) and a few SI pins.

The post-route repair stage (``flow/eco.tcl``) extracted the routed block and found the same misses as sign-off
(setup -21.9 ps, hold -12.1 ps, 324 slew pins at SS). It added 87 slew buffers and 83 hold buffers, resized 10
cells, brought the estimated setup WNS to +5.5 ps and hold to +6.0 ps, and left 335 nets to reroute. The detailed
router then started its first pass with far more work than those nets::

    Completing 100% with 2719732 violations.
    elapsed time = 00:16:44, memory = 9222.17 (MB).

which is a full route of the block rather than an incremental one. It was stopped to leave time for sign-off, and
the final database was made from the routed block without the repair, as ``make final`` now does. Why the router
took the block's existing wiring as unrouted is not found yet.
