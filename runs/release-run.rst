Release runs
============

Each release candidate is a ``make signoff`` in a clean checkout, with ``build`` linked to an
empty folder, at the make file's 8 jobs and threads: synthesis, the flow to GDS, the whole
``signoff run``, the lane, clock and utilisation reports, the scan shift and four-state
netlist runs, and the hand-off views. Candidates 1 and 2 ran the ECO and antenna stages as
well. The release route of release 1.0 is that of the last section, the release run of
commit dfa3784, a single ``make signoff`` of one commit from a clean checkout; candidate 2's
route was the release route before it.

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

Release run (commit dfa3784)
----------------------------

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

The whole ``signoff run`` within it (``runs/release-signoff.txt``) ended::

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

The project's reports on the sign-off's parasitics (``runs/release-reports.txt``) pass for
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
