Second route and sign-off run
=============================

The frozen netlist (commit 5bc86e8) was placed again and taken through every stage to a
GDS with the flow of commit 024f3f8, and the whole ``signoff run`` ran on that GDS. This
pass changes the core clock trunk, the gated clock nets, the scan constraints and the scan
enable repair, and runs the timing ECO for the first time.

How the pass was run
--------------------

The stages were run one at a time, each in its own session with the flow's scripts and
settings, from the first pass's floorplan database (``2_8_lanes.odb``, whose scripts have
not changed) on. The placement and clock stages read the functional SDC of commit 586ea72,
and the stages from global routing on read it with the scan port delays of 0be04f2, which
add constraints on the scan ports only. The detailed route ran with
``ROUTE_ITERATIONS=8`` at 14 threads. The antenna and ECO stages were not run on this
layout: the route was filled and streamed as it stood (build ``p3r``), so that the whole
sign-off could run in the session.

What changed
------------

* The test clock mux stands at the ``core_clk`` pin, and the trunk is built from
  ``clkinv_16`` stages. At the placement estimate the zone taps switch at 1.53 to 1.68 ns
  at the slow corner, against 2.17 to 2.32 ns through the first pass's buffers.
* Every clock gate with more than eight registers is a ``sdlclkp_4``, and the 232 gated
  nets whose registers span more than 150 um are buffered by the tree builder. Before
  balancing the register groups arrive 3.13 to 4.53 ns after the clock edge (3.78 to
  5.29 ns in the first pass).
* Functional mode bounds every path into a scan data pin and out of a scan output to
  10 ns without clock latency, and gives the scan ports a delay. The testbench asserts
  the test pins low in functional runs and the scan shift simulation asserts ``scan_en``
  high at every shift edge.
* The shift stage repairs slew on the scan enable and test mode trees with their case
  analysis lifted.
* Global routing keeps the double-width rule on the trunk only.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Global placement
     - 11 min
     - 50% utilisation after repair; setup -1.143 ns, TNS -199.2 ns with ideal clocks
   * - Scan stitching
     - 0.5 min
     - 12,509 flops in eight chains, 3 lockup latches, 198.1 mm of scan wire
   * - Clock trees and balancing
     - 12 min
     - zone taps at 1.53 to 1.68 ns; register groups 3.13 to 4.53 ns before balancing and
       4.25 to 4.71 ns after, with 1,695 ``clkbuf_4``; after repair setup -1.76 ns,
       TNS -74.6 ns, hold +0.05 ns (placement parasitics)
   * - Shift stage
     - 2.5 min
     - 30 buffers on 20 scan enable and test mode nets; shift hold -1.909 to +0.051 ns with
       184 hold buffers
   * - Global routing
     - 8 min
     - 546 overflowing edges left to the detailed router (met1 123, met2 134, met3 197,
       met4 92); setup -3.13 ns, TNS -1,026.8 ns, hold -0.40 ns with global-route parasitics
   * - Detailed routing, ten passes at 8 threads
     - 98 min
     - 64,963 violations after the first pass, 7,480 after the fourth, 795 after the sixth
       and 29 after the tenth. The antenna step that followed in the same session found
       1,115 nets over the ratio, and its second detailed route started over from the
       guides, so that run was stopped and its route lost
   * - Detailed routing again, eight passes at 14 threads, route stage of 024f3f8
     - 66 min
     - the same counts pass for pass (64,963, 33,956, 31,015, 7,480, 2,299, 795, 348),
       141 violations after the eighth; 1,114 nets over the antenna ratio
   * - Fill and GDS
     - 2 min
     - 354,559 fill cells


Sign-off
--------

