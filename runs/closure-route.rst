Closure route
=============

The netlist of the closure batch (RTL frozen at commit 1f6a835, 112,057 logic cells at
TAPS = 4) was taken through the flow twice in this record. The first pass, build ``A``, is
a trial that found the causes that the second pass, build ``rxdfe``, fixes. Both ran at 8
threads.

Build A: the first route of the closure batch
---------------------------------------------

Build ``A`` ran the flow of commit ec87c8c from synthesis to global route with ``make grt``,
with a working-tree form of the global route stage that skipped its setup repair above 400
failing endpoints, and its detailed route, extraction, ECO, antenna and fill stages
outside make, in a folder of its own, with the scripts as they stood when each stage
started. Stage times: placement 7.9 minutes, clock trees 3.3, shift 2.7, global route 8.4,
detailed route 43.

Global route ended without overflow at -1.57 ns (TNS -317.8 ns, 685 failing endpoints,
hold +0.06 ns). Reading the paths showed three causes::

    Endpoint: g_antenna[1].u_chain/u_iq_corr/u_lms/q_history[38]$_DFF_PN0_
              (recovery check against rising-edge clock core_clk)
       10    0.103    0.196    0.350    4.616 ^ wire2521/X (sky130_fd_sc_hd__buf_12)
       20    0.109    0.277    0.416    5.032 ^ wire2520/X (sky130_fd_sc_hd__buf_8)
       ...   (28 more buffers in a chain)
       19    0.098    0.172    0.365   14.406 ^ load_slew2396/X (sky130_fd_sc_hd__buf_16)
                                        -0.519   slack (VIOLATED)

* The core reset (2,638 reset pins) was fed by a chain of 30 buffers that the resizer
  built across the die, 10.6 ns from the synchroniser to the last flop, and about 250
  flops missed recovery. The placement stage now builds the reset a tree like the scan
  enable's.
* The lane buffer gates put the gated word registers a gate delay (0.51 to 0.55 ns) after
  the capture flops: the write side's skew was 0.525 ns at the clock stage. The clock stage
  now moves each gate up its lane's tree.
* Setup repair at global route was skipped. Run on this database in a separate session, it
  took 685 failing endpoints to 192 in 77 s (TNS -73.0 ns), so the stage now runs it every
  time.

The detailed route converged in 11 passes to no violation (67,876, 32,905, 29,454, 4,850,
902, 320, 133, 37, 36, 30 and 0) and left 123 nets over the antenna ratio. On the route's
extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure at ss (hold at ss and ff), extracted route of build A
     - Value
     - Limit
   * - Setup WNS, TNS
     - -0.77 ns, -16.57 ns
     - 0
   * - Hold WNS
     - +0.01 ns
     - 0
   * - core_clk insertion and skew, ss
     - 3.135 and 0.618 ns
     - 3.5 and 0.6 ns
   * - core_clk insertion and skew, ff
     - 1.302 and 0.265 ns
     - 3.5 and 0.6 ns
   * - SRAM ``clk0`` latency at ss (estimate)
     - 2.521 to 2.902 ns
     -
   * - tx_clk stage-to-stage skew, ss and ff
     - 0.452 and 0.189 ns
     - 0.6 ns
   * - Lane write-side skew at ss, lanes 0 and 1
     - 0.574 and 0.542 ns
     - 0.5 ns
   * - Lane capture insertion at ss
     - 1.827 ns
     - 3.0 ns

The core clock's earliest sinks were HB3's product registers (2.517 ns) and its latest the
tap store's registers (3.135 ns). The ECO stage now delays every register group more than
0.5 ns before the latest sink with a ``clkbuf_4``: on this layout 157 groups, which gave
0.500 ns on the route's parasitics before the new nets were routed.

The ECO's first run stopped on DRT-1231 (a reset pin of ``u_filter/q_line[64]`` without an
access point), because the router raises the error with its code alone and the retry
found no pin name in it. The stage now reads the pin from the router's log; on the second
run it removed the wires of that net and routed again.

Build rxdfe: the second route of the closure batch
--------------------------------------------------

