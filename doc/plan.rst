Warkworth-RXDFE specification
=============================

Warkworth-RXDFE is the receive digital front end of a two-antenna small-cell transceiver. It is one flat sky130hd block that runs at a 90 MHz core clock. Each antenna's converters deliver 12-bit I and Q samples at 180 MS/s on one double-data-rate lane with a forwarded clock. The block removes the converter offset, compensates the analog attenuator's steps on the exact sample, decimates by eight to 22.5 MS/s, corrects the frequency-dependent I/Q mismatch with FIR filters trained per attenuator state, and sends the samples east to the baseband. A 128-bit transmit bus passes through the block from north to south on its own clock.

The chapters of this manual are:

.. toctree::
   :maxdepth: 1

   interface
   lane_buffer
   gain_control
   decimators
   iq_correction
   model
   physical
   test
   verification
   design_review
   integration

Sample path
-----------

Each antenna has its own chain. Stage A is the lane buffer's output register, which holds two raw samples (s0, the earlier, and s1) in every core cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Rate
     - Function
     - Chapter
   * - Lane capture and elastic buffer
     - 180 MS/s, two samples per core cycle
     - Capture on both lane clock edges, 8-word buffer into the core clock with a fixed latency for each start setting
     - Lane buffer
   * - DC removal
     - 180 MS/s
     - First-order loop on the sum of each cycle's two raw samples, subtracted from both. The update closes in one core cycle.
     - this chapter
   * - Gain compensation
     - 180 MS/s
     - Each sample times the table gain of its attenuator state, rounded and saturated to 18 bits
     - this chapter
   * - HB1, HB2, HB3
     - 180 to 90, 90 to 45, 45 to 22.5 MS/s
     - Half-band decimators of 7, 11 and 35 taps
     - Decimators
   * - IQ correction and training
     - 22.5 MS/s, four core cycles per sample
     - Q' = FIR_QQ(Q) + FIR_QI(I) with TAPS taps each, trained by LMS per attenuator state
     - IQ correction
   * - Output
     - one sample per antenna every four cycles
     - 16-bit I and Q, rounded and saturated, through a 16-word queue
     - Interface

Every sample carries the 5-bit attenuator state (its tag) that applied to it at the converter. A decimator's output carries the tag of the input sample at its centre tap, so the IQ unit changes taps when the step reaches it.

DC removal
~~~~~~~~~~

The converter offset is removed ahead of gain compensation, because it does not pass through the attenuator. For each branch (I and Q) an estimate of twice the mean, ``acc``, is kept with 16 fraction bits. In every cycle in which the lane is up and DC_CTRL.enable is set, it is updated from the cycle's two raw samples x0 and x1:

``acc <= acc + (((x0 + x1) <<< 16) - acc) >>> shift``

where shift is DC_CTRL[3:0] (a value of 0 acts as 1). The offset is ``dc = (acc + 2^16) >>> 17`` and both samples leave as ``x - dc``, signed 13 bits. The update closes in one core cycle with a single carry-propagate adder. The target ``(x0 + x1) <<< 16`` has 16 zero fraction bits and shift is at most 15, so each sample's share of it shifts exactly, and the update is computed as

``acc <= acc + ((x0 <<< 16) >>> shift) + ((x1 <<< 16) >>> shift) + (~acc >>> shift) + c``

where c is 1 when the lowest shift bits of acc are all zero, since ``(t - acc) >>> shift`` equals ``(t >>> shift) - ceil(acc / 2^shift)`` for such a target t. Two levels of full adders reduce the four terms to two, and the carry-in adds c. The result equals that of the formula above for every acc, sample pair and shift. The shift is held beside the loop, in a copy for each branch's two sample shifters and a copy for its acc shifter, so a new DC_CTRL shift applies one cycle after the register holds it. One register for every shifter took 1.1 ns of buffering on release 1.3's route, and one for the four sample shifters still took 1.26 ns on the global route of commit 7f2df7e. The earlier subtract, shift and add missed the cycle by up to 0.63 ns at ss on the placed database of release 1.2's netlist, with ideal clocks. A core reset clears the estimates.

