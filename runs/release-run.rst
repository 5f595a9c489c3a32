Release runs
============

Each release candidate is a ``make signoff`` in a clean checkout, with ``build`` linked to an
empty folder, at the make file's 8 jobs and threads: synthesis, the flow to GDS, the whole
``signoff run``, the lane, clock and utilisation reports, the scan shift and four-state
netlist runs, and the hand-off views. Candidates 1 and 2 ran the ECO and antenna stages as
well. The release route of release 1.0 is that of the release run of commit dfa3784, a
single ``make signoff`` of one commit from a clean checkout; candidate 2's route was the
release route before it. Release 1.1, in the last section, is the release run of commit
257bd3b, whose route is the current release route.

Candidate 1 (commit 54ca58f)
----------------------------

The first candidate took the packed LMS declaration, the cloned transmit and lane gates and
the trunk without a rule through the flow. Synthesis gave 112,057 logic cells (115,862 in
all, 13,345 flops, 327 clock gates) at TAPS = 4, the same count as the closure batch.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement
     - 427 s
     - as the closure batch
   * - Clock trees and shift hold
     - 219 s and 171 s
     - core insertion 3.241 ns and skew 0.487 ns at ss, transmit skew 0.437 ns, lane
       write-side skew 0.369 and 0.310 ns, 371 clock pins over 130 ps at tt with the worst
       at 148 ps (placement parasitics)
   * - Global route
     - 1,477 s
     - no overflow; 873 pins over the slew limit at ss after routing, 521 after the repair,
       680 at the end
   * - Detailed route
     - 2,387 s
     - no violation after 8 passes
   * - ECO
     - 1,874 s
     - 295 early core clock groups delayed (latest sink 3.216 ns), 833 diodes, 1,407 nets
       changed; the route of the changed nets stopped at 6,927 violations
   * - Antenna stage
     - stopped
     - its route stood at 340 violations from its eighth pass to its fortieth, and its second round began at 739

The ECO's route fell from 20,974 violations to 6,927 in eight passes and stayed there for
the other 33 (6,193 shorts, 732 spacing violations, 2 cut spacing violations). Nearly all lie
between 400 and 800 um east and 800 and 1,000 um north, over the configuration gain table,
the block's most crowded region, and the nets named most often are the table's repair
buffer nets and the supply rails. The early clock groups were four times as many as on the
closure route (64), and each new buffer at a group's centre moves its neighbours in
legalisation, so the changed nets grew to 1,407 (936 on the closure route) and crowded that
region. The candidate was stopped in its antenna stage. It never reached the fill, so no
sign-off ran on it.

Candidate 2 (commits 914b9bb to 7a797ff)
----------------------------------------

The second candidate added the global route's slew repair with ``scan_en`` freed and wires
over 1,000 um buffered, repeated after the diodes. It was started at commit 914b9bb and ran
beside candidate 1 until that was stopped, so its stage times are longer than the machine's
usual. Its placement and clock trees are exactly those of candidate 1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Global route
     - 2,317 s
     - 873 pins over the slew limit at ss after routing, 8 after the first slew repair, 97
       after setup and hold repair, 204 after the diodes, 112 after the second slew repair,
       101 at the end; an overflow of 92 after the incremental routes, cleared by a full
       route; setup -1.30 ns (TNS -72.9 ns), hold +0.07 ns
   * - Detailed route
     - 2,662 s
     - no violation after 7 passes
   * - ECO (commit 2547c6f)
     - 2,209 s
     - 79 early core clock groups and 2 early transmit groups delayed, 940 nets changed; the
       route of the changed nets stopped at 9,972 violations; setup from -0.670 to
       -0.267 ns and hold from +0.044 to -0.015 ns on its own extraction

The project's reports on the detailed route, with the route's own extraction at both
corners, gave core clock insertion 3.167 ns and skew 0.577 ns at ss (1.333 and 0.265 ns at
ff), a transmit clock skew of 0.638 ns at ss against 0.6 ns, and lane write-side skew of
0.374 and 0.358 ns with window margins of at least +1.176 ns (setup) and +0.161 ns (hold).
The ECO was therefore given the transmit clock's early groups (commit 2547c6f) and run again
on the same route. Its route fell from 23,215 violations to 9,972 in ten passes and stayed
there for the other thirty (8,966 shorts, 1,002 spacing violations), in the same region
over the configuration gain table as candidate 1's, between 200 and 1,000 um east and 800
and 1,200 um north. Whether the buffers that the global route's slew repair puts on the gain table's
long nets crowd that region more than in candidate 1 was not checked. The candidate was stopped in its
antenna stage, the fill was given the detailed route again (commit 7a797ff), and ``make
signoff`` was run once more in the same checkout, which rebuilt only the fill, the GDS and
what follows them.

Sign-off of candidate 2's route
-------------------------------

The whole ``signoff run`` within that ``make signoff`` ended::

    SIGNOFF FAIL rxdfe (not signed off): 25 passed; failed: clocks; open: antenna, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable in that checkout's folder, which holds no copy of the
locked limits beside it. The clock check failed rather than stayed open because its pending
row had been taken out at commit 7a797ff, on the clock stage's own count at placement (no
clock pin over 150 ps at tt, worst 148 ps), while the route left 24. The row is back with
the route's figure, and ``signoff/pending`` holds exactly the four open items.

