Lane buffer
===========

Each lane has its own buffer (``rxdfe_lane_buffer``) that takes the double-data-rate lane into the core clock domain at a fixed latency. Its write side runs on the lane clock and sits in the lane fence at the pins. Its read side runs on the core clock and drives stage A, the register that holds the two raw samples of each core cycle.

Write side
----------

The lane data pins drive the capture flops directly, with no cell between pin and flop, because the data window at the pins is only 1.8 ns either side of each lane edge. One bank of 24 flops captures on the rising edge and one on the falling edge. Both banks take the lane reset, so the falling-edge bank maps to a falling-edge flop with reset.

At every lane rising edge the previous rising-edge sample and the falling-edge sample that followed it are written as one 48-bit pair word into one of eight entries. The rising-edge sample is the earlier one (s0) and takes bits [47:24]. The entries are flops, and each half entry has its own clock gate. A 3-bit write pointer selects the entry, and a Gray-coded copy of the pointer, taken from a register, is what the core side sees. A toggle flop changes state at every lane rising edge for the phase detector, and a running flag is set at the first lane rising edge after the lane reset is released. Writing starts one edge later, when the first pair is complete.

Read side
---------

The Gray write pointer is synchronised by two flops. The first stage is clocked on the core rising edge when ``start_edge`` is 0 and on the core falling edge when it is 1. Both synchronisers run all the time and ``start_edge`` selects one of them, so the falling-edge copy reaches the read logic half a cycle after its second stage. The running flag has its own synchroniser on the rising edge.

The fill is the synchronised write pointer minus the read pointer. It is checked in every core cycle, and reading follows these rules:

1. While the lane is down, the read pointer is set equal to the write pointer in every cycle in which the lane is not running, ``start_edge`` has just changed, or the fill is above 4. Otherwise it holds.
2. In the first cycle in which the lane is running and the fill is exactly 4, one pair word is read into stage A and the lane is up. One word is read in every cycle after that.
3. While the lane is up, the fill must stay between 3 and 5 and the lane must be running. In the first cycle in which either fails, stage A loads zeros, the lane goes down and the read pointer is set equal to the write pointer, which starts again at rule 1.

A change of ``start_edge`` counts as a failure of rule 3, so the buffer always restarts under the new setting and takes that setting's latency. Because reading starts only at a fill of exactly 4 and then advances at the write rate, every start at a given setting and lane phase gives the same latency.

The core side reads an entry only while the synchronised pointer shows a fill of at least 3, so the word has been stable for at least two core cycles when it is sampled.

Latency
-------

Let T be the core period (11.111 ns) and φ the delay from a core rising edge to the next lane rising edge, with 0 < φ < T. φ is taken where the Gray pointer reaches its first synchroniser stages. In the chip it is the pin phase plus the lane clock insertion and the pointer's own path, less the core clock insertion, and it moves by about 1 ns between corners. A pair whose rising-edge sample is captured at a lane rising edge appears at stage A in the core cycle that begins N core rising edges later. The latency from the capture edge to the start of that cycle is therefore N·T − φ.

.. list-table::
   :header-rows: 1

   * - ``start_edge``
     - lane phase φ
     - N
     - latency
   * - 0
     - any, clear of the core rising edge
     - 7
     - 7T − φ
   * - 1
     - below T/2, clear of the core falling edge
     - 6
     - 6T − φ
   * - 1
     - above T/2, clear of the core falling edge
     - 7
     - 7T − φ

A first stage that samples the pointer while one of its bits changes can resolve either way, and the start then lands on either of two cycles, one core cycle (two raw samples) apart. You must therefore choose the edge that lies away from the lane edge. The phase detector tells you which one (see Choosing the start edge). Note that N changes with the setting and the phase, so the step latency of each antenna (GC_STEP_LATENCY0 or GC_STEP_LATENCY1) must be set for the N of its own lane.

Phase detector
--------------

The lane toggle is sampled four times in each core cycle, each time through its own two-flop synchroniser. Two samples are taken directly on the core rising and falling edges. The other two are taken on the same edges through a delay line of three ``sky130_fd_sc_hd__dlygate4sd3_1`` cells (``u_delay``, module ``rxdfe_delay_line``). All four results are then registered on the rising edge, so each falling-edge sample is taken half a cycle after its rising-edge one. Let D be the delay from a lane edge's arrival at the pointer's first stages to its arrival, through the delay line, at the delayed first stages. A sample of the delayed toggle at a core edge then shows the lane toggle as it was D earlier.