``signoff run signoff/rxdfe.toml -D build=p3r -j 15 --record`` first ran from a clean
checkout of 024f3f8 on this layout, and was stopped with the session before DRC had
finished. The whole run was then repeated on the same GDS from a clean checkout of
175d7b7 (the same flow; the configuration adds the ``[[crossing]]`` entry for
``scan_out``, and the pending list is that of the first run), with
``-j 8 --record``, and completed in 70 minutes: ``SIGNOFF FAIL``, 20 checks pass, crossings
fails, and rtl, routing, antenna, drc, lvs, slack, clocks and electrical stay open with a
pending row each. Its figures are in ``runs/signoff.csv`` and an excerpt of its output in
``runs/reports/second-route-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, equiv, placement, grid, parasitics,
       corners, macros, mutants, sdc, exceptions, goals
     - pass
   * - gatesim
     - pass: every run on the synthesised and the final netlist (the first pass stopped at
       the testbench's ``scan_out`` check)
   * - power, ir
     - pass: 164.4 mW; worst static drop 0.06% on VPWR and VGND, with each SRAM at 6 mW and
       the supplies fed at their 32 and 33 met5 pin shapes (an estimate)
   * - constrained
     - pass: the scan ports have functional delays, and the chains' crossings are bounded
   * - crossings
     - fail: the new entry covers the chain's end at ``scan_out[7]``, but its first pattern,
       ``u_tx_stage1.*``, takes no crossing (only the second stage ends a chain), and the
       pending row for the unlisted crossing was stale. Both were mended after the run
   * - antenna
     - fail: 1,114 nets, worst side-area ratio 18,573 against 400 (no antenna stage)
   * - slack
     - fail: func setup -2.373 ns at ss, 906 of 26,028 endpoints, TNS -475.3 ns, worst on
       ``u_config/u_link`` (``header[4]`` to ``resp_data[10]``); func hold -0.824 ns at ss and
       -0.260 ns at ff, shift hold -1.108 ns at ss, all into ``comp_gain[4]`` registers.
       Removal and pulse width pass
   * - electrical
     - fail: 6,329 pins over 1.0 ns of slew at ss, worst 2.926 ns at gain compensation
       inputs; 129 pins over their capacitance limit, worst 650.5 fF on a gain register
       output. The scan enable tree is no longer among them
   * - clocks
     - fail: clock slew up to 1.73 ns at tt at ``comp_gain[4]`` (6,506 of 12,512 pins over
       150 ps); scan_clk port skew 3.53 ns at ss in shift, the transmit and lane capture
       registers (1.6 to 2.8 ns) against a mean of 5.16 ns. The core_clk port registers now
       pass
   * - rtl
     - fail: ``g_antenna[1].u_chain.u_hb3.sum[36]`` unproved (see ``make hb3-proof``)
   * - routing
     - fail: 74 markers (met1 30 shorts and 20 spacing, met2 15 shorts and 9 spacing) and
       26 shorts between nets, two of them to a supply, nearly all between 630 and 720 um
       east and 920 and 1,020 um north, where the gain compensation meets the
       configuration registers
   * - lvs
     - fail: 12 shorts (3,222 on the first layout), VPWR and VGND each merged with a signal
       net among them, all from the routing shorts; the other ten items pass
   * - drc
     - fail: 21 markers (m1.2 13, m2.2 8), all between 649 and 737 um east and 925 and
       1,011 um north, at the routing shorts (8,616 on the first layout). The deck took
       about 60 minutes
   * - levels, faults, frozen, rebuilt
     - not applicable

The clock slew miss at ``comp_gain[4]`` was traced after the run. That register's 16 flops
lie up to 400 um apart, across the front end from their gain compensation loads, and the
balancing step put one ``clkbuf_4`` at the first register of a group of seven spanning
398 um. Its routed net carries 0.51 pF through the congested middle, which gives the
1.73 ns of slew and the late clock behind the hold misses.


The project's own scripts
-------------------------

The reports read the SPEF that the sign-off extracted from this layout (the slow and fast
files carry the same RC, because the extraction rules hold one process model).

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
     - Limit
     - First route (ss)
   * - Lane window, worst setup and hold over both edges
     - +1.140 ns, +0.334 ns
     - +1.451 ns, +1.230 ns
     - 0
     - +1.135 ns, +0.350 ns
   * - Lane data delay spread, worst of both edges
     - 0.062 ns
     - 0.018 ns
     - 0.4 ns
     - 0.061 ns
   * - Lane clock insertion
     - 1.867 ns
     - 0.631 ns
     - 3.0 ns
     - 1.849 ns
   * - Lane clock skew, write side
     - 0.601 ns (miss)
     - 0.207 ns
     - 0.5 ns
     - 0.594 ns
   * - core_clk insertion
     - 6.672 ns (miss)
     - 2.525 ns
     - 3.5 ns
     - 7.596 ns
   * - core_clk skew
     - 2.506 ns (miss)
     - 0.962 ns (miss)
     - 0.6 ns
     - 2.719 ns
   * - tx_clk skew, stage 1 to stage 2
     - 0.735 ns (miss)
     - 0.255 ns
     - 0.6 ns
     - 0.507 ns
   * - Scan shift, every chain (final netlist)
     - 8 of 8 pass, ``scan_en`` high at 1,822 of 1,822 shift edges
     -
     -
     - 8 of 8
   * - Control outputs unknown after each reset (Icarus)
     - none (passes)
     -
     -
     - none
   * - Starting utilisation, aspect
     - 45.98%, 1.2999
     -
     - 46%, 1.3
     - 45.98%, 1.2999

The earliest core clock sink is at 4.166 ns and the latest at 6.672 ns, a configuration
gain register (``comp_gain[4]``) behind a buffered gated net. The SRAM clock pins lie at
4.21 to 4.51 ns. At placement the balanced groups spanned 4.25 to 4.71 ns, so routing
added about 2 ns to the latest branches.


Causes and next steps
---------------------

* The route now converges: 64,963 violations after the first pass and 141 after the
  eighth, in 66 minutes at 14 threads (98 minutes and 29 violations after ten passes at
  8). Global routing still leaves 546 edges overflowing where the configuration registers
  meet antenna 0's gain compensation.
* Antenna repair in the route's own session started the detailed route over from its
  guides. As a stage of its own on the saved route it did the same: one pass of repair
  inserted 3,676 diodes for 1,244 violations, and the detailed route that followed began
  with track assignment of every guide (782,057 wires), so it was stopped. The repair
  needs the incremental form that the ECO stage uses, with global routing opened
  incrementally and only the touched nets' wires removed; the ECO stage itself has not
  yet run on a routed layout either.
* The timing ECO did not run. Its ``repair_design`` is expected to take the gain register
  outputs (650 fF) and the slews behind them, and its setup and hold repair the misses
  above, which lie at the configuration link and gain registers.
* The core clock's latest sinks are the configuration gain registers, behind gated nets
  that the tree builder buffered below their gates. Routing added about 2 ns to them over
  the placement estimate. Those gates need cloning by position so that each drives a
  local group, and balancing needs global-route parasitics.
* The ``[[crossing]]`` entry for ``scan_out`` was added after the run. The lane write-side
  skew (0.60 ns) and the transmit stages' skew (0.74 ns) need their trees balanced like the
  core's.