.. list-table::
   :header-rows: 1

   * - Item
     - Closure route (``B0rec``)
     - Candidate 2's route
   * - DRC, LVS, routing
     - pass
     - pass (no marker; LVS clean; no router violation, open or short)
   * - RTL match
     - does not run
     - pass: 12,755 of 13,341 registers proved, the other 586 on 64 random runs of 20,000
       cycles without a difference
   * - Equivalence, gate-level runs, crossings, structure, bench, coverage, mutants
     - pass
     - pass (coverage 99.83% of lines, 99.06% of branches; 30 of 30 and 20 of 20 mutants
       caught after the rule set aside 7, 15, 25 and 104)
   * - Setup at ss
     - -0.802 ns, 154 endpoints, TNS -40.0 ns
     - -0.925 ns, 109 endpoints, TNS -29.39 ns
   * - Hold
     - func +0.195 ns ss, +0.026 ns ff
     - func +0.134 ns ss, +0.068 ns ff; shift +0.430 ns ss, +0.055 ns ff
   * - Port skew at ss
     - core 0.200, lanes 0.188 and 0.200, tx 0.425 ns
     - core 0.185, lanes 0.110 and 0.254, tx 0.492 ns; ``scan_clk`` 0.462 ns
   * - Clock slew at tt
     - 1,028 pins over 150 ps, worst 368.7 ps
     - 24 pins over, worst 207.9 ps, all at transmit stage registers
   * - Pin slew and capacitance
     - 791 pins over 1.0 ns at ss, 9 over capacitance, 218 ports without a buffer
     - 250 pins over 1.0 ns at ss (worst 2.669 ns at an SRAM data input), 8 over
       capacitance (up to 571.5 fF), 194 ports without a buffer
   * - Antennas
     - 375 nets over the ratio
     - 384 nets over the ratio
   * - Power, IR drop
     - 173.1 mW, 0.065% and 0.057%
     - 174.9 mW at tt on ``test=workload``, 49.5 mW in the SRAMs (estimate); 0.064% on
       VPWR and 0.057% on VGND
   * - Utilisation after the flow
     - 52.8%
     - 53.0%

The project's reports on the sign-off's parasitics (``runs/candidate2-reports.txt``) pass for
the lanes at both corners (window margin at least +1.187 ns for setup and +0.134 ns for hold,
data delay spread at most 0.097 ns, capture insertion at most 2.468 ns and write-side skew at
most 0.374 ns at ss) and for the core clock (3.244 ns of insertion and 0.580 ns of skew at
ss, 1.241 and 0.221 ns at ff). The transmit clock's stages are 0.654 ns apart at ss against
0.6 ns, so the clock report fails at ss. The utilisation report passes (46.27% at the start).
The bench's ``test=attack`` gave 4 cycles from the sample leaving the lane buffer to the code
at the pins in each of its four attacks, and the antennas within 5 LSB of each other.

The scan shift simulation passed all eight chains on the final netlist (1,668 or 1,669
flops each, ``scan_en`` high at all 1,927 shift edges), and the four-state run found no
unknown sample on any control output after each reset.

``signoff run --release`` on candidate 2's route, from a checkout of commit bce865c (the
pending rows of the route's figures) at 6 jobs, ended as it must while items are open::

    SIGNOFF FAIL rxdfe (not signed off): 25 passed; failed: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The hand-off views were built and read back (``handoff-check: passed``, every port figure of
the models within 4 ps of the routed block). ``make signoff`` ended with an error, as its
parts ``signoff-run`` (the verdict above) and ``clock-report`` (the transmit clock's skew at
ss) failed; every other part passed. The run took 63 minutes from the fill, after the flow
stages of the earlier starts in the same checkout.

Release 1.0: release run (commit dfa3784)
-----------------------------------------

The release run is one ``make signoff`` of commit dfa3784 in a clean clone, with ``build``
linked to an empty folder, started once and not touched until it ended. Its only flow change
against candidate 2 is the global route's diode rounds on the final route (antenna rounds
record); the RTL is that of commit 14aa059. Its placed database is byte for byte that of
candidate 2 (the same checksum), so its placement and clock trees are candidate 2's, and
its global and detailed routes are those of trial C in the antenna rounds record.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 144 s
     - 112,057 logic cells, as before
   * - Placement, scan stitching
     - 417 s, 14 s
     - the same database as candidate 2's
   * - Clock trees and shift hold
     - 242 s and 166 s
     - as candidate 2
   * - Global route
     - 2,689 s
     - as candidate 2 up to the full route (overflow 0 after 36.1 minutes); diode rounds
       at 408, 228, 2 and 3 nets over the ratio, 2 at the end, no overflow; 177 pins over
       the slew limit and 9 over capacitance at ss at the end
   * - Detailed route
     - 2,136 s
     - no violation; 70 nets (85 pins) over the antenna ratio
   * - Fill
     - 25 s
     - the detailed route without the ECO and antenna stages

The whole ``signoff run`` within it (``runs/release-1.0-signoff.txt``) ended::

    SIGNOFF OPEN rxdfe (not signed off): 26 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The lock check passed (2 of 2 items): the checkout lay where the sign-off finds the locked
limits to compare with. The four open items are the rows of ``signoff/pending``; their text
at commit dfa3784 still gave candidate 2's figures, and the rows were given the release
run's figures afterwards without adding or removing one.

.. list-table::
   :header-rows: 1

   * - Item
     - Candidate 2's route
     - Release route
   * - DRC, LVS, routing
     - pass
     - pass (no marker; LVS clean over 529,164 instances; no router violation, open or short)
   * - RTL match, equivalence
     - pass
     - pass: 12,755 of 13,341 registers proved against the RTL, the other 586 on 64 random
       runs of 20,000 cycles without a difference; all 13,345 registers proved against the
       synthesised netlist
   * - Crossings
     - pass
     - pass, with the transmit stage 2 entry (``u_tx_stage2.*``, one crossing) judged
   * - Bench, gate-level runs, coverage, mutants
     - pass
     - pass (coverage 99.83% of lines, 99.06% of branches; 30 of 30 and 20 of 20 mutants
       caught after the rule set aside 7, 15, 25 and 104)
   * - Setup at ss
     - -0.925 ns, 109 endpoints, TNS -29.39 ns
     - -0.837 ns, 101 endpoints, TNS -17.5 ns
   * - Hold
     - func +0.134 ns ss, +0.068 ns ff; shift +0.430 ns ss, +0.055 ns ff
     - func +0.128 ns ss, +0.064 ns ff; shift +0.421 ns ss, +0.059 ns ff
   * - Port skew at ss
     - core 0.185, lanes 0.110 and 0.254, tx 0.492 ns; ``scan_clk`` 0.462 ns
     - core 0.203, lanes 0.100 and 0.256, tx 0.488 ns; ``scan_clk`` 0.396 ns
   * - Clock slew at tt
     - 24 pins over, worst 207.9 ps
     - 34 pins over, worst 207.2 ps, all at transmit stage registers
   * - Pin slew and capacitance
     - 250 pins over 1.0 ns at ss, 8 over capacitance, 194 ports without a buffer
     - 374 pins over 1.0 ns at ss (worst 3.096 ns at a gain table logic input and its
       diode), 11 over capacitance (up to 641.8 fF), 74 and 21 over the slew limit at tt and
       ff, 194 ports without a buffer
   * - Antennas
     - 384 nets over the ratio
     - 70 nets over the ratio (worst ratio 517.0 against 400)
   * - Power, IR drop
     - 174.9 mW, 0.064% and 0.057%
     - 174.9 mW at tt on ``test=workload``, 49.5 mW in the SRAMs (estimate); 0.0645% on
       VPWR and 0.057% on VGND
   * - Utilisation after the flow
     - 53.0%
     - 53.2%

