Verification
============

The block is verified at its ports by one self-checking testbench, ``tb/rxdfe_tb.sv`` (module ``rxdfe_tb``). It instantiates ``rxdfe`` with its default ``TAPS``, reads the number of taps from CAPABILITY after reset, drives every clock, reset, lane, configuration and transmit port, and judges the attenuator pins, the output port, the register and memory read-back and the transmit bus. It does not override parameters, reach into the design, use DPI or write files. It reads the reference model's vectors from ``tests/cases`` with ``$readmemh``. The testbench was written from this specification, not from the RTL.

Each run is selected with ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. Every check that fails prints an ``ERROR`` line with the core cycle, and the last line counts the failed checks. Each run has a watchdog of 200,000 core cycles.

How the testbench works
-----------------------

Clocks
~~~~~~

``core_clk`` runs at the period given by ``+period_ns`` (11.111 ns). Both lane clocks run at exactly the same period with a phase that a run can set, and ``tx_clk`` runs at 10 ns from an unrelated start. ``scan_clk``, ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0. All edges are scheduled on a 1 ps grid from the same integer period, so the lane clocks never drift against the core.

At the start every reset is first released for four cycles and then asserted. The synchronised resets start at 0 in simulation, and a flop with an asynchronous reset is only reset on a falling edge, so a reset held from time 0 would leave gated registers at 0 instead of their reset values.

Converter model
~~~~~~~~~~~~~~~

Each lane carries a scene of up to four complex tones with start and stop samples, a converter offset, a gain and phase error on Q, noise, or the model's vector file. Sample ``2k`` is driven for the lane rising edge ``k`` and sample ``2k + 1`` for the falling edge, each changing a quarter period before its edge.

The testbench applies the attenuator in the converter. When ``atten0_code`` or ``atten1_code`` changes in core cycle P, the new attenuation (1 dB per code) applies from raw sample 2P + GC_STEP_LATENCY at stage A. The testbench maps that sample back to the lane with the buffer latency of the lane buffer chapter: lane word k reaches stage A in core cycle k + N, with N = 7 for ``start_edge`` 0 and N = 6 or 7 for ``start_edge`` 1 below or above half a cycle. A run fails if a step is due on a sample that has already been sent. The offset is added after the attenuator, as in the converter.

Reference antenna
~~~~~~~~~~~~~~~~~

Most runs drive both lanes with the same analog scene and let only antenna 0 step its attenuator. Antenna 1 then gives the output that antenna 0 must match. If compensation lands one raw sample off, the two outputs differ by tens of LSB, while exact compensation leaves only quantisation differences of one or two LSB. The buffer latency is checked the same way, from the phase of a 5 MHz tone at the output against the core cycle count, which moves by 0.35 rad for every cycle of latency.

Test plan
---------