The delayed samples were added for case S1 (Design review, Second review of the plan). With the two direct samples alone, a lane edge just after the core rising edge reads the same as one just before the core falling edge, although the first needs ``start_edge`` 1 and the second ``start_edge`` 0. No third sample point alone can separate them for every φ, because the samples at 0, T/2 and T/2 − D leave the half cycle from T/2 to T undivided. The delayed toggle is therefore sampled on both edges, which gives sample points at −D and T/2 − D.

.. list-table::
   :header-rows: 1

   * - bit
     - reads 1 when
     - use
   * - ``phase_rise`` XOR ``phase_fall``
     - 0 < φ < T/2
     - N at ``start_edge`` 1
   * - ``near_rise``, the XOR of the two delayed samples
     - φ < T/2 − D or φ > T − D, the half cycle around the core rising edge
     - the start edge
   * - ``toggling``
     - both delayed samples changed in the last cycle
     - the lane runs and the delay line passes the toggle

Each raw sample alternates from cycle to cycle while the lane runs, and only the XOR of a pair carries the phase. While the lane is in reset or its clock is stopped, every sample holds and ``near_rise`` has no meaning, which ``toggling`` at 0 shows. A delay line whose output is stuck also clears ``toggling``. Near a boundary of ``near_rise`` a delayed sample can resolve either way, and ``toggling`` then reads 0 in some cycles.

Choosing the start edge
-----------------------

Set ``start_edge`` equal to ``near_rise``. The chosen sampling edge is then at least min(D, T/2 − D) from the lane edge at every phase, less the delayed first stage's own window near a boundary (see Delay line).

.. list-table::
   :header-rows: 1

   * - ``near_rise``
     - lane phase φ
     - ``start_edge``
     - N
     - latency
     - lane edge to sampling edge
   * - 1
     - 0 to T/2 − D
     - 1
     - 6
     - 6T − φ, from 5.5T + D to 6T
     - at least D
   * - 1
     - T − D to T
     - 1
     - 7
     - 7T − φ, from 6T to 6T + D
     - at least T/2 − D
   * - 0
     - T/2 − D to T − D
     - 0
     - 7
     - 7T − φ, from 6T + D to 6.5T + D
     - at least min(D, T/2 − D)

The latency is continuous across φ = T − D, so a reading that changes there does not move the samples. Across φ = T/2 − D the two settings give latencies one core cycle apart (63.9 and 75.0 ns at φ = 2.78 ns), and both are clean. You must therefore choose once and keep the choice. Take N from ``phase_rise`` XOR ``phase_fall`` when ``start_edge`` is 1 (6 for a 1, 7 for a 0). Near φ = 0 this pair can read either value, and both readings then name the same stage A cycle, because the lane edge sits at a core rising edge.

At bring-up, follow this sequence for each lane:

1. Wait until the lane runs, then read LANE_STATUS eight times.
2. Use the reads with ``toggling`` at 1, and stop with an error if there are fewer than two.
3. Take the majority of ``near_rise`` over those reads. At a tie either edge is clean.
4. Write LANE_CTRL[0] and the step latency of that antenna (GC_STEP_LATENCY0 for lane 0, GC_STEP_LATENCY1 for lane 1) together, while no gain step of that antenna is pending.
5. Wait for ``lane_up`` before you set the gain control to automatic mode.

Keep the setting through lane resets and lane clock stops, which do not clear LANE_CTRL, and do not choose again while the lane is up. A core reset returns both LANE_CTRL registers and both step latencies to their reset values, so you should write back the stored values rather than choose again.

Delay line
----------

The delay line is bounded in the functional SDC from the lane clock, without clock latency, to the D pins of the delayed first stages (``u_delayed_rise``, ``u_delayed_fall``). The minimum is 1.35 ns and the maximum 5.9 ns. The timer adds the first stage's hold time to the minimum and takes its setup time off the maximum, so the arrival is held to at least 1.30 ns at ff and at most 5.21 ns at ss. These stages are named apart from ``u_*_sync``, so the one-period bound and the false hold path of the direct toggle crossing do not apply to them. Shift mode does not time the delay line, because it ends only at functional data inputs.