The diodes of the global route's rounds cut the nets over the antenna ratio from 384 to
70 and add load after the last slew repair, so more pins are over the slew limit (374
against 250); the worst sits at a gain table logic input beside one of the diodes. Setup
improved by 88 ps, on the different wires of the route.

The project's reports on the sign-off's parasitics (``runs/release-1.0-reports.txt``) pass for
the lanes at both corners (window margin at least +1.200 ns for setup and +0.128 ns for
hold, data delay spread at most 0.094 ns, capture insertion at most 2.405 ns and write-side
skew at most 0.389 ns at ss) and for the core clock (3.269 ns of insertion and 0.599 ns of
skew at ss, 1.248 and 0.230 ns at ff). The transmit clock's stages are 0.645 ns apart at ss,
and its 260 sinks 0.659 ns, against 0.6 ns, so the clock report fails at ss. The utilisation report passes (46.27% at
the start). The bench's ``test=attack`` gave 4 cycles from the sample leaving the lane
buffer to the code at the pins in each of its four attacks, and the antennas within 5 LSB
of each other.

The scan shift simulation passed all eight chains on the final netlist (1,668 or 1,669
flops each, ``scan_en`` high at all 1,927 shift edges). The four-state run found no unknown sample on any control output after each reset.

The hand-off views were built and read back (``handoff-check: passed``): all 36 port
figures of the models lay within 3 ps of the routed block, and the models give an area of
5,095,129 um2 (the outline) and a leakage of 0.786 mW at ss and 0.091 mW at ff.
``make signoff`` ended with an error, as its part ``clock-report`` (the transmit clock's
stage-to-stage skew at ss) failed; every other part passed, ``signoff-run`` among them,
since the verdict was open rather than failed. The run took 166 minutes from the clean
start (synthesis 2.4, placement 7.0, clock trees and shift hold 6.8, global route 44.8,
detailed route 35.6 minutes; the ``signoff run`` about 34 minutes).

``signoff run --release`` on the release route, in the same checkout of commit dfa3784 at
6 jobs, ended as it must while items are open::

    SIGNOFF FAIL rxdfe (not signed off): 26 passed; failed: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Release 1.1: release run (commit 257bd3b)
-----------------------------------------

Release 1.0's route left three classes that the global route stage causes, each read from
that run's sign-off and the stage's own log:

- Clock slew at tt: 34 transmit stage clock pins over 150 ps (worst 207.2 ps). The clock
  stage groups each transmit gate copy's eight registers within 40 fF, and this stage's
  legalisation of its repair buffers and diodes moved them apart (one group from 23 x 27 um
  to 139 x 106 um). Trial G in the antenna rounds record held the transmit stages' cells
  through the stage and kept the groups.
- 194 ports met logic without a buffer: the transmit and output buses, whose registers
  also drive the next scan flop's data input, lane 1's data, the three resets and two scan
  inputs.
- 374 pins over the slew limit at ss: the stage's last slew repair ran before its diode
  rounds, whose diodes and reroutes left 177 pins over on its own estimate at the end
  (``grt: 177 slew and 9 capacitance violations at ss at the end``).

Commit 257bd3b holds the transmit stages' 290 cells in place through the stage, buffers
every switching port at its start (``buffer_ports``: 31 inputs and 183 outputs), and
repairs slew and capacitance at a 20% margin in each diode round on the final route, as
trial D did, before the round's incremental route. The clock row left ``signoff/pending``
in the same commit, on trial G's reading of 115 ps at tt.

Trial H ran that stage on the release run's clock tree database at 6 threads before the
release run reached it. Its database is byte for byte the release run's global route (the
same checksum at 8 threads), so its readings are the release route's at global route.

