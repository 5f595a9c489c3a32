Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each row gives a case that failed on the plan, its severity, the fix now in this specification (or the reason for none), and the testbench run or flow run that covers it. Testbench runs are named by their plusargs (``test=NAME``) and are described in the verification chapter. Runs marked *planned* belong to the first full pass through routing and sign-off and have not been run yet.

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
     - ``test=lanes`` (restarts at swept lane phases, same latency each time)
   * - R5
     - Clock groups between core, lanes and transmit removed the bound that sign-off requires on crossings, and the buffer data words were left out of the crossing list.
     - Serious
     - No clock groups between core and lanes. Pointer, toggle, running flag and buffer words get ``set_max_delay -ignore_clock_latency`` of one core period with ``set_false_path -hold``, each with a reason. The transmit domain has no path to other clocks.
     - ``signoff run --early`` in CI; crossings check in the first full sign-off run (*planned*)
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
     - Clock report at both corners after the tree, and a trunk-only timing report before the zones are built (*planned*)
   * - R10
     - One gate over 384 pre-accumulator flops needs two tree levels under it, about 1 ns later than a free flop, against 0.6 ns of skew. Port registers behind gates broke the port skew rule.
     - Serious
     - No clock gate drives more than 32 flops. Larger groups have one gate per slice in the RTL. Gated nets are built and balanced with their zone.
     - Clock report skew over all sinks, and the sign-off port skew item (*planned*); gate fan-out held by ``scripts/check_floorplan.tcl``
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
     - Clock report (*planned*)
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
     - Open
     - Telling the two cases apart needs a third sample point about a quarter cycle away (a delay line), which is not in the design. The limit is stated in the lane buffer chapter. Until it is fixed, firmware must take the lane phase from the chip's clock plan.
     - ``test=lanes`` checks latency at phases a quarter cycle clear of a core edge only
   * - S2
     - A pure delay between I and Q on a signal whose I and Q are independent with equal spectra leaves every term of E[z(n)z(n-k)] at zero, so the taps never move. On a one-sided signal the imaginary part moves only the QI taps, which corrects one side of DC.
     - Open
     - The second-order statistics of the first signal do not change with such a delay, so no blind criterion of this kind can see it. The one-sided case needs the direct taps to follow the full gradient, which is not in the design. The limit is stated in the IQ correction chapter.
     - Not covered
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
