r30: release 1.3 from synthesis to sign-off
============================================

Commit ``aef633e`` was built with one ``make signoff`` in a second working tree of the repository
with an empty build folder: synthesis of the changed RTL, every stage of the flow, GDS, views,
``signoff run signoff/fme.toml`` and the project's checks. Continuous integration ran beside it
for 14 minutes, and from 01:01 another ``make signoff`` (stopped at detailed routing), so the
run times are longer than on a quiet machine. It decided that the flow closes the changed
design on the 1.2 floorplan with no change of its own beyond the placement of the SRAM gates.

.. image:: r30_route.png
   :width: 420

Verdict
-------

::

    PASS  equiv        6 of 6 items passed, 144 s
    PASS  power        4 of 4 items passed, 689 s
    PASS  ir           2 of 2 items passed, 939 s
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  record       20 of 21 items passed, 0 s
            fail power_mw: 45.935, recorded as 72.382 (within 1.45)
    SIGNOFF FAIL fme (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but ``record`` passed. ``record`` holds the main figures to ``runs/signoff.csv``
within 2%, and that file still held 1.2's 72.4 mW. The drop in power is the purpose of the
release, so ``signoff run signoff/fme.toml --record`` was run on r30's layout to write its
figures, and ``runs/signoff.csv`` now holds them. ``equiv`` proves the gates in front of the
macro clock pins as enables (864 of 864 macro inputs equal to the synthesized netlist).

Every project check passed: floorplan, chains and spares, SLVT share, clock tree, scan shift
simulation, the read-back of the views at SS and FF, and the new abstract check with its
self-test::

    ABSTRACT CHECK PASS
    abstract self-test: pin_moved fails the check as it should:   smp_data[7]: centre (0.096, 9.948), release 1.2 (0.096, 9.900)
    abstract self-test: die_taller fails the check as it should:   die height 123.168 um, release 1.2 123.120 um

Clock tree and drop-in
----------------------

The tree stage gave 1,435 hold buffers against 1.2's 1,451, and a setup WNS of +20.5 ps at SS
on estimates (1.2: +19.3 ps). The mean register insertion at that stage, on estimates, was
249.8 ps at SS and 147.4 ps at FF against 249.7 and 147.4 ps in r28, so the gates changed the
tree's mean by well under the 5 ps that the chip allows. On the final database, from the clock
views:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - 1.2 (r28)
     - 1.3 (r30)
   * - ``clk``, SS / FF
     - 200.4 / 126.7 ps
     - 200.6 / 126.6 ps
   * - ``cfg_clk``, SS / FF
     - 77.4 / 51.0 ps
     - 77.8 / 51.4 ps

The clock tree check, with its new line for the SRAM clock pins::

    pass  ss  clk      insertion  270.8 ps (at most 350 ps)
    pass  ss  clk      skew        81.7 ps (at most 100 ps)
    pass  ff  clk      insertion  159.1 ps (at most 350 ps)
    pass  ff  clk      skew        45.1 ps (at most 100 ps)
    info  ss  clk  registers 10445: 203.9 / 227.0 / 241.9 ps, SRAM clock pins 12: 244.8 / 249.5 / 252.0 ps (earliest, mean, latest), +17.9 to +25.1 ps from the registers' mean
    info  ff  clk  registers 10445: 122.7 / 135.9 / 147.8 ps, SRAM clock pins 12: 141.2 / 146.1 / 148.3 ps (earliest, mean, latest), +5.3 to +12.4 ps from the registers' mean

(The line for the SRAM pins was added after r30 and run on its final database.) As the review
expected (R30), the SRAM pins now come one gate delay after the tree's sink, late of the
registers' mean. In 1.2 they lay at about the mean.

Power
-----

From ``tests/power/breakdown.py`` on r30's sign-off outputs::

    Total 45.94 mW, corner TT, activity activity.tcl, constraints ports.sdc, workload 18824 cycles of 1.000 ns
      SRAM clock pins                       6.878   15.0%
      SRAM, rest of Liberty power           0.863    1.9%
      SRAM allowance (power.macro_mw)      12.000   26.1%
      clock tree                            6.031   13.1%
      registers                             9.676   21.1%
      combinational logic                  10.487   22.8%
    u_ref0/u_macro wclk 1.08799e+08 x (1.345 + 1.345) pJ / 2 = 0.146; rclk 6.52792e+08 x (1.345 + 1.345) pJ / 2 = 0.878
    u_src0/u_macro wclk 5.43994e+07 x (1.345 + 1.345) pJ / 2 = 0.073; rclk 9.79189e+08 x (1.345 + 1.345) pJ / 2 = 1.317
    Clock gating: 9067 of 10567 flops (85.8%) are behind an ICG, scan_en duty 0.000
      u_decide                           529    1.077 FLAG

The SRAM clock pins take exactly what their access counts give (r29: 6.88 mW), and the block
comes to 45.9 mW against the 50.0 mW goal. The 12 SRAM gates cost 0.04 mW in all. The four
gates of ``fme_decide`` took its power from 1.68 to 1.01 mW; 529 of its flops stay ungated at
1.08 mW with their share of the tree, which is listed as open in the README. The static IR
drop fell with the power, to 0.69% on VDD and 0.61% on VSS (1.2: 1.44% and 1.30%).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (r28)
     - 1.3 (r30)
   * - setup WNS ``func`` SS / TT / FF
     - +28.1 / +302.0 / +367.5 ps
     - +29.5 / +306.2 / +375.0 ps
   * - hold WNS SS / TT / FF (both modes)
     - +16.9 / +15.0 / +9.8 ps
     - +23.0 / +16.1 / +9.4 ps
   * - setup WNS ``shift`` SS / TT / FF
     - +782.0 / +855.3 / +894.6 ps
     - +727.6 / +821.7 / +873.1 ps
   * - placed cells, cell area
     - 74,508, 10,759 um2
     - 74,858, 10,792 um2
   * - wire length, vias
     - 388,530 um, 758,707
     - 383,825 um, 760,046
   * - DRC, LVS, router violations
     - 0, 7 of 7, 0
     - 0, 7 of 7, 0
   * - clock slew at TT
     - 50.2 ps
     - 34.1 ps

Worst paths
-----------

From our own timing of r30's final database with its SPEF, one corner per session, on the flow's
constraints (sign-off's own reports agree on the worst path: +29.5 ps)::

    SS, setup, worst of the block
    gen_lane[1].u_lane/column_q[32]_reg/D (SDFHx1_ASAP7_75t_L) 1180.4 1150.9   29.5 (MET)
    gen_lane[1].u_lane/column_q[97]_reg/D (SDFHx1_ASAP7_75t_L) 1180.5 1149.2   31.3 (MET)

    SS, setup, SRAM gate enables (the worst three of 12)
    u_src1/u_read_gate/u_icg/ENA (ICGx5_ASAP7_75t_L) 1109.8  745.1  364.6 (MET)
    u_src0/u_read_gate/u_icg/ENA (ICGx5_ASAP7_75t_L) 1098.8  669.6  429.3 (MET)
    u_ref0/u_write_gate/u_icg/ENA (ICGx5_ASAP7_75t_L) 1095.0  533.7  561.2 (MET)

    SS, setup, SRAM inputs and read data
    u_src0/u_macro/ren_in (fakeregfile_64x64) 1160.0  752.8  407.2 (MET)
    u_fetch/win_wdata[91]_reg/D (SDFHx1_ASAP7_75t_L) 1151.3  798.4  352.9 (MET)

    FF, hold, SRAM gate enables and SRAM inputs
    u_ref3/u_read_gate/u_icg/ENA (ICGx5_ASAP7_75t_L)  124.0  207.2   83.2 (MET)
    u_src0/u_macro/wdata_in[22] (fakeregfile_64x64)  215.9  226.6   10.8 (MET)

The source banks' read enable is the latest of the SRAM enables, since it comes from a lane's
output tag through a few cells of ``fme_fetch``, and still leaves 364.6 ps at the gate, so no
enable had to move a cycle earlier. Hold at the SRAM inputs, which the review expected to
tighten by a gate delay (R30), is +10.8 ps at FF after the repair; the tree stage's hold buffers
fell from 1,451 to 1,435. Paths through a bank rest on its typical-only model and are estimates.

Run times
---------

Synthesis 23:32:57 to 23:33:59, floorplan to detailed placement 23:42:48, clock tree 23:50:49,
global route 23:55:18, detailed route 00:31:16, post-route repair 01:13:42 (42.0 min, 46 cells
added, 92 nets rerouted, with one DRT-1231 retry on ``gen_lane[1].u_satd/out_cost[8]_reg/SE``
that the stage handles by clearing one more net and routing again), final database 01:16:46,
views 01:25:20, sign-off 01:41, project checks 01:48:09. ``make signoff`` took 2 h 15 min in
all; the router's peak was 20.9 GB.

Not checked in this run: the release bars (``--release``) and a run on a quiet machine, which
the release run covers.