Gain compensation
~~~~~~~~~~~~~~~~~

Each sample is multiplied by the gain of its state, COMP_GAIN[tag], an unsigned 16-bit value with 10 fraction bits. The result is ``sat18((x * gain + 512) >>> 10)``. The table is shared by both antennas. Its reset values are round(1024 x 10^(s/20)) for state s, which suits an attenuator of 1 dB steps.

Compensation takes three cycles. Samples that leave DC removal in cycle k are compensated at the end of cycle k + 2, and their tags move with them, so a step still lands on exactly its sample. The first cycle registers the samples and their gains beside the multiplier, so that no product starts from the configuration block's register across the floor. The second forms the product ``x * gain`` with radix-4 Booth digits of the sample and reduces the nine rows to a sum and a carry row by four levels of full adders. It keeps both rows from bit 9 up, with the carry out of their lower nine bits. The third cycle adds the two rows and that carry, rounds at bit 10 (half up) and saturates to 18 bits. The result equals ``sat18((x * gain + 512) >>> 10)`` for every 13-bit sample and 16-bit gain, because the dropped bits are carried by the stored carry.

Until release 1.2 the product was formed in one cycle, from the sample register of DC removal and from the configuration block's gain register. At ss the first path missed the cycle by up to 0.43 ns on the placed database with ideal clocks, and the second by 0.77 ns on the routed database, where its launch clock arrived about 0.5 ns after the capture clock.

The gains are selected beside the table, in the configuration block (``rxdfe_config``). Each chain sends the tags of the samples entering DC removal, one cycle ahead of compensation, and the configuration block registers the 16-bit gain of each tag in the cycle in which those samples leave DC removal. The power detector's gain is selected in the same place from the detector's own tag. Only the selected gains, three 16-bit words per antenna, travel back to the chains. The table used to be routed as a 512-bit bus to both antennas' compensation and power detectors. In the last layout that bus, with up to 650 fF on the table's outputs, caused the routing shorts, the DRC and LVS markers and most of the global-route overflow. A new COMP_GAIN value applies to the samples that leave DC removal from the cycle after the register holds it. The selected gain of each chain loads one register per bit beside the multiplier, in place of the multiplier's row selection.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Sinks
   * - ``core_clk``
     - 90 MHz
     - Chip PLL
     - About 8,000 flops and the six memories
   * - ``lane0_clk``, ``lane1_clk``
     - 90 MHz, both edges
     - Forwarded with each lane. Same source as ``core_clk`` with an unknown fixed phase, timed as asynchronous
     - Capture flops and the buffer's write side of one lane
   * - ``tx_clk``
     - 100 MHz
     - Transmit PLL, asynchronous
     - The two pass-through stages (258 flops)
   * - ``scan_clk``
     - 25 MHz
     - Test pin
     - Every flop during scan shift

Every functional clock passes a test clock mux at its root, which selects ``scan_clk`` while ``test_mode`` is high. Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Timing is signed off at ss, 1.60 V, 100 C with 5% on-chip variation, and hold also at ff.

Core clock distribution
~~~~~~~~~~~~~~~~~~~~~~~

The core clock follows a balanced distribution with reserved trunk channels, as in the published design of the core clock of a large microprocessor (Anderson, Wells and Berta, "The Core Clock System on the Next Generation Itanium Microprocessor", ISSCC 2002, paper 8.5). A root driver on the centre line just west of the bus column feeds four matched branches to tap points at the centres of the load zones: front end north, front end south, east upper channel and east lower channel. The output zone hangs on the nearer east tap. The east branches cross the bus column in two reserved channels, strips kept free of placement at the mid-height of each east channel. The tree builder then builds each zone from its tap, gated nets included, and the zones are balanced to a common insertion. Clock gates are the leaf drivers of their zone and drive at most 32 flops each.

