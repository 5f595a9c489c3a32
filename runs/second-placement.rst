Second global placement
=======================

After the first placement, the LMS operand selection was moved one cycle earlier into registers and HB3's adder tree was split into four registered quarters with copies of its I/Q select (commit db2c78f). The block was then rebuilt from a clean checkout by the CI command, with synthesis, the floorplan stages and plain global placement, and timed at ss with 5% OCV and uncertainty, placement parasitics and ideal clocks. The excerpts are in ``runs/reports``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (393c001)
     - Second placement (db2c78f)
   * - core_clk setup WNS
     - -6.206 ns
     - -4.462 ns
   * - core_clk setup TNS
     - -2,199.4 ns
     - -1,601.6 ns
   * - Failing endpoints
     - 1,211 of 25,203
     - 1,070 of 25,801
   * - core_clk hold WNS (ff)
     - +0.109 ns
     - +0.163 ns
   * - scan_clk setup and hold (shift)
     - not reported
     - +0.469 ns, +0.163 ns
   * - Lane capture setup, spread
     - +0.709 ns, 0.019 ns
     - +0.710 ns, 0.017 ns
   * - Logic cells
     - 111,948
     - 111,894
   * - Core
     - 2,546.1 x 1,958.4 um
     - 2,549.3 x 1,961.1 um

The report's worst paths now are::

    report: core_clk   path   -4.462 ns  from g_antenna[0].u_chain/u_iq_corr (core_clk)  to g_antenna[0].u_chain/u_iq_corr/u_filter
    report: core_clk   path   -4.020 ns  from u_config/u_regs/u_lms_ctrl (core_clk)  to g_antenna[0].u_chain/u_iq_corr/u_lms

The LMS and HB3 paths of the first placement no longer lead. The IQ filter's operand selection from the unit's stage counter now limits, as the LMS selection did, and the LMS step shift register feeds a barrel shifter across the die in the same cycle as the delta it shifts.

Next fix
--------

Register the IQ filter's operand selection one cycle ahead, as was done in the LMS, and register the step shift inside each LMS unit. Then place with ``repair_timing`` after ``repair_design``, which this flow does not run yet. The run took 26.6 minutes for the whole CI command, of which synthesis 395 s and placement 381 s. The floorplan check met all of its targets, including 11,969 scan flops and clock gates of at most 32 flops.