Build ``rxdfe`` ran ``make route`` and then ``make gds`` with the flow of commit fb6eafa
through the detailed route, and of commit c446aaf from the extraction on, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 2.8 min
     - 112,057 logic cells, 115,862 in all, 13,345 flops, 327 clock gates; 46.27% starting
       utilisation in the fixed outline
   * - Global placement
     - 7.6 min
     - core reset tree of 8 branches and 198 leaves for 2,638 pins; 615 pins over the slew
       limit at ss after legalisation, none over capacitance; setup -0.729 ns, TNS
       -22.3 ns, 30 failing endpoints with ideal clocks, all in the DC loop's one-cycle
       update
   * - Clock trees
     - 3.3 min
     - trunk taps 1.377 to 1.809 ns at ss; 32 lane buffer gates moved up their trees;
       after repair setup -0.53 ns, TNS -6.79 ns, hold +0.05 ns (placement parasitics)
   * - Shift stage
     - 3.1 min
     - ``scan_clk`` mean arrival at ss: core 4.178 ns, transmit mux 4.170 ns, lane muxes
       4.226 and 4.366 ns after 3, 3 and 2 delay cells
   * - Global route
     - 17.2 min
     - no overflow; -1.30 ns, TNS -87.1 ns, hold +0.05 ns; 359 nets over the antenna ratio
       after the full route that cleared the antenna rounds' overflow of 1
   * - Detailed route
     - 47.3 min
     - 9 passes (67,434, 32,130, 27,716, 4,720, 480, 52, 20, 20 and 0 violations); 375
       nets over the antenna ratio

At the clock stage, on placement parasitics, the clock report and the lane report gave:

.. list-table::
   :header-rows: 1

   * - Figure at the clock stage
     - ss
     - ff
     - Limit
   * - core_clk insertion and skew, 12,210 sinks
     - 3.308 and 0.559 ns
     - 1.377 and 0.264 ns
     - 3.5 and 0.6 ns
   * - SRAM ``clk0`` latency (estimate)
     - 2.800 to 3.165 ns
     - 1.158 to 1.340 ns
     -
   * - tx_clk stage-to-stage skew
     - 0.370 ns
     - 0.146 ns
     - 0.6 ns
   * - Lane write-side skew, lanes 0 and 1
     - 0.260 and 0.268 ns
     - 0.072 and 0.076 ns
     - 0.5 ns
   * - Lane capture insertion
     - 1.952 and 1.960 ns
     - 0.690 and 0.694 ns
     - 3.0 ns
   * - Clock gate fan-out
     - 32 flops (1,919 gates)
     -
     - 32 flops

After the route
~~~~~~~~~~~~~~~

On the route's extracted parasitics (before the ECO) setup stood at -0.56 ns (TNS
-14.03 ns) and hold at +0.02 ns, and the clock and lane reports gave:

.. list-table::
   :header-rows: 1

   * - Figure on the extracted route
     - ss
     - ff
     - Limit
   * - core_clk insertion and skew, 12,210 sinks
     - 3.080 and 0.564 ns
     - 1.267 and 0.242 ns
     - 3.5 and 0.6 ns
   * - SRAM ``clk0`` latency (estimate)
     - 2.517 to 2.897 ns
     - 1.035 to 1.214 ns
     -
   * - tx_clk skew over both stages
     - 0.468 ns
     - 0.192 ns
     - 0.6 ns
   * - Lane write-side skew, lane 0
     - see the lane report excerpt
     - 0.076 ns
     - 0.5 ns

The ECO (25.6 minutes) delayed 64 early register groups of the core clock, resized 52
cells and added one buffer for 76 slew and 5 capacitance misses, took setup to -0.289 ns
(14 failing endpoints, all in the DC loop) on the route's parasitics with 57 resized cells,
added 3 hold buffers, and put 841 diodes on the 387 nets over the antenna ratio. It changed
923 nets and routed them on the other nets' wires in 8 passes (13,491, 4,455, 3,908, 1,106,
413, 154, 26 and 0 violations) in 16 minutes. Its own extraction then read setup -0.36 ns
(TNS -3.14 ns) and hold -0.07 ns, with 20 nets over the antenna ratio.

A first run of this ECO split 25 wide clock leaf nets with 85 buffers before judging the
early groups. Their new nets had no parasitics, their sinks read as the latest, and 1,370
groups then counted as early. That run was stopped in its setup repair, and the split was
taken out of the stage.

