Reference model
===============

The reference model computes, bit for bit, what one antenna's sample path makes of the raw samples at stage A. It covers DC removal, gain compensation, HB1, HB2, HB3, the IQ corrector and the output rounding, exactly as the sample path and decimator chapters define their arithmetic. Every sample carries its tag (the attenuator state that applied to it), and the model also gives the step queue rule that sets the tags. It uses numpy only. The decimator taps are read from ``model/coefficients.json``, which ``model/design_filters.py`` writes together with ``rtl/rxdfe_coeffs_pkg.sv``.

The IQ corrector keeps its reset taps (QQ centre tap 1.0, QI taps zero) and does not train, so each output is the delayed HB3 output rounded to 16 bits. When you pass a corrector from ``model/iq_model.py`` to ``run_antenna``, that model corrects and trains instead. The model does not cover the lane capture and buffer timing, the attack path and the decimated detector's decisions, the configuration link or the output queue.

Running the model
-----------------

Run the scripts from the repository root.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``python3 model/check_model.py``
     - Runs tones and noise through the model, checks the figures below, checks that every file in ``tests/cases`` listed under test vectors is what the model gives, and exits non-zero on a miss, a missing file or a file it cannot parse
   * - ``python3 model/make_vectors.py``
     - Rewrites the vector files in ``tests/cases``
   * - ``python3 model/check_model.py --coefficients FILE``
     - Checks the model with other taps, for example a trial design

``--vectors DIR`` points the check at another folder of vectors and ``--skip-vectors`` leaves the comparison out. ``make_vectors.py`` takes ``--coefficients`` and ``--output``. The vectors are made from a fixed seed, so a rerun writes the same files. After the taps change you must rerun ``make_vectors.py``, because the check fails on stale vectors.

The figures checked, with the values for the current taps, are:

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Check
     - Limit
     - Current value
   * - Passband ripple, 37 tones from -9 to +9 MHz through the whole chain (state 30)
     - 0.025 dB p-p
     - 0.021 dB
   * - Gain error against COMP_GAIN / 4 over the same tones
     - 0.025 dB
     - 0.012 dB
   * - Alias rejection, 13 tones across each of the 7 folding bands, phases 0 and 5
     - 60 dB
     - 63.7 dB (at -13.5 MHz)
   * - Alias rejection, noise filling the folding bands
     - 60 dB
     - 69.6 dB
   * - Output amplitude of a full-scale 12-bit tone (2047) at 1 MHz, state 0
     - 2047 / 4 within 0.02 dB
     - 511.56 LSB (-36.13 dBFS)
   * - DC estimate, offsets of +300 and -200 with a tone and noise, shift 12
     - first-order response within 2 LSB
     - 1.1 LSB
   * - DC settling to within 1 LSB
     - 1.25 x 2^shift x ln(offset) cycles
     - 23,168 cycles (257 us) for +300
   * - Residual offset at the output after settling
     - 0.5 output LSB
     - 0.19 LSB

It also checks that a noiseless offset settles exactly, that a shift of 0 acts as 1, that the estimate holds while the lane is down, that the compensation changes on exactly the raw sample that the step queue rule gives (latencies 0, 16, 17 and 511), that each antenna's queue keeps its own latency and a latency above 511 is refused, that an output carries the tag of its centre sample, and that the IQ model with its reset taps and training off gives the same outputs as the plain rounding.

Note that the output keeps the upper 16 of the 18 bits, so at state 0 one output LSB is four converter LSBs and a full-scale converter tone comes out at -36 dBFS. The 18-bit headroom is taken by the compensation gain of up to 31 dB.

Sample numbering and the DC loop
--------------------------------

Raw sample n of a lane is counted at stage A. Cycle c holds raw samples 2c (s0) and 2c + 1 (s1). Raw sample 0 is the rising-edge sample of the first pair word that the lane delivers after it comes up. The model treats every sample before it as zero, which is what stage A substitutes while the lane is down.

In each cycle the DC loop subtracts the estimate held at the start of that cycle from both samples, and the cycle's own two samples update the estimate used from the next cycle on.

Decimation phase
----------------

Each output sample is centred on one raw sample c and is formed from raw samples c - 81 to c + 81 (3 + 2 x 5 + 4 x 17). It carries the tag of raw sample c. All outputs of one run are centred on raw samples with the same remainder p = c mod 8, the decimation phase. It is made of three parities:

``p = h1 + 2 x h2 + 4 x h3``

where h1 is the parity of the raw samples on HB1's centre tap, h2 the parity of the HB1 outputs on HB2's centre tap and h3 that of the HB2 outputs on HB3's centre tap, each counted from the output centred on raw sample h1, h1 + 2 h2 and so on. h1 is fixed by the design of HB1. h2 and h3 depend on the cycle in which the lane first delivers samples, counted from the core reset that starts the HB2 and HB3 load enables. The present HB1 centres on s0 (h1 = 0), so a start moved by one cycle steps p by 2 and only the even phases occur. The vector files hold all eight phases, so that a testbench depends on neither.

``run_antenna(raw_i, raw_q, phase)`` lists output k of the phase centred on raw sample 8 x (k - 11) + phase. The first 11 outputs lead the one centred on raw sample p, so the list begins with outputs that see only zeros, and every output whose window reaches raw sample 0 is included. The list ends with the last output whose window lies inside the given samples.