.. list-table::
   :header-rows: 1

   * - Global route end
     - Release 1.0
     - Trial H (commit 257bd3b)
   * - Diode rounds (nets over the ratio, pins over a limit at ss)
     - 408, 228, 2, 3; no slew repair in the rounds
     - 396 and 58, 15 and 1, 2 and 0, 2 and 0
   * - Pins over the slew and capacitance limits at ss
     - 177 and 9
     - 0 and 0
   * - Setup, TNS, hold (global route parasitics)
     - -1.29 ns, -73.46 ns, +0.07 ns
     - -1.27 ns, -75.10 ns, +0.06 ns
   * - Transmit clock pins at tt (placement parasitics on the stage's database)
     - worst 207 ps, 32 over 150 ps
     - worst 115 ps, none over 150 ps
   * - Transmit clock arrival spread at ss (same reading)
     - 0.637 ns
     - 0.560 ns
   * - Stage time
     - 44.8 min
     - 44.3 min (release run)

The release run is one ``make signoff`` of commit 257bd3b in a clean clone, with ``build``
linked to an empty folder, at the make file's 8 jobs and threads. Its placed and clock tree
databases are byte for byte release 1.0's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, placement, scan stitching
     - 107 s, 342 s, 11 s
     - 112,057 logic cells; the same databases as release 1.0's
   * - Clock trees and shift hold
     - 186 s and 137 s
     - as release 1.0
   * - Global route
     - 2,655 s
     - as trial H: no overflow, 2 nets over the antenna ratio, no pin over a limit at ss
   * - Detailed route
     - 1,660 s
     - no violation; 91 nets (116 pins) over the antenna ratio
   * - Fill
     - 23 s
     - the detailed route without the ECO and antenna stages

The whole ``signoff run`` within it (``runs/release-1.1-signoff.txt``) ended::

    SIGNOFF FAIL rxdfe (not signed off): 26 passed; failed: record; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults

The record check failed on one figure: the cell area, 1,091,427 um2 against the 1,064,960
recorded in ``runs/signoff.csv`` on the closure route, outside its 2% window, since the port
buffers and the rounds' repairs add 26,500 um2. ``signoff run --record`` in the same
checkout afterwards wrote the new figures into ``runs/signoff.csv`` and ended::

    SIGNOFF OPEN rxdfe (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The file is committed from that run. That run was first started while ``make signoff``
was still building the hand-off views, and stopped about a minute later when that was
seen; it had emptied ``build/signoff/rxdfe``, which the lane and clock reports read and
which they had already read. The hand-off views take their own extraction, and
``make signoff`` finished on its own. The clock check passed, so the clock row's removal
held.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - DRC, LVS, routing
     - pass
     - pass (no marker; LVS clean over 527,873 instances; no router violation, open or short)
   * - RTL match, equivalence, crossings, bench, gate-level runs, coverage, mutants
     - pass
     - pass (12,755 of 13,341 registers proved, the rest on 64 random runs; coverage
       99.83% of lines, 99.06% of branches; 30 of 30 and 20 of 20 mutants caught)
   * - Setup at ss
     - -0.837 ns, 101 endpoints, TNS -17.5 ns
     - -0.770 ns, 116 endpoints, TNS -21.75 ns; then the DC loop (-0.659 ns) and the power
       detector (-0.617 ns)
   * - Hold
     - func +0.128 ns ss, +0.064 ns ff; shift +0.421 ns ss, +0.059 ns ff
     - func +0.261 ns ss, +0.071 ns ff; shift +0.376 ns ss, +0.054 ns ff
   * - Port skew at ss
     - core 0.203, lanes 0.100 and 0.256, tx 0.488 ns; ``scan_clk`` 0.396 ns
     - core 0.261, lanes 0.099 and 0.253, tx 0.416 ns; ``scan_clk`` 0.385 ns
   * - Clock slew at tt
     - 34 pins over 150 ps, worst 207.2 ps
     - none over, worst 138.2 ps (a gain table register)
   * - Pin slew and capacitance
     - 374 pins over 1.0 ns at ss, 11 over capacitance, 74 and 21 over at tt and ff, 194
       ports without a buffer
     - 2 pins over 1.0 ns at ss (1.013 ns at a gain table register's data input and its
       driver); none over capacitance, none over at tt or ff, every port buffered
   * - Antennas
     - 70 nets over the ratio (worst 517.0 against 400)
     - 91 nets over the ratio (worst 3,999 against 400 at a gain control gate input; 42 of
       the 116 pins in the IQ correction units, 38 in the configuration)
   * - Power, IR drop
     - 174.9 mW, 0.0645% and 0.057%
     - 175.4 mW at tt on ``test=workload``, 49.5 mW in the SRAMs (estimate); 0.0644% on
       VPWR and 0.0566% on VGND
   * - Utilisation after the flow
     - 53.2%
     - 53.4%

The port buffers and held groups closed the clock item and all but two pins of the
electrical item. The detailed route left more nets over the antenna ratio than release
1.0's (91 against 70) from the same two at global route; the worst lie far over the ratio
on nets with no diode, so the detailed router's wires there differ from the global route's
by more than the 30% margin, and why was not examined. On release 1.0's route, the
gain table registers' output nets carried 0.47 to 0.62 pF of extracted wire against 0.07 to
0.09 pF on the placement estimate of the global route stage's database, which is how far
the detailed route's wires over the gain table stray from what the stage repairs for.

The project's reports on the sign-off's parasitics (``runs/release-1.1-reports.txt``) pass for
the lanes at both corners (window margin at least +0.911 ns for setup and +0.261 ns for
hold, data delay spread at most 0.139 ns, capture insertion at most 2.335 ns and write-side
skew at most 0.381 ns at ss) and for the transmit clock (0.484 ns over all 260 sinks and
between the stages at ss, 0.165 ns at ff). The core clock's insertion is 3.314 ns at ss,
within 3.5 ns, but its skew is 0.639 ns against 0.6 ns (latest sink an output queue
register, 45 ps later than release 1.0's latest), so the clock report fails at ss; at ff it
is 1.272 and 0.238 ns. The latest sink, ``u_out_queue/entry[0].stored[22]``, reads 3.314 ns
at ss on the sign-off's parasitics against 3.251 ns on release 1.0's route; its gate copy
drives four clock pins over 0.03 pF of wire on both routes, so the 63 ps lie above the
copy. Traced up the tree on the sign-off's parasitics at ss, they arise in the core trunk's
upper east arm: the wire from ``core_clock_upper_east_branch`` at the west edge to
``core_clock_upper_east_repeater`` about 950 um east carries 0.27 pF on the release 1.1
route against 0.23 pF on release 1.0's (and one pin instead of two), which puts the
repeater's input 32 ps later and its tap 62 ps later; below the tap every net is within
0.01 pF of release 1.0's. The trunk's wires are laid by the routers like any other net,
ahead of the signals but not held, so a detour on that arm moves every sink of the upper
east quadrant. Routing the trunk arms once and holding them, or balancing the arms on the
routed wires, are the fixes that this points to; neither was tried. Trial I held every
register, clock gate and clock buffer through the global route stage as well, to keep the
core tree's groups as the clock stage left them; legalisation after its first diodes left
16 overlaps among the held cells (DPL-0033), and it stopped there. The utilisation report
passes (46.27% at the start).

The scan shift simulation passed all eight chains on the final netlist (1,668 or 1,669
flops each, ``scan_en`` high at all 1,927 shift edges). The four-state run found no unknown
sample on any control output after each reset. The hand-off views were built and read back
(``handoff-check: passed``): all 36 port figures of the models lay within 3 ps of the
routed block, and the models give an area of 5,095,129 um2 and a leakage of 0.794 mW at ss
and 0.091 mW at ff. ``make signoff`` ended with an error, as its parts ``signoff-run`` (the
record check) and ``clock-report`` (the core clock's skew at ss) failed; every other part
passed. It took 130 minutes from the clean start (global route 44.3, detailed route 27.7
minutes).

``signoff run --release`` on the release route, in the same checkout of commit 257bd3b
after the recording run, at 8 jobs, ended as it must while items are open::

    SIGNOFF FAIL rxdfe (not signed off): 27 passed; failed: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Release 1.2: release run (commit 7856187)
-----------------------------------------

Commit 7856187 adds two stages after the detailed route, developed in the clock balance
trials on release 1.1's route: the core clock's balance on the routed database
(``5_3_balance``) and the antenna repair on the drawn wires (``5_4_antenna``), which the
fill now takes by default. The release run is one ``make signoff`` of commit 7856187 in a
clean clone, with ``build`` linked to an empty folder, at the make file's 8 jobs and
threads; the checkout did not move during the run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, placement, clock trees, shift hold
     - 126 s, 395 s, 190 s, 131 s
     - 112,057 logic cells; the same figures as release 1.1
   * - Global route
     - 2,420 s
     - no overflow; 2 nets over the antenna ratio, no pin over a limit at ss on the stage's
       estimate
   * - Detailed route
     - 2,650 s
     - no violation
   * - Clock balance
     - 2,664 s
     - core clock 2,817 groups, sinks 2.675 to 3.314 ns on the kit's rules; 72 groups more
       than 0.56 ns early delayed (worst hold 0.172 ns at their inputs); 147 nets changed;
       sinks 2.753 to 3.316 ns (0.563 ns) extracted after the route; setup -0.770 ns, hold
       +0.071 ns
   * - Antenna repair
     - 606 s
     - 91 nets over the ratio, 119 nets routed again without violation, then none over
   * - Fill
     - 29 s
     - on the antenna stage's route

The balance stage's route of its 147 changed nets stopped once on a reset pin without an
access point (DRT-1231, the reset leaf net's wires removed and routed again) and then ended
with 98 router violations (82 shorts and 16 spacing, between balance nets or delayed leaf
nets and their neighbours). Each of the three routes of the 86 nets that those violations
name ended at the same 98, so that loop did not converge on this route. The antenna
stage's route of 119 nets then ended without violation, and the sign-off's routing check
(no router violation, open or short), its DRC deck (no marker) and LVS (no short) found
none of them on the final layout. Whether that route cleared them or they were the router's
own markers on shapes that the GDS does not hold was not examined.

The whole ``signoff run`` within it (``runs/release-1.2-signoff.txt``) ended::

    SIGNOFF OPEN rxdfe (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

The record check passed (cell area 1,092,404 um2 against the recorded 1,091,427), so
``runs/signoff.csv`` is unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - DRC, LVS, routing
     - pass
     - pass (no marker; LVS clean over 528,038 instances; no router violation, open or short)
   * - Antennas
     - 91 nets over the ratio
     - none over
   * - Setup at ss
     - -0.770 ns, 116 endpoints, TNS -21.75 ns
     - -0.770 ns, 116 endpoints, TNS -22.15 ns (the same worst path)
   * - Hold
     - func +0.261 ns ss, +0.071 ns ff; shift +0.376 ns ss, +0.054 ns ff
     - func +0.261 ns ss, +0.073 ns ff; shift +0.374 ns ss, +0.054 ns ff
   * - Port skew at ss
     - core 0.261, lanes 0.099 and 0.253, tx 0.416 ns; ``scan_clk`` 0.385 ns
     - core 0.259, lanes 0.099 and 0.253, tx 0.416 ns; ``scan_clk`` 0.390 ns
   * - Clock slew at tt
     - none over, worst 138.2 ps
     - none over, worst 138.8 ps (a gain table register)
   * - Pin slew and capacitance
     - 2 pins over 1.0 ns at ss (1.013 ns)
     - 4 pins over 1.0 ns at ss (1.025 ns at ``u_config/u_regs/_1799_``'s output and
       ``_1800_``'s input); none over capacitance, none over at tt or ff, every port buffered
   * - Power, IR drop
     - 175.4 mW, 0.0644% and 0.0566%
     - 175.7 mW at tt on ``test=workload``, 49.5 mW in the SRAMs (estimate); 0.0644% on
       VPWR and 0.0566% on VGND (estimate)
   * - Utilisation after the flow
     - 53.4%
     - 53.4%

The project's reports on the sign-off's parasitics (``runs/release-1.2-reports.txt``) all
pass. The core clock's skew over its 12,210 sinks is 0.564 ns at ss (earliest 2.752 ns,
latest 3.316 ns at ``u_out_queue/entry[0].stored[22]``, SRAM ``clk0`` 2.784 to 3.035 ns,
an estimate) and 0.230 ns at ff (insertion 1.273 ns), against 0.639 ns at ss on release
1.1. The lanes keep release 1.1's figures (window margin at least +0.911 ns setup and
+0.261 ns hold, data delay spread at most 0.139 ns, capture insertion at most 2.335 ns,
write-side skew at most 0.381 ns at ss), as does the transmit clock (0.484 ns at ss, 0.165
ns at ff). The utilisation report passes (46.27% at the start). The scan shift simulation
passed all eight chains on the final netlist (``scan_en`` high at all 1,927 shift edges),
the four-state run found no unknown sample after any reset, and the hand-off views were
built and read back (``handoff-check: passed``, every port figure within 0.010 ns; area
5,095,129 um2, leakage 0.794 mW at ss and 0.091 mW at ff). ``make signoff`` ended with exit
status 0 after 218 minutes, on a machine shared with a CI rehearsal at its start and the
release check at its end.

The balance stage made the core clock report pass and the antenna stage the antenna check;
the slew item grew from 2 to 4 pins, in the same gain table logic; the balance stage's
repair found one slew violation on its own extraction and resized one cell, and which cell
it was was not read. ``signoff run --release`` on the release route, in
the same checkout at 6 jobs, ended as it must while items are open::

    SIGNOFF FAIL rxdfe (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Release 1.3: release run (commit 215b68e)
-----------------------------------------

Commit 215b68e carries the RTL batch of the setup batch record (``setup-rtl-batch``): gain
compensation, the DC loop, the power detector and HB2 reworked at the cause of their paths,
and slew and capacitance repaired with 10% in hand at the clock tree and 20% at the global
route. The release run is one ``make signoff`` of that commit in a clean clone, with
``build`` linked to an empty folder, at the make file's 8 jobs and threads. The machine was
shared with a run of four threads for most of it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, placement, clock trees, shift hold
     - 129 s, 356 s, 195 s, 123 s
     - 110,570 logic cells, 46.4% starting utilisation
   * - Global route
     - 1,524 s
     - no overflow; 2 nets over the antenna ratio and 1 pin over a capacitance limit at ss
       on the stage's estimate; setup -0.83 ns, TNS -18.54 ns on the stage's parasitics
   * - Detailed route
     - 1,722 s
     - no violation; extracted setup -0.27 ns, TNS -2.90 ns; core clock sinks 2.586 to
       3.604 ns
   * - Clock balance
     - 729 s
     - 1,725 groups more than 0.56 ns before the latest sink delayed, 23 kept by their
       slack, 3,455 nets changed and routed without violation; sinks 2.797 to 3.603 ns
       (0.806 ns) extracted after the route; setup -0.269 ns
   * - Antenna repair
     - 842 s
     - 87 nets over the ratio; 127 nets and then 1 net routed again, each route ending
       with no violation; none over
   * - Fill
     - 28 s
     - on the antenna stage's route

The whole ``signoff run`` within it (``runs/release-1.3-signoff.txt``) ended::

    SIGNOFF FAIL rxdfe (not signed off): 24 passed; failed: crossings, clocks, electrical, record; open: slack; not applicable: lock, frozen, rebuilt, levels, faults

Two of the failures were in the project's configuration, not in the layout. The scan chain
that ends in the transmit domain now ends on a first-stage flop, which the crossing entry
for the second stage did not name. The pending row for slew and capacitance matched nothing,
because no pin is over a limit any longer. Commit 5582530 names both transmit stages in the
crossing entry, and ``signoff run --only crossings`` on the release route with that entry
passed (9 of 9 items). The record check failed because the figures moved (setup from
-0.770 to -0.263 ns, power from 175.4 to 181.1 mW, 41,593 excepted endpoints against
39,919, wire length -2.2%).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - Setup at ss
     - -0.770 ns, 116 endpoints, TNS -22.15 ns
     - -0.263 ns, 23 of 30,295 endpoints, TNS -2.40 ns
   * - Hold
     - func +0.261 ns ss, +0.073 ns ff; shift +0.374 ns ss, +0.054 ns ff
     - func +0.054 ns ss, +0.039 ns ff; shift +0.216 ns ss, -0.009 ns ff (3 endpoints)
   * - Pin slew and capacitance
     - 4 pins over 1.0 ns at ss (1.025 ns)
     - none over; worst slew 0.777 ns at ss (an SRAM address pin), every port buffered
   * - Clock slew at tt
     - none over, worst 138.8 ps
     - 4 pins over 150 ps, worst 157.2 ps (gain table registers)
   * - Port skew at ss
     - core 0.259, lanes 0.099 and 0.253, tx 0.416 ns; ``scan_clk`` 0.390 ns
     - core 0.310, lanes 0.055 and 0.201, tx 0.373 ns; ``scan_clk`` 0.441 ns
   * - DRC, LVS, routing, antennas
     - pass
     - pass (no marker; LVS clean over 528,262 instances; no violation, open or short; no
       net over the antenna ratio)
   * - Power, IR drop
     - 175.7 mW; 0.0644% and 0.0566%
     - 181.1 mW at tt on ``test=workload`` (estimate); 0.0645% on VPWR and 0.0566% on VGND
       (estimate)
   * - RTL match
     - 12,755 of 13,341 registers proved
     - 13,565 of 13,916 registers proved, the rest on 64 random runs of 20,000 cycles

The setup misses fall in four groups: the DC loop's update from its held shift register
(-0.263 ns, with the launch clock 0.57 ns after the capture clock and the shift select
fanning out to every shifter of both branches), the LMS trainer's product (-0.232 ns), the
configuration link's header into a tap store clock gate's enable (-0.139 ns) and lane 1's
delay line against its 5.9 ns bound (-0.067 ns). The gain compensation, the power detector
and HB2, and the configuration block's gain register, no longer appear.

The project's reports on the sign-off's parasitics (``runs/release-1.3-reports.txt``) fail
twice. The core clock's latest sinks are gain table registers behind gated leaves of the
south trunk, 3.601 ns at ss against the 3.5 ns limit, and its skew is 0.804 ns against 0.6
ns (earliest 2.796 ns after the balance). Before the balance the sinks spread from 2.586 to
3.604 ns, so the balance stage delayed 1,725 groups in place of release 1.2's 72, and its
route still left the spread at 0.806 ns. The same registers carry the four clock pins over
150 ps at tt, and the delayed groups cost the shift-mode hold at ff its margin. The fast
corner passes (1.387 ns and 0.323 ns) and so does the transmit clock (0.441 ns at ss). Lane
0's data delay spread is 1.251 ns on the rising and 1.465 ns on the falling edge at ss,
because the hold repairs put delay cells on some of its pin nets and not on others (bits 20
and 23 read 0.28 ns from pin to capture, the others 1.25 to 1.53 ns); every
window margin is met, the least +0.017 ns (lane 0, falling-edge setup). Lane 1 passes every
figure. The utilisation report passes (46.4% at the start), the scan shift simulation
passed all eight chains on the final netlist (1,737 or 1,738 flops each, ``scan_en`` high at
all 1,996 shift edges) and the four-state run found no unknown sample after any reset.

With commit 5582530's crossing entry and the pending file's rows for slack and clocks, a
``signoff run --record`` on the release route at 4 jobs (``runs/release-1.3-record.txt``)
ended::

    SIGNOFF OPEN rxdfe (not signed off): 26 passed; open: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

and renewed ``runs/signoff.csv`` with the release's figures.

``signoff run --release`` on the same route and configuration, at 6 jobs, ended as it must
while items are open::

    SIGNOFF FAIL rxdfe (not signed off): 27 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.4: release run (commit 1ed0119)
-----------------------------------------

Three candidates were started from clean checkouts with empty build folders at 7 jobs and
threads, side by side:

- commit 1ed0119 (the DC loop's per-branch shift copies, core clock gate copies at 30 fF,
  trunk repeaters halfway to each zone's farthest tap, the lane phase detectors in the row
  above each lane array, setup repair by sizing in the balance stage): the release run;
- commit 1ed0119 without the lane phase detector row: its global route ended at -0.74 ns
  and TNS -6.01 ns (worst groups: the IQ accumulators into an SRAM's data input -0.796 ns,
  ``cfg_valid`` into a payload clock gate copy -0.658 ns, HB1 -0.587 ns, lane 1's delay line
  against its bound -0.185 ns); stopped in the detailed route;
- commit 9764033 (the lane row with the configuration link's packet registers loaded
  through an enable): its global route stopped in the fourth settling round on one cell that
  the detailed placer could not legalise (DPL-0005 overlap, DPL-0011 padding, DPL-0033), as
  in the earlier lane trial. With the release run, two of three runs with the lane row ended
  this way; the cause was not found.

The release run's ``make signoff`` took 13,472 s and ended with exit status 2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 160 s
     - 108,666 logic cells at TAPS = 4, 14,259 flops
   * - Placement
     - 397 s
     - 46.3% at the start, 51.15% placed
   * - Clock trees, shift hold
     - 241 s, 165 s
     -
   * - Global route
     - 4,167 s
     - setup -0.31 ns, TNS -1.71 ns, hold +0.02 ns at its end; lane 1's delay line +0.24 ns
       on its bound
   * - Detailed route
     - 2,088 s
     - no violation
   * - Clock balance
     - 2,353 s
     - 92 groups delayed, sinks 2.750 to 3.310 ns; sizing took setup from -0.411 to +0.032
       ns before the route of 222 changed nets, whose route held 285 violations through
       three routes of their nets; setup -0.017 ns and hold +0.027 ns extracted after it
   * - Antenna repair
     - 628 s
     - 93 nets over the ratio; 132 nets routed again, which also cleared the balance stage's
       285 violations; none over
   * - Fill
     - 31 s
     -

Its whole ``signoff run`` ended::

    SIGNOFF FAIL rxdfe (not signed off): 25 passed; failed: electrical, record; open: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults

- electrical: 11 pins over the 1.0 ns slew limit at ss in each mode: lane 0's clock mux
  output and the five root buffer copies on it (1.171 ns), four write mask pins of an IQ
  accumulator SRAM tied high by one tie cell 700 um from the macro (1.158 ns), and a
  repeater on the transmit clock's input wire (1.064 ns).
- slack: setup -0.017 ns on 1 of 31,375 endpoints (lane 0's falling-edge read pointer into
  ``raw_i1[3]``); shift hold at ff -0.0065 ns on 1 of 17,488 endpoints (transmit stage 2's
  ``out_valid`` into a stage 1 scan input).
- clocks: tx_clk port skew 0.546 ns at ss (limit 0.5), on both stages' ``out_valid``
  registers, clocked at 3.354 ns against a mean of 3.9 ns.
- record: ``runs/signoff.csv`` still held release 1.3's figures.

The project's reports on the sign-off's parasitics: core_clk 3.309 ns insertion and 0.561 ns
skew at ss (met; 1.272 and 0.223 ns at ff), both lanes' data delay spread at most 0.080 ns
(met), lane 0 insertion 2.654 ns and write-side skew 0.393 ns, lane 1 2.434 and 0.428 ns,
tx_clk skew 0.629 ns at ss over its 260 sinks (limit 0.6, not met; 0.217 ns at ff),
utilisation 46.3% at the start. ``signoff run --record`` on the route, at 6 jobs and with the
pending rows of commit a46d1ee, ended::

    SIGNOFF OPEN rxdfe (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures were not committed, since the ECO below changes the route.

Release 1.5: the ECO stage on release 1.4's route (commit 1a6f654)
-------------------------------------------------------------------

Commit 1a6f654 adds the ECO stage (``flow/scripts/eco.tcl``, ``5_5_eco.odb``) after the
antenna stage, fixed at the cause of each release 1.4 miss as the sign-off's reports gave it:

.. list-table::
   :header-rows: 1

   * - Release 1.4 miss
     - Cause read on the route
     - ECO
   * - Lane 0's clock mux output at 1.171 ns of slew (lane 1's at 0.962 ns)
     - a mux2_2 drives the five root buffer copies that the tree builder spread over 230 um
       of the lane array's row (0.146 pF)
     - each clock mux whose output is slower than 0.8 ns at ss is sized to mux2_8, and both
       lanes' muxes together: 0.326 and 0.318 ns after the route
   * - The transmit clock's input repeater at 1.064 ns
     - a 690 um run from one buf_16 to the next whose wire held 0.61 pF
     - each net from a clock port through buffers to its mux with one load over 0.8 ns gets
       a clkbuf_16 halfway
   * - Four write mask pins of an IQ accumulator SRAM at 1.158 ns
     - one tie cell 700 um from the macro drove them and the second port's select, with 36
       diodes on its wire
     - a tie cell at each load pin, the diodes removed
   * - tx_clk port skew 0.546 ns (both stages' ``out_valid`` at 3.354 ns, mean 3.9 ns)
     - those registers and the transmit reset synchroniser sit on their own early leaves
     - the groups more than 0.45 ns before the latest sink get a clkbuf_1, all four
       registers together, so the reset's removal check between them keeps its margin
   * - Setup -0.017 ns (lane 0's read pointer into ``raw_i1[3]``)
     - a slow a31oi_4 output into the capture flop, after a half-cycle launch
     - ``repair_timing`` with 100 ps in hand by sizing and buffering
   * - Shift hold at ff -0.0065 ns (transmit stage 2's ``out_valid`` into a stage 1 scan
       input)
     - the launch register is one of the early transmit group
     - the transmit group's clock buffer delays the launch

Three trials on a copy of release 1.4's antenna stage database decided the details. In the
first, legalisation failed (DPL-0005, DPL-0033): the resized muxes are FIRM cells, which the
detailed placer does not move, so the larger cell overlapped a tap cell and a neighbour; the
stage now frees a resized FIRM cell while it is legalised. In the second, setup repair by
sizing and pin swaps read +0.036 ns before the route and -0.000 ns after it, because a
swapped net's extracted parasitics no longer fit its pins and the repair judged it without
its wire. The third, with sizing and buffering and no swaps at 100 ps of margin, read +0.083
ns before and +0.082 ns after the route on the stage's own extraction, and routed its 44
changed nets without violation.

``make signoff`` of commit 1a6f654 at 7 jobs then ran in the release 1.4 run's checkout and
build folder, where make rebuilt only what the new stage changed: the antenna route's
extraction at each corner, the ECO stage (723 s), the fill, the GDS and everything after
(4,272 s in all). Its whole ``signoff run`` (``runs/release-1.5-signoff.txt``) ended::

    SIGNOFF FAIL rxdfe (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Three of the failures were the pending rows of release 1.4, which nothing failed under any
longer, and the fourth the record, whose figures moved (setup from -0.263 to +0.082 ns,
wire length +7.7%, 42,661 excepted endpoints against 41,593). Every other check passed.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - Setup at ss
     - -0.017 ns, 1 of 31,375 endpoints
     - +0.082 ns
   * - Hold
     - func +0.027 ns; shift ff -0.0065 ns (1 endpoint)
     - func +0.359 ns ss, +0.028 ns ff; shift +0.341 ns ss, +0.028 ns ff
   * - Pin slew at ss
     - 11 pins over 1.0 ns, worst 1.171 ns
     - none over; worst 0.913 ns (an SRAM address pin)
   * - Port skew at ss
     - tx 0.546 ns (limit 0.5)
     - core 0.332, lanes 0.322 and 0.308, tx 0.342 ns; ``scan_clk`` 0.352 ns
   * - Clock slew at tt
     - none over
     - none over, worst 129.4 ps
   * - Power, IR drop
     - 183.3 mW
     - 183.2 mW at tt (estimate); 0.0645% on VPWR, 0.0566% on VGND (estimate)
   * - DRC, LVS, routing, antennas
     - pass
     - pass (LVS clean over 522,446 instances)

The project's reports on the sign-off's parasitics (``runs/release-1.5-reports.txt``):
core_clk 3.310 ns insertion and 0.560 ns skew at ss (1.272 and 0.223 ns at ff), tx_clk 0.413
ns over its 260 sinks at ss (0.137 ns at ff), every lane window margin met (least +0.875 ns,
lane 0 falling-edge hold at ss), both lanes' data delay spread at most 0.078 ns, utilisation
46.30% at the start, all eight scan chains shifted on the final netlist, no unknown control
output after any reset, and every hand-off port figure within 0.010 ns of the routed block.
The lane report fails on one figure in each lane: the clock skew over the 439 write-side
flops is 0.561 and 0.583 ns at ss against 0.5 ns (0.393 and 0.428 ns on release 1.4). The
mux2_8 took the lane insertion from 2.654 to 1.980 ns, and the entry word registers' gated
branches (earliest 1.419 and 1.378 ns) came forward more than the sample flops (latest 1.980
and 1.961 ns, on their falling edge).

With the three rows removed from ``signoff/pending``, ``signoff run --record`` on the same
route at 6 jobs (``runs/release-1.5-record.txt``) ended::

    SIGNOFF PASS rxdfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and renewed ``runs/signoff.csv``. The lane report's miss stays in ``signoff/pending`` as a
project row, which the sign-off does not judge.

A trial after release 1.5 gave each lane's gated word register group more than 0.25 ns
before the lane's latest rising-edge sink a clkbuf_1 in the same ECO stage (16 groups a
lane), on a copy of the same build folder; it was not committed to the flow. Its reports
on the sign-off's parasitics gave the lane clock skew 0.319 and 0.310 ns at ss (met), with
every lane window margin met and setup and hold passing in its ``signoff run``, but the
clock slew at tt failed: 409.4 ps on 384 clock pins against 150 ps, since one clkbuf_1
drives 12 flops. Its routing and DRC checks were killed for want of memory (openroad and
klayout exited with -9) while the release 1.5 ``--release`` run ran beside it, and that run
was killed the same way in its routing check; the trial was stopped and ``--release`` was
run again alone. A stronger cell (clkbuf_4, as the tree's leaves use for such groups) is the
next attempt; it was not run.

``signoff run --release`` on the same route and configuration, run alone at 8 jobs after
the trial above was stopped, ended::

    SIGNOFF PASS rxdfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
