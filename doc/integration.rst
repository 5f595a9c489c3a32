Integration
===========

The block is placed between the converter macros to the west and the baseband to the east,
and the 128-bit transmit bus crosses it from north to south. It is one flat sky130hd block
of 2,569.56 x 1,982.88 um (5.095 mm\ :sup:`2`) with six SRAM macros inside, supplied on
VPWR and VGND through met5 straps that are its supply pins. Every figure that depends on the
layout (clock insertions, the models' port figures, power and leakage) is given under
`Layout figures`_ for the release that the views come from.

Views
-----

``make handoff`` builds the views from the final database into ``BUILD/handoff`` and reads
each of them back (``make handoff-check``). The check fails when a view does not read back
or when a port figure of a model differs from the routed block, timed without derates, by
more than 0.010 ns.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``rxdfe.gds``
     - cells, SRAMs and fill merged, top cell ``rxdfe``, a label on every pin
   * - Abstract
     - ``rxdfe.lef``
     - outline, signal pins, VPWR and VGND as the met5 straps, obstructions
   * - Timing models
     - ``rxdfe_slow.lib``, ``rxdfe_fast.lib``
     - functional mode at ss 100 C 1.60 V and ff -40 C 1.95 V, area and leakage
   * - Netlists
     - ``rxdfe.v``, ``rxdfe_power.v``
     - without supply pins, fill and tap cells, and with every cell and the supply pins
   * - Parasitics
     - ``rxdfe_slow.spef``, ``rxdfe_fast.spef``
     - every routed signal net
   * - Constraints
     - ``rxdfe_func.sdc``, ``rxdfe_shift.sdc``
     - the block's clocks, port delays and exceptions, naming only its ports
   * - Pin table
     - ``rxdfe_pins.csv``
     - name, direction, layer, centre, edge and order along the edge of every signal pin

Each timing model is written in a session that holds only its own corner's cell views and
parasitics, so that no delay of the other corner enters it.

Outline and pins
----------------

The outline is 2,569.56 x 1,982.88 um with its origin at the lower left. The core sits
10.12 um inside the left and right edges and 10.88 um inside the bottom and top edges.
Every signal pin touches the die edge. The pin table lists the pins edge by edge in the
order that the neighbour sees them, the west and east edges from north to south and the
north and south edges from west to east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Layer and step
   * - West, north half
     - ``lane0_rst_n``, ``lane0_data[23:12]``, ``lane0_clk``, ``lane0_data[11:0]``,
       ``atten0_code[4:0]``, from y 1,504.50 to 1,459.62 um
     - met3, 1.36 um
   * - West, mid-height
     - ``core_clk`` at y 991.78 um, ``core_rst_n`` at 990.42 um
     - met3
   * - West, south half
     - ``atten1_code[0:4]``, ``lane1_data[0:11]``, ``lane1_clk``, ``lane1_data[12:23]``,
       ``lane1_rst_n``, from y 523.26 to 478.38 um (the mirror of lane 0)
     - met3, 1.36 um
   * - North
     - ``tx_clk``, ``tx_rst_n``, ``tx_in_data[0:127]``, ``tx_in_valid``, from x 859.74 to
       979.34 um
     - met4 and met2 in turn, 0.92 um
   * - South, under the north pins
     - ``tx_out_data[0:127]``, ``tx_out_valid``, each at the x of its input
     - met4 and met2 in turn, 0.92 um
   * - South, west third
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``, from
       x 401.58 to 467.82 um
     - met4, 3.68 um
   * - East, mid-height
     - ``cfg_data[15:0]``, ``cfg_valid``, ``cfg_ready``, ``out_data[31:0]``,
       ``out_tag[1:0]``, ``out_valid``, ``out_ready``, from y 1,028.50 to 953.70 um
     - met3, 1.36 um

The transmit pins keep the same order on both edges, so that the bus runs straight through
the block at the chip's own pitch. The lane clock sits in the middle of its data pins, and
each attenuator code sits between its lane and the middle of the west edge.

Keep-outs and power grid
------------------------

The abstract covers nwell, pwell, li1 and met1 to met4 over the whole outline, so your
router reaches the block only at its pin shapes on the edges. Metal 5 is left open apart
from the supply straps, and you can route across the block there.

The supply pins are the block's met5 straps. They run east to west from x 10.12 to
2,559.44 um, 3.2 um wide. VGND has 33 straps, centred at y = 40.88 + 60k um, and VPWR 32,
centred at y = 70.88 + 60k um, so the straps of one net are 60 um apart and the two nets
alternate every 30 um. Your met5 grid must land on these straps with the same pitch and
offset, because the block's met4 stripes (1.6 um wide every 27.14 um) reach the chip only
through them. The SRAMs' own supplies (vccd1, vssd1) are joined to VPWR and VGND inside the
block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``core_clk``
     - 90 MHz (11.111 ns)
     - reference of the block
   * - ``lane0_clk``, ``lane1_clk``
     - 90 MHz, both edges used
     - from the source of ``core_clk``, at any fixed phase, which is not known
   * - ``tx_clk``
     - 100 MHz (10.0 ns)
     - asynchronous to every other clock
   * - ``scan_clk``
     - 25 MHz (40.0 ns)
     - shift mode only, selected for every domain while ``test_mode`` is high

The lane clocks need not keep a known phase to ``core_clk``. Firmware reads the phase
detector once the lane runs and sets LANE_CTRL ``start_edge`` to ``near_rise``, and keeps
that setting through lane resets and lane clock stops (see the lane buffer chapter). No
path at the block's ports joins two clocks, so you need no clock groups between them at
the chip level.

The block's clock trees start at its clock pins. The port budgets of each clock are counted
from one reference register, the one whose clock arrival is nearest the mean of that
clock's registers. The timing models hold the insertions in their setup, hold and output
arcs, so you time the block from the clock at its pins. The models carry no clock tree
arcs, so when you balance the chip's clock trees, count each of the block's clock pins as a
sink with the insertion of its reference register (`Layout figures`_).

Resets
------

Each reset is active low, asserts asynchronously and is released through a two-flop
synchroniser in its own domain, which ``test_mode`` bypasses. No order is required between
the resets. Each can be asserted and released alone at any time, and the other domains
carry on. At power-up, start the clocks, hold every reset low and then release them in any
order.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``core_rst_n``
     - Every core register returns to its reset value and the output queue is emptied.
       ``cfg_ready`` and ``out_valid`` are low during the reset and ``cfg_ready`` also in the
       first cycle after it. The attenuator pins go to code 0. The tap macros are rewritten
       with the default taps in the first 256 cycles after the release. The first word then
       taken on the configuration link is a header, so a packet cut by the reset must be sent
       again in full. Both LANE_CTRL registers and both step latencies (GC_STEP_LATENCY0 and
       GC_STEP_LATENCY1) return to their reset values, so write back the stored settings,
       after which the lanes keep their latency from before.
   * - ``lane0_rst_n``, ``lane1_rst_n``
     - The lane's capture flops and the write side of its buffer are reset. Counted from the
       core cycle in which the reset is asserted at the pin, the antenna's samples at stage A
       are zeros from the second to the fourth cycle on, and the sticky lane-down bit is set.
       Counted from the core cycle of the release, stage A carries samples again from the
       eighth to the tenth cycle on, at the same latency (lane buffer chapter, Resets and a
       stopped lane clock).
   * - ``tx_rst_n``
     - ``tx_out_valid`` is low during the reset and until a valid word has passed both
       stages after it. The stages take data from the third ``tx_clk`` edge after the
       release. The data flops are not reset.

Port timing
-----------

In functional mode the lane data are timed at the pins against the lane clock pin, and every
other port against the mean clock arrival at the block's registers. A maximum delay takes
the corner that is worse for setup and a minimum delay the corner that is worse for hold,
so one file holds at ss and ff.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``lane0_data``, ``lane1_data``
     - lane clock, both edges
     - valid 1.8 ns either side of each edge at the pins
   * - ``cfg_data``, ``cfg_valid``, ``out_ready``
     - ``core_clk``
     - input 5.0 ns after the mean arrival
   * - ``cfg_ready``, ``out_data``, ``out_tag``, ``out_valid``
     - ``core_clk``
     - output 5.0 ns before the mean arrival
   * - ``atten0_code``, ``atten1_code``
     - ``core_clk``
     - output 4.4 ns before the mean arrival
   * - ``tx_in_data``, ``tx_in_valid``
     - ``tx_clk``
     - input 5.0 ns after the mean arrival
   * - ``tx_out_data``, ``tx_out_valid``
     - ``tx_clk``
     - output 5.0 ns before the mean arrival

``rxdfe_func.sdc`` gives the lane data as input delays of 1.8 ns (minimum) and 3.756 ns
(maximum) after each lane clock edge. It gives every other port at the pins, moved by the clock
arrival at the reference register as the block's derated timing gives it. The late arrival
(ss) is added to a maximum input delay and taken off a minimum output delay, and the early
one (ff) is added to a minimum input delay and taken off a maximum output delay. The header
of the file names each reference register and both arrivals.

The reset pins carry recovery arcs in the models and no hold check. ``scan_in`` and
``scan_out`` are not sampled in functional mode, and the file bounds paths to
``scan_out`` to 10 ns. The block's internal exceptions (its crossings, reset synchronisers
and scan data pins) stay inside the models and are left out of the file.

