Clock slew trials
=================

The whole ``signoff run`` on build ``B0`` (run ``B0rec``) found 1,028 register clock pins over
150 ps of clock slew at tt, worst 368.7 ps::

    fail slew/func/tt_025C_1v80: 368.65 ps (at most 150), u_tx_stage2/slice[2].stored[5]$_DFF_P_/CLK; 1028 of 13348 pins over

A count of the ``CLK`` pins over 150 ps on the sign-off's tt parasitics of that layout, by the
cell that drives them, found 1,178 pins (gates' clock pins included) and four causes:

.. list-table::
   :header-rows: 1

   * - Driver
     - Pins over 150 ps
     - Worst slew at tt
   * - The eight transmit gates (``sdlclkp_4``), 32 flops each, spread over 134 to 256 um
     - 256
     - 368.7 ps
   * - The 16 lane capture gates of each lane (``sdlclkp_4``), 24 flops each
     - 768
     - 199.1 ps
   * - Ten ``clkinv_16`` of the core trees' first level, 17 to 25 loads each
     - 150
     - 160.8 ps
   * - One core leaf buffer whose synchroniser pair (``u_lane0/u_running_sync``) was placed
       293 um apart and treated as one sink at its midpoint
     - 4
     - 320.0 ps

The clock stage cloned only the core clock's gates. The transmit and lane gates were kept,
the lane gates because they are placed with the capture arrays.

Trials
------

Each trial ran the clock stage of the flow under test (``flow/scripts/cts.tcl``) on build
``rxdfe``'s stitched placement at 4 threads, in a folder of its own. The figures are on
placement parasitics: clock pins over 130 ps at tt (a margin for routing, which added about
7% on the first level's nets) and the lane report's write-side skew at ss.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock pins over 130 ps at tt
     - Worst
     - Lane write-side skew at ss
   * - closure flow (build ``rxdfe``)
     - none
     - 1,897
     - 330 ps (transmit gate)
     - 0.260 and 0.268 ns
   * - T
     - transmit and lane gates cloned within 40 fF
     - 904
     - 245 ps (leaf buffer), 221 ps (lane tree)
     - not run
   * - T2
     - as T, first tree level within 0.2 pF, far synchroniser stages apart, retapped
       gates limited to 12 loads a net
     - 178
     - 164 ps (lane tree)
     - 0.447 and 0.468 ns
   * - T4 (12)
     - as T2, with the lane gates retapped twice
     - 187
     - 171 ps (lane tree)
     - 0.563 and 0.624 ns (fail)
   * - T4 (no limit)
     - as T4, without a load limit
     - 197
     - 223 ps (lane tree)
     - 0.348 and 0.389 ns
   * - T5
     - as T4 (no limit), with each lane tree net of more than eight loads shared among
       copies of its buffer
     - 133
     - 135 ps (core first level)
     - 0.406 and 0.291 ns

A limit on the loads that a retapped lane gate may join moved the gates onto later nets,
which broke the write-side skew. Splitting the crowded nets after the retap kept the skew
within 0.5 ns and cleared the lane tree. The flow takes T5's form with 0.22 pF for the first
level, between the closure flow's 0.26 pF and T5's 0.2 pF, since T2's 0.2 pF moved the core's
latest sink from 3.308 to 3.339 ns at ss (limit 3.5 ns) and its spread from 0.559 to
0.599 ns. The value 0.22 pF was not run on its own before the release run. The transmit
stage-to-stage skew was 0.436 ns at ss in T5, against 0.370 ns in the closure flow.
