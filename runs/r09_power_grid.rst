r09: the power grid's M8 pitch
==============================

Run r07 failed the ir check on VDD::

    drop/VDD: 3.0099 % (at most 2), 21.1 mV at clkbuf_sram_u_ref0_u_macro (28.08, 116.37)

with 3,284 instances over 2% and an average drop of 0.46%, fed at the nine M9 pin straps of each rail. The
sign-off model puts 7.5 mW on each SRAM bank (its Liberty power on the workload plus the 2 mW that the limits add)
and ties it to the middle of each of the bank's M4 supply bars.

Diagnosis, on a copy of the r07 layout with OpenROAD's ``analyze_power_grid`` set up with sign-off's feed points,
layer resistances and instance powers (it gave 21.1 mV, as sign-off did): setting one layer's resistance near zero
at a time showed where the drop lies.

.. list-table::
   :header-rows: 1

   * - layer set near zero
     - worst drop (mV)
   * - none
     - 21.1
   * - M7
     - 11.9
   * - M6
     - 13.1
   * - M5
     - 13.8
   * - M8
     - 16.7
   * - M1 or M2
     - 17.6
   * - any via layer from V4 to V8
     - within 0.8 of 21.1

The drop is in the wires. The M8 straps ran at a 21.6 um pitch from an offset of 4 um, so the last one lay at
y = 98 um, and the top 20 um of rows, where the north SRAMs and their clock buffers stand, reached M8 only along M7.

Fix: M8 at a 5.4 um pitch (1.6 um straps, 1.1 um apart), every strap inside the core, everything else as in r07.
M8 carries no signals, so no routing track is lost. On the same copy the estimate fell to 1.30% and 1.44% on the
two rails. A grid without core straps on M5 and M6 and with narrow M7 straps on every track measured 0.83% and
1.00% at sign-off (``--only ir`` on the regridded copy), and took 6 to 13 points fewer of the M5 to M7 tracks, but
its 26,000 via stacks a rail had not been through the router or the DRC deck, so the smaller change was built.
Sign-off's figure on the new layout is in run r12.