The kit's delay cells are about 3.1 times slower at ss than at ff, so no chain fits a window much narrower than this one. Three cells balance the two margins. Two leave about 0.7 ns at ff, and four leave less than 0.3 ns at ss. The figures below use the Liberty tables with the SDC's derates (0.95 early, 1.05 late) and, for the wire and the pointer path, the last routed layout. They are estimates until a layout with the delay line is timed.

.. list-table::
   :header-rows: 1

   * - corner
     - one cell
     - toggle flop to delayed first stage, no wire
     - with the toggle's wire
     - Gray pointer to its first stage
     - D
   * - ff_n40C_1v95
     - 0.36 ns
     - 1.24 to 1.35 ns
     - 1.42 to 1.60 ns
     - 0.23 to 0.38 ns
     - 1.04 to 1.37 ns
   * - tt_025C_1v80
     - 0.53 ns
     - 1.81 to 2.06 ns
     - 2.11 to 2.45 ns
     - 0.36 to 0.60 ns
     - 1.50 to 2.09 ns
   * - ss_100C_1v60
     - 1.07 ns
     - 3.55 to 4.24 ns
     - 4.15 to 4.95 ns
     - 0.71 to 1.20 ns
     - 2.95 to 4.24 ns
   * - SDC bounds, routed pointer path
     -
     -
     - 1.30 ns at ff, 5.21 ns at ss
     - 0.23 to 1.20 ns
     - 0.92 to 4.50 ns

Over the bounds D lies between 0.92 and 4.50 ns. The boundaries of ``near_rise`` then lie between 1.06 and 4.64 ns (T/2 − D) and between 6.61 and 10.19 ns (T − D), and the chosen edge is at least 0.92 ns from the lane edge at ff and 1.06 ns at ss. The following terms come off that margin:

.. list-table::
   :header-rows: 1

   * - term
     - ff
     - ss
   * - margin from the bounds
     - 0.92 ns
     - 1.06 ns
   * - core clock skew between the detector's and the pointer's first stages (last routed layout)
     - 0.08 ns
     - 0.21 ns
   * - setup and hold window of the first stage (sdfrtp_1), half for the delayed stage and half for the pointer's
     - 0.13 ns
     - 0.48 ns
   * - left for drift of φ after the choice
     - 0.71 ns
     - 0.37 ns

Near a boundary the delayed first stage can resolve either way, so the chosen edge can lie up to half a window closer than min(D, T/2 − D). The toggle's own wire lies inside the bounded path.

Simulation models
-----------------

RTL simulation takes the delay line and every two-flop synchroniser from models that the macros ``RXDFE_DELAY_MODEL`` and ``RXDFE_SYNC_MODEL`` select, and synthesis takes the kit cells and plain flops. The models read their settings from the package ``rxdfe_sim_pkg``, which only the testbench compiles, and the testbench may change them while it runs.

.. list-table::
   :header-rows: 1

   * - setting
     - default
     - meaning
   * - ``delay_ps``
     - 1800
     - D in ps, the delay of the toggle into the delayed first stages
   * - ``window_ps``
     - 300
     - a bit that changes within this time before or after a sampling edge is taken old or new at random
   * - ``seed``
     - 0x2545f491
     - start of the random sequence, taken at the first clock edge
   * - ``delay_model``, ``sync_model``
     - 0
     - set to 1 by the models, so they stay 0 in gate-level simulation

In RTL φ is the lane clock's own phase at the flops, and ``delay_ps`` stands for D. A start on an unclean edge therefore shows up as a latency that changes between restarts. The kit cells carry no delay in gate-level simulation, so there the delayed pair reads like the direct one.

Status
------

.. list-table::
   :header-rows: 1

   * - signal
     - register field
     - meaning
   * - ``phase_rise``
     - LANE_STATUS[0]
     - lane toggle at a core rising edge
   * - ``phase_fall``
     - LANE_STATUS[1]
     - lane toggle at the following core falling edge
   * - ``lane_up``
     - LANE_STATUS[2], STATUS lane up
     - stage A carries samples, equal to ``raw_valid``
   * - ``near_rise``
     - LANE_STATUS[3]
     - the start edge to use, 0 after reset
   * - ``toggling``
     - LANE_STATUS[4]
     - both delayed samples changed in the last cycle, 0 after reset
   * - ``down_event``
     - STATUS lane down seen (sticky)
     - one-cycle pulse in the first cycle in which the lane is down after being up
   * - ``start_edge``
     - LANE_CTRL[0]
     - first synchroniser stage on the rising (0) or falling (1) core edge