The antenna stage found the 20 nets, put diodes on them, removed the wires of 29 nets and
routed them again. After three passes (993, 330 and 299 violations) the router stopped on a
connectivity check of the untouched trunk nets::

    Error: checkConnectivity break, net core_clock_upper_east_branch_out
    Error: checkConnectivity break, net core_clock_upper_east_repeater_out
    Error: checkConnectivity break, net core_clock_lower_east_repeater_out
    [ERROR DRT-0206] checkConnectivity error.

Build ``rxdfe``'s final database was first made from the ECO's database: it was copied to
the antenna stage's name and ``make gds`` was run with that file marked as up to date
(``make -o``), so that the fill and the GDS came from the ECO's wires. The whole ``signoff
run`` on it was stopped after its parasitics check, which found nine trunk nets without
complete parasitics at every corner (``core_clock_north_repeater_out`` and eight more), so
the ECO's route, not the antenna stage, had opened them. The trunk nets keep a rule of double
width and spacing. A comparison of the route's and the ECO's databases shows that the ECO's
router rewrote every trunk net that has the rule (the north repeater net went from 92 to
158 wire entries, the upper east repeater net from 591 to 734), though the ECO's repairs
edit no trunk net (whether any was in the changed set was not checked), while the trunk's
tap nets, which have no rule, kept their wires exactly. The router, repairing violations
where the changed nets cross the trunk, reroutes the rule nets and does not join them
again; why was not found in this session. That layout is not used further.

Build B0: the route filled and streamed
---------------------------------------

Build ``B0`` is the detailed route of build ``rxdfe`` (``5_2_route.odb``), filled by
``flow/scripts/final.tcl`` and streamed as ``flow/flow.mk`` streams the GDS, both run outside
make in a folder of their own; the default flow now does the same (``ECO`` unset). The whole
``signoff run`` on it (``-D build=B0``, run ``B0rec``, commit de3e334) ended ``SIGNOFF OPEN``:
24 checks passed, none failed, and the five open items are those of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Result on build ``B0``
   * - DRC, LVS, routing
     - no marker; LVS clean over 528,683 instances and 125,903 nets; no router violation,
       open or short
   * - Equivalence, gate-level runs, structure, crossings
     - pass: every register, output and macro input of the routed netlist proved equal to
       the synthesised netlist; all 12 bench runs pass on both netlists
   * - Setup
     - -0.802 ns at ss, 154 of 29,234 endpoints, TNS -40.0 ns; +1.435 ns at tt, +1.477 ns
       at ff (open)
   * - Hold, recovery, removal, shift mode
     - met at every corner: func hold +0.195 ns at ss and +0.026 ns at ff, shift hold
       +0.394 ns at ss and +0.037 ns at ff
   * - Port skew
     - core 0.200, lanes 0.188 and 0.200, transmit 0.425 ns at ss (0.5 ns);
       ``scan_clk`` 0.418 ns (1.2 ns)
   * - Clock slew at tt
     - 368.7 ps at the transmit stage registers, 1,028 of 13,348 clock pins over 150 ps
       (open)
   * - Pin slew and capacitance
     - 791 pins over 1.0 ns at ss (worst 2.728 ns at configuration logic inputs), 9 over
       their capacitance limit (gain table registers, up to 570.4 fF); 218 ports meet
       logic without a buffer (open)
   * - Antennas
     - 375 nets over the ratio (open)
   * - RTL match
     - does not run: its reader cannot map the LMS trainer's multi-clock array (open)
   * - Power, IR drop
     - 173.1 mW at tt on ``test=workload``, 49.5 mW in the SRAMs (estimate); 0.065% drop
       on VPWR, 0.057% on VGND
   * - Size, utilisation
     - 112,049 logic cells; 52.8% of the core after the flow

The project's own reports on build ``B0``, with the sign-off's parasitics at ss and ff,
pass at both corners (excerpt in ``runs/closure-route-reports.txt``): core clock insertion
3.210 ns and skew 0.594 ns at ss (1.223 and 0.212 ns at ff), transmit stage-to-stage skew
0.486 ns, and for each lane a window margin of at least +1.199 ns (setup) and +0.195 ns
(hold), a data delay spread of at most 0.088 ns, capture insertion of at most 1.964 ns and
write-side skew of at most 0.276 ns at ss.

Build C: the ECO without the trunk's rule
-----------------------------------------

