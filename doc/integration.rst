Integration notes
=================

This chapter is for the owner of the chip that places the block. The block sits between the converter macros to the west and the baseband to the east, and the transmit bus crosses it from north to south.

Views
-----

``make handoff`` builds the views below into ``build/rxdfe/handoff``. Until the block is signed off, the README states which of them come from a layout that still has open items.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``rxdfe.gds``
   * - Abstract
     - ``rxdfe.lef``
   * - Timing models, one per corner
     - ``rxdfe_ss_100C_1v60.lib``, ``rxdfe_ff_n40C_1v95.lib``
   * - Netlist
     - ``rxdfe.v``
   * - Parasitics
     - ``rxdfe_ss_100C_1v60.spef``, ``rxdfe_ff_n40C_1v95.spef``
   * - Constraints
     - ``rxdfe_func.sdc``, ``rxdfe_shift.sdc``
   * - Pin order
     - ``rxdfe_pins.csv`` (edge, order, layer and position of every pin)

Each timing model is written in a session with only its own corner loaded, because a session with several corners gives the fast view the slow clock-to-output delays and hides hold misses at the chip level.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West, north half
     - ``lane0_clk`` in the middle of ``lane0_data[23:0]``, ``lane0_rst_n``, then ``atten0_code[4:0]``
   * - West, mid-height
     - ``core_clk``, ``core_rst_n``
   * - West, south half
     - Mirror of the north half for lane 1 and ``atten1_code[4:0]``
   * - North, west end of the middle third
     - ``tx_clk``, ``tx_rst_n``, ``tx_in_data[127:0]`` (bit 0 westmost), ``tx_in_valid``
   * - South, same x as the north pins
     - ``tx_out_data[127:0]`` (bit 0 westmost), ``tx_out_valid``
   * - South, west third
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - East, mid-height
     - ``cfg_data[15:0]``, ``cfg_valid``, ``cfg_ready``, ``out_data[31:0]``, ``out_tag[1:0]``, ``out_valid``, ``out_ready``

The transmit pins keep the neighbours' order so that the bus runs straight through. Signal pins use met2 and met4 only.

Power
-----

The block's supply pins are its met5 straps, at the chip's strap pitch, for ``VPWR`` and ``VGND``. The chip's own met5 straps must land on them. Signals stay on met1 to met4. The memories' supplies (``vccd1``, ``vssd1``) are tied to ``VPWR`` and ``VGND`` inside the block through met4 rings.

The requirement allows a static drop of 3% on each rail, each memory taken at 6 mW. The drop is measured from the block's met5 pins, so the chip's grid above them must take its own share of the supply tolerance on top of that figure.

Clocks and resets at the boundary
---------------------------------

``core_clk`` and the lane clocks must come from the same source at 90 MHz. The lane clocks may have any fixed phase to ``core_clk``, but firmware must choose the lane buffer's start edge for that phase (see the lane buffer chapter). ``tx_clk`` is asynchronous to the others. Each reset may be asserted at any time, alone, and must be held for at least two cycles of its clock. After a core reset, the baseband must start a new configuration packet with a header.

Chip-level timing
-----------------

Port budgets are given against the mean clock arrival at the block's registers: 5.0 ns on the east links and on the transmit bus, 4.4 ns on the attenuator codes. The lane data window is given at the pins against the lane clock pin, on both edges. Read each mode's SDC from the hand-off views with the chip's clocks.