.. list-table::
   :header-rows: 1
   :widths: 13 57 30

   * - Run
     - Checks
     - Covers
   * - ``test=workload``
     - The model's datapath case on both lanes (3,072 cycles) must match the expected outputs word for word at one decimation phase, and DC_I0 to DC_Q1 must read the model's estimates. The throughput is measured over the case and printed as ``FIGURE cycles_per_sample``. Then both lanes carry tones, offsets, noise and I/Q errors with automatic gain control, both detectors, a blocker burst, training for most of the time, bank swaps, unloads and tap reads, with no gap in the output. Last, after a core reset, the gain case at states 13 and 31 must match the model.
     - Requirements (throughput, activity for power), model chapter, R8
   * - ``test=attack``
     - A blocker at stage A in cycle c must give the raised code at the pins in cycle c + 4 (limit c + 5). Two attacks in a row, a blocker 12 dB over the threshold that attacks again exactly 12 cycles later, and a decimated step followed nine cycles later by a blocker. The output of antenna 0 must match antenna 1 throughout, with a converter offset present. Last, a manual step set at a GC_STEP_LATENCY of 1 and one set at 16 must leave antenna 0 matching antenna 1 once the converter has followed.
     - Requirements, item 6; R1, S5
   * - ``test=resets``
     - Each reset alone in mid-traffic. Core reset: ``cfg_ready``, ``out_valid`` low and the pins at 0 during the reset and for two cycles after, a register read offered in the first cycle after it returns the reset value, both lanes restart with the same latency, transmit traffic continues. Lane reset: STATUS shows the lane down and the sticky bit, the antenna's output falls to zero, the other antenna continues without a gap, and the lane returns with the same latency. Transmit reset: ``tx_out_valid`` low, the sample path continues. Both lanes restarted with zero samples after a reset must give zero at the output, so no word written before the reset is read. With the DC loop held, a constant input of (2000, 1377) at state 5 with COMP_GAIN[5] = 29449 must give exactly the output that the gain and the half-band tap sums give, on both antennas. These levels lie next to a rounding step of HB3 and of HB2.
     - Requirements (resets alone), interface chapter
   * - ``test=backpressure``
     - ``out_ready`` low from reset. Every register is written and two tap words, with no stall. Five reads then fill the four response entries and hold the link, 12 samples leave ahead of the responses, and DROP_COUNT matches the samples dropped since it was cleared.
     - R2
   * - ``test=registers``
     - Reset value of every register, write and read-back of every field, read-only and unmapped addresses, manual codes outside the limits, bank status, sticky bits and their clearing, the drop count.
     - Interface chapter
   * - ``test=taps``
     - For delays of 0 to 110 cycles after a state change, the prefetched state's and the working state's tap words are written and read back at once, on each antenna in turn, and the corrector output of each state then shows the written centre tap (Q scaled by 0.5 or 0.75 against the other antenna). On both antennas a trained working set must survive a quick return to its state before the swap and its later write-back. Last, with constant inputs, the incoming set's centre word is read once for each state change, at every cycle from 16 to 3 cycles before the first output of the new set, on each antenna. Only the write-back of the outgoing set may hold such a read, so exactly ``TAPS`` reads must wait, none of them longer than ``TAPS`` cycles.
     - R3, S3, IQ correction chapter (configuration access to the taps)
   * - ``test=banks``
     - Both antennas carry the same signal, so every unload must read the same word on both. Unloads of a bank after reset and of unused entries read 0, the old bank is complete and stable after a swap packet, sums scale with the number of blocks a bank took, a reactivated bank restarts its sums, a swap between unload reads, every state (even states in one bank, odd states in the other), and blocks spanning a state change are discarded.
     - R11
   * - ``test=lms``
     - Antenna 0 with a gain error of 1.06 and a phase error of 4 degrees: image rejection below 30 dB before training and, after step shift 8, 10 and 12 for 2,500, 2,500 and 1,500 samples, at least the model's figure for the build's ``TAPS`` less 1 dB (see Training in the testbench in the IQ correction chapter). Antenna 1 trains on a balanced tone at +2 MHz and -6 dBFS with step shift 14 for 3,000 samples, and no tap may move by more than 48 LSB.
     - R6
   * - ``test=lanes``
     - At ten lane phases from 0.05 T to 0.95 T the phase detector must report the half cycle, the start edge is chosen as the lane buffer chapter says, and the latency must be the stated N after the start, after a restart of lane 0 and, at two phases, after a core reset. At 0.15 T both lanes restart together and the antennas must agree from the first sample. A lane clock stopped for 20 cycles takes the lane down and it returns with the same latency.
     - R4, R12
   * - ``test=gain``
     - A steady tone 0.5 dB above the high threshold, or 0.5 dB below the low threshold, settles in one step from a nonzero state, and decimated steps stop at the upper limit. After an attack on a blocker that stays, the decimated detector must not step down. An alias-band tone at 16 MHz is rejected by at least 60 dB against a 2 MHz tone and does not step the decimated detector, while the same tone in band steps it by one.
     - R7, S4, R8
   * - ``test=config``
     - A core reset after each word of a tap write, then a fresh packet offered in the first cycle after the reset must work and the cut packet must not have written. Ignored opcodes are taken alone. Cut register writes and reads.
     - S6
   * - ``test=limits``
     - The offset estimates stay at zero and both lanes carry constant inputs, so every output follows from the sample path and corrector formulas. Nine manual codes within the step latency of 400, with the gain of state 8 at half, must leave the output unchanged and then bring code 9 and its gain to the samples. Full-scale inputs at a gain of 65535 with QQ centre taps of 16384, 32767 and -32768 must give the exact, saturated output. Eight tap sets with every tap in use put the corrector sum 0 to 32 LSB below a rounding step of Q, and the output must be exact. For three pairs of constant operands, training enabled for exactly four cycles at step shift 0 must apply one update, with deltas of 65473, 65535 (saturated) and -65536 (saturated), and every tap must read back as the LMS rule gives it, including taps saturated at both limits. Attacks at the upper limit, above it and with a step of 0 must leave the code, and an attack from 14 must stop at a limit of 17 in four cycles.
     - Gain control chapter (queue full, code limits, attack path), IQ correction chapter (corrector, LMS rule)