.. list-table:: Insertion budget at ss
   :header-rows: 1

   * - Stage
     - Budget
   * - Test clock mux at the root
     - 0.6 ns
   * - Trunk, pin to zone tap, about 1.95 mm of strong inverter pairs on single-width wire
     - 0.8 ns
   * - Zone tree
     - 1.0 ns
   * - Clock gate as leaf driver
     - 0.6 ns
   * - Margin for derates and balancing
     - 0.5 ns
   * - Insertion (limit 3.5 ns, skew limit 0.6 ns)
     - 3.5 ns

The lane clocks have local trees at their pins (insertion at most 3.0 ns, skew at most 0.5 ns). The transmit clock has one tree along the bus column, balanced between the north and south stages.

Resets
------

Each reset is active low, asserts asynchronously and is released through a two-flop synchroniser in its own domain. The synchroniser is bypassed in test mode. A reset of one domain resets only that domain. The interface chapter states what each reset alone does at the ports.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
   * - ``core_rst_n``
     - Core clock: every unit but the lane capture and the transmit stages
   * - ``lane0_rst_n``, ``lane1_rst_n``
     - Lane capture and the buffer's write side of one lane
   * - ``tx_rst_n``
     - Transmit stages

Crossings
---------

The lane buffer's Gray write pointer, the lane toggle of the phase detector (directly and through its delay line) and the lane's running flag reach the core through two-flop synchronisers. The buffer's data words are read by the core only where the synchronised pointer shows them stable, so they are qualified data. These paths are bounded by ``set_max_delay -ignore_clock_latency`` of one core period with ``set_false_path -hold``, except the delayed toggle, whose path is held between a minimum and a maximum delay (lane buffer chapter, Delay line). No clock groups are declared between core and lanes. The transmit domain has no path to another clock.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - Role
     - Address
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 1 per antenna
     - Taps of 32 attenuator states
     - {state, word[2:0]}, two 16-bit taps per word
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 2 per antenna
     - Ping-pong correlation accumulators
     - {state, entry[3:0]}

Only port 0 is used. Port 1 is held deselected with its clock tied low. Read data arrives after the falling edge and is registered at the next rising edge by the wrapper, so read data is valid two cycles after the request is presented. Each wrapper forces the chip select inactive while ``scan_en`` is high. The memories have a typical timing view only, so timing on their pins is derated by 10% and figures that rest on it are estimates.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at ss, 100 C, 1.60 V
   * - Lane capture
     - Window of 1.8 ns either side of each lane edge at the pins. Setup slack = 1.8 + L - d - t_su - 0.334 and hold slack = 1.8 + d - L - t_h - 0.05 for clock insertion L and data delay d. With L about 1.2 ns and d about 0.8 ns both keep about 1 ns. The 24 data routes are matched to within 0.4 ns and carry no hold buffers.
   * - Attack
     - Four register stages from stage A to the attenuator pin register (compare, decide, code, pin), one cycle each, against the limit of 5 cycles
   * - DC loop
     - Subtract, shift and add in one cycle: 11.111 ns less 0.334 ns of uncertainty and the derates
   * - Memory read
     - Data about 0.5 ns after the falling edge plus 10% derate, captured at the next rising edge, which leaves about 4 ns for the wire
   * - Transmit
     - Pin to stage 1 and stage 2 to pin 4.7 ns each. Stage 1 to stage 2 across about 1.75 mm in 9.7 ns
   * - Links and attenuator codes
     - 5.78 ns from an east pin to its first flop. 6.38 ns from the attenuator pin register to the pin

Test
----

Every flop becomes a scan flop in the flow. The scan ports stand in the RTL with their outputs tied low. Eight chains are stitched by placement and ordered by domain, with falling-edge flops at the head of their chain and lockup latches where a chain changes domain. No chain ends on a synchroniser's first stage. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells whose test enable is ``scan_en``.

Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs are loaded with 10 fF, which stand for the neighbouring blocks' drivers and short wires to them. Scan ports have budgets of 40% of the scan period (16 ns), since the tester's strobe is placed in the middle of the cycle.

Size
----

TAPS, the number of taps of each IQ branch, sets the size. It may be 4 to 8, with throughput unchanged. The README records the cell count at each setting tried and the setting chosen, which is the one nearest to the estimate of 37,000 cells.
