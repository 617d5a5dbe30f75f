r31: release 1.3 from a clean checkout
=======================================

Commit ``bc18800`` was cloned into an empty folder beside the work area, with ``build`` linked to
an empty folder, and built with one ``make signoff``: synthesis, every stage of the flow, GDS,
views, ``signoff run signoff/fme.toml`` and the project's checks. Continuous integration ran for
its first 15 minutes; after that nothing else ran on the machine. The RTL and flow are those of
r30 (``aef633e``); the commits between add benches, mutants, documents, the clock tree check's
line for the SRAM pins, and ``runs/signoff.csv`` with r30's figures.

.. image:: r31_route.png
   :width: 420

Machine and tools
-----------------

From ``build/fme/logs/tool_versions.txt``::

    commit      bc18800eca4e9743dc25b8e141c566d42decba8e
    openroad    26Q2 , binary sha256 612d115f42d6b5f4
    yosys       Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    klayout     KLayout 0.30.8
    signoff     signoff 1.6d
    verilator   Verilator 5.046 2026-02-28 rev conda-forge build 0
    os          Debian GNU/Linux 13 (trixie), kernel 7.3.0-fc-v793
    cpu         AMD EPYC, 15 cores
    memory      47.2 GB

Verdict
-------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  power        4 of 4 items passed, 373 s
    PASS  mutants      2 of 2 items passed, 657 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    FLOORPLAN PASS
    SLVT PASS
    CLOCK TREE PASS
    SCAN PASS
    HANDOFF CHECK PASS (ss)
    HANDOFF CHECK PASS (ff)
    ABSTRACT CHECK PASS
    abstract self-test: pin_moved fails the check as it should:   smp_data[7]: centre (0.096, 9.948), release 1.2 (0.096, 9.900)
    abstract self-test: die_taller fails the check as it should:   die height 123.168 um, release 1.2 123.120 um

``make signoff`` exited 0 after 1 h 55 min (``real 114m42.675s``). The goal on ``power_mw`` (at
most 50.0) passed with 45.93 mW. ``signoff run signoff/fme.toml --release -j 12 --out
build/signoff/fme_release`` on the same layout, with the release bars and nothing open, also
ended ``SIGNOFF PASS fme: 29 passed`` in 17.0 min.

Sign-off's mutant draw caught 28 of 30 and 18 of 20, as in 1.2, with the same survivors. One of
them holds a lane's delay line gate enable at 1 (``'|delay_valid' stuck at 1`` in
``gen_lane[0].u_delay_gate.enable``); the project's own mutants ``delay_gate_open`` and
``delay_valid_stuck`` make the same change, and the activity check of the workload run kills
both.

Drop-in
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (r28)
     - 1.3 (r31)
   * - mean ``clk`` insertion, SS / FF (clock views)
     - 200.4 / 126.7 ps
     - 200.7 / 126.7 ps
   * - mean ``cfg_clk`` insertion, SS / FF
     - 77.4 / 51.0 ps
     - 77.8 / 51.4 ps
   * - static IR drop, VDD / VSS
     - 1.437% / 1.301%
     - 0.692% / 0.608%
   * - abstract
     - n/a
     - die, and every signal pin's layer, centre and size, equal to 1.2's