The transmit pass-through is checked in every run. ``tx_in_valid`` is random with a 7 in 8 duty, and the checker requires ``tx_out_valid`` and ``tx_out_data`` to follow the input two ``tx_clk`` edges later, with the stages taking data from the third edge after the transmit reset is released, and ``tx_out_data`` to hold while ``tx_out_valid`` is low.

Every run also checks ``scan_en`` and ``test_mode`` at each ``core_clk`` rising edge from the first release of the core reset to the end of the run. Both must be low, because the functional constraints (``flow/constraints/rxdfe_func.sdc``) hold them at 0 by case analysis. A run that checked no edge fails. Each run prints the number of edges checked (1,862 in ``test=registers``, 42,370 in ``test=lms``). With ``scan_en`` or ``test_mode`` forced high 200 cycles after the reset in a copy of the testbench, ``test=registers`` ended in ``BENCH FAIL`` with an ``ERROR`` line for each edge, and a copy that ended the run before the reset was released failed because no edge was checked.

Running the testbench
---------------------

Sign-off builds and runs the testbench from ``design.json``::

   signoff run signoff/rxdfe.toml --only bench

The run builds the testbench with Verilator (``--timing``, random initial values) against the files of ``design.json``, the kit's cell models and the memory models, then runs the twelve runs from the repository root with ``+period_ns=11.111`` added. Each run's log is in ``build/signoff/rxdfe/bench/``. To repeat the build or a single run, for example after an RTL change, use the command files beside the logs::

   sh build/signoff/rxdfe/bench/build.log.cmd
   sh build/signoff/rxdfe/bench/run.test=attack.log.cmd

Look for ``ERROR`` lines in a failing run. Each names the core cycle and what differed, and a failed antenna comparison also prints the first differing sample and the last attenuator changes of antenna 0.

Results
-------

The figures in this chapter are from the command that ``make bench`` runs, given three cores and an output folder outside the repository::

   signoff run signoff/rxdfe.toml --only lock,design,bench,mutants,coverage -j 3

Every item passed: lock, design (14 of 14 items), bench (19 of 19), coverage (5 of 5) and mutants (2 of 2). The RTL is built with ``TAPS`` = 4, as CAPABILITY reports. All twelve runs end in ``BENCH PASS`` and no check fails. Together they simulate 1,690 µs in 36.7 s of processor time (``rtl_simulation_s``, against 40 s for all runs together). The largest are ``test=lms`` (471 µs, 10.2 s), ``test=taps`` (335 µs, 7.0 s), ``test=banks`` (4.8 s) and ``test=gain`` (4.7 s). The time depends on the load. A later ``--only lock,design,bench`` run, after the wording of the test pin check's progress line was changed, passed with the same logs otherwise and took 33.3 s.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Lines covered
     - 99.8% (1,052 of 1,054), bar 90%
   * - Branches covered
     - 99.0% (488 of 493), bar 90%
   * - Mutants caught, all modules
     - 29 of 30 (needed 26), survivor 13
   * - Mutants caught, control logic
     - 20 of 20 (needed 14)
   * - Throughput (``bench_cycles_per_sample``)
     - 4.000

