r08: register names and the rtl check
=====================================

Run r07 failed the rtl check with 878 of 10,036 registers' next states differing from the RTL, while equiv and
gate simulation passed. The check pairs registers by name, and its notes listed 638 RTL registers and 671 netlist
registers with no partner::

    note: 638 registers of the RTL have no partner: gen_lane[1].u_satd.high_diff[3][10], ...
    note: 671 registers of the final netlist have no partner: gen_lane[0].u_lane.h_carry_q[0][17]_reg, ...

Every difference came through those registers, because a register without a partner starts from a random value in
the comparison. Three causes were found, one at a time, each with the check run on a floorplanned netlist
(``signoff run --only rtl``, about 4 minutes).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - cause
     - fix
     - check afterwards
   * - unpacked register arrays in ``fme_lane`` and ``fme_satd`` were named by word in synthesis and by bit in the
       check's reading of the RTL (``h_carry_q[0][17]`` against ``h_carry_q[1][0]``)
     - packed arrays (``logic [7:0][16:0] h_carry_q``), commit ``ab28708``
     - 123 registers differ, 26 RTL registers without a partner
   * - ``opt_clean`` names a net after the first of its wires in alphabetical order, so ``next_round`` became
       ``next_cand`` and ``event_slot`` became ``ctx_slot``
     - a mark on each register's own wire before optimization (``setattr`` in ``flow/synth.tcl``)
     - 20 registers differ, 5 netlist registers without a partner
   * - the case tables of ``fme_sched`` became ROMs, and ``memory_dff`` took the step register into the read port,
       leaving ``load_block`` and three unnamed registers that the RTL does not have
     - ``synth -nordff``
     - passes; 4 of 32,456 points rest on 20,000 random cycles

The last netlist has 10,454 flops (6 fewer) and the same 66,293 cells. The SRAM inputs that differed in r07 (source
banks' write address and enable) followed from the same registers and now pass too.