Steps and tags
--------------

A code change at an antenna's pin register in cycle P applies to raw sample 2P + L of that antenna at its stage A and to every later sample, where L is the antenna's step latency (GC_STEP_LATENCY0 or GC_STEP_LATENCY1, 0 to 511). For even L that is s0 of cycle P + L/2, for odd L s1 of cycle P + (L - 1)/2. ``StepQueue`` in the model turns one antenna's list of changes into the tag of every raw sample, and ``step_queues`` makes one queue for each antenna from the two latencies. With 8 steps pending, a further change replaces the newest one. The model counts a step as pending in cycle P while its raw sample is later than 2P + 1. The gain control's rules keep fewer than 8 steps pending in practice, so a testbench should not rely on this case.

The check runs a tone of 1400 LSB at 2.3 MHz with steps between codes 6 and 0 every 200 cycles on both antennas. The converter applies each code at a pin-to-stage-A latency of 13 raw samples on antenna 0 and 15 on antenna 1, the two lane buffer latencies N = 6 and N = 7 with the same converter. With each antenna's step latency equal to its own lane's, both outputs must stay within 1.5 LSB of their level, and the model gives 1.35 LSB. With antenna 0's latency used for both, antenna 1 departs by 72.6 LSB. The check requires more than 15 LSB in that case, so that it tells a wrong latency apart.

The compensation table's reset values are in ``gain_table.hex`` below.

Test vectors
------------

``make_vectors.py`` writes the files below into ``tests/cases``. Each is a ``$readmemh`` text file. The first line is a comment that names the generating script, further comment lines give the content, and then one hexadecimal word follows per line.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - File
     - Words
     - Lines of data
   * - ``datapath_lane0.hex``, ``datapath_lane1.hex``
     - Raw samples of lane 0 and lane 1, ``{I[11:0], Q[11:0]}`` as on ``lane*_data``. Line 2m is driven on the rising lane edge and line 2m + 1 on the falling edge.
     - 6,144 (3,072 cycles)
   * - ``datapath_expected0.hex``, ``datapath_expected1.hex``
     - Output samples of antenna 0 and 1 at state 0, ``{I[15:0], Q[15:0]}`` as on ``out_data``. Line 768 x p + k holds output k of phase p.
     - 8 x 768
   * - ``datapath_gain_expected0.hex``, ``datapath_gain_expected1.hex``
     - As above from the same lane files, antenna 0 at state 13 and antenna 1 at state 31. Line 256 x p + k holds output k of phase p. The outputs depend only on the first 1,024 cycles of the lane files.
     - 8 x 256
   * - ``datapath_dc.hex``
     - DC_I0, DC_Q0, DC_I1 and DC_Q1 as read back after the last cycle of the lane files, 16 bits sign-extended
     - 4
   * - ``hb_coefficients.hex``
     - HB1, HB2 and HB3 taps in order, signed 18 bits
     - 7 + 11 + 35
   * - ``gain_table.hex``
     - COMP_GAIN[0] to COMP_GAIN[31] reset values
     - 32

The lane files hold these signals:

.. list-table::
   :header-rows: 1

   * - Lane
     - Offset (I, Q)
     - In-band tones
     - Alias-band tones
     - Noise (rms per branch)
     - Q error
   * - 0
     - +45, -30
     - +1.25, -3.6, +8.7 MHz
     - +16.2 MHz (HB3 band), +84 MHz (HB1 band)
     - 18 LSB
     - none
   * - 1
     - -62, +17
     - -0.8, +5.1, -8.9 MHz
     - -41 MHz (HB2 band), +27.9 MHz (HB3 band)
     - 25 LSB
     - gain 1.02, phase 1.5 degrees

Running the datapath case
~~~~~~~~~~~~~~~~~~~~~~~~~

The case runs at the register reset values (DC_CTRL shift 12 and enabled, GC_CTRL with automatic control and both detectors off, manual codes 0, training off). To run it in the testbench:

1. Reset the core and hold both lanes in reset for at least 200 core cycles after the core reset ends, so that the decimator and corrector histories hold zeros. For the gain variant, write GC_MANUAL_CODE0 = 13 and GC_MANUAL_CODE1 = 31 during this time and wait at least 300 cycles after the writes, so that the steps have left the step queue before the first sample.
2. Release the lane resets and drive the lane files from the first lane clock edge on, so that line 0 becomes raw sample 0.
3. Collect the output samples of each antenna (``out_tag`` 0 and 1) in order of arrival.
4. Lock to the phase. Take the first nonzero sample received. For each phase, find the first nonzero expected word and compare the received samples from there on with the expected words from there on. Exactly one phase must match every word to the end of its list.
5. To check the DC readback, keep driving each lane after its last line with the constant word ``{DC_I[11:0], DC_Q[11:0]}`` of that antenna from ``datapath_dc.hex``. A constant input equal to the estimate leaves the rounded estimate unchanged, so DC_I0 to DC_Q1 then read back the file's values at any later time.

The phase found must stay the same for the same lane start cycle. A start one cycle later gives the phase two lower (modulo 8) with the present HB1.
