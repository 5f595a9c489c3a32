Decimators
==========

Each antenna decimates by eight in three half-band stages. HB1 (``rxdfe_hb1``) takes the two compensated samples of every core cycle at 180 MS/s and delivers one sample per cycle at 90 MS/s. HB2 (``rxdfe_hb2``) halves that to one sample every second cycle at 45 MS/s, and HB3 (``rxdfe_hb3``) to one sample every fourth cycle at 22.5 MS/s. All three pass 0 to 9 MHz and reject every band that folds onto 0 to 9 MHz at their own output by at least 60 dB.

Every sample carries its 5-bit attenuator state (its tag). An output sample carries the tag of the input sample at the filter's centre tap.

Coefficients
------------

The filters are equiripple half-bands with passband edge 9 MHz. The coefficients are signed 18-bit integers with 17 fraction bits, so the centre tap 0.5 is 65536. ``model/design_filters.py`` designs and quantises them and writes both ``rtl/rxdfe_coeffs_pkg.sv`` (package ``rxdfe_coeffs_pkg``, one localparam ``HBn_Hk`` per distinct tap) and ``model/coefficients.json`` (the full impulse responses, for the reference model). Never edit either file by hand. The design step needs numpy and scipy.

In the table, h(k) is the tap at offset k from the centre. Taps are symmetric, h(-k) = h(k), and taps at even offsets other than zero are zero.

.. list-table::
   :header-rows: 1

   * - k
     - HB1 (7 taps)
     - HB2 (11 taps)
     - HB3 (35 taps)
   * - 0
     - 65536
     - 65536
     - 65536
   * - 1
     - 37166
     - 39137
     - 41409
   * - 3
     - -4413
     - -7617
     - -12993
   * - 5
     -
     - 1272
     - 6895
   * - 7
     -
     -
     - -4076
   * - 9
     -
     -
     - 2437
   * - 11
     -
     -
     - -1407
   * - 13
     -
     -
     - 756
   * - 15
     -
     -
     - -360
   * - 17
     -
     -
     - 152

Responses
---------

``model/check_filters.py`` reads ``model/coefficients.json``, checks that the package holds the same integers, and measures the quantised filters. It exits with an error if a file is missing or unreadable, or if any figure misses its limit below. You can point it at another file with ``--coefficients`` and ``--package``.

Each filter is measured at its own input rate. The folding band of a stage is the band within 9 MHz of half its input rate. The cascade is measured at 180 MS/s, against every band that folds onto 0 to 9 MHz at 22.5 MS/s.

.. list-table::
   :header-rows: 1

   * - Filter
     - Folding band (MHz)
     - Worst rejection (dB)
     - Limit (dB)
     - Passband ripple, 0 to 9 MHz (dB peak to peak)
     - Limit (dB)
   * - HB1
     - 81 to 90
     - 72.26
     - 72
     - 0.0041
     - 0.005
   * - HB2
     - 36 to 45
     - 68.44
     - 68
     - 0.0065
     - 0.008
   * - HB3
     - 13.5 to 22.5
     - 63.23
     - 63
     - 0.0120
     - 0.015
   * - Cascade
     - 13.5 to 31.5
     - 63.75
     - 63
     - 0.0211
     - 0.025
   * - Cascade
     - 36 to 54
     - 71.54
     - 63
     -
     -
   * - Cascade
     - 58.5 to 76.5
     - 94.95
     - 63
     -
     -
   * - Cascade
     - 81 to 90
     - 72.27
     - 63
     -
     -

The requirement is 60 dB. The tighter rejection limits are the quantised designs' own figures, rounded down, so that a damaged coefficient fails the check even when it still meets 60 dB. The cascade's DC gain is +0.007 dB.

Arithmetic
----------

Every filter forms the full-precision sum of products and rounds it once:

``y = sat18((acc + 2**16) >>> 17)``

where ``acc`` is the sum of h(k) times the input samples, and ``sat18`` clamps to -131072 to 131071. The symmetric pairs are added first (19 bits), and sums are 37 bits wide, which holds the largest sum without overflow. Full-scale inputs can saturate the output, because the sum of the magnitudes of the taps is above 1 (1.13 for HB1, 1.23 for HB2 and 1.58 for HB3).

No filter has a general multiplier. Each coefficient is split into canonical signed digits at elaboration, from the integers in ``rxdfe_coeffs_pkg``, and every nonzero digit adds the pre-added pair shifted by the digit's position (39 rows for HB3, 13 for HB2 and 11 for HB1). A pair enters the sum in offset binary (the pair plus 2**18), or as its complement for a negative digit, so that no row is sign-extended. The offsets of all rows, the offset of the centre sample and the rounding half are folded into one constant. HB1 leaves the reduction of the rows to synthesis, which builds one adder tree. HB2 and HB3 reduce them in carry-save form, as described below.

HB1 computes one output per cycle from the two input samples (polyphase), with one adder tree per branch. The pipeline registers the input history, the pre-added pairs, the bits of the sum above the fraction and the saturated result before the output register.

HB2 has one adder tree, shared by I and Q. It computes I in one cycle and Q in the next. The delay lines load every second cycle. In the cycle after the pre-add, six levels of full adders reduce the 13 rows, the centre sample and the constant to a sum and a carry word, which are registered. The next cycle adds the two words, keeps the bits above the fraction and saturates, so no stage holds both the rows' reduction and a carry-propagate adder. The latency did not change. With the whole sum in one cycle, the path from the pre-added pairs missed the cycle by up to 0.09 ns at ss on the placed database, with ideal clocks.