Earlier runs read the simulation time through a cast of ``$realtime`` that Verilator 5.046 evaluates wrongly, so every edge fell up to 1 ns away from its point on the grid and the lane phases moved from cycle to cycle. The testbench now copies the time to a variable before the cast. With the edges on the grid, the comparison at a step latency of 1 in ``test=attack`` gave 15 LSB (limit 10). A tone of 1,700 LSB moves each offset estimate by 2 or 3 LSB at shift 12, and compensation scales the residual by 12.6 on antenna 0 and by 10 on antenna 1, so the run now holds the estimates for that part. The LMS figures and the decimation phase found by ``test=workload`` also changed.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Run
     - Result
     - Figures
   * - ``test=workload``
     - pass
     - 768 of 768 outputs of each antenna match the model at decimation phase 0, and the gain case matches 256 of 256 at phase 0. DC_I0 to DC_Q1 read 23, -14, -34 and 7, as the model gives. Throughput 4.000 cycles per sample on both antennas (requirement at most 4.0).
   * - ``test=attack``
     - pass
     - Code at the pins 4 cycles after the blocker reaches stage A in all four attacks (limit 5). A blocker that stays above the threshold raises the code again 12 cycles later. Antenna 0 differs from antenna 1 by at most 3 LSB through the attacks and the decimated step, and by at most 6 LSB at code 24 against code 12 (limit 10), with a converter offset of (60, -45). At code 22 against code 20, set at a step latency of 1, the antennas differ by at most 4 LSB (limit 10).
   * - ``test=resets``
     - pass
     - Output phase of the 5 MHz tone unchanged within 0.1 rad after the core reset and after each lane reset. Antenna outputs agree within 1 LSB. Output peak at most 1 LSB after the quiet restart. The constant input gives (14391, 9908) on both antennas in every sample, as expected.
   * - ``test=backpressure``
     - pass
     - 12 samples ahead of the first response, DROP_COUNT within 4 of the samples produced since it was cleared.
   * - ``test=registers``
     - pass
     - 46 read-write registers, every read-only field including CAPABILITY, and nine unmapped addresses.
   * - ``test=taps``
     - pass
     - Write delays of 0 to 110 cycles after a state change, in steps of 10, alternating between the antennas. Corrector output within 2 LSB of Q times the written tap. Trained taps kept through a quick return on both antennas. Reads around a swap waited 4, 3, 2 and 1 cycles in the four cycles of the write-back and not at all in the other ten, on both antennas.
   * - ``test=banks``
     - pass
     - Both antennas' unloads equal in every read. Sums of 22 and 17 blocks within 1% of the block count ratio to 30 blocks.
   * - ``test=lms``
     - pass
     - Image rejection 26.8 dB before training and 43.0 dB after, against at least 40.1 dB (model 41.1 dB at 4 taps, median 45.7 dB). Largest tap movement on the balanced tone 14 LSB over 3,000 samples (at most 48).
   * - ``test=lanes``
     - pass
     - At phases 0.05 T to 0.95 T the latency equals the stated N (6 at 0.05 T to 0.24 T with start edge 1, 7 elsewhere) after every start, restart, core reset and clock stop. After both lanes restart together at 0.15 T the antennas agree within 2 LSB from the first sample.
   * - ``test=gain``
     - pass
     - One step up and one step down for tones 0.5 dB beyond a threshold, and no further step in 2,000 cycles. No step down in 800 cycles after an attack on a blocker that stays (decimated steps came every 156 cycles before it). Alias-band tone at 16 MHz rejected by 77.6 dB.
   * - ``test=config``
     - pass
     - Cuts after each of the three words of a tap write, after a register write header, a register read and a tap read.
   * - ``test=limits``
     - pass
     - Output unchanged through the nine codes, then code 9 at the pins and its gain at the samples. Full scale gives (32767, -32768) on antenna 0 and (-32768, 32767) on antenna 1 with the default taps. All eight sums near a rounding step exact on both antennas. Operand pairs (257, -24), (300, 100) and (100, -300) gave one update each, and every tap read back as expected. No code change at or above the limit or with a step of 0.

Image rejection in the LMS run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the earlier schedule (step shift 10, 12 and 14 for 3,000, 2,000 and 1,500 samples) the run reported ``image rejection 34.0 dB after training, at least 38 dB required``. The 38 dB goal belongs to the model check, which trains on noise for 160,000 samples. The model, run on the testbench's own four tones and schedule, gives 32.0 to 34.2 dB at ``TAPS`` = 4, so that schedule cannot reach the goal. It was replaced by step shift 8, 10 and 12 for the same 6,500 samples, and the run now checks against the model's figure for that schedule less 1 dB. The IQ correction chapter gives the figures for ``TAPS`` = 4 to 8.

.. list-table::
   :header-rows: 1

   * - Schedule
     - Model at ``TAPS`` = 4, lowest to highest
     - RTL
   * - Step shift 10, 12, 14
     - 32.0 to 34.2 dB
     - 34.0 dB
   * - Step shift 8, 10, 12
     - 41.1 to 50.7 dB
     - 43.0 dB

Coverage
~~~~~~~~

The coverage check counts all runs together against the bar of 90% of lines and of branches. The second row is from the command given under Results. The first row is the eleven runs before ``test=limits`` and the swap reads of ``test=taps`` were added. The RTL changed slightly between the two rows, so the totals differ.

