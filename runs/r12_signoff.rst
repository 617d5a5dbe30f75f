r12: whole sign-off run on the frozen RTL
=========================================

``signoff run`` with ``--record`` on the routed block of run r11 (RTL ``ab28708``, flow ``4768a54``), both modes,
every corner, all groups, about 17 minutes on six cores. The configuration was ``signoff/fme.toml`` with its
``[files]`` pointed at the final database that ``flow/final.tcl`` made from ``route.odb`` of r11, because the
``make final`` in progress at the time still chained the repair stage::

    SIGNOFF FAIL fme (not signed off): 24 passed; failed: ir, slack, electrical; open: clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage, mutants (four listed survivors), gatesim (16 of 16), size, equiv, rtl (every
point proved but four, which rest on the random runs), structure, crossings, placement, macros, grid, routing, lvs,
drc (44,293 markers in 17 rules that stock blocks break too, not judged), parasitics, corners, power (75.0 mW on the
workload), constrained, exceptions, sdc and goals. ir failed only on its stale pending row: VDD dropped 1.46% and
VSS 1.37%, against 3.01% in r07.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - check
     - tool's line
     - cause as read from the reports
   * - slack
     - ``setup/func/SS: -0.021881 ns, u_decide/job_block[1]_reg/QN to u_decide/operand_pred_q[13]_reg/D; 4 of 21422
       endpoints miss``
     - a wide operand select launched 72 ps late on the larger tree of r10; no post-route repair
   * - slack
     - ``hold/func/FF: -0.012118 ns, u_sched/load_addr[3]_reg/QN to u_ref0/u_macro/raddr_in[3]; 23 of 21420``;
       ``hold/func/SS: -0.001453 ns`` on one SI pin
     - SRAM inputs and SI pins that lost their margin from estimated to extracted parasitics
   * - electrical
     - ``slew/func/SS: 324 pins over; worst u_decide/rate_x_q[31]_reg/SE 0.4293 ns (at most 0.32)``
     - scan enable leaves of about 100 flops each, sized on placement estimates
   * - clocks
     - ``port_skew/func/SS/clk: 0.10415 ns (at most 0.05), u_in/sram_wdata[44]_reg/CLK at 0.4382, mean 0.334``;
       ``slew/func/TT: 97.7 ps (at most 60), u_cfg/cfg_rdata[27]_reg/CLK; 4 of 10454 pins``
     - the port groups of r10 cover the registers that capture from or launch to the ports, and sign-off counts
       the SRAM write-data registers too; the ``cfg_clk`` leaves are left as the tree builder makes them
   * - ir
     - ``pending/drop/VDD: nothing fails under the pending row``
     - the row of r07, now removed

The project's own checks on the same block: floorplan and chains, SLVT share (2.3%) and the scan shift simulation
pass; the clock tree check (clk 506.9 ps insertion and 242.5 ps skew at SS, 175.0 ps skew at FF) and the shift-mode
scan-in timing (one pin 1.5 ps short at SS, seven up to 4.9 ps short at FF) fail and are listed. The pending list
was rewritten from this run. With it, a second run of those four groups (r13, same layout) gave::

    SIGNOFF PARTIAL fme (not signed off): 1 passed; open: slack, clocks, electrical

so every miss of r12 stands in the list, and ir passes.

Compared with r07: rtl, sdc and ir now pass, port skew moved from the west input registers to the SRAM write-data
registers, and setup, hold and slew are worse, because the post-route repair that was to take them did not route.
