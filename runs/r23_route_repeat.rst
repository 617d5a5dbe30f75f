r23: does detailed routing repeat?
==================================

A clean ``make signoff`` of release 1.0 (``b9f86b7``) on another machine passed sign-off, but its
layout differed from r20 from detailed routing on. Up to global routing every figure matched
(69,974, 73,185 and 73,382 cells, +12.4 ps at SS), while after detailed routing setup at SS
read +32.5 ps against +28.1 ps, and after the repair hold at FF read +9.7 ps against +4.1 ps.
That run took 3 h 3 min against 1 h 51 min here. Its record named no tool version, CPU or core
count.

Runs
----

Each run routed r20's ``global_route.odb`` with ``flow/route.tcl`` from the release checkout, at
8 threads, on this machine (AMD EPYC, 15 cores, 47 GB). Each was compared with r20's own
detailed route, line by line in the router's log (times and memory aside) and, where it
finished, by the DEF written from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - run
     - what differed from r20
     - result
   * - r16
     - the same route inputs, built in the work area a day earlier
     - log identical, and the repair stage read the same slack before its repair
   * - E1
     - glibc's allocator instead of jemalloc (no ``LD_PRELOAD``), and 12 to 16 other threads
       busy on the machine (a placement run and two sign-off runs)
     - log identical through all iterations (0 violations, 386,290 µm, 753,856 vias), DEF
       byte-identical (sha256 ``f0bd03020491…``). Peak 24.7 GB against 22.1 GB, 31 min
   * - E2
     - affinity to 4 cores (``taskset -c 0-3``), so that the process and OpenMP see 4 CPUs,
       still 8 threads, jemalloc
     - log identical through pin access and the 0th iteration (20,366 violations, every
       progress line), 18 min for that iteration against 9. Stopped there to free the memory
       for the next build

So on this machine the router repeats exactly at 8 threads, whatever the allocator, the load
and the number of CPUs that it is given. None of the settings or inputs of the build follows the
machine: the thread count is fixed in ``flow/backend.mk``, and the key of each stage holds the
content of its inputs and the tool versions.

What is left is the machine itself: the CPU model, through code paths that the tools or their
libraries pick at run time (glibc's math functions, for one), or a different build of the tools.
Neither could be tested here, since there is one machine of this kind at a time. A rebuild on
this machine therefore repeats the release layout exactly. A rebuild elsewhere can differ from
detailed routing on, by a few picoseconds of slack, as the one above did, and is signed off on
its own. The hand-off views are the ones that the release run built.

Fix
---

``make signoff`` now starts with ``make tool_versions``, which writes the commit, the versions of
OpenROAD (with a hash of its binary), Yosys, KLayout, signoff, Verilator and Icarus, the
allocator, the OS and kernel, the CPU model, the core count and the memory to
``build/fme/logs/tool_versions.txt``. The release record copies it, so that two builds can be
compared by what they ran on.
