r22: spare cells, decap and the repair's reference registers
============================================================

Release 1.0 had no spare cells, no decap and a hold margin of +4.1 ps at FF on the port paths
(``scan_in[11]`` into ``u_cfg/u_request_sync/meta_reg/SI``), although the post-route repair keeps
10 ps. This run built the block from the frozen RTL with three changes to the flow, first to
global routing to judge them and then on to sign-off:

* ``flow/spares.tcl`` drops 102 groups of 14 spare cells on a 15 x 8 grid right after global
  placement (18 of the 120 points fall in a halo or pin band). The legalizer moved them by
  0.34 µm on average and 1.1 µm at most, in a trial on r20's placement.
* ``flow/decap.tcl`` fills row gaps with decap at the end of the global route stage (see the
  plan, section Spare cells and decap).
* The post-route repair takes the port budgets' reference registers that FF alone gives, as
  sign-off's FF session does, instead of the one register that SS and FF together give.

Two faults came up on the way. ``repair_design`` stopped with EST-0104 (inconsistent parasitics
state) because the spares were made after the placement estimate, so the estimate now follows
them. ``global_connect`` skips a ``dont_touch`` cell (ODB-0383), which left 2,652 supply pins of
the spares open, so the spares are connected before they are marked. The first decap trial on
r20's routed database put 40,585 cells into every gap, also past the ends of row segments; with
row ends respected and only ``DECAPx10``, ``x6`` and ``x4`` it gave 7,501.

Placement and global routing
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r20 (release 1.0)
     - r22
   * - cells after global placement
     - 69,974
     - 71,401 (1,428 spares)
   * - setup WNS at SS after placement
     - +14.5 ps
     - +14.5 ps
   * - hold buffers of the tree stage
     - 1,704
     - 1,451
   * - setup / hold WNS at global route (SS / FF)
     - +12.4 / +7.7 ps
     - +15.6 / +8.2 ps
   * - global route overflow
     - 0
     - 0
   * - cells / utilization at global route
     - 73,382 / 57.4%
     - 74,452 / 58.0%
   * - decap
     - none
     - 7,270 cells, 1,521.3 µm²; 30 bins over 70% left out

Global routing used no more than 44.7% of any layer (M2). The decap went in after it, so it
cannot change the overflow. With no overflow and setup at SS 3 ps better than r20's, the build
went on.

Routing, repair and sign-off
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r20
     - r22
   * - detailed routing
     - 28 min 19 s, 7 iterations, 22.1 GB
     - 29 min 10 s, 8 iterations, 22.4 GB
   * - wire length, vias
     - 386,290 µm, 753,856
     - 388,216 µm, 757,861
   * - repair: cells added, nets rerouted
     - 72, 142, one DRT-1231 retry
     - 56 (and 1 resized), 116, no retry
   * - repair run time
     - 34.5 min
     - 19.8 min
   * - hold WNS at FF, flow, before / after the repair
     - -2.5 / +5.0 ps
     - +7.6 / +9.7 ps
   * - sign-off setup WNS func SS / TT / FF
     - +28.1 / +312.3 / +369.0 ps
     - +28.1 / +301.7 / +377.3 ps
   * - sign-off hold WNS func SS / TT / FF
     - +13.3 / +8.8 / +4.1 ps
     - +16.7 / +15.0 / +9.7 ps
   * - worst port-input hold at FF (sign-off)
     - +4.1 ps, ``scan_in[11]``
     - +9.8 ps, ``smp_data[49]``
   * - placed cells (sign-off), utilization
     - 73,454, 57.9%
     - 74,508, 58.5%

The repair's own figure for the worst port path, ``smp_data[49]`` into
``u_in/smp_data_q[49]_reg/D`` at +10.06 ps, came within 0.24 ps of sign-off's. Sign-off's FF
session picked ``u_in/stage_pred_y[48]_reg`` and the repair ``gen_lane[1].u_lane/v_sum_q[25]_reg``
(on the flow's extraction of the routed block before the repair); both lie at the FF mean, so the
budgets agree. The worst hold of the block is now inside ``fme_cfg``
(``write_data_in[1]_reg`` to ``held_write_data[1]_reg``, +9.7 ps at FF), in both modes.

``signoff run signoff/fme.toml --record -j 8`` on this layout ended ``SIGNOFF PASS fme: 28
passed`` (not applicable: frozen, antenna, rebuilt, levels, faults, record) and wrote
``runs/signoff.csv``. DRC found no judged violation (42,258 markers in stock-block rules), LVS
passed 7 of 7, IR drop was 1.44% on VDD and 1.30% on VSS, and power 72.4 mW (estimate). ``make
signoff_checks`` passed every project check: floorplan (102 spare groups, 1,326 gates all
``dont_touch``, 10,566 scan flops of which 102 spares, every other one on the 17 chains), SLVT,
clock tree, scan shift simulation, and the read-back of the early and late views at SS and FF.
