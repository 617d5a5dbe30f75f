r21: scan enable timed in the shift mode
========================================

Up to release 1.0 the ``shift`` constraints held ``scan_en`` at 1 by case analysis, and ``func``
holds it at 0. Its change between shift and capture was therefore timed in neither mode, although
``scan_en`` reaches the SE pin of all 10,464 scan flops and of all 810 clock gates through its
own buffer tree. Among the endpoints of sign-off's ``shift`` mode there was no SE pin at all,
while all 10,464 SI pins were there. Sign-off's figures on the r20 layout:

::

    figures: period_ns=1 setup_slack_ns=0.02812 hold_slack_ns=0.004113 timed_endpoints=44632 exceptions=14 ...

The same run shows that sign-off already timed every SI pin in ``shift``, behind the clock gates
too, with all 10,470 registers clocked (the flops and the six SRAMs), although the plan had
said that a clock gate with SE held at 1 passes no edge in OpenSTA. A session with the flow's
own setup and the kit's Liberty, at SS with the old constraints, also found a clock at all
10,470 register clock pins. The hand-off copy of ``fme_shift.sdc`` still named other reference
registers (``u_winfile/row_select[4]_reg``, ``u_cfg/write_data_in[28]_reg``) than the
functional copy.

Fix
---

The case analysis is gone from ``constraints/fme_shift.sdc``. ``scan_en`` joins the ``clk``
inputs of the shift mode, with the shift budget of 0 to 3.0 ns from the ``clk`` reference
register. The SE pins of chain 16 and of the six clock gates on ``cfg_clk`` are timed from
``clk`` to ``cfg_clk`` on the common shift edge. The reset crossing of ``signoff/fme.toml`` now
applies in both modes, because with ``scan_en`` free the crossing search finds the reset pins'
synchronizers in ``shift`` as well. The shift-timing script of ``make signoff`` is removed
(see the plan, section Clocks, resets and crossings).

Both runs used the release 1.0 layout (r20) and ``signoff run signoff/fme.toml --only
slack,constrained,sdc,exceptions,clocks -j 4``. The SE figures come from each corner's
``sta.tsv`` and from an OpenSTA session that reads the layout, Liberty, SPEF and SDC as sign-off
does.

.. list-table:: Worst slack (ps), before and after
   :header-rows: 1

   * - mode and corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``func`` SS
     - 28.1
     - 28.1
     - 13.3
     - 13.3
   * - ``func`` FF
     - 369.0
     - 369.0
     - 4.1
     - 4.1
   * - ``shift`` SS
     - 775.2
     - 775.2
     - 13.3
     - 13.3
   * - ``shift`` FF
     - 892.2
     - 892.2
     - 4.1
     - 4.1

.. list-table:: SE pins in ``shift`` after the change (ps)
   :header-rows: 1

   * - pins
     - count
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - flops on ``clk``
     - 10,342
     - 6,481.6
     - 107.1
     - 6,645.1
     - 44.6
   * - flops on ``cfg_clk`` (chain 16)
     - 122
     - 6,382.2
     - 376.2
     - 6,584.0
     - 244.5
   * - clock gates on ``clk``
     - 804
     - 6,471.0
     - 177.8
     - 6,637.5
     - 99.0
   * - clock gates on ``cfg_clk``
     - 6
     - 6,379.0
     - 429.7
     - 6,577.8
     - 276.2

With the new constraints:

::

    figures: period_ns=1 setup_slack_ns=0.02812 hold_slack_ns=0.004113 timed_endpoints=55906 exceptions=13 ...
    port_skew/shift/SS/clk: 0.034813 ns (at most 0.5), u_winfile/gen_row[10].samples[68]_reg/CLK at 0.2616,
      mean 0.2268; 0 of 10342 port registers over
    FAIL  crossings    6 of 7 items passed
      fail unlisted/shift: 2 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to
      u_cfg_rst_sync.meta_reg (cfg_clk), rst_n (asynchronous) to u_rst_sync.meta_reg (clk).

The smallest SE margin is the hold of ``u_fetch/source_bank_reg/SE`` at FF. The ``cfg_clk``
registers hold by more, because their tree is about 65 ps shorter at FF than that of the ``clk``
reference register. Timed endpoints rose from 44,632 to 55,906 (10,464 + 810 SE pins) and the
exceptions fell from 14 to 13. ``runs/signoff.csv`` was renewed with ``--record`` on the same
layout. The slack, constrained, exceptions, clocks and sdc checks passed before and after. In
``shift`` every ``clk`` register is now a port register, and the port skew at SS is 34.8 ps
(limit 500 ps) instead of 21.1 ps. The crossings check failed once on the new constraints, with
the two reset pins unlisted in ``shift``, and passed after the reset crossing was extended to
that mode. ``flow/views_sdc.tcl`` now names the same reference registers in both hand-off copies
(``gen_lane[0].u_lane/v_sum_q[36]_reg``, ``u_cfg/held_write_data[17]_reg``). Read back from the
release netlist and SPEF at SS as ``check_views`` does, that copy gives 775.2 ps of setup and
13.2 ps of hold slack in ``shift``, against 826.8 and 13.1 ps for the release copy.

Not run: the other sign-off checks, ``make signoff`` from a clean checkout, and the flow, which
reads the functional constraints only and is unchanged.
