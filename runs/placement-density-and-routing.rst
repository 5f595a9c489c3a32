Placement density, global route and shift clock
===============================================

The second route's global route left 546 overflowing edges to the detailed router, and
440 of the 451 entries in its congestion report lay 400 to 700 um east and 800 to 1,100 um
north, 412 of them on the configuration gain table's nets. The routed layout then had 6,329
pins over the slew limit and 129 over the capacitance limit at ss, and in shift mode the
port registers saw ``scan_clk`` up to 3.57 ns ahead of the mean. These trials ran on the
frozen netlist (commit 5bc86e8) from the second route's floorplan database, in trial builds
at two or three threads. Build ``p3`` is the second route's own placement.

Placement density
-----------------

At ``PLACE_DENSITY`` 0.5 the padded cells took 1,267,222 um\ :sup:`2` of 3,250,111 um\ :sup:`2`
of free area. The placer gave 0.39 as the lowest density it accepts (GPL-1004) and 0.4332
as the one that uses 90% of the free space (GPL-1007).

The west band sets the figure. Its cells cover 439,562 um\ :sup:`2` of its 1,666,507 um\ :sup:`2`
of rows (26.4%), or 35.2% with one site of padding each side, against 31.1% in the bus and
26.3% in the east channels. At 0.5 the placer kept the front end in a cluster of 40 to 60%
about 300 to 400 um east and 900 to 1,000 um north, and left the band's corners empty. The
sweep placed the same floorplan with scan enables off, no repair and no clock tree, and
routed each placement for ten passes with every clock rule off:

.. list-table::
   :header-rows: 1

   * - Density
     - Overflow (met1, met2, met3, met4)
     - At the hot spot
     - Elsewhere
     - Wire length
   * - 0.50
     - 1,782 (553, 603, 394, 232)
     - 1,056
     - 726
     - 6,950,335 um
   * - 0.46
     - 1,789 (793, 728, 153, 115)
     - 472
     - 1,317, mostly at the tap macro pins
     - 7,161,986 um
   * - 0.42
     - 165 (60, 67, 30, 8)
     - 69
     - 95
     - 7,050,482 um

The hot spot is 400 to 800 um east and 800 to 1,100 um north. The density is now 0.42,
which is the die's minimum of 0.39 and three points for legalisation.

Repairs at each stage
---------------------

Placement at 0.42 repairs slew and capacitance with a margin of 30%, because the placement
estimate runs short of the routed wire. The stage prints the pins over their limits at ss::

    place: 33892 slew and 1791 capacitance violations at ss before repair
    [INFO RSZ-0039] Resized 7009 instances.
    [INFO RSZ-0038] Inserted 4696 buffers in 4203 nets.
    place: 554 slew and 0 capacitance violations at ss after repair
    Design area 2534123 um^2 51% utilization.

The wider spread costs setup (-1.787 ns, TNS -222.5 ns after the placement's repair,
against -1.143 ns and -199.2 ns for ``p3``) and 16 mm of scan wire (213.9 mm for the same
12,509 flops in eight chains). The placement took 1,178 s at 3 threads, 11.6 minutes of it
in ``repair_design``. The clock stage, then still the second route's, left 627 slew pins,
nearly all on the scan enable tree (``scan_enable_branch_*/A`` at 5.56 ns), which the shift
stage repairs with its case analysis lifted. Five were left after it.

.. list-table::
   :header-rows: 1

   * - Pins over the slew and capacitance limits at ss
     - Density 0.5 (``p3``)
     - Density 0.42
   * - After placement repair
     - not counted (3,718 and 166 nets found by the resizer)
     - 554 and 0
   * - After the clock stage
     - 595 and 0
     - 627 and 0
   * - After the shift stage
     - not counted
     - 5 and 0 (three ``scan_out`` ports and two SRAM ``clk0``)
   * - After the first global route
     - 4,887 and 86
     - 403 and 15
   * - After the global route's ``repair_design``
     - 296 and 6
     - 69 and 0

Global route
------------

At 0.42 the first route ended without overflow in 16 passes (5.9 minutes at 3 threads),
with all 536 clock nets keeping their double-width rule. On ``p3`` with the rules on all
506 clock nets the router dropped a rule five times (GRT-0273) and began its ten passes
again each time, and that run was stopped after 48 passes and 25 minutes.

The stage had counted the entries of the congestion report as its overflow. Those are the
congested edges of the router's two-dimensional pass, 64 on this route, while the router's
own total after layer assignment was zero::

    [INFO GRT-0096] Total 2172863 862736 39.71% 0 / 0 / 0
    grt: routed after 5.9 min, 64 overflowing edges