.. list-table::
   :header-rows: 1

   * - Runs
     - Lines
     - Branches
   * - Eleven runs
     - 97.9% (1,033 of 1,055)
     - 94.7% (462 of 488)
   * - Twelve runs, two exclusions
     - 99.8% (1,052 of 1,054)
     - 99.0% (488 of 493)

The exclusions in ``signoff/rxdfe.toml`` each carry their reason. The default arm of the link's packet state case is reached only from an unused state code. In the output queue, antenna 1's sample cannot be the first arrival of a cycle, because both chains deliver in the same cycles and a full queue refuses both samples.

These points stay uncovered:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Point
     - Reason
   * - ``rxdfe_iq_filter.sv`` lines 210, 211 and 224, the lower arm of each saturation
     - An 18-bit value rounded with ``(x + 2) >>> 2`` or ``(x + 128) >>> 8`` cannot fall below -32768 or -512. The upper arm on the same line is reached by ``test=limits``, so the lines are not excluded.
   * - ``rxdfe_regs.sv`` lines 224 and 225, DROP_COUNT saturation
     - Needs 65,535 dropped samples, about 131,000 cycles, far beyond a run's time limit.
   * - ``rxdfe_reset_sync.sv`` line 24, the reset bypass in test mode
     - Needs ``scan_clk`` to run. ``design.json`` gives ``scan_clk`` no period, and the bench check fails any run that toggles it.

Mutants
~~~~~~~

The After column is from the command given under Results. The Before column is an earlier mutant run, before ``test=limits``, the swap reads of ``test=taps``, the clock correction and the held offset estimates in ``test=attack`` were added. The sign-off set aside mutants 6, 14 and 24 (all modules) and 103 (control logic) by rule, without proof, as changing only a memory's idle pins or scan mode, and drew others in their place. Mutants 6 and 24 hold the ``!scan_en`` term of a memory's chip select at 1, 14 holds a clock gate's test enable at 0, and 103 holds the enable of an HB2 clock gate at 1. Mutant 26 (a phase detector flop that is never reset) was proved equivalent.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Needed
   * - All modules
     - 27 of 30
     - 29 of 30
     - 26
   * - Control logic
     - 19 of 20
     - 20 of 20
     - 14

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Answer
   * - 29
     - ``rxdfe_lms``, antenna 0, lag 0: a delta saturates above 65407 instead of 65535
     - ``test=limits`` trains for exactly four cycles at step shift 0 with constant operands of 257 and -24, which give one update with a delta of 65473. The centre tap, written as -32768, must read 32705. The mutant gives 32767.
   * - 30
     - ``rxdfe_iq_filter``, antenna 0: bit 5 of the rounding sum's first word stuck at 1, which adds 32 to the sum when the bit is 0
     - ``test=limits`` puts the corrector sum 0 to 32 LSB below a rounding step of Q with eight tap sets in which every tap is in use, so the low bits are spread over several products. The output must be exact. The mutant raised Q by one in two of the eight sets.
   * - 104
     - ``rxdfe_tap_store``, antenna 1: no access to the standby set is granted in a swap cycle
     - ``test=taps`` reads the incoming set at every cycle around a swap. The read that reaches the port in the swap cycle then waits for the whole write-back, so five reads wait, the first for five cycles, against four and four.
   * - 13
     - ``rxdfe_power_detector``, antenna 0, line 182: ``job == JOB_LOW_HIGH_HALF`` stuck at 0, so the threshold products repeat every 8 samples instead of 5
     - Survives. A test written from the gain control chapter cannot catch it. The chapter lets a threshold or gain write take 10 samples to reach the compare. With the mutant the products restart with each block of 16 samples, so a write made 7 or more samples before a block ends is used by that block's compare, sooner than required, and the thresholds of a new state are still ready 5 samples after the restart. Only the cycle in which a write takes effect changes, and no output shows it.

Each new check was also run against a copy of the RTL with the change of mutant 29, 30 or 104, and failed. The earlier answers are still caught in this draw: the step queue bypass (18) by ``test=attack``, the HB2 rounding step (27) by ``test=resets`` and the lane 1 pointer (93) by ``test=lanes``.

Limits of the testbench
-----------------------

