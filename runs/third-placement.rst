Third global placement
======================

The IQ filter's operand selection was moved into registers a cycle ahead of its multipliers, and the LMS step shift was registered inside each LMS unit (commit d742cf7). The block was rebuilt from a clean checkout by the CI command, which passed in 28 minutes, and timed as before at ss with 5% OCV and uncertainty, placement parasitics and ideal clocks. The excerpts are in ``runs/reports``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second placement (db2c78f)
     - Third placement (d742cf7)
   * - core_clk setup WNS
     - -4.462 ns
     - -6.108 ns
   * - core_clk setup TNS
     - -1,601.6 ns
     - -1,112.9 ns
   * - Failing endpoints
     - 1,070 of 25,801
     - 1,110 of 26,187
   * - core_clk hold WNS (ff)
     - +0.163 ns
     - +0.134 ns
   * - scan_clk setup and hold (shift)
     - +0.469 ns, +0.163 ns
     - +0.257 ns, +0.163 ns
   * - Logic cells
     - 111,894
     - 110,937

The total negative slack fell by 30%, and the stage counter and step shift paths of the second placement are gone. The worst slack moved to a new path::

    Startpoint: g_antenna[0].u_chain/u_iq_corr/u_filter/product[2]$_DFF_P_
    Endpoint: g_antenna[0].u_chain/u_iq_corr/u_lms/q_signed[10]$_DFF_P_
    report: core_clk   path   -6.108 ns  from g_antenna[0].u_chain/u_iq_corr/u_filter (core_clk)  to g_antenna[0].u_chain/u_iq_corr/u_lms

The filter now adds its last group of products to the running sum without a register and hands that sum to the LMS as the corrected Q sample in the same cycle, so a product, two adders and the LMS operand path share one cycle. The commit was kept, because it passes the testbench and mutants, lowers the total negative slack and brings the synthesised count under sign-off's limit of 111,000.

Next fix
--------

Register the filter's final sum (``acc_total``) before it leaves for the output and the LMS, using the spare cycle of the four-cycle sample period, and split the filter's multiply if a product alone still exceeds the cycle at ss. Then add ``repair_timing`` to the placement stage.