Build ``C`` ran the ECO stage again on the route of build ``rxdfe``, in a folder of its own
with a copy of the flow in which the ECO takes the rule off every net that has one before
its route (now in ``flow/scripts/eco.tcl``), then the antenna stage and the fill with
``ECO=1``, all at 8 threads. The ECO made the same repairs (64 early clock groups, 923
changed nets) and routed them in 25.3 minutes to no violation. Of the twelve trunk nets that
had the rule, ten kept their drawn wires exactly and two (the north branch and repeater
nets) were rewritten. Its own extraction read setup -0.36 ns (TNS -2.90 ns) and hold
+0.02 ns. The antenna stage then found 23 nets over the ratio, put diodes on them, routed
32 nets again in 10.9 minutes to no violation, without the connectivity error of build
``rxdfe``, and left no net over the ratio.

The whole ``signoff run`` on build ``C`` (``-D build=C``, commit 5bca436) found the two
rewritten trunk nets, ``core_clock_north_branch_out`` and ``core_clock_north_repeater_out``,
without complete parasitics at every corner, and its routing and LVS checks found each of
them in two pieces, the wire no longer reaching the driving ``clkinv_16``'s output pin::

    fail opens: 2 of 125737 signal nets open: core_clock_north_branch_out (core_clock_north_branch/Y
      on li1 at 50.373 981.258 um does not reach core_clock_north_repeater/A), ...

So the router still leaves open a trunk net that it rewrites, at its driver's pin, though no
longer the ones it does not. On the same run the antenna check had no
net over the ratio, setup at ss was -0.520 ns on 57 endpoints (TNS -10.5 ns, worst in the
power detector's product), and 494 pins were over the slew limit at ss. Build ``C`` is not
a layout of record. Keeping the router off the trunk nets altogether, or routing them again
as a whole where they were rewritten, is the next step.

Build D: the ECO with the trunk routed again
--------------------------------------------

Build ``D`` ran the ECO stage of commit a9cd26b on the route of build ``rxdfe``, in a folder
of its own with a copy of the flow, then the antenna stage, the fill and the GDS, all at 8
threads. The ECO now takes the rule off every net that has one and removes those nets'
wires with the changed nets', so that the twelve trunk nets are routed again from their
guides at the default width. It made the same repairs as before (64 early clock groups,
52 resized cells, 3 hold buffers, 841 diodes) and routed 936 nets, the stage taking 25.1
minutes. The router's passes went from 12,825 violations to 7, held 7 for two passes and
ended at 0. Its own extraction read setup -0.36 ns (TNS -3.05 ns) and hold +0.03 ns. The antenna
stage found 22 nets over the ratio, routed 29 nets again in 9.5 minutes to no violation, and
left none over the ratio.

A ``signoff run`` of the parasitics, routing, LVS, antenna, slack, clock and electrical
checks on build ``D`` (run ``Dsub``, commit a9cd26b):

.. list-table::
   :header-rows: 1

   * - Check
     - Build ``C``
     - Build ``D``
   * - Parasitics
     - two trunk nets without complete parasitics
     - pass
   * - Routing, LVS
     - two trunk nets open at their drivers
     - pass (no open, short or violation; LVS clean)
   * - Antenna
     - no net over the ratio
     - no net over the ratio (the check fails only on its pending row, which it asks to
       remove)
   * - Setup at ss
     - -0.520 ns, 57 endpoints
     - -0.561 ns, 54 endpoints, TNS -9.93 ns, worst in the power detector's product
   * - Pin slew at ss
     - 494 pins over 1.0 ns
     - 494 pins over 1.0 ns, worst 2.16 ns on a gain table write data net
   * - Clock slew at tt
     - not run
     - 368.4 ps, 1,028 register clock pins over 150 ps (the clock stage of this route is
       the closure flow's)

So a trunk net that the ECO routes from its guides is joined at its driver, and the ECO and
antenna stages now run by default. Build ``D`` keeps the closure batch's netlist, whose RTL
the RTL match cannot read, so it is not the release layout.

The pin slew misses at ss group by driver: scan enable leaf buffers (``buf_4``, up to 41
loads each), whose net the resizer passes over while the SDC holds ``scan_en`` at 0, and
long nets across the gain table, such as write data bit 14, which a ``buf_16`` drives over
0.626 pF of wire to 27 registers spread over 480 by 280 um (0.727 ns at the buffer, 2.16 ns
at the far registers).
