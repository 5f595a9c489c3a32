First route and sign-off run
============================

The fourth placement's netlist (commit 5bc86e8) was taken through every stage to a GDS:
scan stitching, the clock stage with the designed core clock trunk and balancing, the
shift-mode hold repair, global routing and a detailed route, fill and streaming. The whole
``signoff run`` was then started on that GDS. The aim of this pass was to learn every miss, so the
detailed route was stopped after two iterations and the timing ECO was not run.

How the pass was run
--------------------

The stages from stitching on were run one at a time with the scripts of commits 5bec64a to
642c91e, on the placement of 5bc86e8. Their order and inputs are the flow's, with three
differences from what a clean build now does. The placement came before the functional
SDC's false path to the scan data pins and before the cloning of clock gates over 32
registers, so four term gates of the LMS drive 41 registers in this layout. The detailed
route ran ``flow/scripts/route.tcl`` with ``-droute_end_iter 2`` and without its antenna
step. The ECO stage was skipped, and the fill stage read the routed database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Scan stitching
     - 1 min
     - 12,509 flops in eight chains, 3 lockup latches, 198.1 mm of scan wire
   * - Clock trees and balancing
     - 11 min
     - 899 balancing buffers; after repair setup -1.76 ns, TNS -67.8 ns, hold +0.05 ns
       (placement parasitics)
   * - Shift hold repair
     - 3 min
     - shift hold -2.58 to +0.05 ns
   * - Global routing
     - 4 min
     - 356 overflowing edges left to the detailed router; setup -3.22 ns, TNS -1,219 ns,
       hold -0.53 ns with global-route parasitics
   * - Detailed routing, three iterations
     - 57 min
     - 29,815 violations: 19,024 shorts and 6,090 spacing on met1, the rest on met2 to met4;
       5.58 m of wire, 885,350 vias
   * - Fill and GDS
     - 2 min
     - 357,415 fill cells

The first attempt at this pass repaired antennas after global routing. Its incremental
reroute of 3,375 nets had not finished after 30 minutes, so antennas moved behind the
detailed router. A detailed route without an iteration limit went from 62,801 violations
to 32,591 and 29,815 in its first three iterations, 17 to 19 minutes each at 8 threads,
and was stopped in favour of the limited run above so that the whole sign-off could run
in the session. The global router also dropped the trunk's double-width rule on the north
branch to relieve congestion (GRT-0273).

Sign-off
--------

``signoff run signoff/rxdfe.toml -D build=rxdfe_quick --record`` ran from a clean checkout
of f25ca52 on this layout. Every item that failed by the time the pass was recorded is in
``signoff/pending`` with its figure. DRC and LVS had not finished, so the run gave no
verdict and wrote no ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure, equiv, crossings, placement, grid, parasitics, corners
     - pass
   * - bench, coverage, mutants
     - pass (RTL)
   * - gatesim
     - fail, 11 of 22: every run on the stitched netlist stops at the check that scan_out
       is tied low
   * - power, ir
     - no result: the workload stops on the netlist at the same check
   * - antenna
     - fail: 1,136 nets, worst ratio 730 against 400
   * - slack
     - fail: func setup -2.867 ns at ss, 968 of 13,515 endpoints, TNS -670.5 ns; func hold
       -0.705 ns at ss and -0.231 ns at ff; shift hold -1.046 ns at ss; core reset removal
       -0.372 ns; pulse width -2.847 ns
   * - electrical
     - fail: 6,798 pins over the slew limit at ss (scan enable tree, 6.24 ns), 152 over
       their capacitance limit (gain register clock gates, 493 fF)
   * - sdc, exceptions
     - pass; the exceptions check notes that the false paths to the scan data pins (func)
       and to the functional data pins (shift) lie inside one clock and need the project's
       proof or assertion, which does not exist yet
   * - constrained
     - fail: no port delay on scan_in and scan_out in func, and the scan paths between
       clock domains are left unbounded by the false path to the scan data pins
   * - clocks
     - fail: core_clk port registers 0.525 ns from the mean at ss; clock slew up to 2.34 ns
       at the gain registers; scan_clk port skew 3.78 ns at ss in shift
   * - rtl
     - fail: antenna 1's ``u_hb3.sum[36]`` is not proved, because its ``quarter_q[36]`` has
       no partner in the netlist (antenna 0 keeps it); equiv passes
   * - routing
     - fail: 24,644 router markers (14,514 met1 shorts, 5,950 met1 spacing) and 9,392 shorts
       between nets
   * - drc, lvs
     - not finished in the whole run (47 minutes in when the pass was recorded). Run again
       afterwards alone (``--only drc,lvs``, same GDS): DRC fails with 8,616 markers, most
       of them m1.2 spacing (6,530), m2.2 (1,091) and m3.2 (799), in 62 minutes; LVS fails
       with 3,222 shorts, among them VPWR to VGND through routed signal nets, in 31 minutes
   * - goals, record, levels, faults
     - not reached in the whole run

The project's own scripts on the same layout, the reports with the sign-off's extracted
parasitics; the scan shift simulation took 3 minutes and the X check 21:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
     - Limit
   * - Lane window, worst setup and hold over both edges
     - +1.135 ns, +0.350 ns
     - +1.451 ns, +1.235 ns
     - 0
   * - Lane data delay spread, worst of both edges
     - 0.061 ns
     - 0.014 ns
     - 0.4 ns
   * - Lane clock insertion
     - 1.849 ns
     - 0.628 ns
     - 3.0 ns
   * - Lane clock skew
     - 0.594 ns (miss)
     - 0.204 ns
     - 0.5 ns
   * - core_clk insertion
     - 7.596 ns (miss)
     - 2.763 ns
     - 3.5 ns
   * - core_clk skew
     - 2.719 ns (miss)
     - 0.964 ns (miss)
     - 0.6 ns
   * - tx_clk skew, stage 1 to stage 2
     - 0.507 ns
     - 0.191 ns
     - 0.6 ns
   * - Scan shift, every chain
     - 8 of 8 pass
     -
     -
   * - Control outputs unknown after each reset (Icarus)
     - none
     -
     -
   * - Starting utilisation, aspect
     - 45.98%, 1.2999
     -
     - 46%, 1.3


Causes and next steps
---------------------

* The detailed route needs room on met1, which carries a third of the wire and nearly
  all the shorts. Global routing left 356 edges overflowing. A larger met1 derate in
  global routing (0.6) and a route run to convergence are next.
* The core clock's routed insertion (7.6 ns) is far above the placement estimate (5.4 ns):
  the balancing and the zone trees were sized with placement parasitics, and the latest
  sinks sit behind the configuration gain registers' clock gates, which drive 493 fF.
  Those gates need their own trees or clones.
* The testbench's check that scan_out is tied low holds only in the RTL, and it stopped
  every netlist run, the power workload with them. It has to accept the stitched chains.
* The scan enable tree is held constant by case analysis, so repair leaves its 6.2 ns
  slews; it needs buffering by the flow.
* The timing ECO stage was not run on this layout. The hand-off views were written from a
  copy of it in 12 minutes with two threads; the slow and fast SPEF carry the same RC,
  because the extraction rules hold one process model.