The clock tree check::

    pass  ss  clk      insertion  270.5 ps (at most 350 ps)
    pass  ss  clk      skew        81.0 ps (at most 100 ps)
    pass  ff  clk      insertion  159.0 ps (at most 350 ps)
    pass  ff  clk      skew        44.9 ps (at most 100 ps)
    info  ss  clk  registers 10445: 204.4 / 227.1 / 242.2 ps, SRAM clock pins 12: 244.6 / 249.2 / 251.8 ps (earliest, mean, latest), +17.4 to +24.6 ps from the registers' mean
    info  ff  clk  registers 10445: 122.9 / 136.0 / 147.8 ps, SRAM clock pins 12: 141.1 / 146.0 / 148.2 ps (earliest, mean, latest), +5.1 to +12.1 ps from the registers' mean

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (r28)
     - 1.3 (r31)
   * - setup WNS ``func`` SS / TT / FF
     - +28.1 / +302.0 / +367.5 ps
     - +30.3 / +308.4 / +375.0 ps
   * - hold WNS SS / TT / FF (both modes)
     - +16.9 / +15.0 / +9.8 ps
     - +22.6 / +16.1 / +9.7 ps
   * - setup WNS ``shift`` SS / TT / FF
     - +782.0 / +855.3 / +894.6 ps
     - +727.5 / +821.7 / +873.1 ps
   * - power at TT (estimate)
     - 72.38 mW
     - 45.93 mW
   * - SRAM clock pins / rest of SRAM Liberty / SRAM allowance
     - 32.28 / 0.86 / 12.00 mW
     - 6.88 / 0.86 / 12.00 mW
   * - clock tree / registers / combinational
     - 6.45 / 10.38 / 10.41 mW
     - 6.03 / 9.68 / 10.49 mW
   * - placed cells, cell area, utilization
     - 74,508, 10,759 um2, 58.5%
     - 74,855, 10,792 um2, 58.6%
   * - SLVT share
     - 2.3%
     - 2.6% (1,933 cells)
   * - wire length, vias
     - 388,530 um, 758,707
     - 383,834 um, 760,105
   * - DRC, LVS, router violations
     - 0, 7 of 7, 0
     - 0 (43,281 stock-rule markers not judged), 7 of 7, 0
   * - clock slew at TT, port skew at SS
     - 50.2 ps, 20.7 ps
     - 34.2 ps, 22.6 ps

Worst paths
-----------

From our own timing of r31's final database with its SPEF, one corner per session, on the flow's
constraints; the worst setup path is sign-off's as well (+30.3 ps)::

    SS, setup, worst of the block
    gen_lane[1].u_lane/column_q[32]_reg/D (SDFHx1_ASAP7_75t_L) 1180.4 1150.1   30.3 (MET)
    gen_lane[0].u_lane/v_sum_q[6]_reg/D (SDFHx1_ASAP7_75t_L) 1175.8 1143.7   32.1 (MET)

    SS, setup, SRAM gate enables (worst three of 12)
    u_src1/u_read_gate/u_icg/ENA (ICGx5_ASAP7_75t_L) 1109.6  747.9  361.7 (MET)
    u_src0/u_read_gate/u_icg/ENA (ICGx5_ASAP7_75t_L) 1098.9  669.8  429.1 (MET)
    u_ref0/u_write_gate/u_icg/ENA (ICGx5_ASAP7_75t_L) 1094.6  533.9  560.7 (MET)

    SS, setup, into and out of the SRAM banks
    u_src0/u_macro/ren_in (fakeregfile_64x64) 1160.1  753.0  407.1 (MET)
    u_fetch/win_wdata[91]_reg/D (SDFHx1_ASAP7_75t_L) 1151.2  797.8  353.4 (MET)

    FF, hold, SRAM gate enables and SRAM inputs
    u_ref3/u_read_gate/u_icg/ENA (ICGx5_ASAP7_75t_L)  123.9  207.5   83.6 (MET)
    u_ref3/u_macro/wdata_in[20] (fakeregfile_64x64)  216.7  227.1   10.4 (MET)

No SRAM enable comes near the gate's setup, so none was produced a cycle earlier, and there is
no timing exception for the gates. Paths through a bank rest on its typical-only model and are
estimates.

Run times
---------

Synthesis 02:11:26 to 02:12:36, placement 02:21:44, scan 02:23:35, clock tree 02:29:56, global
route 02:34:12, detailed route 03:10:07, post-route repair 03:34:29 (23.9 min, 43 cells added,
85 nets rerouted, no DRT-1231 retry), final database 03:37:29, views 03:46:29, sign-off and the
project's checks 04:06:08. Synthesis to the final database took 1 h 26 min, and ``make signoff``
1 h 55 min. The machine's used memory peaked at 25.4 GB, in the repair's routing.

Against r30
-----------

r30 built the same RTL and flow in a working tree while continuous integration and another run
loaded the machine. Every stage key of r31 equals r30's, and the figures at the clock tree stage
are equal (+20.5 ps setup at SS, 1,435 hold buffers), but the databases differ from the clock
tree stage on, and the post-route repair of r30 needed one DRT-1231 retry that r31 did not. The
sign-off figures lie within 0.8 ps of setup and 0.4 ps of hold, and the power within 0.01 mW.
The views to integrate are r31's.
