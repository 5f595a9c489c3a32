Physical design
===============

The rxdfe block is one flat sky130hd layout with six SRAM macros. Synthesis runs in
OpenROAD-flow-scripts, and the team's own OpenROAD stages take the netlist through
floorplan, macro and pin placement, power grid, taps, scan replacement, keep-outs and
global placement. Each stage reads the database of the stage before it and writes its own,
so you can rerun the flow from the stage whose script changed.

Running the flow
----------------

The targets live in ``flow/flow.mk``, which the top-level Makefile includes.

=================  ==============================================================
Target             Result
=================  ==============================================================
``synth``          netlist and ``reports/cells.txt`` with the cell count
``floorplan``      outline, macros, pins, taps, power grid, scan flops, keep-outs
``place``          global placement, slow-corner timing report and a picture
``place-check``    fails on a loose endpoint, an unmatched constraint, an illegal
                   macro or a loose supply pin, in both modes
``place-report``   timing reports of both modes
=================  ==============================================================

Set ``BUILD`` to move the build folder (default ``build/rxdfe``), ``THREADS`` to pin the
threads of each OpenROAD session (default 4) and ``TAPS`` to size the IQ filters. The
stage databases are in ``BUILD/db``, logs in ``BUILD/logs`` and reports in
``BUILD/reports``. A stage depends on the checksum of its script and of the functional
SDC, so saving a file without changing it reruns nothing.

``scripts/check_floorplan.tcl`` holds the placed design to the floorplan and scan targets
and prints one line for each item::

    BUILD=build/rxdfe openroad -no_init -exit scripts/check_floorplan.tcl

Synthesis settings
------------------

Synthesis maps against the slow corner (ss, 100 C, 1.60 V) with each module kept apart
(``SYNTH_HIERARCHICAL``), Yosys's own arithmetic mapping (``SYNTH_ARGS = -noabc``, no
adder map) and ABC's delay mapping (``ABC_AREA = 1``). The module boundaries keep the
register names that the SDC queries. Arrays of registers are never inferred as memories,
and the enable flop ``edfxtp`` is not used, because its scan twin adds a second mux to
every path through it. The SRAMs are read from run-time copies of their views, made by
``flow/scripts/macro_views.tcl`` in ``BUILD/views``. The copies drop the 0.04 ns pin slew
limit, so that the SDC's 1.0 ns limit holds, and give each input pin an antenna gate area
of 0.06 um\ :sup:`2`.

Outline
-------

The core is sized from the synthesised area at 46% utilisation (cells and macros over the
core) and is 1.3 times as wide as tall. The width is rounded to whole sites (0.46 um) and
the height to whole rows (2.72 um). The die adds 10.12 um on the left and right and
10.88 um at the bottom and top, which keeps the core origin on the site and row grid.

=======================================  =================================
Quantity                                  First synthesis, TAPS = 6
=======================================  =================================
standard-cell area                        1,295,693 um\ :sup:`2`
macro area (6 SRAMs)                      1,519,579 um\ :sup:`2`
core area at 46%                          6.125 mm\ :sup:`2`
core width W x height H                   2,821.64 x 2,170.56 um
die                                       2,841.88 x 2,192.32 um
=======================================  =================================

The figures come from a netlist three times larger than the plan's 0.40 to 0.46 mm\
:sup:`2` of cells (see the run records), so the outline moves when the RTL is trimmed.
It is fixed at RTL freeze.

Bands and macros
----------------

The floor has three bands. The west third holds the lanes, gain control and decimators,
antenna 0 in the north half. The bus column starts at W/3 and holds the transmit stages.
The east band holds the macros.

The accumulator macros (683.1 x 416.54 um) form two rows of two, flush with the north,
south and east core edges, 60 um apart. Two macros and one gap set the east band at
2 x 683.1 + 60 = 1,426.2 um, so the band starts at x = W - 1,426.2 um and the bus column
is 2W/3 - 1,426.2 = 454.9 um wide. The tap macros (479.78 x 397.5 um) sit side by side at
the west end of the band, 60 um apart, centred on the core's mid-height with their top
edge moved down to 0.8 um above a multiple of 6.9 um.

