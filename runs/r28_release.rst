r28: release 1.2 from a clean checkout, base equal to r24
=========================================================

Commit ``b0b5959`` was cloned into an empty folder, with ``build`` linked to an empty folder,
and built with one ``make signoff``: the 1.1 base from synthesis to the final database, ``make
check_base``, the patched sources, the patch stage, GDS, views, ``signoff run
signoff/fme_eco.toml`` and the project's checks. Nothing else ran on the machine. The flow files
are those of ``f99dd7e`` (r27); the commits after it change records, documents, the pending list
and the report of ``tests/patch/compare.py``.

.. image:: r28_route.png
   :width: 420

Machine and tools
-----------------

From ``build/fme/logs/tool_versions.txt``::

    commit      b0b5959019d5691efa84f5cd9915f27e70af75a5
    openroad    26Q2 , binary sha256 612d115f42d6b5f4
    yosys       Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    klayout     KLayout 0.30.8
    signoff     signoff 1.6d
    verilator   Verilator 5.046 2026-02-28 rev conda-forge build 0
    iverilog    Icarus Verilog version 13.0 (stable) (v13_0)
    os          Debian GNU/Linux 13 (trixie), kernel 7.3.0-fc-v793
    cpu         AMD EPYC, 15 cores
    memory      47.2 GB

The base repeated r24
---------------------

``make check_base`` (``build/fme/logs/check_base.log``)::

    build/fme/cts.key: OK              (and the other nine stage keys)
    build/fme/final.def: OK
    build/fme/views/fme.lef: OK

The clock tree stage mirrored 22,707 instances, as in r22 and r24 (r27: 22,708). The clock
tree and global route databases were byte-identical to those of r24 in the work area. The base
took 1 h 14 min (19:52 to 21:06).

Patch stage
-----------

The change went in by name with the same 16 spares and chain link as in r26.
``reports/patch_summary.txt``::

    spares used         16
    cells added         0
    cells moved         0
    nets rerouted       31
    nets held           73779
    router violations   0
    antenna nets        0
    run time            19.6 min

The final DEF, the netlist synthesized from the patched RTL, the final netlist, and every view
but two (LEF, both netlists, the four Liberty views, both SDC files, the clock figures, the pin
list, the spare list and the scan chain view) were byte-identical to r26's. The SPEF differed
only in its ``*DATE`` line, and the GDS only in the dates of its library and structure records:
its other 11,718,151 records are equal. Every figure below therefore equals r26's.

Worst paths through the changed nets (``reports/patch_slack.txt``)::

    ss  setup      200.7 ps  to u_cfg/gen_bank[0].gen_word[1].u_table_gate/u_icg
    ss  hold        45.4 ps  to u_cfg/access_valid_reg
    ff  setup      362.0 ps  to u_cfg/gen_bank[0].gen_word[1].u_table_gate/u_icg
    ff  hold        16.6 ps  to u_cfg/access_valid_reg

``tests/patch/compare.py`` against the base::

    cells: 313320 in the base, 0 added, 0 removed, 0 moved or changed
    pins: unchanged; supply wiring: unchanged
    masks a metal-only change cuts: 11 (M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6)
    nets rerouted: 56 (31 changed by the patch, 25 neighbours moved by the router)
    wire length added: 254.3 um
    LEF: identical to the base
    PATCH PASS

Sign-off
--------

::

    SIGNOFF PASS fme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The clone sat beside the work area, so ``lock`` could compare the locked limits and passed.
``frozen`` passed all 11 items against the rebuilt base, which is r24's layout: 0 cells added,
removed, resized or moved, 55 nets rerouted. ``equiv`` passed 6 of 6 (compared with ``scan_en``
= 0), ``rtl`` 7 of 7 against the patched RTL. Of the 105 figures in ``report.json``, only the
RTL simulation's run time differed from r26's.

.. list-table:: Sign-off slack (ps)
   :header-rows: 1
   :widths: 30 35 35

   * - mode, corner
     - setup
     - hold
   * - ``func``, SS / TT / FF
     - +28.1 / +302.0 / +367.5
     - +16.9 / +15.0 / +9.8
   * - ``shift``, SS / TT / FF
     - +782.0 / +855.3 / +894.6
     - +16.9 / +15.0 / +9.8

DRC 0 judged violations (42,267 markers in stock-block rules not judged), LVS 7 of 7, router
violations 0 (``routing`` 6 of 6), IR drop VDD 1.437% (10.1 mV) and VSS 1.30%, power 72.4 mW
(estimate, SRAM typical-only).

Project checks and release bars
-------------------------------

``make eco_checks``: ``FLOORPLAN PASS`` (101 free spares and 1 used, 10,465 flops on 17 chains,
chain 10 at 654), ``SLVT PASS`` (1,727 of 74,508 cells, 2.3%), ``CLOCK TREE PASS`` (``clk``
285.8 ps insertion and 95.0 ps skew at SS), ``SCAN PASS`` (17 chains, 0 wrong bits),
``HANDOFF CHECK PASS`` at SS and FF (results' setup at SS 238.3 ps in the block and 239.2 ps at
both instances), and ``PATCH PASS``.

``make signoff`` exited 0 after 2 h 02 min, with 22.9 GB at most (``/usr/bin/time -v``).

``signoff run signoff/fme_eco.toml --release -j 8 --out build/signoff/fme_eco_release`` on the same layout,
with the release bars, ended::

    SIGNOFF PASS fme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 15.6 min, with the same figures as the first run but for the RTL simulation's run time.