HB3 also shares one adder tree between I and Q. The lines hold still for four cycles after each load. I is pre-added in the first cycle and Q in the second. The branch select is copied once per pair and once for the centre sample, because a single flop would drive about 340 multiplexers.

The 39 rows and the centre sample are dealt in turn to two groups of 20. In the cycle after the pre-add, layers of full adders reduce each group to two words (a sum word and a carry word), and the four words are registered. No carry is propagated in this stage. In the next cycle the four words are reduced to two, which are registered again. In the cycle after that, the two words and the offset constant are added, and only the bits above the fraction are kept. The sum is saturated into the I or Q result register four cycles after the pre-add, where it waits until ``out_valid``. The latency stays at 42 cycles.

The tree is built this way for setup at ss. On the placed database of the earlier design, which summed about 10 rows into each of four quarters in one cycle, the path from the pre-added pairs to the quarter registers had up to 10.39 ns of logic (slack -0.784 ns), and the following sum of the quarters up to 11.0 ns. A stage can hold about 9.0 ns of logic at ss. With the flow's synthesis settings a carry-propagate adder of 37 bits alone takes 5 to 6 ns, so no stage now holds more than one, and the full-adder layers go where no such adder is. A synthesis of ``rxdfe_hb3`` alone with the flow's settings, timed at ss with ideal clocks and no wires, gives the following logic delays. The placed figures of the earlier design were 1.26 to 1.35 times these. The pre-add itself did not change, and its figure moved only because synthesis maps the module as a whole.

.. list-table::
   :header-rows: 1

   * - Stage
     - Quarters (ns)
     - Carry-save (ns)
   * - Branch select to pre-added pair
     - 7.51
     - 5.47
   * - Pre-added pair to quarter, or to group words
     - 7.67
     - 5.51
   * - Quarter to half, or group words to combined words
     - 7.51
     - 2.21
   * - Half, or combined words, to sum
     - 5.99
     - 5.02

Every register of the tree holds only bits that can change. The bits that can be one are found at elaboration by running the same reduction on masks, with OR in place of XOR. The rows are unsigned, so the words of a group, which are never negative, also stay below the bit length of the group's largest total, and the bits above are not registered. Sum bits below both the carry word and the lowest one of the offset cannot carry into the kept bits, so they are not registered either. The offset is added only in the last stage, because its constant bits would otherwise make constant bits in the words. Synthesis removes a constant flop and merges two equal flops, and the sign-off's register match then cannot pair them. The module's synthesis keeps a flop for every register bit of the tree.

The registers of HB2 and HB3 that load at the lower rates are clocked through ``rxdfe_clock_gate``, with at most 32 flops on each gate. The data registers of the three filters have no reset. The phase counters and ``out_valid`` are reset.

Ports
-----

The three modules take the core clock ``clk`` and the synchronised core reset ``rst_n``. HB2 and HB3 also take ``scan_en``, which enables their clock gates during scan shift.

.. list-table::
   :header-rows: 1

   * - Module
     - Inputs
     - Outputs
   * - ``rxdfe_hb1``
     - ``in_i0``, ``in_q0``, ``in_i1``, ``in_q1`` (signed 18, s0 earlier), ``in_tag0``, ``in_tag1``
     - ``out_i``, ``out_q`` (signed 18), ``out_tag``, new every cycle
   * - ``rxdfe_hb2``
     - ``in_i``, ``in_q`` (signed 18), ``in_tag``, every cycle
     - ``out_valid`` (every second cycle), ``out_i``, ``out_q``, ``out_tag``
   * - ``rxdfe_hb3``
     - ``in_valid`` (every second cycle), ``in_i``, ``in_q``, ``in_tag``
     - ``out_valid`` (every fourth cycle), ``out_i``, ``out_q``, ``out_tag``

``in_tag1`` of HB1 is not used, because the s1 samples never sit at the centre tap. HB3 requires at least one cycle without ``in_valid`` between two valid inputs.

Latency and decimation phase
----------------------------

The latency is counted from the cycle in which the centre sample is at the input to the cycle in which the output is presented (``out_valid`` high for HB2 and HB3). Cycle 0 is the first cycle after ``rst_n`` is released, which ends with the first rising edge of ``clk`` that finds ``rst_n`` high.

.. list-table::
   :header-rows: 1

   * - Filter
     - Latency (cycles)
     - Centre samples
     - First valid output
   * - HB1
     - 5
     - s0 of every cycle
     - every cycle (see below)
   * - HB2
     - 11
     - inputs of the even cycles 0, 2, 4 and so on
     - cycle 11, centred on the input of cycle 0
   * - HB3
     - 42
     - the 1st, 3rd, 5th and following valid inputs after reset
     - 42 cycles after the 1st valid input, once the 18th valid input has arrived

HB1 has no phase of its own, so its output in cycle c + 5 is centred on s0 of cycle c and carries ``in_tag0`` of that cycle. HB2 and HB3 hold ``out_valid`` low until the first output whose centre arrived after reset. The taps before the centre of the first outputs still see whatever the delay lines held before reset.

When the three filters share one reset and are chained as in ``rxdfe_rx_chain``, each HB3 output is centred on s0 of an HB1 input cycle c with c = 3 modulo 4. The first valid HB3 output is centred on s0 of HB1 input cycle -5 and the second on cycle -1, so both carry HB1 outputs from before reset. From the HB1 input cycle of the centre sample to HB3's ``out_valid``, the chain takes 5 + 11 + 42 = 58 cycles.

Verification
------------

You can regenerate and check the coefficients with::

   python3 model/design_filters.py
   python3 model/check_filters.py
