Runs
====

Each run is named by its record. Timing is at ss with 5% OCV and 3% uncertainty, hold at ff. Placement rows use placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Logic cells
     - Core
   * - :doc:`synthesis-size` (fast-adder settings, TAPS = 6)
     - 0ab2d22
     - Floorplan; placement stopped
     - not timed
     - not timed
     - not timed
     - 0.63 when stopped
     - none
     - 222,435
     - 2,821.6 x 2,170.6 um
   * - :doc:`synthesis-size` (TAPS = 4 and 6)
     - d338c91
     - Synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 110,912 and 121,218
     - none
   * - :doc:`first-placement`
     - 393c001
     - Global placement
     - -6.206 ns
     - -2,199.4 ns
     - +0.109 ns
     - 0.10
     - none
     - 111,948
     - 2,546.1 x 1,958.4 um
   * - :doc:`second-placement`
     - db2c78f
     - Global placement
     - -4.462 ns
     - -1,601.6 ns
     - +0.163 ns
     - 0.10
     - none
     - 111,894
     - 2,549.3 x 1,961.1 um
   * - :doc:`third-placement`
     - d742cf7
     - Global placement
     - -6.108 ns
     - -1,112.9 ns
     - +0.134 ns
     - 0.10
     - none
     - 110,937
     - 2,553.0 x 1,963.8 um
   * - :doc:`fourth-placement`
     - 5bc86e8
     - Global placement
     - -1.263 ns
     - -92.4 ns
     - +0.146 ns
     - 0.10
     - none
     - 110,058
     - 2,549.3 x 1,961.1 um
   * - :doc:`first-route`
     - 5bc86e8 (flow f25ca52)
     - Detailed route, three iterations, fill and GDS
     - -2.867 ns (extracted)
     - -670.5 ns
     - -0.705 ns (ss), -0.231 ns (ff)
     - 356 edges (global route)
     - 29,815 router violations
     - 110,058
     - 2,549.3 x 1,961.1 um
   * - :doc:`second-route`
     - 5bc86e8 (flow 024f3f8)
     - Detailed route, eight passes, fill and GDS; no antenna or ECO stage
     - -2.373 ns (extracted)
     - -475.3 ns
     - -0.824 ns (ss), -0.260 ns (ff)
     - 546 edges (global route)
     - 141 router violations; 21 DRC markers (whole sign-off run, 175d7b7)
     - 110,058
     - 2,549.3 x 1,961.1 um
   * - :doc:`second-route-eco`
     - 5bc86e8 (flow 863a664)
     - ECO on the second route; detailed route stopped after five passes, not converging
     - -1.633 ns (stage's own, before the route)
     - -191.1 ns
     - +0.020 ns (stage's own, before the route)
     - none (incremental)
     - 39,722 router violations after the fifth pass
     - 110,058
     - 2,549.3 x 1,961.1 um
   * - :doc:`closure-rtl` (build ``p6``)
     - RTL batch, committed as 1f6a835
     - Synthesis and placement at density 0.42
     - -0.763 ns (placement)
     - not read
     - not read
     - not routed
     - not routed
     - 112,057
     - 2,549.3 x 1,961.1 um
   * - :doc:`clock-tree-redesign` (third form, build ``p5``)
     - RTL batch before the last gain compensation change; flow committed as 58ebe81
     - Clock tree and global route
     - -1.885 ns (global route)
     - -361.4 ns
     - +0.063 ns (ff)
     - 63 edges
     - not routed
     - about 112,000
     - 2,549.3 x 1,961.1 um
   * - :doc:`placement-density-and-routing` (density 0.42, trial builds of the frozen netlist)
     - 5bc86e8; flow committed as 58ebe81
     - Global route with hold and antenna repair
     - -3.18 ns (global route, before repair)
     - -961.6 ns
     - +0.01 ns
     - 0 after the first route, 74 after the antenna rounds
     - not routed
     - 110,058
     - 2,549.3 x 1,961.1 um
   * - :doc:`handoff-views`
     - 5bc86e8 (views of the second route, ``p3r``)
     - Hand-off views built and read back
     - as second route
     - as second route
     - as second route
     - as second route
     - as second route
     - 110,058
     - 2,549.3 x 1,961.1 um
   * - :doc:`closure-route` (build ``A``)
     - 1f6a835 (flow ec87c8c with a working-tree global route stage)
     - Detailed route, 11 passes; ECO stopped on DRT-1231, run again, not finished
     - -0.77 ns (extracted route)
     - -16.57 ns
     - +0.01 ns
     - none
     - 0 router violations
     - 112,057
     - 2,549.3 x 1,961.1 um
   * - :doc:`closure-route` (build ``rxdfe``)
     - 1f6a835 (flow fb6eafa, ECO of fe83317)
     - Detailed route, 9 passes; ECO; antenna stage stopped on DRT-0206
     - -0.56 ns (extracted route), -0.36 ns after the ECO
     - -14.03 ns, -3.14 ns after the ECO
     - +0.02 ns, -0.07 ns after the ECO
     - none
     - 0 router violations; nine trunk nets open after the ECO
     - 112,057
     - 2,549.3 x 1,961.1 um
   * - :doc:`closure-route` (build ``B0``, run ``B0rec``)
     - 1f6a835 (flow fb6eafa); sign-off at 9fa4578
     - The route of build ``rxdfe`` filled and streamed; whole ``signoff run``
     - -0.802 ns (sign-off)
     - -40.0 ns
     - +0.026 ns (ff)
     - none
     - 0 router violations, 0 DRC markers, LVS clean
     - 112,049 (sign-off count)
     - 2,549.3 x 1,961.1 um
   * - :doc:`closure-route` (build ``C``)
     - 1f6a835 (flow fb6eafa, ECO of 5bca436)
     - ECO without the trunk's rule, antenna stage, fill; whole ``signoff run``
     - -0.520 ns (sign-off)
     - -10.5 ns
     - not read
     - none
     - two trunk nets open (sign-off parasitics check)
     - 112,057
     - 2,549.3 x 1,961.1 um
   * - :doc:`closure-route` (build ``D``, run ``Dsub``)
     - 1f6a835 (flow fb6eafa, ECO of a9cd26b)
     - ECO with the rule nets routed again from their guides, antenna stage, fill; sign-off
       parasitics, routing, LVS, antenna, slack, clocks and electrical checks
     - -0.561 ns (sign-off)
     - -9.93 ns
     - +0.03 ns (ECO's extraction)
     - none
     - 0 router violations, no open, LVS clean
     - 112,057
     - 2,549.3 x 1,961.1 um
   * - :doc:`clock-slew-trials` (T to T5)
     - 1f6a835 (clock stage of the working tree before a9cd26b)
     - Clock stage on build ``rxdfe``'s placement
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 112,057
     - 2,549.3 x 1,961.1 um
   * - :doc:`release-run` (candidate 1)
     - 54ca58f (RTL of 14aa059)
     - Detailed route; ECO's route stopped at 6,927 violations; stopped in the antenna stage
     - -0.45 ns (extracted route), -0.23 ns after the ECO
     - -5.55 ns
     - +0.03 ns
     - none
     - 0 router violations after the detailed route
     - 112,057
     - 2,549.3 x 1,961.1 um
   * - :doc:`release-run` (candidate 2)
     - 914b9bb to 7a797ff (RTL of 14aa059)
     - Detailed route to GDS without the ECO (its route stopped at 9,972 violations); whole
       ``signoff run``, reports, scan shift, four-state run, hand-off views
     - -0.925 ns (sign-off)
     - -29.39 ns
     - +0.068 ns (ff)
     - none
     - 0 router violations, 0 DRC markers, LVS clean
     - 112,049 (sign-off count)
     - 2,549.3 x 1,961.1 um
   * - :doc:`antenna-rounds` (A, B)
     - 50efd99 (antenna stage as stated)
     - Antenna stage on the release route; both routes stopped on DRT-1231 at gain table
       registers, at 2,605 and 2,721 violations
     - not read
     - not read
     - not read
     - none
     - not converged
     - 112,057
     - 2,549.3 x 1,961.1 um
   * - :doc:`antenna-rounds` (C)
     - dfa3784
     - Global route from the release run's clock tree, then detailed route; 2 nets over the
       antenna ratio at global route, 70 after the detailed route
     - -1.29 ns (global route)
     - -73.46 ns
     - +0.07 ns
     - none
     - 0 router violations
     - 112,057
     - 2,549.3 x 1,961.1 um
   * - :doc:`release-run` (release run)
     - dfa3784 (RTL of 14aa059)
     - Clean-checkout ``make signoff``: detailed route to GDS without the ECO; whole
       ``signoff run``, reports, scan shift, four-state run, hand-off views
     - -0.837 ns (sign-off)
     - -17.5 ns
     - +0.064 ns (ff)
     - none
     - 0 router violations, 0 DRC markers, LVS clean
     - 112,049 (sign-off count)
     - 2,549.3 x 1,961.1 um
   * - :doc:`release-run` (trial H, trial I)
     - 257bd3b; trial I with every register and clock cell held
     - Global route from the release run's clock tree; trial H ended with no overflow, 2 nets
       over the antenna ratio and no pin over a slew or capacitance limit; trial I stopped in
       legalisation after its first diodes (DPL-0033, 16 overlaps)
     - -1.27 ns (global route, H)
     - -75.10 ns (H)
     - +0.06 ns (H)
     - none
     - not routed
     - 112,057
     - 2,549.3 x 1,961.1 um
   * - :doc:`release-run` (release 1.1)
     - 257bd3b (RTL of 14aa059)
     - Clean-checkout ``make signoff``: detailed route to GDS without the ECO; whole
       ``signoff run``, reports, scan shift, four-state run, hand-off views
     - -0.770 ns (sign-off)
     - -21.75 ns
     - +0.071 ns (ff)
     - none
     - 0 router violations, 0 DRC markers, LVS clean
     - 112,049 (sign-off count)
     - 2,549.3 x 1,961.1 um
   * - :doc:`clock-balance` (b1 to b10)
     - 8e20726 and 3dbff29, on release 1.1's route
     - Clock balance and antenna stages after the detailed route; b10, the new flow's chain,
       ended with no net over the antenna ratio and no router violation, and 0.564 ns of core
       clock skew at ss
     - -0.77 ns (kit extraction, b10)
     - -22.21 ns
     - +0.07 ns
     - none
     - 0 router violations (b10); b1 to b5 and b9 held 60 to 273
     - 112,057
     - 2,549.3 x 1,961.1 um
   * - :doc:`release-run` (release 1.2)
     - 7856187 (RTL of 14aa059)
     - Clean-checkout ``make signoff``: detailed route, clock balance, antenna repair, fill
       and GDS; whole ``signoff run``, reports, scan shift, four-state run, hand-off views
     - -0.770 ns (sign-off)
     - -22.15 ns
     - +0.073 ns (ff)
     - none
     - 0 router violations, 0 DRC markers, LVS clean, no net over the antenna ratio
     - 112,057 (synthesis)
     - 2,549.3 x 1,961.1 um
   * - :doc:`setup-rtl-batch` (release 1.2's netlist, placed again)
     - 72d410e (RTL of 14aa059)
     - Placement
     - -0.628 ns
     - -11.05 ns
     - +0.163 ns (ff)
     - not routed
     - not routed
     - 112,057
     - 2,549.3 x 1,961.1 um
   * - :doc:`setup-rtl-batch` (RTL batch)
     - 49af7d6
     - Placement
     - -0.114 ns
     - -1.00 ns
     - +0.162 ns (ff)
     - not routed
     - not routed
     - 110,570
     - 2,549.3 x 1,961.1 um
   * - :doc:`release-run` (release 1.3)
     - 215b68e (RTL of 49af7d6)
     - Clean-checkout ``make signoff``: detailed route, clock balance, antenna repair, fill
       and GDS; whole ``signoff run``, reports, scan shift, four-state run, hand-off views
     - -0.263 ns (sign-off)
     - -2.40 ns
     - -0.009 ns (shift, ff); func +0.039 ns (ff)
     - none
     - 0 router violations, 0 DRC markers, LVS clean, no net over the antenna ratio
     - 110,570 (synthesis)
     - 2,549.3 x 1,961.1 um
   * - :doc:`lane-symmetry` (kept lane delay cells)
     - 72d410e with ccf0455's change
     - Clock trees
     - lanes only: setup at least +1.161 ns
     - not read
     - lanes only: at least +0.768 ns (ss)
     - not routed
     - not routed
     - 112,057
     - 2,549.3 x 1,961.1 um
   * - :doc:`lane-symmetry` (global route trial)
     - 74e7e75 with ccf0455's change
     - Global route, stopped in its third settling round (DPL-0033)
     - not read
     - not read
     - not read
     - 0 when stopped
     - not routed
     - 108,718
     - 2,549.3 x 1,961.1 um
   * - :doc:`setup-rtl-batch` (both batches and the DC shift copies)
     - 7f2df7e
     - Global route
     - -0.56 ns (global route parasitics)
     - -6.54 ns
     - +0.08 ns (ff)
     - none
     - not routed
     - not read
     - 2,549.3 x 1,961.1 um
   * - :doc:`release-run` (release 1.4)
     - 1ed0119
     - Clean-checkout ``make signoff`` at 7 jobs: detailed route, clock balance, antenna
       repair, fill and GDS; whole ``signoff run``, reports, scan shift, four-state run,
       hand-off views
     - -0.017 ns (sign-off)
     - -0.017 ns
     - -0.0065 ns (shift, ff); func +0.027 ns
     - none
     - 0 router violations, 0 DRC markers, LVS clean, no net over the antenna ratio
     - 108,666 (synthesis)
     - 2,549.3 x 1,961.1 um
   * - :doc:`release-run` (release 1.4, second candidate: no lane row)
     - 1ed0119 without c1b8052's row
     - Global route; stopped in the detailed route
     - -0.74 ns (global route parasitics)
     - -6.01 ns
     - not read
     - none
     - not routed
     - 108,666
     - 2,549.3 x 1,961.1 um
   * - :doc:`release-run` (release 1.4, third candidate)
     - 9764033
     - Global route, stopped in its fourth settling round (DPL-0033)
     - not read
     - not read
     - not read
     - 0 when stopped
     - not routed
     - not read
     - 2,549.3 x 1,961.1 um
   * - :doc:`release-run` (release 1.5)
     - 1a6f654 on release 1.4's route
     - ``make signoff`` in release 1.4's build folder: extraction of the antenna stage's
       route, ECO stage, fill and GDS; whole ``signoff run``, reports, scan shift,
       four-state run, hand-off views
     - +0.082 ns (sign-off)
     - 0
     - +0.028 ns (func and shift, ff)
     - none
     - 0 router violations, 0 DRC markers, LVS clean, no net over the antenna ratio
     - 108,666 (synthesis)
     - 2,549.3 x 1,961.1 um
   * - :doc:`release-run` (release 1.6)
     - 5309854
     - Clean-clone ``make signoff`` at 8 jobs; whole ``signoff run`` with an older
       testbench, reports, scan shift, four-state run, hand-off views
     - +0.043 ns (ECO stage's extraction)
     - 0
     - -0.007 ns (func, ss); +0.043 ns (func, ff)
     - none
     - 0 router violations, 0 DRC markers, LVS clean, no net over the antenna ratio
     - 108,477 (synthesis)
     - 2,549.3 x 1,961.1 um
   * - :doc:`release-run` (release 1.7)
     - 4d79197 on release 1.6's route
     - ``make gds`` in release 1.6's build folder: ECO stage, fill and GDS; whole
       ``signoff run --record``, reports, scan shift, four-state run, hand-off views
     - +0.039 ns (sign-off)
     - 0
     - +0.041 ns (shift, ff); func +0.043 ns
     - none
     - 0 router violations, 0 DRC markers, LVS clean, no net over the antenna ratio
     - 108,477 (synthesis)
     - 2,549.3 x 1,961.1 um
