Synthesis size and the TAPS setting
===================================

The first synthesis of the whole block (RTL of commit 0ab2d22 and the gain control of f0d7e77), at TAPS = 6 with fast-adder settings (``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1``, an empty ``ADDER_MAP_FILE``), gave six times the size of the estimate::

    cells: logic 222435, total 227727
    cells: buffers 5273, ties 19, macros 6, flops 14363, clock gates 369

HB3 alone had 28,491 cells per antenna, the LMS 19,918 and the IQ filter 15,984. Global placement of this netlist did not finish: the timing-driven repair made no progress on 228,778 nets in 12 minutes.

Cause and fix
-------------

Two causes were found and fixed.

The decimators used general multipliers fed by coefficient multiplexers. They now build each fixed coefficient from signed digits at elaboration and sum all digit rows in one adder tree, with the same outputs and latencies. The LMS unit forms each gradient term in one adder tree and shares its pre-accumulators. Measured one antenna at a time with the flow's mapping, HB1 to HB3 fell from 35,100 to 21,200 cells and the LMS from 17,300 to 11,800.

Without Yosys's own ABC pass, the flow's area script maps into small gates. HB3 of the old form had 21,000 cells that way and 8,800 with the pass kept, with the same logic depth after buffering. The pass is kept now. With it, plain array multipliers left ABC running for over 30 minutes on the power detector, so the multipliers are Booth-encoded (``SYNTH_OPERATIONS_ARGS = -booth`` with the Kogge-Stone adders).

Cell count against TAPS
-----------------------

Both runs used the RTL of commit d338c91 with the settings of commit 393c001, the TAPS parameter aside. Logic cells leave out buffers and ties, as sign-off counts them.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Logic cells
     - Total
     - Flops
     - Clock gates
   * - 4
     - 110,912
     - 114,775
     - 11,969
     - 307
   * - 6
     - 121,218
     - 125,660
     - 13,023
     - 349

After the LMS and HB3 were pipelined for timing (commit db2c78f), TAPS = 4 gives 111,894 logic cells (115,833 in total, 12,255 flops, 313 clock gates). After the IQ filter's operand registers were added (commit d742cf7), it gives 110,937 logic cells (114,915 in total, 12,429 flops, 313 clock gates), fewer than before although 174 flops were added; the cause was not looked into.

Each step of TAPS moves about 5,150 cells. TAPS = 4 comes nearest the estimate of 37,000 and is the setting chosen. It is still three times the estimate. At commit db2c78f it was 0.8% over sign-off's synthesis limit of 1.5 times the locked 74,000 (111,000). At commit d742cf7 it is 63 cells under that limit. TAPS = 5, 7 and 8 were not synthesised.

The largest units at TAPS = 4, both antennas together:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Gain compensation
     - 19,024
   * - HB3
     - 17,368
   * - LMS
     - 15,236
   * - IQ filter
     - 12,260
   * - Power detector
     - 9,866
   * - HB1
     - 8,504
   * - HB2
     - 6,408

Gain compensation (four 13 x 16 multipliers and two 32-entry table reads per antenna per cycle) and the power detector were not reworked and are the next candidates.