A setup or hold figure of a model is the time that the data must be stable before or after
the clock edge at the pin, and an output figure is the delay from the clock edge at the pin
into a 10 fF load. A negative setup figure means that the data may arrive after the clock
edge at the pin, because the clock reaches the registers later than the data. For the lane
data the worse of the two lanes is given.

The models leave out the block's on-chip variation derates (5% on cells and nets), which
the block's own timing applies. Against the routed block with its derates the models are
optimistic, so apply your own derate to the block's arcs, checks included
(``set_timing_derate -cell_check``), or keep the margin given under `Layout figures`_ on
these ports.

In shift mode ``rxdfe_shift.sdc`` holds ``test_mode`` and ``scan_en`` at 1 and gives every
port against the mean ``scan_clk`` arrival: ``scan_in`` 0 to 8.0 ns, ``scan_out`` 0 to
16.0 ns, the functional ports 16.0 ns and the resets 8.0 ns. The file gives them at the
pins with the ``scan_clk`` arrival at its reference register added (`Layout figures`_). The models are for functional mode only, so
shift mode is timed from that file and the netlist with its parasitics.

Power and IR drop
-----------------

The sign-off run gives the power at tt on its simulated workload at 90 MHz, with
parasitics, and the static drop on each rail with the supplies fed at the block's met5
straps. Both take each SRAM at 6 mW. The static drop may be at most 3% of the supply on
each rail. Your grid above the straps must keep its own drop within what is left of the
chip's supply tolerance.

