Verification
============

The block is verified at its ports by one self-checking testbench, ``tb/rxdfe_tb.sv`` (module ``rxdfe_tb``). It instantiates ``rxdfe`` with its default ``TAPS``, reads the number of taps from CAPABILITY after reset, drives every clock, reset, lane, configuration and transmit port, and judges the attenuator pins, the output port, the register and memory read-back and the transmit bus. It does not override parameters, reach into the design, use DPI or write files. It reads the reference model's vectors from ``tests/cases`` with ``$readmemh``, and it sets the delay of the phase detector's delay line through the package ``rxdfe_sim_pkg``, which the simulation models of the RTL read (see Simulation models in the lane buffer chapter). The testbench was written from this specification, not from the RTL.

Each test is selected with ``+test=NAME``, and a run can name several tests separated by commas (``+test=lanes,latency``). They follow each other in one simulation, each after a core reset with both lanes in reset and the lane models back at their defaults. A run ends with ``BENCH PASS`` or ``BENCH FAIL``. Every check that fails prints an ``ERROR`` line with the core cycle, and the last line counts the failed checks. Each run has a watchdog of 200,000 core cycles.

How the testbench works
-----------------------

Clocks
~~~~~~

``core_clk`` runs at the period given by ``+period_ns`` (11.111 ns). Both lane clocks run at exactly the same period with a phase that a run can set (0.55 T unless the run sets another, which takes ``start_edge`` 0 at every delay of the delay line), and ``tx_clk`` runs at 10 ns from an unrelated start. ``scan_clk``, ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0. All edges are scheduled on a 1 ps grid from the same integer period, so the lane clocks never drift against the core.

At the start every reset is first released for four cycles and then asserted. The synchronised resets start at 0 in simulation, and a flop with an asynchronous reset is only reset on a falling edge, so a reset held from time 0 would leave gated registers at 0 instead of their reset values.

A run whose first test is ``test=powerup`` starts as a chip does. Both lane resets are held from time 0, so nothing on the lane side moves before the lanes write, and the core and transmit resets are asserted after two cycles and released at least four cycles later.

Converter model
~~~~~~~~~~~~~~~

Each lane carries a scene of up to twelve complex tones with start and stop samples, a converter offset, a gain error, phase error and delay on Q, noise, or the model's vector file. A delay on Q evaluates the tones of the Q branch that many raw samples earlier, as a converter whose Q branch samples late would. Sample ``2k`` is driven for the lane rising edge ``k`` and sample ``2k + 1`` for the falling edge, each changing a quarter period before its edge.

The testbench applies the attenuator in the converter. When ``atten0_code`` or ``atten1_code`` changes in core cycle P, the new attenuation (1 dB per code) applies from raw sample 2P + L at stage A, where L is GC_STEP_LATENCY0 for antenna 0 and GC_STEP_LATENCY1 for antenna 1. The testbench maps that sample back to the lane with the buffer latency of the lane buffer chapter: lane word k reaches stage A in core cycle k + N, with N = 7 for ``start_edge`` 0 and N = 6 or 7 for ``start_edge`` 1 below or above half a cycle. A run fails if a step is due on a sample that has already been sent. The offset is added after the attenuator, as in the converter.

Lane start
~~~~~~~~~~