Port 0 (bottom edge in R0) faces the core. The north accumulators are R0, the south ones
MX. The tap macro of antenna 0 is MX and faces the upper channel, antenna 1's is R0 and
faces the lower channel. Each east channel is

    (H - 2 x 416.54 - 397.5) / 2 = 470.0 um

tall at H = 2,170.56 um.

Keep-outs
---------

=========================  ====================================================
Keep-out                   Size and reason
=========================  ====================================================
macro halo                 10 um hard blockage round each macro, with the rows
                           cut to match
macro channels             soft blockage over each 60 um gap between side-by-side
                           macros, where both macros' pins crowd the routing
trunk channels             four rows (10.88 um) at the mid-height of each east
                           channel, from W/3 to the macros, kept for the core
                           clock trunk's repeaters
lane fences                exclusive region for each lane unit at its pins,
                           239.36 um tall and sized for 30% density
=========================  ====================================================

Note that the global placer counts every fixed instance of the die into a fence's own
area, so a fenced run reports a negative utilisation for the fence and its overflow stays
above 1. Until that is solved, ``LANE_FENCES=0`` places the lane units without fences.

Pins
----

Signal pins use met2 to met4 only, and met5 carries only the supply straps.

=================  ===========  ============================================
Group              Edge         Placement
=================  ===========  ============================================
lane 0, atten 0    west         centred at 3H/4, clock amid the data, code
                                nearer the middle, met3 every 1.36 um
core clock, reset  west         at mid-height
lane 1, atten 1    west         mirror of lane 0, centred at H/4
transmit in        north        from W/3 eastward, tx_clk and tx_rst_n first,
                                then bit 0 to 127 and valid
transmit out       south        each bit below its input bit
test               south        centred in the west third, met4 every 3.68 um
configuration,     east         centred at mid-height, met3 every 1.36 um
output
=================  ===========  ============================================

The 131 north pins alternate met4 and met2 every 0.92 um, which is one met4 track, so the
column of pins is 120.5 um wide. The placer snaps met2 pins to their own tracks, 0.23 um
off the met4 grid, so the pin script moves each one back to its slot and makes it 0.6 um
wide to keep it over a met2 track.

Power grid
----------

The cells take VPWR and VGND from met1 rails, met4 stripes (1.6 um wide every 27.14 um)
and met5 straps (3.2 um wide every 60 um). The met5 straps are the block's supply pins.
Each SRAM's own met4 ring (vccd1, vssd1) joins the met5 straps that cross it, and the
supply pins of every cell and macro are connected by rule before the grid is checked.

Constraints
-----------

``flow/constraints/rxdfe_func.sdc`` and ``rxdfe_shift.sdc`` hold the two modes.

======  ===============  ==========  ==============================================
Mode    Clock            Period      Ports
======  ===============  ==========  ==============================================
func    core_clk         11.111 ns   cfg and out 5.0 ns, attenuator codes 4.4 ns
func    lane0/1_clk      11.111 ns   lane data 1.8 to 3.756 ns at the pins, both edges
func    tx_clk           10.0 ns     tx_in and tx_out 5.0 ns
shift   scan_clk         40.0 ns     every port 16.0 ns (40% of the period)
======  ===============  ==========  ==============================================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Cells and nets are
derated by 5% early and late, the SRAMs by 10% because they have only a typical view.
Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs load 10 fF. Functional mode
holds ``test_mode`` and ``scan_en`` at 0 and shift mode at 1.

The lane-to-core crossings (Gray pointer, phase toggle, running flag and buffer words)
and the four reset pins are bounded by ``set_max_delay -ignore_clock_latency`` of one
period with no hold check. No clock groups are declared.

Results
-------

``make place`` writes the slow-corner report (ss, 100 C, 1.60 V, placement parasitics,
5% derates and the clock uncertainties) to ``BUILD/reports/place_timing_func.rpt``, with
the worst slack and total negative slack of each capture clock on the ``report:`` lines.
Figures that involve an SRAM rest on its typical view and are estimates.

=======================================  =================================
Figure                                    First synthesis, TAPS = 6
=======================================  =================================
logic cells (buffers and ties aside)      222,435
all cells                                 227,727
flops                                     14,363
clock gates                               369
utilisation at floorplan                  46.0%
placed timing                             not yet measured
=======================================  =================================
