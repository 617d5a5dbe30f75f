r32: the tightened testbench on the release 1.3 RTL
===================================================

The testbench counts the ``cfg_clk`` edges at which ``cfg_rst_n`` is low. Its monitor failed a
``cfg_ack`` only from the fourth such edge, but the port's reset acts at the third, so an
acknowledge at the third edge would have passed, and so would a reset synchronizer one flop
longer. The locked testbench now fails an acknowledge from the third edge
(``cfg_reset_cycles > 2``, in the failure check and in the line that closes the open request). We copied it in at
``94d9ba0`` and ran it on the unchanged RTL::

    signoff run signoff/fme.toml --only lock,bench,coverage --out build/signoff/tb27

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        13 of 13 items passed, 63 s
    PASS  coverage     3 of 3 items passed, 68 s

To see the tighter check bite, we ran both benches in a scratch copy whose ``cfg_clk``
synchronizer had a third flop (``meta``, ``meta2``, then ``rst``). The ``clk`` synchronizer was
left as it is. Only the tightened bench fails it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bench
     - scratch RTL with a three-flop ``cfg_clk`` synchronizer
   * - before (``> 3``)
     - ``PASS  bench  13 of 13 items passed``
   * - locked now (``> 2``)
     - ``FAIL  bench  12 of 13 items passed``. In run ``crossing``, 11 errors, the first
       ``ERROR cycle 19820: cfg_ack high while cfg_rst_n is low``

The unit bench of ``fme_cfg`` checks the same rule against the internal reset and was not rerun.
No layout or sign-off run was made, because neither the RTL nor the flow changed.