- Runs use the build's own ``TAPS`` only (4 at present), because the testbench may not override parameters. The swap between unload reads at ``TAPS`` = 8, where the flush fills every cycle, is not run.
- The lane phase is set from the testbench's own knowledge, not taken from the phase detector alone, because the detector gives only the half cycle. The detector reading is checked at phases at least an eighth of a cycle from a core edge.
- The output after a step is compared with the unstepped antenna, not with the model, so a rounding difference of one or two LSB passes. A step that lands one raw sample off gives tens of LSB.
- The DC loop is settled with a shift of 3 before the attack run, because an unsettled estimate leaves a residual that compensation scales on antenna 0 only. It is held before the manual steps at the end of the run, where a tone of 1,700 LSB would move each estimate by 2 or 3 LSB.
- Image rejection is measured with four tones of one record rather than with band-limited noise, and training runs for 6,500 samples rather than the model check's 160,000. The bar is the model's lowest figure over 32 start alignments, because the testbench's own alignment is not reproduced in the model. The spread is about 10 dB at ``TAPS`` = 4, so a small loss of rejection in the RTL can still pass.
- No run raises ``scan_en`` or ``test_mode``, and every run checks that they stay low, so the memories' idle state during shift and the reset bypass are not checked. A run may not toggle ``scan_clk``, because ``design.json`` gives it no period.
- Saturation of DROP_COUNT and DISCARD_COUNT at 0xffff is not reached.
- The 10-sample bound on a threshold or gain write in the decimated detector is not checked, because a design that meets it sooner cannot be told apart at the ports (see mutant 13).

Points of the specification read by the testbench
-------------------------------------------------

- The interface chapter says that a core reset leaves the macros' contents, while the IQ correction chapter says that the unit writes the default taps into all 256 tap words after a core reset. The configuration run accepts either the old word or the default word after a reset, and fails only if a cut packet's data reached the macro.
- STATUS bits [3:2] are taken as 0 after a core reset even though the lanes keep running, because the read side restarts and a lane that has not come up since a reset raises no down event.
- A header is accepted while all four response entries wait, and the link then stalls. The back-pressure run therefore checks that the packet after the fifth read is held, not the fifth header.
- The transmit stages are taken to load data from the third ``tx_clk`` edge after ``tx_rst_n`` rises, the first edge at which the two-flop synchroniser has released the reset.
- The IQ correction chapter grants a configuration access in any cycle in which the tap port is free, and a read in a swap cycle returns the word from before the swap. The swap reads of ``test=taps`` therefore take the swap cycle as free, so that only the write-back of ``TAPS`` words may hold a read.
- With constant inputs every history holds one value, so the LMS rule gives re(k) = a² - b² and im(k) = 2ab at every lag. ``test=limits`` relies on this to predict a single update exactly.

Netlist runs
------------

The runs used to check at each core cycle that ``scan_out`` is low, which holds only in the RTL, where the scan outputs are tied low. On the stitched netlist the chains drive them, so the sign-off's netlist simulations of the first routed layout stopped at cycle 5 in every run, and the power check's workload with them. The check now requires only a known value on ``scan_out``, which holds for both. The netlist runs have not been repeated since, so they stay a listed miss until they are.

Scan shift
~~~~~~~~~~

The scan shift simulation (``scripts/scan_shift_sim.sh``, run by ``make scan-shift`` on the final netlist) holds ``test_mode`` and ``scan_en`` high, shifts a 256-bit random pattern into each of the eight chains and compares ``scan_out`` with it after the chain's latency. At every ``scan_clk`` rising edge of the shift it also asserts that ``scan_en`` is high, because the shift constraints (``flow/constraints/rxdfe_shift.sdc``) hold ``scan_en`` at 1 by case analysis and set a false path to the functional data pins of the scan flops. The script fails when the assertion fires or when the log lacks the line that counts the edges.

To run it on a netlist of your own, give the netlist and the chain report of the same build::

   bash scripts/scan_shift_sim.sh -n NETLIST -c CHAINS -w WORK

On the routed netlist of the first routed layout (see the first route record) with the chain report of that build, all eight chains passed (1,563 or 1,564 flops each) and the log reads ``shift: scan_en high at 1822 of 1822 scan_clk rising edges``. The run took 2 minutes in Icarus Verilog. Two bad inputs were tried on the same netlist, and the script failed on both. With ``scan_en`` dropped for the edge of cycle 1,000 in a copy of the testbench, the assertion fired at that edge and every chain also failed its comparison. With the testbench from before the assertion, which prints no count, the chains passed but the script stopped with ``no scan_en count``.