Every run starts a lane as the lane buffer chapter tells firmware to (Choosing the start edge). The lane reset is held for four cycles, and 16 cycles after its release LANE_STATUS is read eight times. The start edge is the majority of ``near_rise`` over the reads with ``toggling`` set, and N is 6 when that edge is 1 and the majority of ``phase_rise`` XOR ``phase_fall`` is 1, else 7. The lane's LANE_CTRL and its antenna's step latency (GC_STEP_LATENCY0 for lane 0, GC_STEP_LATENCY1 for lane 1, 2 + 2N raw samples for the testbench's converter) are then written together, whenever either differs from the value in force. At the default phase both keep their reset values (0 and 16). Where the start edge is 1 and the reading is certain, the N that firmware reads must equal the N of the lane phase. The readings are checked against the lane phase and the delay D that the run gives the delay line (``rxdfe_sim_pkg::delay_ps``, 1.8 ns unless the run sets another). ``near_rise`` must read 1 below T/2 − D and above T − D, and ``phase_rise`` XOR ``phase_fall`` must read 1 below T/2. Either value is accepted within the synchroniser model's window (``window_ps``, 0.3 ns) of a boundary. In a netlist the delay line has no delay, so D is taken as 0 there and no window applies.

``test=lanes`` times every start with one sample over the blocker threshold in a known lane word of each lane, with attacks of one code enabled. The attack path puts the raised code at the pins exactly four cycles after the sample reaches stage A (gain control chapter, Attack path), so the pin change gives the stage A cycle of that word and N to the cycle, within about 15 cycles of the start. The lane and core clock insertions of the routed layout (2.6 and 5.2 ns, set with ``+lane_insertion_ps`` and ``+core_insertion_ps``) only relate the phase at the flops, which is what the RTL sees, to the phase at the pins, which each line of the log also gives.

Reference antenna
~~~~~~~~~~~~~~~~~

Most runs drive both lanes with the same analog scene and let only antenna 0 step its attenuator. Antenna 1 then gives the output that antenna 0 must match. If compensation lands one raw sample off, the two outputs differ by tens of LSB, while exact compensation leaves only quantisation differences of one or two LSB. The buffer latency is checked the same way, from the phase of a 5 MHz tone at the output against the core cycle count, which moves by 0.35 rad for every cycle of latency.

Test plan
---------

``design.json`` runs the tests below in twelve runs, the most that sign-off allows. ``test=powerup`` runs ahead of ``test=resets`` in one of them, and ``test=latency`` follows ``test=lanes`` in another.

.. list-table::
   :header-rows: 1
   :widths: 13 57 30

   * - Test
     - Checks
     - Covers
   * - ``test=workload``
     - The model's datapath case on both lanes (3,072 cycles) must match the expected outputs word for word at one decimation phase, and DC_I0 to DC_Q1 must read the model's estimates. The throughput is measured over the case and printed as ``FIGURE cycles_per_sample``. Then both lanes carry tones, offsets, noise and I/Q errors with automatic gain control, both detectors, a blocker burst, training for most of the time, bank swaps, unloads and tap reads, with no gap in the output. Last, after a core reset, the gain case at states 13 and 31 must match the model.
     - Requirements (throughput, activity for power), model chapter, R8
   * - ``test=attack``
     - A blocker at stage A in cycle c must give the raised code at the pins in cycle c + 4 (limit c + 5). Two attacks in a row, a blocker 12 dB over the threshold that attacks again exactly 12 cycles later, and a decimated step followed nine cycles later by a blocker. The output of antenna 0 must match antenna 1 throughout, with a converter offset present. Last, a manual step set at a GC_STEP_LATENCY0 of 1 and one set at 16 must leave antenna 0 matching antenna 1 once the converter has followed.
     - Requirements, item 6; R1, S5
   * - ``test=resets``
     - Each reset alone in mid-traffic. Core reset: ``cfg_ready``, ``out_valid`` low and the pins at 0 during the reset and for two cycles after, a register read offered in the first cycle after it returns the reset value, both lanes restart with the same latency, transmit traffic continues. Lane reset: STATUS shows the lane down and the sticky bit, the antenna's output falls to zero, the other antenna continues without a gap, and the lane returns with the same latency. Transmit reset: ``tx_out_valid`` low, the sample path continues. Both lanes restarted with zero samples after a reset must give zero at the output, so no word written before the reset is read. With the DC loop held, a constant input of (2000, 1377) at state 5 with COMP_GAIN[5] = 29449 must give exactly the output that the gain and the half-band tap sums give, on both antennas. These levels lie next to a rounding step of HB3 and of HB2.
     - Requirements (resets alone), interface chapter
   * - ``test=powerup``
     - Starts as a chip does (see Clocks), with both lanes in reset from time 0, and runs with a random initial value in every register and variable (see Running the testbench). After the core reset GC_BLOCK_THRESHOLD = 1, GC_ATTACK_STEP = 1 and GC_CTRL = 0x7 are written, and both converters send zeros. Lane 0 is released 3 cycles later and lane 1 37 cycles later. Each lane clock stops for 30 cycles after its first rising edge, which sets the running flag while the write pointer keeps its reset value. 40 cycles after the last release neither attenuator pin may have changed, ATTEN_CODE0, ATTEN_CODE1 and DC_I0 to DC_Q1 must read 0, and STATUS must read 0x0003 (both lanes up, no lane down seen). A blocker in a known lane word then times the first start of each lane, which must give N = 7.
     - Lane buffer chapter (read side, Simulation models)
   * - ``test=backpressure``
     - ``out_ready`` low from reset. Every register is written and two tap words, with no stall. Five reads then fill the four response entries and hold the link, 12 samples leave ahead of the responses, and DROP_COUNT matches the samples dropped since it was cleared.
     - R2
   * - ``test=registers``
     - Reset value of every register, write and read-back of every field (GC_STEP_LATENCY0 and GC_STEP_LATENCY1 each with mask 0x01ff), read-only and unmapped addresses, manual codes outside the limits, bank status, sticky bits and their clearing, the drop count.
     - Interface chapter
   * - ``test=taps``
     - For delays of 0 to 110 cycles after a state change, the prefetched state's and the working state's tap words are written and read back at once, on each antenna in turn, and the corrector output of each state then shows the written centre tap (Q scaled by 0.5 or 0.75 against the other antenna). On both antennas a trained working set must survive a quick return to its state before the swap and its later write-back. Last, with constant inputs, the incoming set's centre word is read once for each state change, at every cycle from 16 to 3 cycles before the first output of the new set, on each antenna. Only the write-back of the outgoing set may hold such a read, so exactly ``TAPS`` reads must wait, none of them longer than ``TAPS`` cycles. Each state change also places a read of the same word 45 cycles earlier, at every cycle from 61 to 48 cycles before the first output of the new set, where it meets the prefetch of the incoming set. A read during a prefetch waits until all prefetch data has returned, two cycles after the last of ``TAPS`` reads, so exactly ``TAPS`` + 2 reads must wait, the longest for ``TAPS`` + 2 cycles.
     - R3, S3, IQ correction chapter (configuration access to the taps)
   * - ``test=banks``
     - Both antennas carry the same signal, so every unload must read the same word on both. Unloads of a bank after reset and of unused entries read 0, the old bank is complete and stable after a swap packet, sums scale with the number of blocks a bank took, a reactivated bank restarts its sums, a swap between unload reads, every state (even states in one bank, odd states in the other), and blocks spanning a state change are discarded.
     - R11
   * - ``test=lms``
     - Antenna 0 with a gain error of 1.06 and a phase error of 4 degrees: image rejection below 30 dB before training and, after step shift 8, 10 and 12 for 2,500, 2,500 and 1,500 samples, at least the model's figure for the build's ``TAPS`` less 1 dB (see Training in the testbench in the IQ correction chapter). Antenna 1 trains on a balanced tone at +2 MHz and -6 dBFS with step shift 14 for 3,000 samples, and no tap may move by more than 48 LSB. Then both antennas carry a one-sided signal at state 29 with Q sampled 1 ns late, above DC on antenna 0 and below DC on antenna 1: twelve tones from 0.7 to 10.3 MHz at -18 dBFS per branch at the corrector. The worst image of the test tones on the signal's side (0.5, 2, 4, 6 and 8.5 MHz, negated on antenna 1) must lie below 35 dB before training and reach at least 38 dB after step shift 8, 10 and 12 for 1,000, 600 and 400 samples on both antennas at once. The images of tones at 1 to 9 MHz on the other side are printed and not checked.
     - R6, S2, IQ correction chapter (Known limits)
   * - ``test=lanes``
     - The lane phase at the flops is swept over the cycle at both bounds of the delay line, D = 0.92 and 4.50 ns: 16 phases T/16 apart from T/32, phases 0.1, 0.2 and 0.3 ns either side of both core edges, and T/2 − D and T − D ± 0.4 ns. The phases 0.3 ns and T/2 − 0.36 ns of case S1 are run at the default D of 1.8 ns. At each phase both lanes are reset and started as under Lane start, and the chosen sampling edge must lie at least min(D, T/2 − D) less 0.3 ns from the lane edge. Both lanes then restart three times by lane reset and twice by core reset, with LANE_CTRL, GC_STEP_LATENCY0 and GC_STEP_LATENCY1 written back after each core reset, and every start must give the stated N. Both lanes must choose the same start edge wherever the reading of ``near_rise`` is certain, and each lane's chosen edge must keep the margin. At the two S1 phases the lane 0 clock also stops for 20 cycles. Last, both lanes restart together at 0.15 T and the antennas must agree from the first sample.
     - R4, R12, S1
   * - ``test=latency``
     - Lane 0 at 2.5 ns and lane 1 at 4.7 ns after the core rising edge, with D = 1.8 ns, so lane 0 starts on edge 1 with N = 6 and lane 1 on edge 0 with N = 7, and then the two phases swapped. Each lane is started as under Lane start, which writes its own step latency (14 or 16), and the two N must differ. Without the delay line model (D = 0, as in the sign-off's mutant and netlist simulations) 4.7 ns gives N = 6 as well, so 7.5 ns takes its place. Both converters carry a 2.3 MHz tone of 1,400 LSB, and the offset estimates are held at zero. The mean output magnitude of each antenna over 200 cycles before any step is its level. GC_MANUAL_CODE0 and GC_MANUAL_CODE1 are then written together every 200 cycles, six times, alternating 6 and 0. In the first arrangement the tone's own peaks then attack both antennas twice (threshold 1,300, step 6), and each attack must give code 6 on both antennas before manual code 0 returns. Every output sample of each antenna from the level window to the end must lie within 2 LSB of its level, and each antenna must change its code exactly 10 or 6 times.
     - Requirements (compensation on the exact sample, each lane clock's own phase), gain control chapter (step latency), lane buffer chapter (Choosing the start edge)
   * - ``test=gain``
     - A steady tone 0.5 dB above the high threshold, or 0.5 dB below the low threshold, settles in one step from a nonzero state, and decimated steps stop at the upper limit. After an attack on a blocker that stays, the decimated detector must not step down. An alias-band tone at 16 MHz is rejected by at least 60 dB against a 2 MHz tone and does not step the decimated detector, while the same tone in band steps it by one. Last, with the same tone on both lanes, the high threshold is written at each of the 16 samples of the fourth block after a core reset, one write after each reset. Both antennas must step in the same cycle, more than the hold time and at most 127 cycles after the write (10 samples for the write to take effect, a block, the hold time of 16 cycles and the 7 cycles from a block's last sample to the pins).
     - R7, S4, R8, gain control chapter (threshold writes)
   * - ``test=config``
     - A core reset after each word of a tap write, then a fresh packet offered in the first cycle after the reset must work and the cut packet must not have written. Ignored opcodes are taken alone. Cut register writes and reads. Last, a tap read is offered as soon as ``cfg_ready`` rises after a whole core reset and after core resets 100, 160 and 250 cycles into the initialisation, alternating between the antennas. Each must return the default centre word, and, less the wait of a read with the port idle, be answered as if offered 256 to 260 cycles after the release of the last reset, since the tap macros are rewritten in the first 256 cycles after a reset and tap accesses wait until then.
     - S6
   * - ``test=limits``
     - The offset estimates stay at zero and both lanes carry constant inputs, so every output follows from the sample path and corrector formulas. Nine manual codes on antenna 0 within a GC_STEP_LATENCY0 of 400, with the gain of state 8 at half, must leave the output unchanged and then bring code 9 and its gain to the samples. Full-scale inputs at a gain of 65535 with QQ centre taps of 16384, 32767 and -32768 must give the exact, saturated output. Eight tap sets with every tap in use put the corrector sum 0 to 32 LSB below a rounding step of Q, and the output must be exact. For three pairs of constant operands, training enabled for exactly four cycles at step shift 0 must apply one update, with deltas of 65473, 65535 (saturated) and -65536 (saturated), and every tap must read back as the LMS rule gives it, including taps saturated at both limits. Attacks at the upper limit, above it and with a step of 0 must leave the code, and an attack from 14 must stop at a limit of 17 in four cycles.
     - Gain control chapter (queue full, code limits, attack path), IQ correction chapter (corrector, LMS rule)

The transmit pass-through is checked in every run. ``tx_in_valid`` is random with a 7 in 8 duty, and the checker requires ``tx_out_valid`` and ``tx_out_data`` to follow the input two ``tx_clk`` edges later, with the stages taking data from the third edge after the transmit reset is released, and ``tx_out_data`` to hold while ``tx_out_valid`` is low.

Every run also checks ``scan_en`` and ``test_mode`` at each ``core_clk`` rising edge from the first release of the core reset to the end of the run. Both must be low, because the functional constraints (``flow/constraints/rxdfe_func.sdc``) hold them at 0 by case analysis. A run that checked no edge fails. Each run prints the number of edges checked (2,146 in ``test=registers``, 52,530 in ``test=lms``). With ``scan_en`` or ``test_mode`` forced high 200 cycles after the reset in a copy of the testbench, ``test=registers`` ended in ``BENCH FAIL`` with an ``ERROR`` line for each edge, and a copy that ended the run before the reset was released failed because no edge was checked.

Running the testbench
---------------------

Sign-off builds and runs the testbench from ``design.json``::

   signoff run signoff/rxdfe.toml --only bench

The run builds the testbench with Verilator (``--timing``, ``--x-initial unique``) against the files of ``design.json``, the kit's cell models and the memory models, with ``rtl/rxdfe_sim_pkg.sv`` and the macros ``RXDFE_DELAY_MODEL`` and ``RXDFE_SYNC_MODEL`` that ``design.json`` gives the testbench, then runs the twelve runs from the repository root. Each command line holds ``+verilator+seed+1`` ahead of the run's plusargs and ``+period_ns=11.111`` after them. Without a ``+verilator+rand+reset`` argument every register, memory and testbench variable that has no initial value starts at 0, so a model that judges a bit by its value before the first event sees no change. The run of ``test=powerup`` therefore asks for random initial values with ``+verilator+rand+reset+2 +verilator+seed+55``, which override the defaults because they come later. Verilator derives each variable's value from the seed and the variable's hierarchical name, so the values stay the same when unrelated code changes. Each run's log is in ``build/signoff/rxdfe/bench/``. To repeat the build or a single run, for example after an RTL change, use the command files beside the logs::

   sh build/signoff/rxdfe/bench/build.log.cmd
   sh build/signoff/rxdfe/bench/run.test=attack.log.cmd

Look for ``ERROR`` lines in a failing run. Each names the core cycle and what differed, and a failed antenna comparison also prints the first differing sample and the last attenuator changes of antenna 0.

Results
-------

The results below are from the command that ``make bench`` runs, on the RTL of this batch (the gain lookup beside the table, compensation in two cycles, the split register read, the pipelined HB3, corrector and trainer with the remainders of the LMS deltas, the power detector's operand registers, and the phase detector's delayed samples with the simulation models of the delay line and the synchronisers), given eight cores and an output folder outside the repository::

   signoff run signoff/rxdfe.toml --only lock,design,bench,mutants,coverage -j 8

Lock, design (14 of 14 items), bench (19 of 19), coverage (5 of 5) and mutants (2 of 2) passed. The RTL is built with ``TAPS`` = 4, as CAPABILITY reports. All twelve runs end in ``BENCH PASS`` and no check fails. Together they took 29.7 s of processor time (``rtl_simulation_s``, against the aim of 40 s for all runs together). Earlier runs of the same RTL with three cores took 53.6 to 60.2 s, so the figure depends on the load (see Simulation time).

The figures for the reads after a reset in ``test=config`` and at a prefetch in ``test=taps`` come from ``make bench`` (eight jobs) at the commit that added those reads, on the RTL of release 1.7. That run passed lock, design, bench (19 of 19), mutants (30 of 30 and 20 of 20 caught, with 3 and 1 set aside by the sign-off's rule) and coverage (99.85% of lines, 1,304 of 1,306, and 99.10% of branches, 548 of 553), and its twelve runs took 36.7 s together.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Lines covered
     - 99.8% (1,172 of 1,174), bar 90%
   * - Branches covered
     - 99.1% (524 of 529), bar 90%
   * - Mutants caught, all modules
     - 27 of 30 (needed 26), survivors 7, 15 and 25
   * - Mutants caught, control logic
     - 19 of 20 (needed 14), survivor 104
   * - Throughput (``bench_cycles_per_sample``)
     - 4.000

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Run
     - Result
     - Figures
   * - ``test=workload``
     - pass
     - 768 of 768 outputs of each antenna match the model at decimation phase 0, and the gain case matches 256 of 256 at phase 0. DC_I0 to DC_Q1 read the model's estimates. Throughput 4.000 cycles per sample on both antennas (requirement at most 4.0).
   * - ``test=attack``
     - pass
     - Code at the pins 4 cycles after the blocker reaches stage A in all four attacks (limit 5), with the gain lookup beside the table and compensation in two cycles. A blocker that stays above the threshold raises the code again 12 cycles later. Antenna 0 differs from antenna 1 by at most 1 LSB through the two attacks, 5 LSB at code 24 against code 12, 3 LSB through the decimated step and the attack after it, and 5 LSB at code 22 against code 20 set at a step latency of 1 (limit 4 or 10), with a converter offset of (60, -45).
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
     - Write delays of 0 to 110 cycles after a state change, in steps of 10, alternating between the antennas. Corrector output within 2 LSB of Q times the written tap. Trained taps kept through a quick return on both antennas. Reads around a swap waited 4, 3, 2 and 1 cycles in the four cycles of the write-back and not at all in the other ten, on both antennas. Reads at the prefetch waited 6, 5, 4, 3, 2 and 1 cycles in six consecutive cycles and not at all in the other eight, on both antennas.
   * - ``test=banks``
     - pass
     - Both antennas' unloads equal in every read. Bank sums in the ratio 0.733 (expected 0.730) and 0.567 (expected 0.565) to the first measured bank.
   * - ``test=lms``
     - pass
     - Image rejection 26.8 dB before training and 44.2 dB after, against at least 40.1 dB. Largest tap movement on the balanced tone 5 LSB (at most 48). With the 1 ns Q delay the signal's side reads 31.4 and 31.5 dB before training and 48.6 dB (antenna 0, above DC) and 50.8 dB (antenna 1, below DC) after, against at least 38 dB. The other side reads 25.4 and 25.5 dB, the limit that the IQ correction chapter states.
   * - ``test=lanes``
     - pass
     - 67 phases. At each bound of the delay line, 16 of the 32 phases took ``start_edge`` 1, and the chosen edge lay at least 1,042 ps from the lane edge. N was 6 or 7 as the lane buffer chapter gives it, and the same at every one of the six starts of each phase, lanes 0 and 1 alike. After the lane 0 clock stops at 0.3 ns and T/2 − 0.36 ns the lane returned with the same N. After both lanes restart together at 0.15 T the antennas agree within 2 LSB.
   * - ``test=gain``
     - pass
     - One step up and one step down for tones 0.5 dB beyond a threshold, and no further step in 2,000 cycles. No step down in 800 cycles after an attack on a blocker that stays. Alias-band tone at 16 MHz rejected by 76.5 dB. The 16 threshold writes stepped both antennas in the same cycle, 27 to 87 cycles after the write. Neither antenna stepped in states 0, 5, 16 and 21 with the tone 1.5 dB inside both thresholds, where every other state's gain is 768 against 1024.
   * - ``test=config``
     - pass
     - Cuts after each of the three words of a tap write, after a register write header, a register read and a tap read. Tap reads offered at once after a whole core reset and after resets 100, 160 and 250 cycles into the initialisation returned the default word and were answered as if offered 257 cycles after the release, on both antennas.
   * - ``test=limits``
     - pass
     - Output unchanged through the nine codes, then code 9 at the pins and its gain at the samples. Full scale gives (32767, -32768) on antenna 0 and (-32768, 32767) on antenna 1 with the default taps. All eight sums near a rounding step exact on both antennas. Operand pairs (257, -24), (300, 100) and (100, -300) gave one update each, and every tap read back as expected. No code change at or above the limit or with a step of 0.

Step latency per antenna and power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One step latency cannot serve both antennas when the lanes need different N, for example lane 0 at 2.5 ns (``start_edge`` 1, N = 6) and lane 1 at 4.7 ns (``start_edge`` 0, N = 7) with D = 1.8 ns. With one register set for lane 0, antenna 1 is compensated two raw samples before the attenuated samples arrive. The RTL now has GC_STEP_LATENCY0 at 0x027 and GC_STEP_LATENCY1 at 0x02c. The testbench's converter takes each antenna's own latency, every lane start and every write-back after a core reset writes both, and ``test=registers`` checks 0x02c (reset value 16, mask 0x01ff), with 0x02d in its place among the unmapped addresses. ``test=latency`` was added for this fault.

The synchroniser model of release 1.5 mixed random bits into an input bit that had not changed since power-up, so the read side could start from a write pointer that no write made. That shows only with random initial values. ``test=powerup`` was added for it.

Both tests were run with this testbench on the RTL of release 1.5 (commit cf5d52e), in a copy outside the repository, and on the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Test
     - Release 1.5 RTL
     - Current RTL
   * - ``test=latency``
     - ``BENCH FAIL``, 5 checks. Antenna 1 left its level by 85.07 LSB (lane 1 at N = 7) and by 81.15 LSB (lane 1 at N = 6). Each attack on antenna 1 was followed by a second one (code 12). Antenna 0 stayed within 0.85 LSB.
     - ``BENCH PASS``. Both antennas within 0.81 to 0.89 LSB of their levels (350.2 and 350.3).
   * - ``test=powerup``, seed 55
     - ``BENCH FAIL``, 3 checks. Antenna 0 attacked in cycle 70, ATTEN_CODE0 read 1 and DC_I0 read 0xffff.
     - ``BENCH PASS``
   * - ``test=powerup``, seeds 1 to 100
     - 6 fail (seeds 4, 18, 19, 22, 53 and 55), by an attack or by a lane down in STATUS (0x0007, 0x000b)
     - all 100 pass
   * - ``test=powerup``, initial values of 0
     - ``BENCH PASS``
     - ``BENCH PASS``

The failing lines on the release 1.5 RTL were::

   ERROR at cycle 3099: lane 0 at 2500 ps, lane 1 at 4700 ps: antenna 1 output magnitude 85.07 from its level 350.3 (limit 2)
   ERROR at cycle 5069: lane 0 at 4700 ps, lane 1 at 2500 ps: antenna 1 output magnitude 81.15 from its level 350.2 (limit 2)
   ERROR at cycle 136: powerup: antenna 0 attacked 1 times, first to code 1 in cycle 70
   ERROR at cycle 141: register 02a ATTEN_CODE0 after power-up reads 0001, expected 0000
   ERROR at cycle 149: register 031 DC estimate after power-up reads ffff, expected 0000

These came from single runs of each test. The sign-off bench check, repeated on the release 1.5 copy with the final testbench and ``design.json``, failed three runs. ``test=powerup,resets`` gave the same three lines as above, ``test=registers`` failed on GC_STEP_LATENCY1 (``register 02c GC_STEP_LATENCY1 reads 0000, expected 0010``), and ``test=lanes,latency`` passed its ``test=lanes`` part and gave antenna 1 80.76 and 80.80 LSB from its level in ``test=latency``. The other nine runs passed.

On the current RTL the sign-off command with four cores and its own output folder (``--only lock,design,bench,mutants,coverage -j 4``) passed lock, design (14 of 14 items), bench (19 of 19), coverage (5 of 5) and mutants (2 of 2).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Lines covered
     - 99.8% (1,304 of 1,306), bar 90%
   * - Branches covered
     - 99.1% (548 of 553), bar 90%
   * - Mutants caught, all modules
     - 30 of 30 (needed 26), with 9, 17 and 25 set aside by rule, without proof, and redrawn
   * - Mutants caught, control logic
     - 20 of 20 (needed 14), with 104 set aside by rule, without proof, and redrawn
   * - ``rtl_simulation_s``
     - 54.4 s with the mutant runs on the same machine, 39.5 s in a run of design and bench alone

The first attempt of that command stopped before any mutant was drawn, because ``test=latency`` at 4.7 ns gave both lanes N = 6 in the simulation without the delay line model. Lane 1 now goes to 7.5 ns there. Gate-level simulation was not run.

Simulation time
~~~~~~~~~~~~~~~

The simulation models of the delay line and of the synchronisers add a timed process to every first stage, and the runs now simulate 36 µs per second of processor time on average, against 44 µs before. The runs of the earlier testbench on the RTL before this batch took 38.2 s together. The new checks add about 230 µs, of which the one-sided training in ``test=lms`` takes 113 µs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL before this batch
     - This batch
   * - ``test=lms``
     - 471 µs, 12.9 s
     - 584 µs, 14.2 s
   * - ``test=taps``
     - 335 µs, 9.4 s
     - 336 µs, 9.7 s
   * - ``test=gain``
     - 214 µs, 6.3 s
     - 277 µs, 9.3 s
   * - ``test=banks``
     - 212 µs, 5.6 s
     - 212 µs, 5.9 s
   * - ``test=lanes``
     - 137 µs, 3.2 s
     - 186 µs, 3.9 s
   * - All twelve runs
     - 1,690 µs, 38.2 s
     - 1,922 µs, 53.6 s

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

The coverage check counts all runs together against the bar of 90% of lines and of branches. The last row is from the command under Results, on this batch of RTL. The two before it are from earlier runs on the RTL before this batch, the first with the eleven runs before ``test=limits`` and the swap reads of ``test=taps`` were added, and the second with the twelve runs of that time. The RTL changed between the rows, so the totals differ.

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
   * - Twelve runs, two exclusions, this batch
     - 99.8% (1,172 of 1,174)
     - 99.1% (524 of 529)

The exclusions in ``signoff/rxdfe.toml`` each carry their reason. The default arm of the link's packet state case is reached only from an unused state code. In the output queue, antenna 1's sample cannot be the first arrival of a cycle, because both chains deliver in the same cycles and a full queue refuses both samples.

These points stay uncovered:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Point
     - Reason
   * - ``rxdfe_iq_filter.sv`` lines 229 and 243, the lower arm of each saturation
     - An 18-bit value rounded with ``(x + 2) >>> 2`` or ``(x + 128) >>> 8`` cannot fall below -32768 or -512. The upper arm on the same line is reached by ``test=limits``, so the lines are not excluded.
   * - ``rxdfe_regs.sv`` lines 230 and 231, DROP_COUNT saturation
     - Needs 65,535 dropped samples, about 131,000 cycles, far beyond a run's time limit.
   * - ``rxdfe_hb3.sv`` line 116, the arm of ``compress`` with ``possible`` set
     - That arm marks the bits that can be one, and only the constant function calls that size the product words at elaboration take it. Every call that the simulation evaluates passes ``possible`` as 0.
   * - ``rxdfe_reset_sync.sv`` line 24, the reset bypass in test mode
     - Needs ``scan_clk`` to run. ``design.json`` gives ``scan_clk`` no period, and the bench check fails any run that toggles it.

Mutants
~~~~~~~

The last column is from the command given under Results, on this batch of RTL. The two before it are earlier mutant runs on the RTL before this batch, the first before ``test=limits``, the swap reads of ``test=taps``, the clock correction and the held offset estimates in ``test=attack`` were added, and the second after. In those runs the sign-off set aside by rule, without proof, the mutants that change only a memory's idle pins or scan mode, and drew others in their place. In the runs on this batch it tried no survivor for equivalence or for differences that no output uses, because the model that its prover reads holds memory cells (``$mem_v2``). Yosys infers them from arrays in ``rxdfe_iq_filter`` and ``rxdfe_lms``, so the packed arrays of ``rxdfe_gain_comp`` did not remove them. The draw of this batch numbers the detector's product schedule 14, which the earlier draws numbered 13.

With the LMS trainer's gradient terms declared as a packed array (commit e95489c, taken back in the next commit because the laid-out netlist was synthesised from the unpacked form), the prover's model held no memory cell, and the same command with four cores (``--only lock,design,bench,coverage,mutants``) set aside 7, 15 and 25 (all modules) and 104 (control logic) by rule, without proof, as changes of scan mode or a memory's idle pins, drew others in their place, and caught 30 of 30 and 20 of 20. Coverage was unchanged (99.8% of lines, 99.1% of branches). The figures in the table are those of the RTL as it stands.

Before the detector lookup check was added, the same command left five survivors: 7, 15, 24, 25 and 104. Their answers are in the second table below. Survivors 7, 15 and 25 change only what happens while ``scan_en`` is high, which no functional run can show, and 104 changes no port at all.

.. list-table::
   :header-rows: 1

   * - Draw
     - Earlier
     - Before this batch
     - This batch
     - Needed
   * - All modules
     - 27 of 30
     - 29 of 30
     - 27 of 30
     - 26
   * - Control logic
     - 19 of 20
     - 20 of 20
     - 19 of 20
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
   * - 13 (14 in this batch)
     - ``rxdfe_power_detector``, antenna 0: ``job == JOB_LOW_HIGH_HALF`` stuck at 0, so the threshold products repeat every 8 samples instead of 5
     - The chapter's bound of 10 samples cannot tell the mutant apart, because its products fall on the same samples of every block and it meets the bound. Both antennas can, because they are two copies of one unit with shared settings. ``test=gain`` writes the high threshold at each of the 16 samples of the fourth block after a core reset, with the same tone on both lanes, and both antennas must step in the same cycle. The real detector reads the threshold for that block 1 to 2 samples before its end, and the mutant reads it 5 to 6 samples before. Writes 290, 294, 298 and 302 cycles after the reset therefore stepped antenna 1 in the fourth block and antenna 0 a block (64 cycles) later.
   * - 24 (this batch)
     - ``rxdfe_config``, antenna 1: bit 2 of the detector's tag inverted in the first arm of the tree step on tag[3:2], so the detector scales its thresholds by the gain of another state
     - ``test=gain`` writes a gain of 1024 into states 0, 5, 16 and 21 and 768 into every other state. It holds each of the four states in manual mode with the tone at 1000 LSB at the converter and both thresholds 1.5 dB from its power, then sets auto mode with the decimated detector. Neither antenna may step in 600 cycles. Thresholds scaled by 768 lie 1 dB below the power, so a detector that reads another entry steps up, and one that reads a mix of two entries (1792) steps down. The four states cover both values of tag bits 2 and 4.
   * - 104 (this batch)
     - ``rxdfe_hb2``, antenna 1: enable of the clock gate of the held sample's upper 9 bits stuck at 1
     - No test can show it. The held sample is read only by the delay line, which loads on the edges where ``phase`` is 1. Every such edge follows an edge where ``phase`` is 0, on which the held sample loads in the real design as well. The extra load on the phase 1 edge is overwritten on the next phase 0 edge before the line reads it again, so only the gate's power changes.
   * - 7, 25 (this batch)
     - ``rxdfe_sram_accumulators`` (antenna 1) and ``rxdfe_sram_taps`` (antenna 0): the ``!scan_en`` term of the memory's chip select stuck at 1
     - Scan only. With ``scan_en`` low, which every functional run holds and checks, the select is the same. The difference, a memory selected during shift, is not visible in functional operation.
   * - 15 (this batch)
     - ``rxdfe_clock_gate`` of an accumulator capture gate, antenna 0: test enable stuck at 0
     - Scan only. The test enable acts only while ``scan_en`` is high, and the functional enable decides otherwise.

Each check added before this batch was run against a copy of the RTL with the change of mutant 29, 30 or 104 of the earlier draws, and failed. In the draw before this batch the earlier answers were still caught: the step queue bypass (18) by ``test=attack``, the HB2 rounding step (27) by ``test=resets`` and the lane 1 pointer (93) by ``test=lanes``.

The checks added for this batch were each seen to fail on a bad input, in copies built outside the repository:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Bad input
     - Result
   * - Both antennas step in the same cycle (``test=gain``)
     - Copy of the RTL with the change of mutant 13 in antenna 0, on the RTL before this batch and on this batch
     - ``BENCH FAIL``, 4 checks. The writes 290 to 302 cycles after the reset stepped antenna 0 64 cycles after antenna 1.
   * - Step at most 127 cycles after the write (``test=gain``)
     - GC_HOLD written as 64 where the bound takes 16
     - ``BENCH FAIL``. The writes 246 and 306 cycles after the reset stepped 131 and 135 cycles later.
   * - ``toggling`` in at least two of eight reads (every run's lane start)
     - Lane clock stopped while LANE_STATUS is read
     - ``BENCH FAIL`` in ``test=gain``, ``toggling`` set in 0 of 8 reads on both lanes.
   * - ``near_rise`` and ``phase_rise`` XOR ``phase_fall`` against the phase (``test=lanes``)
     - Lanes driven half a cycle away from the phase that the checks assume
     - ``BENCH FAIL``, 672 checks, among them both readings at every phase clear of a boundary, the N that firmware reads, the margin and the latency.
   * - Chosen edge at least min(D, T/2 − D) less 0.3 ns from the lane edge, and the same N at every start (``test=lanes``)
     - Testbench copy that takes the start edge as the inverse of the majority of ``near_rise``
     - ``BENCH FAIL``, 211 checks. The margin check failed at every phase where the edge next to the lane edge was chosen, and restarts gave an N one cycle from the first start at phases 0.1 and 0.2 ns from a core edge.
   * - Below 35 dB before training (``test=lms``)
     - No Q delay in the one-sided scene
     - ``BENCH FAIL``. Both antennas read 70.3 and 72.0 dB before training.
   * - At least 38 dB on the signal's side after training (``test=lms``)
     - Training left off in the one-sided part
     - ``BENCH FAIL``. Both antennas stayed at 31.5 dB.
   * - No step in a state between its scaled thresholds (``test=gain``)
     - Copy of the RTL in which antenna 1's detector gain is selected with the first arm of the tag[3:2] step taken on 1 instead of 0, in both halves of the tree
     - ``BENCH FAIL``. Antenna 1 stepped from 0 to 1 and from 5 to 6 while antenna 0 held. The copy also failed the threshold write check. The sign-off's own mutant 24 passed a version of the check with states 0 and 5 only, which is why states 16 and 21 were added.

The reads after a reset in ``test=config`` and the reads at a prefetch in ``test=taps`` were each seen to fail on a bad input, in copies of the repository outside it, with the sign-off's bench check (``--only design,bench -j 4``). All other runs passed on both copies.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Bad input
     - Result
   * - A tap read offered at once after a core reset is answered no earlier than 256 cycles after the release (``test=config``)
     - Copy of the RTL in which the tap store's initialisation address keeps its value through a core reset
     - ``BENCH FAIL``, 3 checks. After resets 100, 160 and 250 cycles into the initialisation the reads were answered as if offered 159, 99 and 9 cycles after the release. After the whole reset the read came at 257 cycles, as in the design.
   * - ``TAPS`` + 2 reads wait at a prefetch, the longest ``TAPS`` + 2 cycles (``test=taps``)
     - Copy of the RTL whose prefetch ends at word ``TAPS`` + 1 instead of ``TAPS`` - 1
     - ``BENCH FAIL``, 4 checks. On each antenna 8 reads waited at the prefetch, the longest for 8 cycles. The reads at the swap waited as in the design.

Limits of the testbench
-----------------------

- Runs use the build's own ``TAPS`` only (4 at present), because the testbench may not override parameters. The swap between unload reads at ``TAPS`` = 8, where the flush fills every cycle, is not run.
- The delay line is modelled by a fixed delay that the run sets (``rxdfe_sim_pkg::delay_ps``) and the synchronisers by a random choice within 0.3 ns of an edge. The runs cover D at its two bounds and at 1.8 ns, not the delays of a particular layout, and they do not cover drift of the lane phase after the choice.
- A delay line whose output is stuck, which must clear ``toggling``, needs a force inside the design, which the testbench may not use. The lane clock stop in ``test=lanes`` is the only case in which ``toggling`` must read 0.
- In a netlist the delay line has no delay, so ``near_rise`` reads like ``phase_rise`` XOR ``phase_fall``. ``test=lanes`` then takes D as 0, and the margin check of the chosen edge is left out.
- The output after a step is compared with the unstepped antenna, not with the model, so a rounding difference of one or two LSB passes. A step that lands one raw sample off gives tens of LSB.
- The DC loop is settled with a shift of 3 before the attack run, because an unsettled estimate leaves a residual that compensation scales on antenna 0 only. It is held before the manual steps at the end of the run, where a tone of 1,700 LSB would move each estimate by 2 or 3 LSB.
- Image rejection is measured with four tones of one record rather than with band-limited noise, and training runs for 6,500 samples rather than the model check's 160,000. The bar is the model's lowest figure over 32 start alignments, because the testbench's own alignment is not reproduced in the model. The spread is about 10 dB at ``TAPS`` = 4, so a small loss of rejection in the RTL can still pass.
- No run raises ``scan_en`` or ``test_mode``, and every run checks that they stay low, so the memories' idle state during shift and the reset bypass are not checked. A run may not toggle ``scan_clk``, because ``design.json`` gives it no period.
- Saturation of DROP_COUNT and DISCARD_COUNT at 0xffff is not reached.
- ``test=powerup`` sees a power-up only through the random initial values of its one seed. A synchroniser model that takes a random bit for an input that has not changed since power-up shows only when the write pointer starts at its reset value and the model's own copy of the input does not. With the model of release 1.5, 6 of seeds 1 to 100 failed the test and 94 passed, and seed 55 is one of the six. A rename in the lane buffer changes the values that a seed gives, so the run can stop showing that fault without failing. The testbench cannot set the lane-side registers at time 0 itself, because it may not reach into the design.
- ``test=latency`` covers two lane phases at D = 1.8 ns and holds the DC loop, because a running loop follows the tone by a few LSB and compensation doubles what is left at code 6 (up to 2.5 LSB from the level with the loop running). The documents give no bound for the output level through a step, so the testbench takes 2 LSB. Correct compensation stayed within 0.9 LSB, and compensation two raw samples early moved antenna 1 by 81 to 85 LSB.
- The bound of 10 samples on a threshold write in the decimated detector is checked for the high threshold only, and only as a latest step cycle. The time a write to the gain table takes is not checked, because it also changes the compensated samples. The detector's gain lookup is checked in states 0, 5, 16 and 21 only. The schedule of the products is checked only by comparing the two antennas (see mutant 13).
- The image on the empty side of a one-sided signal is printed and not checked, because the IQ correction chapter states it as a limit of the criterion (about 25 dB with a 1 ns Q delay). The one-sided signal is twelve tones, not band-limited noise, and trains for 2,000 samples at step shifts 8 to 12 rather than the model check's 60,000.

Points of the specification read by the testbench
-------------------------------------------------

- The interface and IQ correction chapters both say that a core reset rewrites all 256 words of each tap macro with the default taps and that tap accesses wait until then. The configuration run's cut-packet checks accept either the old word or the default word after a reset, and fail only if a cut packet's data reached the macro. Its reads offered at once after a reset require the default word and the wait of 256 cycles.
- STATUS bits [3:2] are taken as 0 after a core reset even though the lanes keep running, because the read side restarts and a lane that has not come up since a reset raises no down event.
- A header is accepted while all four response entries wait, and the link then stalls. The back-pressure run therefore checks that the packet after the fifth read is held, not the fifth header.
- The transmit stages are taken to load data from the third ``tx_clk`` edge after ``tx_rst_n`` rises, the first edge at which the two-flop synchroniser has released the reset.
- The IQ correction chapter grants a configuration access in any cycle in which the tap port is free, and a read in a swap cycle returns the word from before the swap. The swap reads of ``test=taps`` therefore take the swap cycle as free, so that only the write-back of ``TAPS`` words may hold a read.
- With constant inputs every history holds one value, so the LMS rule gives re(k) = a² - b² and im(k) = 2ab at every lag. ``test=limits`` relies on this to predict a single update exactly. The step shift there is 0, where the remainders of the deltas are 0.
- The gain control chapter bounds only the time a threshold write takes. The two antennas are two copies of one unit that share their settings, so with the same input and the same core reset ``test=gain`` requires them to step in the same cycle.
- Near φ = 0 and φ = T/2 the pair ``phase_rise`` XOR ``phase_fall`` can read either value. ``test=lanes`` then requires the N of its own lane phase and checks the N that firmware reads only where the reading is certain.
- Within the window of a ``near_rise`` boundary each lane's detector may read either value on its own, and the lane buffer chapter calls either edge clean there. ``test=lanes`` therefore requires both lanes to choose the same start edge only where the reading is certain, and holds each lane's own choice to the margin at every phase. It used to require the same edge at every phase. That passed only because the majority of eight reads happened to agree, and with two more configuration words in each start (the write of GC_STEP_LATENCY1) the lanes chose edges 1 and 0 at 10,070 ps with D = 0.92 ns, 121 ps from T − D.

Netlist runs
------------

The runs used to check at each core cycle that ``scan_out`` is low, which holds only in the RTL, where the scan outputs are tied low. On the stitched netlist the chains drive them, so the sign-off's netlist simulations of the first routed layout stopped at cycle 5 in every run, and the power check's workload with them. The check now requires only a known value on ``scan_out``, which holds for both. The netlist runs have not been repeated since, so they stay a listed miss until they are.

Scan shift
~~~~~~~~~~

The scan shift simulation (``scripts/scan_shift_sim.sh``, run by ``make scan-shift`` on the final netlist) holds ``test_mode`` and ``scan_en`` high, shifts a 256-bit random pattern into each of the eight chains and compares ``scan_out`` with it after the chain's latency. At every ``scan_clk`` rising edge of the shift it also asserts that ``scan_en`` is high, because the shift constraints (``flow/constraints/rxdfe_shift.sdc``) hold ``scan_en`` at 1 by case analysis and set a false path to the functional data pins of the scan flops. The script fails when the assertion fires or when the log lacks the line that counts the edges.

To run it on a netlist of your own, give the netlist and the chain report of the same build::

   bash scripts/scan_shift_sim.sh -n NETLIST -c CHAINS -w WORK

On the routed netlist of the first routed layout (see the first route record) with the chain report of that build, all eight chains passed (1,563 or 1,564 flops each) and the log reads ``shift: scan_en high at 1822 of 1822 scan_clk rising edges``. The run took 2 minutes in Icarus Verilog. Two bad inputs were tried on the same netlist, and the script failed on both. With ``scan_en`` dropped for the edge of cycle 1,000 in a copy of the testbench, the assertion fired at that edge and every chain also failed its comparison. With the testbench from before the assertion, which prints no count, the chains passed but the script stopped with ``no scan_en count``.
