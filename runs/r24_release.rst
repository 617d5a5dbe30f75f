r24: release 1.1
================

Release 1.1 is commit ``d08ddd5``. It was cloned into an empty folder and built with one ``make
signoff``, from synthesis through the flow, GDS, views, sign-off and the project's checks.

Machine and tools
-----------------

From ``build/fme/logs/tool_versions.txt``, which ``make signoff`` now writes first:

::

    commit      d08ddd52ad04476658f5186ab2b5417c47ec7af7
    openroad    26Q2 , binary sha256 612d115f42d6b5f4
    yosys       Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    klayout     KLayout 0.30.8
    signoff     signoff 1.6d
    verilator   Verilator 5.046 2026-02-28 rev conda-forge build 0
    iverilog    Icarus Verilog version 13.0 (stable) (v13_0)
    jemalloc    /lib/x86_64-linux-gnu/libjemalloc.so.2
    os          Debian GNU/Linux 13 (trixie), kernel 7.3.0-fc-v793
    cpu         AMD EPYC, 15 cores
    memory      47.2 GB

Verdict
-------

``make signoff`` exited 0 after 1 h 42 min, with 22.4 GB at most (detailed routing). Sign-off
ended:

::

    SIGNOFF PASS fme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.028149 hold_slack_ns=0.009652 timed_endpoints=55906 exceptions=13 ...

``lock`` is not applicable in a clone outside the work area, which cannot see the locked
limits; ``signoff run --only lock`` passed in the work area, whose limits file is the same.
``record`` passed against the figures that r22 wrote. Every project check passed: ``FLOORPLAN
PASS``, ``SLVT PASS``, ``CLOCK TREE PASS``, ``SCAN PASS``, and ``HANDOFF CHECK PASS`` at SS and
FF, with the shift constraints read back at 781.3 ps setup and 17.0 ps hold.

``signoff run signoff/fme.toml --release -j 8`` on the same layout, with the release bars and no
pending list, then also ended ``SIGNOFF PASS fme: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``.

Repeat of r22
-------------

r22 built the same files in the work area a few hours earlier. Every stage key of r24 equals
r22's, the router's log is the same line for line (times and memory aside), and the final DEF is
byte-identical, as are all hand-off views but two and the read-back tables. ``fme.spef`` differs
only in its ``*DATE`` line and ``fme.gds`` only in the timestamps of its header. Every figure of
r22 is therefore also r24's. Detailed routing took 30 min 48 s here against 29 min 10 s, and the
repair 21.6 min against 19.8 min, with three other runs on the machine part of the time.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r20 (release 1.0)
     - r24 (release 1.1)
   * - setup WNS func SS / TT / FF
     - +28.1 / +312.3 / +369.0 ps
     - +28.1 / +301.7 / +377.3 ps
   * - setup WNS shift SS / TT / FF
     - +775.2 / +851.6 / +892.2 ps
     - +781.3 / +854.8 / +894.3 ps
   * - hold WNS SS / TT / FF, both modes
     - +13.3 / +8.8 / +4.1 ps
     - +16.7 / +15.0 / +9.7 ps
   * - worst port-input hold at FF
     - +4.1 ps (``scan_in[11]``)
     - +9.8 ps (``smp_data[49]``)
   * - timed endpoints, exceptions
     - 44,632, 14
     - 55,906, 13
   * - placed cells, cell area, utilization
     - 73,454, 10,628.5 µm², 57.9%
     - 74,508, 10,759.2 µm², 58.5%
   * - spare cells, decap cells
     - none
     - 1,428 (102 groups), 7,270 (1,521.3 µm²)
   * - SLVT
     - 2.6%
     - 2.3%
   * - IR drop VDD / VSS
     - 1.44% / 1.30%
     - 1.44% / 1.30%
   * - power (estimate)
     - 72.3 mW
     - 72.4 mW
   * - port skew ``clk`` (func) SS / TT / FF
     - 21.1 / 24.7 / 29.2 ps
     - 20.9 / 15.2 / 11.9 ps
   * - clock slew at TT
     - 42.9 ps
     - 50.1 ps
   * - ``clk`` tree at SS (own check): insertion, skew
     - 283.5, 93.3 ps
     - 285.9, 95.3 ps
   * - DRC, LVS
     - 0 judged (41,877 stock markers), 7 of 7
     - 0 judged (42,258 stock markers), 7 of 7
   * - wire length
     - 386,376 µm
     - 388,275 µm

Stage times
-----------

Synthesis to the final database took 1 h 18 min (global routing ended 18.6 min in, detailed
routing 33.9 min with its set-up, the repair 22.1 min), the views 8 min, sign-off 10 min and the
project's checks 7 min.

Not run in r24: the TT corner of the views, which the flow does not write, and ``make
check-formal`` (outside CI; the RTL is unchanged since it last passed). ``make backend_selftest``
ran on the identical r22 layout, where every self-test failed its bad input as it should.
