Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each row gives a case that failed on the plan, its severity, the fix now in this specification (or the reason for none), and the testbench run or flow run that covers it. Testbench runs are named by their plusargs (``test=NAME``) and are described in the verification chapter.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Ref
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A decimated step at cycle 0 held a blocker that left the buffer at cycle 6 until cycle 32, because the code could change only once in 32 cycles. The attack took 26 cycles against the limit of 5.
     - Serious
     - An attack acts at once, whatever step came before. Decimated steps wait 32 cycles after any change. An attack blanks further attacks until its own step has reached the raw samples. The step queue holds 8 entries.
     - ``test=attack`` (decimated step followed within 10 cycles by a blocker, two attacks in a row, pin latency and compensation sample)
   * - R2
     - Samples filled the single output queue while ``out_ready`` was low, and ``cfg_ready`` fell when the queue was full. A baseband that configures before it reads never finished.
     - Serious
     - Four queue entries are reserved for responses. Samples are dropped and counted when their share is full. ``cfg_ready`` never falls because samples fill the queue.
     - ``test=backpressure`` (``out_ready`` low from reset, every register written, drop count read)
   * - R3
     - A configuration write to the tap memory for the state held in the working or standby flop set changed only the memory, and the next write-back overwrote it.
     - Serious
     - A configuration write or read whose state is held in the working or standby set also writes or reads that set.
     - ``test=taps`` (current and prefetched state written between prefetch and swap, read back, corrector output checked)
   * - R4
     - A buffer start seen through a two-flop synchroniser began on one of two core edges when the lane edge lay near the sampling edge, so the latency after a restart could differ by a cycle and compensation landed two raw samples off.
     - Serious
     - A phase detector reports the lane phase. A register selects the core edge that samples the write pointer. The fill is checked every cycle, and outside the start level plus or minus one the lane is down and restarts. The latency for each setting is stated in the lane buffer chapter.
     - ``test=lanes`` (lane phase swept over the cycle at both bounds of the delay line, start edge read from LANE_STATUS, same latency after every lane and core reset)
   * - R5
     - Clock groups between core, lanes and transmit removed the bound that sign-off requires on crossings, and the buffer data words were left out of the crossing list.
     - Serious
     - No clock groups between core and lanes. Pointer, toggle, running flag and buffer words get ``set_max_delay -ignore_clock_latency`` of one core period with ``set_false_path -hold``, each with a reason. The transmit domain has no path to other clocks.
     - ``signoff run --early`` in CI; crossings check of the whole sign-off (passed on the second route and on the closure route, run ``B0rec``)
   * - R6
     - Driving E[I(n)Q'(n-k)] to zero moved correct taps for a clean off-centre tone (E[I(n)Q(n-1)] = -0.265 A² at +2 MHz) and created the image it should remove.
     - Serious
     - Both parts of E[z(n)z(n-k)] are driven to zero, the real part through the lagged power difference and the imaginary part through E[I(n)Q'(n-k)] + E[Q'(n)I(n-k)].
     - ``test=lms`` (balanced off-centre tone leaves the taps in place; a known mismatch converges); ``make model-check``
   * - R7
     - The decimated detector measured compensated power, which no code step changes, so a steady signal above the high threshold ran the code to its limit.
     - Serious
     - The detector compares its average with thresholds scaled by the square of the sample's compensation gain, and restarts the average when the tag changes.
     - ``test=gain`` (steady tone above the high threshold settles in one step)
   * - R8
     - A 23-tap HB3 gave 45 dB over the band that folds onto the channel, against 60 dB.
     - Serious
     - HB3 has 35 taps (9 distinct coefficients, 3 multipliers per branch over 4 cycles).
     - ``make model-check`` (filter responses); ``test=gain`` (alias-band tone)
   * - R9
     - Core clock insertion with a clock-buffer trunk, two tree levels, a gate and a buffer under it came to 3.86 ns at ss (4.05 ns derated) against 3.5 ns.
     - Serious
     - Stage budget (mux 0.6, trunk 0.8, zone tree 1.0, gate 0.6, margin 0.5 ns). The trunk uses strong inverter pairs on single-width wire. Clock gates are leaf drivers.
     - Clock report at both corners after the tree and on the extracted closure route, and the clock stage's trunk-only report
   * - R10
     - One gate over 384 pre-accumulator flops needs two tree levels under it, about 1 ns later than a free flop, against 0.6 ns of skew. Port registers behind gates broke the port skew rule.
     - Serious
     - No clock gate drives more than 32 flops. Larger groups have one gate per slice in the RTL. Gated nets are built and balanced with their zone.
     - Clock report skew over all sinks and the sign-off port skew item, both met on the closure route; gate fan-out held by ``scripts/clock_report.tcl`` on the tree's database, after the clock-tree stage clones the gates into groups of at most 31 flops
   * - R11
     - A swap followed by unload reads could read the old bank before the swap took effect, and at TAPS = 8 the flush fills every cycle, so no boundary is free.
     - Minor
     - Each block's flush goes to the bank that was active when the block began. A swap applies to blocks that begin after it. The swap packet completes, with the old bank's last flush written, before the next packet is taken.
     - ``test=banks``
   * - R12
     - A lane clock lost without a reset made the reader replay 8 stale words.
     - Minor
     - The fill check of R4 takes the lane down and restarts it.
     - ``test=lanes`` (lane clock stopped for 20 cycles)
   * - R13
     - The east channels were given as 290 um tall. They are (H - 2 x 416.54 - 397.5) / 2 = 279.7 um at H = 1,790 um.
     - Minor
     - Figure corrected. The physical chapter derives it from the outline.
     - ``scripts/check_floorplan.tcl`` on the placed database
   * - R14
     - A cell ceiling at the 37,000 estimate was asked for, since the size rule allows 1.5 times the ceiling.
     - Not adopted
     - The ceiling stays at twice the estimate, because synthesis settings alone move the count by half. The count against 37,000 is tracked when TAPS is set.
     - Cell count per TAPS setting in the README
   * - R15
     - The sign-off tool's clock figures average over every clock's registers in every mode and leave out macro clock pins, so they do not measure item 7.
     - Not adopted
     - The project's own clock script measures insertion and skew of each clock over all its sinks at both corners.
     - Clock report on the extracted closure route
   * - R16
     - Drivers, loads and scan port budgets are not in the requirements.
     - Not adopted
     - The specification states them with reasons: inputs driven by ``sky130_fd_sc_hd__buf_4``, 10 fF on outputs, scan ports at 40% of the scan period.
     - ``signoff run --early`` (sdc items)

Second review of the plan
-------------------------

The cases below were found later by reading the plan and the requirements. The status column uses: fixed (the design was changed at the cause), open (still listed as a limitation).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Ref
     - Failing case
     - Status
     - Fix or reason for none
     - Covered by
   * - S1
     - The phase detector samples the lane toggle on the two core edges only. A lane edge 0.3 ns after the core rising edge and one 0.36 ns before the falling edge give the same reading, yet need opposite start edges, so no firmware rule is safe for both.
     - Fixed
     - A delay line of three kit delay cells, bounded in the functional constraints, delays the toggle, and both core edges sample the delayed toggle. ``near_rise`` in LANE_STATUS then tells the two cases apart, and firmware sets ``start_edge`` equal to it (lane buffer chapter, Choosing the start edge).
     - ``test=lanes`` (phases within 0.3 ns of each core edge and 0.4 ns either side of each boundary of ``near_rise``, at D = 0.92 and 4.50 ns, start edge from the majority of ``near_rise``, the same N after three lane and two core resets, and a lane clock stop at 0.3 ns and T/2 − 0.36 ns)
   * - S2
     - A pure delay between I and Q on a signal whose I and Q are independent with equal spectra leaves every term of E[z(n)z(n-k)] at zero, so the taps never move. On a one-sided signal the imaginary part moves only the QI taps, which corrects one side of DC.
     - Open
     - The second-order statistics of the first signal do not change with such a delay, so no blind criterion of this kind can see it. The fix first proposed, training the direct taps from the full gradient, was withdrawn after review (S14, S15). A one-sided signal trains the image response on its own side of DC only, which the present rule already corrects to the IQ chapter's figure. The other side stays near the untrained figure (about 25 dB with a 1 ns delay) under any rule. Both limits are stated in the IQ correction chapter.
     - ``test=lms`` (1 ns Q delay on one-sided signals above and below DC, at least 38 dB on the signal's side after training, the other side printed)
   * - S3
     - A quick return to the working state before the swap restarted the prefetch for that state and reloaded its stale taps from memory, so the training since the last load was lost at the next write-back.
     - Fixed
     - When the newer state equals the working set's state, the prefetch and the swap are cancelled and the working set is kept.
     - ``test=taps``
   * - S4
     - After an attack, the decimated detector's 32-cycle guard ended before the new state had passed the filters (about 40 cycles), so it stepped down on the old, low average while the blocker was present.
     - Fixed
     - After any code change, decimated steps wait until that change's tag has reached the detector and a complete new average has been taken. The hold time restarts then.
     - ``test=gain`` (stale-average case)
   * - S5
     - The DC loop followed gain compensation, so a converter offset, which does not pass the attenuator, was multiplied by the new gain at every step and left an error that decayed over thousands of cycles.
     - Fixed
     - The converter offset is estimated and removed ahead of compensation, from the sum of each cycle's two raw samples, so the update still closes in one core cycle.
     - ``test=attack`` (output after a step with a converter offset present); ``make model-check``
   * - S6
     - A core reset inside a configuration packet left the sender holding a payload word, which the block then took as a header.
     - Fixed
     - After a core reset the first accepted word is a header, and a sender must restart a cut packet. The interface chapter states both sides' duties.
     - ``test=config`` (core reset after each word of a tap-write packet, then a fresh packet)

Review of the closure changes
-----------------------------

The changes for S1, S2 and the core clock tree were reviewed before they were built, by a reviewer who had only the requirements, this specification and the proposed change. The status column uses fixed, open and accepted (the proposal was withdrawn on the finding).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Ref
     - Failing case
     - Status
     - Fix or reason for none
     - Covered by
   * - S7
     - The new status bit was defined with the wrong sign. The XOR of the delayed pair is 1 for a lane edge in (−D, T/2 − D), so a rule written for (D, T/2 + D) picks the unsafe edge in both cases of S1.
     - Fixed
     - ``near_rise`` is defined as 1 for φ < T/2 − D or φ > T − D, and the rule is ``start_edge`` = ``near_rise``.
     - ``test=lanes`` (the same sweep with the rule inverted failed 211 checks)
   * - S8
     - The margin was taken at the detector's flops, but the latency depends on the Gray pointer at its own first stages. Drift between corners, clock skew between the two sets of flops and unbounded route differences come off a margin of 1.96 ns at D = 3.6 ns.
     - Open
     - The lane buffer chapter derives the margin from the pointer and toggle arrivals of the second routed layout, which leaves 0.37 ns at ss for drift after the choice. The routes of the toggle and the pointer are not bounded against each other.
     - Not covered by a run of the current layout
   * - S9
     - The proposed minimum delay would be overridden by the toggle's false hold path, the one-period bound would win over the maximum, and the resizer could change the chain.
     - Fixed
     - The delayed first stages are named apart from the existing synchronisers, so their own minimum (1.35 ns) and maximum (5.9 ns) bounds apply. The bounds are derived from the kit's delay cells at ss and ff. Every flow stage keeps the delay cells and their nets as drawn.
     - Sign-off timing of the functional mode on the closure route (run ``B0rec``): the maximum bound met with 0.106 ns to spare at ss and the minimum bound with 0.161 ns at ff
   * - S10
     - In zero-delay simulation a first stage always resolves the same way, so a sweep near the core edges passes with the rule correct, inverted or fixed.
     - Fixed
     - The synchroniser's simulation model resolves a change within 300 ps of its clock edge at random.
     - ``test=lanes`` (seen failing with the rule inverted)
   * - S11
     - A core reset returns LANE_CTRL to 0, and during a lane outage the detector reads a constant, so the edge choice can be wrong or unreadable at a restart.
     - Open
     - No hardware choice of edge. The lane buffer chapter gives the firmware sequence: read only with ``toggling`` at 1, choose once, and write back the stored setting after a core reset.
     - ``test=lanes`` (core resets with the setting written back, 20-cycle lane clock stop)
   * - S12
     - Near φ = T/2 − D both edges are clean but give latencies a core cycle apart, so two readings can leave compensation two raw samples off.
     - Fixed
     - Firmware chooses once from a majority of reads and writes ``start_edge`` and the step latency of that lane's antenna (GC_STEP_LATENCY0 or GC_STEP_LATENCY1) together. The chapter gives the latency for each zone of the rule.
     - ``test=lanes`` (phases 0.4 ns either side of T/2 − D, the same N after every restart)
   * - S13
     - The delay line is not observed in scan or by any run, and a stuck or slow chain shows only as an unstable latency.
     - Open
     - ``toggling`` in LANE_STATUS clears when a delayed sample stops alternating. A stuck chain output cannot be forced from the testbench's ports.
     - ``test=lanes`` (lane clock stop clears ``toggling``); a stuck output is not covered
   * - S14
     - With a one-sided signal the criterion says nothing about the image on the empty side, so training the direct taps from the full gradient either cannot reach the target there or changes nothing on the signal's side.
     - Accepted
     - The proposal was withdrawn and the direct taps keep their rule. The empty side is stated as a limit in the IQ correction chapter.
     - ``make model-check`` (1 ns Q delay, one-sided signals above and below DC, at least 38 dB on the signal's side); ``test=lms``
   * - S15
     - Every plausible reading of the full-gradient update either leaves the direct filter symmetric or frees a direction that a two-sided signal cannot see, where batch fitting stopped at 12.5 dB.
     - Accepted
     - As S14.
     - ``make model-check-all`` (noise check at TAPS 4 to 8)
   * - S16
     - The tap-movement check failed at TAPS = 8 (1,331 LSB) and any new delta term lands on the worst path of the trainer.
     - Fixed
     - Each delta carries the bits that its shift dropped into the next delta of the same lag and part, so the taps follow the exact sum of the terms. The largest movement is 8 to 9 LSB at TAPS 4 to 8.
     - ``make model-check-all``
   * - S17
     - Without the first-pin buffers nothing balances the zone trees against each other, so one buffer level between zones adds to the skew.
     - Fixed
     - After the tree, a zone that is early by a whole buffer gets one ahead of its tap, and early groups get one at their centre.
     - Clock report at ss and ff of each routed pass
   * - S18
     - The tree builder balances at one corner, and hold repair may place delay cells between a synchroniser's two stages when they sit on different leaf nets.
     - Open
     - Synchroniser stages are not yet kept on one leaf net.
     - Not covered
   * - S19
     - The size of a cloned clock gate's group was not derived from the 150 ps slew target at tt.
     - Fixed
     - A group is limited to 40 fF of pins and estimated wire, from the tt table of ``sdlclkp_4``, and to 31 flops.
     - Clock slew at tt in sign-off: 1,028 clock pins over 150 ps on the closure route, all on the uncloned transmit and lane gates, the core tree's first level and one leaf (clock slew trials record); 34 on release 1.0's route, all at transmit stage registers, none in a core gate group, as the global route stage's legalisation spread those registers' groups (antenna rounds record); none on the release 1.1 route (worst 138.2 ps), where that stage holds the transmit stages in place (release run record)
   * - S20
     - The 0.8 ns trunk budget assumed about 1.95 mm of trunk, but the outline gives 2.2 to 2.5 mm.
     - Open
     - The trunk-only report of the clock stage gives 0.90 to 1.32 ns after the mux at ss. The physical chapter states the budget against the measured trunk.
     - Trunk-only report of the clock stage
   * - S21
     - Cloning every clock gate would reach the FIRM lane gates and the transmit gates, and would leave far loads on the enable and test enable nets.
     - Fixed
     - Every clock gate is cloned, the FIRM lane gates and the transmit gates too since uncloned they broke the clock slew limit, and each copy keeps the gate's enable and test enable nets. The lane gates' copies are retapped up the lane tree, and crowded lane tree nets are shared among buffer copies. Equivalence of the netlist with the copies is judged by sign-off's equivalence check of the routed netlist.
     - Sign-off ``equiv`` and the RTL match on the release route: every register's clock proved equal to the synthesised netlist and to the RTL; lane report on the release 1.1 route (write-side skew at most 0.381 ns at ss)
   * - S22
     - A non-default rule on every clock net adds load on met3 and met4 where routing already overflows.
     - Fixed
     - No net keeps the rule. The trunk kept it until the ECO's router left rule nets open at their drivers (closure route record, builds C and D).
     - Global route overflow of each pass (none on the closure route)
   * - S23
     - Shift mode has no target for ``scan_clk`` once the core insertion falls, and the lane and transmit domains arrive far earlier than the core.
     - Fixed
     - After the tree, the shift stage delays ``scan_clk`` at the test inputs of the transmit and lane clock muxes to the measured core arrival.
     - Sign-off port skew in shift mode; scan shift simulation
