Core clock on release 1.3's route
=================================

On release 1.3's route the core clock's latest sinks are gain table registers
(``u_config/u_regs/comp_gain[2].u_gain/value[14]``) at 3.604 ns at ss, against 3.099 ns for
the same pin in the clock tree stage's estimate and 3.316 ns for the latest sink of release
1.2. The balance stage then delayed 1,725 groups toward them and left the skew at 0.806 ns.
This record reads where the time went, from the clock tree database (``4_cts.odb``,
placement parasitics) and the detailed route (``5_2_route.odb`` with the route's extracted
parasitics at ss). The flow was not run for it.

Cause
-----

Along the south zone's trunk to that register:

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock tree stage, arrival / slew
     - Route, arrival / slew
     - Net
   * - Branch to repeater
     - 1.061 / 0.175 ns
     - 1.051 / 0.190 ns
     - 487 um routed, mostly met3
   * - Repeater to the zone's taps
     - 1.371 / 0.265 ns
     - 1.549 / 0.573 ns
     - 796 um between pins, 1,451 um routed (met1 66, met2 355, met3 527, met4 502 um),
       286 fF of wire against 171 fF estimated
   * - Tap to level 4
     - 1.661 / 0.200 ns
     - 2.033 / 0.307 ns
     - the tap takes 0.468 ns against 0.284 ns, from the 0.57 ns slew at its input
   * - Level 1 to the gate copies
     - 2.630 / 0.213 ns
     - 3.081 / 0.233 ns
     - 24 loads, 525 um, close to its estimate
   * - Gate copy to the registers
     - 3.099 / 0.181 ns
     - 3.604 / 0.238 ns
     - 2 registers and a diode, 46 fF against 32 fF estimated

Most of the offset enters at one net, ``core_clock_south_repeater_out``, which the global
route's guides already took west and back down through met1 and met2 (about 1,490 um), and
which the detailed route followed. The north zone's repeater net, of the same geometry,
routed in 756 um, 725 of them on met4. Several other trunk nets also have met1 and met2 in
their guides although the clock layers are set to met3 and met4; why the router did not hold
them there was not found. The level-1 nets came in at or under their estimates.

The gain table's 512 registers sit behind 190 copies of their clock gates, about 2.7
registers each and spread out, so that wire is most of each copy's load. The routed wire of
the worst copy is 1.46 times the cloning estimate (0.215 fF per um), which takes its output
to 238 ps at ss and the four pins that sign-off reads at 157.2 ps at tt.

Changes for the next run
------------------------

These follow from the reading above and were not run:

- Hold the trunk nets on met3 and met4 and check, after the global route, that each trunk
  net's guide length is within about 1.3 times its pins' span with no wire on met1 or met2,
  stopping the stage otherwise. Routed as the north zone's, the south repeater net would take
  about 0.2 ns off the tap's input and 0.2 ns off the tap, which puts the latest sink near
  3.2 ns (an inference from the north path).
- Place each zone's repeater after the zone's taps are moved, halfway to the farthest tap.
- Clone the core clock's gates to 30 fF by the estimate in place of 40 fF, which the routed
  ratio of 1.46 brings to about 43 fF, the load at which a ``sdlclkp_4`` reaches 150 ps at tt.

What was not checked: the tt slews on the route's database (the flow's sessions load ss and
ff only; the 157.2 ps figure is sign-off's), and release 1.2's trunk, whose build folder was
not kept.
