First global placement
======================

The first netlist of the trimmed RTL (commit 393c001, TAPS = 4, 111,948 logic cells) was taken through the floorplan stages and global placement, and timed at ss with 5% OCV and uncertainty, placement parasitics and ideal clocks.

Placement that did not finish
-----------------------------

Two problems stopped the first attempts.

The lane fences held the capture flops and buffer entries of each lane in a small region at its pins. The global placer added every placement blockage of the die (macro halos, channel blockages and trunk strips, about 1.67 mm²) to each region's fixed area and reported::

    [WARNING GPL-0017] ... utilization -1.3%

The overflow of the fence then stayed near 1.02. The fences were replaced by a stage that places the lane arrays as bit slices at their pins before global placement (``flow/scripts/lanes.tcl``), which the floorplan check now verifies.

Timing-driven placement made no progress in its repair step. Each resize of a scan flop re-estimated the whole ``scan_en`` net, which had 14,700 pins. The scan enables are now taken off ``scan_en`` while placing and get a buffer tree of 554 leaves and 10 branches afterwards. With that fixed, one timing point at 30% overflow still rebuffered every driver and had done 89,600 of 112,400 drivers after 26 minutes, so placement runs without timing weights by default (``PLACE_TIMING_DRIVEN = 0``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Lane fences, timing-driven
     - Fence overflow stuck at 1.02, stopped
   * - No fences, timing-driven, 228,778 nets (first netlist)
     - No progress in repair for 12 minutes, stopped
   * - Lane arrays placed, timing-driven, one timing point
     - 89,600 of 112,400 drivers after 26 minutes, stopped
   * - Lane arrays placed, plain
     - Placed and legalised in 5.7 minutes

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ss)
     - Setup TNS
     - Failing endpoints
     - Hold WNS (ff)
   * - ``core_clk``
     - -6.206 ns
     - -2,199.4 ns
     - 1,211 of 25,203
     - +0.109 ns
   * - ``lane0_clk``
     - +0.709 ns
     - 0
     - 0 of 953
     - +0.181 ns
   * - ``lane1_clk``
     - +0.710 ns
     - 0
     - 0 of 953
     - +0.181 ns
   * - ``tx_clk``
     - +2.908 ns
     - 0
     - 0 of 660
     - +0.060 ns

The utilisation was 48.6% without taps (50% with them) in a core of 2,546.1 x 1,958.4 um. The lane capture paths have 0.038 to 0.057 ns from pin to flop, a spread of 0.019 ns against the 0.4 ns limit.

Cause and next fix
------------------

The worst paths are inside the LMS unit (``u_iq_corr/stage`` through a gradient unit to ``u_lms/term``), about 45 cell levels and 16.5 ns at ss, and inside HB3 (-4.7 ns), where a 20-row adder tree and a select flop of about 450 loads share one cycle. The RTL of both is being pipelined. Placement ran without timing weights and without ``repair_timing``, so gate sizing has not yet been applied to these paths. The core reset misses recovery by 0.77 ns because repair feeds its 2,800 loads through a chain of 30 buffers, and it needs a buffer tree like the scan enable's. Nothing here was routed, and the clock trees are not built.