With no congested edge in that pass the report is not written at all, and a later trial
stopped on the missing file. The stage now reads the total of GRT-0096 after every route.
Setup repair on global-route parasitics is left out of the stage. It started on 1,220
endpoints at -3.177 ns (TNS -1,498.5 ns) and had written only its first progress row after
33 minutes at 3 threads. Hold repair stays, and took 10 endpoints from +0.009 to +0.051 ns
with 9 buffers.

.. list-table::
   :header-rows: 1

   * - Figure at ss, global-route parasitics
     - Density 0.5 (``p3``)
     - Density 0.42
   * - Overflow after the first route
     - 546 edges (10 passes)
     - 0 (16 passes)
   * - core_clk register latency
     - 3.80 to 6.00 ns
     - 3.94 to 5.26 ns
   * - Setup WNS and TNS after the first route
     - -3.17 and -981.9 ns
     - -3.18 and -961.6 ns
   * - Hold WNS after the first route
     - -0.35 ns
     - +0.01 ns

The column at 0.5 is ``p3`` routed by the same stage with rules on the trunk only, stopped
in its setup repair, and its overflow is that of the second route's own global route.

The antenna repair ran five rounds with a ratio margin of 30%. The first gave::

    [INFO GRT-0012] Found 1850 antenna violations.
    [INFO GRT-0302] Inserted 619 jumpers for 560 nets.
    [INFO GRT-0015] Inserted 4203 diodes.
    [INFO GRT-0009] rerouting 2947 nets.

The later rounds found 332, 136, 57 and 31 nets over the ratio and rerouted 868, 358, 196
and 104. In all they put in 703 jumpers and 7,143 diodes, and three nets stayed over the
ratio itself. The reroute after the first round met overflow at the configuration gain
registers, dropped the rule on one of their clock nets and took 11 minutes with the 50
passes of the first route. The incremental routes left an overflow of 74, and the stage stopped on it as it
must, after 2,402 s::

    grt: antennas repaired after 38.4 min, overflow 74
    grt: 723 slew and 6 capacitance violations at ss at the end
    Error: global route leaves an overflow of 74

A full route of every net on that database cleared the overflow in 8.0 minutes, but left
539 nets and 746 pins over the antenna ratio, because the diodes had been placed for the
routes before it. The stage now repairs antennas ahead of ``repair_design``, so that the
slew repair sees the diodes' load, runs five passes on the repair's reroute and on every
incremental route, and routes every net again at the end where overflow is left. The order
of that final route and the antenna repair is still open.

Shift clock
-----------

In shift mode the transmit and lane registers, where the chains begin and end, saw
``scan_clk`` far ahead of the core's, and shift hold missed by 1.909 ns at ss before repair.
The shift stage now places delay cells at the test input of ``u_tx_clock_mux``,
``u_lane0_clock_mux`` and ``u_lane1_clock_mux``. In each round every group takes the move
that brings it nearest the core: a ``clkdlybuf4s50_2`` (0.85 to 0.90 ns), a ``clkbuf_2``
(0.18 to 0.19 ns) or taking off the last cell. A move must gain 50 ps, and each round is
legalised and measured again. Sizing in one pass before legalising overshot by up to
0.9 ns, and a version that preferred the large cell alternated between adding and removing
it until its cap of eight rounds, which left lane 0 0.57 ns early on the 0.42 trial build.
On ``p3``'s clock tree the final version gave::

    shift: core scan_clk arrival 5.488 ns over 11629 registers
    shift: round 4, u_tx_clock_mux coarse, u_lane0_clock_mux fine, groups at 5.672 5.399 5.494 ns
    [INFO RSZ-0032] Inserted 181 hold buffers.

The port registers are those at the end of a timed path from an input or the start of one
to an output, measured at ss with placement parasitics against the mean of all 12,518
``scan_clk`` registers.

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - ``p3``, old shift stage
     - ``p3``, new shift stage
   * - Port registers against the mean
     - -3.568 to +0.504 ns
     - -0.493 to +0.381 ns
   * - Port registers more than 1.2 ns from the mean
     - 246 of 2,787
     - none
   * - Shift hold before repair, ss and ff
     - -1.909 and -0.907 ns
     - -0.05 ns at ss
   * - Shift hold after repair, ss and ff
     - +0.207 and +0.051 ns
     - +0.212 and +0.051 ns

Not run
-------

No detailed route was run, so every figure rests on placement or global-route parasitics.
The global-route stage in its present order has not run end to end, and neither the
antenna repair ahead of ``repair_design`` nor the five-pass incremental routes have been
tried. The shift figures come from ``p3``'s tree, and the 0.42 trial build's shift stage
ran the earlier version.
