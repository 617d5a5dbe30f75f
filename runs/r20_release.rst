r20: release 1.0, one make signoff from a clean checkout
=========================================================

Run r20 cloned the repository at commit ``b9f86b7`` into an empty folder and ran ``make signoff``
there once, with the stock thread counts (4, and 8 for the tree, routing and repair). That target
empties the build folder, runs every stage from synthesis to the hand-off views, then
``signoff run signoff/fme.toml`` and the project's own checks. It started at 01:18 and ended at
03:09 UTC with exit status 0, 1 h 51 min in all, and 22.7 GB of memory at most (detailed routing).

::

    SIGNOFF PASS fme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FLOORPLAN PASS
    SLVT PASS
    CLOCK TREE PASS
    SHIFT TIMING PASS        (SS and FF)
    SCAN PASS
    HANDOFF CHECK PASS (ss)
    HANDOFF CHECK PASS (ff)

The lock check is not applicable in a checkout outside the project's work area, because it
compares the locked files with a folder that only that area has. Run there at the same commit,
``signoff run signoff/fme.toml --only lock`` passed (2 of 2 items). ``make check-winfile`` was run
afterwards on the same placement. Two more sign-off runs on the same layout followed:
``signoff run signoff/fme.toml --record -j 8``, which wrote r20's figures to ``runs/signoff.csv``
(``SIGNOFF PASS fme: 27 passed``, the record check not applicable while it writes), and then, at
the commit that holds that record and no pending list, ``signoff run signoff/fme.toml --release
-j 8`` with the release bars, which ended ``SIGNOFF PASS fme: 28 passed``.

Flow
----

Every stage gave the same figures as in runs r15 and r16 up to the post-route repair, which now
keeps 10 ps of hold (run r19).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - note
   * - placement
     - 69,974
     - +14.5
     - -16.0 (before the tree)
     - synthesis 66,003 cells
   * - tree
     - 73,185
     - +19.4
     - +6.8
     - 409 tree cells, 1,704 hold buffers
   * - global route
     - 73,382
     - +12.4
     - +7.7
     - no overflow
   * - detailed route
     - 73,382
     - +28.1 (extracted)
     - -2.5 (extracted)
     - 0 violations, 28.3 min, 22.1 GB
   * - post-route repair
     - 73,454
     - +28.1
     - +5.0
     - 69 hold and 3 slew buffers, 142 nets rerouted, one retry on DRT-1231, 34.5 min

The routed layout is in ``r20_route.png``.

Sign-off
--------

.. list-table:: Worst slack (ps), sign-off r20
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +28.1
     - +312.3
     - +369.0
     - +13.3
     - +8.8
     - +4.1
   * - shift
     - +775.2
     - +851.6
     - +892.2
     - +13.3
     - +8.8
     - +4.1

TNS is 0 everywhere. The worst setup path is
``gen_lane[1].u_lane/control_q[3][7]_reg`` to ``out_pred[6]_reg`` at SS, and the worst hold path
``scan_in[11]`` to ``u_cfg/u_request_sync/meta_reg/SI`` at FF (+3.5 ps in r17). Other figures:
73,454 placed cells, 57.9% utilization, SLVT 2.6%, IR drop 1.437% on VDD and 1.301% on VSS,
port registers within 29.2 ps of the mean at FF, clock slew 42.9 ps at TT, DRC 0 judged
violations (41,877 markers in stock-block rules not judged), LVS 7 of 7, power 72.3 mW at TT
(estimate). Bench: 576 cycles a macroblock and latency 613 cycles in every run, spread 0.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree
     - ``clk`` 283.5 ps insertion and 93.3 ps skew at SS, 180.5 and 66.6 ps at FF
   * - shift timing
     - worst scan-in hold 13.3 ps at SS and 4.1 ps at FF
   * - scan shift
     - 17 chains flushed, 0 wrong bits
   * - views read back
     - two instances within 2.6 ps optimistic and 5.5 ps pessimistic of the block, hold at the
       outputs aside
   * - window file read (after the run)
     - +371.6 ps at SS over 960 endpoints after placement

Not run in r20: ``make check-formal`` (last passed on the same RTL at ``0c85180``), the
self-tests of the back-end checks (``make backend_selftest``), and the TT corner of the views,
which are not written.

New user
--------

A second clone of ``5fc4878`` in an empty folder ran ``make ci THREADS=2`` as the README gives it
and exited 0 after 11 min 18 s. The r20 clone built the views with ``make views`` inside
``make signoff``. A search of the repository for paths found none outside it other than the
installed tools (``/opt/signoff/sdc.tcl``, which the SDC sources, and ``$FLOW_HOME``).
