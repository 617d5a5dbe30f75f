r29: power of release 1.2 by group, the reason for release 1.3
================================================================

Release 1.2 takes 72.4 mW at TT on the workload (run r28). We split that figure by group with
``tests/power/breakdown.py``, which reads sign-off's own outputs of r28 (``power/instances.tsv``,
the activity of every pin from the gate-level workload, ``report.json`` and the macro's Liberty)
and the final netlist. Nothing was rerun. The groups add up to sign-off's total with no residual,
and the script fails on a missing file, an unparsed line, a short instance list, a macro without
clock pin power or groups that do not add up (each tried once on a damaged copy).

Command::

    python3 tests/power/breakdown.py --signoff build/signoff/fme_eco --netlist build/eco/fme/final.v

Groups
------

::

    Total 72.38 mW, corner TT, activity activity.tcl, constraints ports.sdc, workload 18824 cycles of 1.000 ns
      SRAM clock pins                      32.280   44.6%
      SRAM, rest of Liberty power           0.862    1.2%
      SRAM allowance (power.macro_mw)      12.000   16.6%
      clock tree                            6.451    8.9%
      registers                            10.385   14.3%
      combinational logic                  10.405   14.4%
      residual                              0.000

    u_ref0/u_macro wclk 1.99997e+09 x (1.345 + 1.345) pJ / 2 = 2.690; rclk ... = 2.690
                   clock pins 5.380 of 5.519 Liberty + 2.000 allowance

The cause is as suspected. ``fme_sram`` ties ``wclk`` and ``rclk`` of every bank to ``clk``, and
the macro's Liberty charges 1.345 pJ on each edge of each clock pin with no condition on
``wen_in`` or ``ren_in``. Each bank therefore takes 5.38 mW at its clock pins, accessed or not,
and the six take 32.3 mW, 44.6% of the block. The 12 mW allowance is the specification's 2 mW per
SRAM, which sign-off adds to each macro whatever its activity. Every SRAM figure rests on the
macro's typical-only model and is an estimate.

By unit, after the six banks (7.52 to 7.54 mW each): lanes 7.00 and 6.64 mW, top-level logic
4.53, SATD 1.95 and 1.81, ``u_decide`` 1.68, ``u_winfile`` 1.18, the rest under 0.6 mW each.

Bank accesses
-------------

``ren_in`` and ``wen_in`` change only at the clock edge in the zero-delay workload, so each pin's
duty times the 18,824 simulated cycles is its count of access cycles. The workload has 32
macroblocks (from ``res_first``) at 576 cycles each, and 392 cycles of fill and drain.

.. list-table::
   :header-rows: 1

   * - banks
     - read, whole run
     - written, whole run
     - read and written per macroblock (of 576 cycles)
   * - ``u_ref0`` to ``u_ref3``
     - 32.64% (6,144 cycles)
     - 5.44% (1,024)
     - 192 and 32
   * - ``u_src0``, ``u_src1``
     - 48.96% (9,216)
     - 2.72% (512)
     - 288 and 16

With each pin pulsed only in its own access cycles, the six banks' clock pins would take 6.88 mW
instead of 32.28 mW, so the block would come to about 47 mW before the cost of the gates.

Clock gating of the registers
-----------------------------

8,444 of the 10,566 flops (79.9%) sit behind a clock gate. Groups over 1 mW, ungated or behind a
gate open over 90% of the cycles:

::

    ungated flops by unit: count, flop power + their share of the clock tree (mW)
      u_decide                          1152    2.165 FLAG
      u_in                               370    0.787
      u_out                              309    0.583
    gates: clones, flops, enable duty, ..., cost (mW), busiest flop's change share, mean change share, saving at most
      gen_lane[0].u_lane/u_clock_gate   137  1450  98.08%  0.981   3.433  97.92%  29.71%   0.005 FLAG
      gen_lane[1].u_lane/u_clock_gate   131  1450  94.00%  0.940   3.282  92.48%  28.74%   0.047 FLAG

The lane gates are open because the lanes work: their busiest flop changes in 98% and 92% of the
cycles, so gating either group more tightly saves at most 0.05 mW, and they stay as they are.
The 1,152 ungated flops of ``u_decide`` are another case. Their clock pins take 1.40 mW of
internal power, and most of them change in under 5% of the cycles (the A-step and B-step winner
and cost registers, the gather and compose stages of the result). Release 1.3 puts four of those
groups behind gates (``doc/plan.rst``, Release 1.3). Every other ungated group and gate costs
under 1 mW.

What was not measured
---------------------

The flops' clock-pin power is not split out of their internal power, so each "saving at most" is
an upper bound. Glitches are not in sign-off's activity. The activity file cannot separate the
workload's phases, so the per-macroblock counts assume that every macroblock of the workload runs
in mode 3, which the counts match.