While the lane is down, ``raw_valid`` is low and all four raw samples are zero. A lane that has not yet come up after a reset raises no ``down_event``.

Resets and a stopped lane clock
-------------------------------

A reset of the lane alone clears the capture flops, the write pointer, the toggle and the running flag. The entries keep their contents, and the words still waiting in them are dropped when the lane goes down. The read side takes the lane down under rule 3. When the reset is released the lane writes again, and the read side starts at a fill of 4 with the same latency as before. The write pointer jumps to zero when the reset is asserted, so for one cycle the read side can see a wrong fill. It then either drops the lane at once or reads words that were written before the reset, which are still in order.

A reset of the core alone clears the read side, the synchronisers, the phase detector and LANE_CTRL while the lane keeps writing. The buffer restarts at a fill of 4 with ``start_edge`` 0. The latency is the one from before the reset once the stored setting is written back. That write restarts the buffer when the setting is 1, and until then the samples can arrive one cycle early or late.

When the lane clock stops, the fill falls out of the window and the lane goes down. When the clock returns, the buffer restarts at a fill of 4. The pair captured just before the stop is written at the first lane edge after it, so that one pair arrives late by the length of the stop. The pairs after it have the normal latency.

The table gives the core cycles in which the lane goes down and comes up again. Each count starts at the core cycle (rising edge to rising edge) in which the event occurs at the pins, which is cycle 0. The read side's decision is the first cycle in which the buffer reads no word (down) or reads the first word (up). Stage A, and with it LANE_STATUS up, shows the change one cycle later. The counts hold for a start edge chosen as under Choosing the start edge. With a sampling edge close to the lane edge, the count after a clock stop can move by one cycle, and the counts after a release or a clock return can be longer. The fill can then pass from 3 to 5, and the read side starts again about five cycles later each time.

.. list-table::
   :header-rows: 1

   * - event in cycle 0
     - read side
     - stage A
   * - lane reset asserted
     - down in cycle 1 to 3
     - down from cycle 2 to 4
   * - lane reset released
     - up in cycle 7 to 9
     - up from cycle 8 to 10
   * - last lane rising edge before the clock stops
     - down in cycle 3 or 4
     - down from cycle 4 or 5
   * - first lane rising edge after the clock returns
     - up in cycle 4 or 5
     - up from cycle 5 or 6

Crossings
---------

Only these signals pass from the lane clock to the core clock, and nothing passes the other way.

.. list-table::
   :header-rows: 1

   * - signal
     - receiver
     - scheme
   * - Gray write pointer
     - ``u_pointer_rise``, ``u_pointer_fall``
     - two-flop synchroniser
   * - running flag
     - ``u_running_sync``
     - two-flop synchroniser
   * - lane toggle
     - ``u_phase.u_rise_sync``, ``u_phase.u_fall_sync``
     - two-flop synchroniser
   * - lane toggle through the delay line
     - ``u_phase.u_delayed_rise``, ``u_phase.u_delayed_fall``
     - two-flop synchroniser, path bounded from 1.35 to 5.9 ns
   * - buffer entries
     - stage A registers
     - data words qualified by the synchronised pointer

Open points
-----------

* The margin rests on the Gray pointer's path of the last routed layout (0.23 to 1.20 ns). The SDC bounds that path only to one period, so every new layout must be measured again.
* The skew term is that of the last routed layout. Nothing in the flow keeps the detector's first stages and the pointer's on one leaf of the clock tree, and at the skew limit of 0.6 ns nothing would be left for drift at ss.
* The flow does not yet mark the delay cells dont_touch, so repair steps could resize or buffer the chain. The SDC bounds still catch a chain that leaves its window.
* Drift of φ after the choice by more than 0.37 ns at ss (0.71 ns at ff) is not covered. You must choose again in that case, which restarts the lane once.
* A chain slowed or sped up by a defect keeps ``toggling`` at 1 and only moves the boundaries. Scan shift does not pass through the chain, and no capture test reaches it.
