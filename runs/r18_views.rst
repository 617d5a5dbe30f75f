r18 and r19: timing views moved to the block's own port slack, and a wider hold margin in the repair
=====================================================================================================

Both runs used the routed block of r16 (commit ``ddac1ca``). r18 rewrote the Liberty views of
that block with ``flow/timing_model.tcl`` of commit ``5fc4878`` and read them back with
``tests/handoff/top.tcl``. r19 ran the post-route repair of commit ``b9f86b7`` on the r16
``route.odb`` in a build folder of its own.

r18: timing views
-----------------

The read-back of r16 failed on three port groups. We timed every port alone, once flat in the
block under the hand-off constraints and once at a one-instance top from the Liberty view, and
the differences were the same for every port of a clock domain, so the cause was in how the
views were written and not in the block.

.. list-table:: Top minus block at SS, mean over the ports of a group (ps)
   :header-rows: 1

   * - ports
     - setup, r16 views
     - hold, r16 views
     - setup, r18 views
     - hold, r18 views
   * - ``smp_data``
     - -0.2
     - -10.0
     - -2.2
     - -5.0
   * - ``cfg_wdata``
     - +5.7
     - -3.5
     - -1.9
     - -4.9
   * - ``res_data``
     - -23.4
     - +66.3
     - +1.2
     - +48.2
   * - ``cfg_rdata``
     - -29.4
     - +58.6
     - +1.1
     - +34.1
   * - ``mv_valid``
     - +7.8
     - -14.1
     - -21.5
     - -10.2

Three faults added up:

* ``write_timing_model`` took the hand-off load of 10 fF as a floor under every output table,
  so a top that loads the pin with 10 fF got 20 fF of delay: 33.8 ps at SS and 14.3 ps at FF
  on every output. ``flow/views.sdc`` now leaves out ``set_load`` as well as
  ``set_driving_cell``.
* The OCV shift of each port was taken from a slack that counted the reference register's
  derate, which the top adds again through the insertion in the clock views: 5% of the
  reference insertion, 10 ps at SS on ``clk``.
* Sign-off drives the clock pins through a BUFx4, and its OCV does not cancel between the
  reference register and the capturing one, while the views start from a sharp edge. This took
  about 10 ps of input setup at SS.

Each port's arcs are now moved by the difference between the nominal slack at a top (reference
insertion from the clock views, hand-off load) and the block's own slack under the hand-off
constraints. The input arcs are scalar, so the chip's driver is counted twice for setup and its
slew is left out for hold. Both err on the safe side, most at ``mv_valid``, whose input buffer
lies 70 µm from the pin (11.1 fF). Hold at the outputs stays optimistic, because one table
serves setup and hold. With the r18 views, ``make check_views`` passed at SS and FF on r16:

::

    group            block_setup     pipe0     pipe1 block_hold     pipe0     pipe1
    samples_vectors      416.7     415.3     415.3       8.0       5.8       5.8
    register_in         1900.0    1898.2    1898.2       8.9       6.8       6.8
    scan_in_clk          540.4     539.6     539.6       3.4       1.8       1.8
    HANDOFF CHECK PASS (ff)

The self-test of the read-back had passed its damaged views to the check as relative links,
which broke. It now resolves the paths, and each of its four bad inputs fails as it should.

r19: hold margin of the post-route repair
-----------------------------------------

Sign-off r17 read +3.5 ps of hold at FF where the repair had left 6.2 ps, so the repair's hold
margin went from 6 to 10 ps.

.. list-table::
   :header-rows: 1

   * - repair
     - cells added
     - nets rerouted
     - router
     - hold WNS at FF after extraction (ps)
     - time
   * - r16, 6 ps
     - 10
     - 19
     - 0 violations
     - +4.3
     - 19.6 min
   * - r19, 10 ps
     - 72 (69 hold buffers)
     - 142
     - 0 violations, after one retry on DRT-1231
     - +5.0
     - 34.6 min

The router stopped once with DRT-1231 on ``u_decide/gather_mv_x[7]_reg/D``, a net that the
repair had not touched. The stage cleared that net's wires and routed again, as written.

The gain is small, and it misses the ports. The repair runs with SS and FF loaded, and the
port budgets' reference register is then the one nearest the mean at both corners, while
sign-off times one corner per session and picks the register nearest the FF mean at FF. Timed
at FF alone on OpenRCX parasitics, the worst input-port hold after r19 is +0.4 ps at
``scan_in[11]`` to ``u_cfg/u_request_sync/meta_reg/SI``, unchanged from r16 (-0.3 ps on the
same parasitics). The repair read that path at 10 ps or more. A repair of the port paths
against sign-off's FF register needs a session with FF alone, which the flow does not have.