Estimates
---------

The SRAMs have a typical timing and power view only. These figures therefore rest on it
and are estimates: the timing of every path into or out of an SRAM (derated by 10% in the
block's constraints), the SRAM share of the power, the SRAM leakage in both timing models,
and the IR drop. The SPEF files of the two corners carry the same RC, because the kit's
extraction rules hold one process model.

Layout figures
--------------

The figures below are those of release 1.7: the route of release 1.6 (commit 5309854) up to
its antenna stage, and the ECO stage of commit 4d79197, signed off whole at that commit (see
the README). The clock and port figures are read from its hand-off views by
``make handoff-check``, and the power and IR drop figures come from its sign-off run.

.. list-table:: Clocks, power and IR drop
   :header-rows: 1

   * - Figure
     - ss 100 C 1.60 V
     - ff -40 C 1.95 V
     - tt 25 C 1.80 V
   * - ``core_clk`` arrival at its reference register, as written in the header of ``rxdfe_func.sdc``
     - 2.849 ns
     - 1.063 ns
     -
   * - ``tx_clk`` arrival at its reference register, as written in the header of ``rxdfe_func.sdc``
     - 3.596 ns
     - 1.243 ns
     -
   * - ``scan_clk`` arrival at its reference register, as written in the header of ``rxdfe_shift.sdc``
     - 4.435 ns
     - 1.609 ns
     -
   * - Leakage in the timing models
     - 0.810 mW
     - 0.091 mW
     -
   * - Power on the workload: total, internal, switching, leakage (estimate, SRAM power from the given figure)
     -
     -
     - 182.6, 82.5, 64.1, 0.090 mW
   * - Power of the clock network, and of the six SRAMs (estimate)
     -
     -
     - 42.4 mW, 49.5 mW
   * - Static IR drop (estimate, SRAM power from the given figure)
     -
     -
     - 1.16 mV, 0.064%

.. list-table:: Port figures of the timing models (ns)
   :header-rows: 1

   * - Ports
     - Figure
     - ss
     - ff
     - ``rxdfe_func.sdc`` at the pins (min, max)
   * - ``lane0_data``, ``lane1_data``
     - setup, hold at the rising edge, worse lane
     - 0.287, 0.579
     - -0.029, 0.274
     - 1.800, 3.756
   * - ``lane0_data``, ``lane1_data``
     - setup, hold at the falling edge, worse lane
     - 0.339, 0.787
     - 0.011, 0.304
     - 1.800, 3.756
   * - ``tx_in_data``, ``tx_in_valid``
     - setup, hold
     - 0.316, 1.771
     - 0.230, 0.684
     - 6.243, 8.597
   * - ``cfg_data``, ``cfg_valid``, ``out_ready``
     - setup, hold
     - 1.874, 2.151
     - 0.432, 1.028
     - 6.063, 7.849
   * - ``cfg_ready``, ``out_*``
     - clock to output, latest and earliest
     - 5.369, 3.733
     - 2.096, 1.496
     - 2.151, 3.937
   * - ``atten0_code``, ``atten1_code``
     - clock to output, latest and earliest
     - 4.371, 4.117
     - 1.692, 1.600
     - 1.551, 3.337
   * - ``tx_out_data``, ``tx_out_valid``
     - clock to output, latest and earliest
     - 4.416, 3.807
     - 1.626, 1.431
     - 1.403, 3.757
   * - every port
     - largest difference from the routed block without derates
     - within 0.010
     - within 0.010
     -
