Runs
====

Each row is a run that decided something. Slack is at SS (setup) and FF (hold) with 5% OCV and 30 ps (setup) or
8 ps (hold) of uncertainty, on estimated wire parasitics with ideal clocks before the clock tree. Area is the
standard-cell area without the SRAMs (1,404.5 um2 for six). "Before 5337cb8" means the RTL of the
working tree while the engine was still being written; its unit boundaries and schedule were those of 5337cb8.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - LANES
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - before 5337cb8
     - synthesis
     - 4, 3, 2
     - 114,774 / 91,620 / 68,926
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,195 / 12,187 / 9,259
     - `r01_lanes <r01_lanes.rst>`_
   * - r02
     - before 5337cb8
     - detailed placement
     - 4
     - 117,894
     - -7.3
     - -212
     - -15.4
     - not routed
     - not routed
     - 16,451
     - `r02_place_4_lanes <r02_place_4_lanes.rst>`_
   * - r03
     - 5337cb8
     - detailed placement
     - 2
     - 71,113
     - +17.8
     - 0
     - -14.0
     - not routed
     - not routed
     - 10,193
     - `r03_place_2_lanes <r03_place_2_lanes.rst>`_
   * - r04
     - 0f5a096
     - scan chains stitched
     - 2
     - 70,691
     - -34.7
     - -811
     - -10.0
     - not routed
     - not routed
     - 10,205
     - `r04_scan <r04_scan.rst>`_
   * - r05
     - 0f5a096
     - clock trees, repair
     - 2
     - 79,942
     - +17.4
     - 0
     - +7.0
     - not routed
     - not routed
     - 11,108
     - `r05_cts <r05_cts.rst>`_
   * - r06
     - 18bfd5f
     - routed, filled, GDS
     - 2
     - 82,209
     - +45.3
     - 0
     - -4.5
     - 0
     - 0 (router)
     - 11,291
     - `r06_route <r06_route.rst>`_
   * - r07
     - 18bfd5f
     - whole sign-off run
     - 2
     - 82,209
     - -11.3
     - -15.5
     - -4.5
     - 0
     - pass
     - 11,291
     - `r07_signoff <r07_signoff.rst>`_
   * - r08
     - af2e729
     - synthesis and floorplan, rtl check
     - 2
     - 66,293
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,007
     - `r08_rtl_names <r08_rtl_names.rst>`_
   * - r09
     - r07 layout, regridded
     - power grid on the r07 routed block
     - 2
     - 82,209
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,291
     - `r09_power_grid <r09_power_grid.rst>`_
   * - r10
     - r07 placement
     - clock trees, repair
     - 2
     - 80,441
     - +1.4
     - 0
     - +7.0
     - not routed
     - not routed
     - n/a
     - `r10_clock_tree <r10_clock_tree.rst>`_
   * - r11
     - ab28708 RTL, 4768a54 flow
     - routed, filled, GDS
     - 2
     - 85,075
     - -21.9
     - -58.0
     - -12.1
     - 0
     - 0 (router)
     - 11,457
     - `r11_route <r11_route.rst>`_
   * - r12
     - 4768a54
     - whole sign-off run
     - 2
     - 85,075
     - -21.9
     - -58.0
     - -12.1
     - 0
     - pass
     - 11,457
     - `r12_signoff <r12_signoff.rst>`_
   * - r13
     - 14e8a6f
     - slack, electrical, clocks and ir again, with the pending list of r12
     - 2
     - 85,075
     - -21.9
     - -58.0
     - -12.1
     - 0
     - not run
     - 11,457
     - `r12_signoff <r12_signoff.rst>`_
   * - r14
     - 2a71345 (scripts), r11 placement
     - clock tree trials at the tree stage (c_a to g7)
     - 2
     - 74,342 to 75,653 after the tree
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - n/a
     - `r14_clock_tree <r14_clock_tree.rst>`_
   * - r15
     - 2a71345
     - routed, post-route repair, sign-off run (``--record``)
     - 2
     - 73,390
     - +28.1 (flow), met at sign-off
     - 0
     - -5.5 at sign-off (scan_in[15] to an SI pin)
     - 0
     - 0 (router), drc passed
     - 10,624
     - `r15_closure <r15_closure.rst>`_
   * - r16
     - ddac1ca
     - post-route repair again with the SDC read on extracted parasitics, views, sign-off (``--record``)
     - 2
     - 73,392
     - +28.1
     - 0
     - +3.5
     - 0
     - 0 (router), drc passed
     - 10,624
     - `r15_closure <r15_closure.rst>`_
   * - r17
     - ddac1ca, pending list of r16
     - sign-off again on the r16 layout (``--record``): SIGNOFF PASS, 28 passed
     - 2
     - 73,392
     - +28.1
     - 0
     - +3.5
     - 0
     - 0, drc passed
     - 10,624
     - `r15_closure <r15_closure.rst>`_
   * - r18
     - 5fc4878, r16 layout
     - timing views written again and read back at a two-instance top: ``check_views`` passes
     - 2
     - 73,392
     - +28.1
     - 0
     - +3.5
     - 0
     - 0, drc passed
     - 10,624
     - `r18_views <r18_views.rst>`_
   * - r19
     - b9f86b7, r16 routed block
     - post-route repair with a 10 ps hold margin: 72 cells, 0 router violations
     - 2
     - 73,454
     - +28.1 (flow)
     - 0
     - +5.0 (flow)
     - 0
     - 0 (router)
     - 10,628
     - `r18_views <r18_views.rst>`_
   * - r20
     - b9f86b7
     - release 1.0: one ``make signoff`` from a clean checkout, SIGNOFF PASS, 28 passed, every project check passes
     - 2
     - 73,454
     - +28.1
     - 0
     - +4.1
     - 0
     - 0, drc passed
     - 10,629
     - `r20_release <r20_release.rst>`_
   * - r21
     - d8b5d81 and the new ``shift`` SDC, r20 layout
     - ``scan_en`` timed in ``shift`` at every SE pin of a flop and a clock gate, and the own shift-timing script
       dropped. Slack, constrained, sdc, exceptions, clocks and crossings pass
     - 2
     - 73,454
     - +28.1
     - 0
     - +4.1
     - 0
     - not run
     - 10,629
     - `r21_shift_enable <r21_shift_enable.rst>`_
   * - r22
     - d3db221, built in the work area (the build reads the same files as at d08ddd5)
     - sign-off: spare cells, decap and the repair's FF reference registers; SIGNOFF PASS (28), every project
       check passes, and its figures recorded in ``runs/signoff.csv``
     - 2
     - 74,508
     - +28.1
     - 0
     - +9.7
     - 0
     - 0, drc passed
     - 10,759
     - `r22_spares_decap <r22_spares_decap.rst>`_
   * - r23
     - r20's global route database, release 1.0 scripts
     - detailed routing three ways: glibc's allocator under load, and four CPUs; identical to r20
     - 2
     - 73,382
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router violations
     - n/a
     - `r23_route_repeat <r23_route_repeat.rst>`_
   * - r24
     - d08ddd5, clean clone
     - release 1.1: one ``make signoff`` to views, sign-off and every project check; SIGNOFF PASS (28), and
       with ``--release`` too. Layout identical to r22
     - 2
     - 74,508
     - +28.1
     - 0
     - +9.7
     - 0
     - 0, drc passed
     - 10,759
     - `r24_release <r24_release.rst>`_
   * - r25
     - d74a7fb, work area
     - release 1.2 patch trials on the rebuilt 1.1 base: spares by distance, scan link, hold buffers, routing of
       the changed nets with every other net held; sign-off FAIL on 8 corner-spacing conflicts (routing, drc)
       and a frozen M1
     - 2
     - 74,508
     - +28.2
     - 0
     - +9.6
     - 0
     - 8 router (sign-off), 2 drc
     - 10,759
     - `r25_patch_trials <r25_patch_trials.rst>`_
   * - r26
     - 537991e, work area
     - release 1.2 patch on the r24 base: held routing and a pass over the block; SIGNOFF PASS fme_eco (30),
       every project check passes; 16 spares, 0 cells added or moved, 11 masks, 254.3 um of wire
     - 2
     - 74,508
     - +28.1
     - 0
     - +9.8
     - 0
     - 0, drc passed
     - 10,759
     - `r26_patch <r26_patch.rst>`_
   * - r27
     - f99dd7e, clean clone
     - release 1.2: one ``make signoff`` from a clean checkout; SIGNOFF PASS fme_eco (29, lock N/A in a
       clone); the rebuilt base differed from r24 from the clock tree stage on (one cell mirrored), so
       ``check_base`` failed
     - 2
     - 74,508
     - +25.3
     - 0
     - +9.6
     - 0
     - 0, drc passed
     - 10,759
     - `r27_release <r27_release.rst>`_
   * - r28
     - b0b5959, clean clone
     - release 1.2 run: one ``make signoff`` from a clean checkout on a quiet machine; base equal to r24
       (``check_base`` passed), patched layout and views equal to r26's but for dates; SIGNOFF PASS fme_eco (30), ``--release``
       passed, every project check passes
     - 2
     - 74,508
     - +28.1
     - 0
     - +9.8
     - 0
     - 0, drc passed
     - 10,759
     - `r28_release <r28_release.rst>`_
   * - r29
     - b0b5959 (r28's sign-off outputs)
     - power of release 1.2 by group from sign-off's instance power and activity: SRAM clock pins 32.3 of
       72.4 mW, bank access shares, 1,152 ungated ``fme_decide`` flops at 2.2 mW; the reason for release 1.3
     - 2
     - 74,508
     - +28.1
     - 0
     - +9.8
     - 0
     - 0, drc passed
     - 10,759
     - `r29_power12 <r29_power12.rst>`_
   * - r30
     - aef633e, worktree, empty build folder
     - release 1.3 flow, synthesis to sign-off: every check passes but ``record`` (1.2's power); 45.9 mW,
       mean insertion within 0.4 ps of 1.2, IR 0.69% / 0.61%, every project check and the abstract check pass;
       its figures recorded in ``signoff.csv``
     - 2
     - 74,858
     - +29.5
     - 0
     - +9.4
     - 0
     - 0, drc passed
     - 10,792
     - `r30_flow <r30_flow.rst>`_
   * - r31
     - bc18800, clean clone
     - release 1.3 run: one ``make signoff`` from a clean checkout; SIGNOFF PASS fme (29), every project check and
       the abstract check pass; 45.93 mW, mean insertion within 0.4 ps of 1.2, IR 0.69% / 0.61%
     - 2
     - 74,855
     - +30.3
     - 0
     - +9.7
     - 0
     - 0, drc passed
     - 10,792
     - `r31_release <r31_release.rst>`_
   * - r32
     - 94d9ba0
     - the tightened locked testbench (``cfg_ack`` failed from the third ``cfg_clk`` edge of ``cfg_rst_n``) on the
       release 1.3 RTL: lock, bench 13 of 13 and coverage pass; a three-flop ``cfg_clk`` synchronizer fails it
     - 2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r32_bench <r32_bench.rst>`_
