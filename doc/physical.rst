Physical design
===============

The rxdfe block is one flat sky130hd layout with six SRAM macros. Synthesis runs in
OpenROAD-flow-scripts, and the team's own OpenROAD stages take the netlist through
floorplan, macro and pin placement, power grid, taps, scan replacement, keep-outs, lane
capture placement, global placement, scan stitching, clock trees, routing, a clock balance
and antenna repair on the routed wires, fill and GDS (a timing ECO can run in place of the
balance). Each stage reads the database of the stage before it and writes its own,
so you can rerun the flow from the stage whose script changed.

Running the flow
----------------

The targets live in ``flow/flow.mk``, which the top-level Makefile includes.

=================  ==============================================================
Target             Result
=================  ==============================================================
``synth``          netlist in ``synth/rxdfe.v`` and ``reports/cells.txt`` with the
                   cell count
``floorplan``      outline, macros, pins, taps, power grid, scan flops, keep-outs
                   and the lane capture arrays
``place``          placed database ``place/rxdfe.odb``, slow-corner timing report
                   and ``reports/place.png``
``place-check``    fails on a loose endpoint, an unmatched constraint, an illegal
                   macro or a loose supply pin, in both modes
``place-report``   timing reports of both modes
``stitch``         scan chains stitched, ``reports/chains.txt``
``cts``            clock trees, balanced and repaired, then shift-mode hold repair
``grt``            global route
``route``          detailed route
``balance``        the core clock's early register groups delayed, slew repaired and
                   setup repaired by sizing on the route's extracted wires, changed
                   nets routed again
``antenna``        diodes for what the route and the balance leave over the antenna
                   ratio, on the route's own wires
``eco``            on the antenna stage's route extracted at each corner: clock mux
                   sizing, clock input repeaters, tie cells by their loads, the
                   transmit clock's early groups delayed, setup and hold repair,
                   changed nets routed again
``final``          fill of the ECO stage's route, ``final/rxdfe.odb``, DEF and
                   netlist
``gds``            ``final/rxdfe.gds``
``signoff``        the flow to GDS, ``signoff run`` and the project's report scripts
``handoff``        GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC and
                   pin table in ``handoff/``
=================  ==============================================================

Set ``BUILD`` to move the build folder (default ``build/rxdfe``), ``THREADS`` to pin the
threads of each OpenROAD session (default 8, use 4 when two flows share the machine) and
``TAPS`` to size the IQ filters. The stage databases are in ``BUILD/db``, logs in
``BUILD/logs`` and reports in ``BUILD/reports``. Each stage adds its run time to
``BUILD/logs/times.txt``. A stage depends on the checksum of its script and of the
functional SDC, so saving a file without changing it reruns nothing, while any change to
the functional SDC reruns every stage.

``scripts/check_floorplan.tcl`` holds the placed design to the floorplan and scan targets
and prints one line for each item::

    BUILD=build/rxdfe openroad -no_init -exit scripts/check_floorplan.tcl

With one accumulator macro turned to MX, the check reports that its port 0 faces up where
down is wanted and exits with 1. With a database missing, it exits with 1 before it judges
anything. The lane item follows each capture flop's output through the buffers that
placement's repair may add, since it counts the buffer entries as the flops' loads.

The clock gate fan-out limit of 32 flops is judged by the clock report
(``scripts/clock_report.tcl``) on the database after the clock tree, because the clock-tree
stage clones the core clock's gates by position into groups of at most 31 flops. The placed
netlist of the closure batch has 12 gates over 32 (at most 37 flops), which the report
fails when it reads the placed database, and none after the tree (at most 32 flops, a
transmit stage gate).

Synthesis settings
------------------

Synthesis maps against the slow corner (ss, 100 C, 1.60 V) with each module kept apart
(``SYNTH_HIERARCHICAL``). Yosys's own ABC pass stays in, the multipliers are Booth-encoded
and the adders use Kogge-Stone carry trees (``SYNTH_OPERATIONS_ARGS``), and ABC then maps
for delay with its area script (``ABC_AREA = 1``). Leaving out Yosys's ABC pass gave 2.4
times the cells for the same logic depth, and plain array multipliers left ABC running for
over 30 minutes on the power detector. The module boundaries keep the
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

==============================  ===========================  ===========================
Quantity                        First synthesis, TAPS = 6    TAPS = 4, commit db2c78f
==============================  ===========================  ===========================
standard-cell area              1,295,693 um\ :sup:`2`       781,035 um\ :sup:`2`
macro area (6 SRAMs)            1,519,579 um\ :sup:`2`       1,519,579 um\ :sup:`2`
core area at 46%                6.125 mm\ :sup:`2`           5.000 mm\ :sup:`2`
core width W x height H         2,821.64 x 2,170.56 um       2,549.32 x 1,961.12 um
die                             2,841.88 x 2,192.32 um       2,569.56 x 1,982.88 um
==============================  ===========================  ===========================

Both netlists are larger than the plan's 0.40 to 0.46 mm\ :sup:`2` of cells, so the
outline moves as the RTL changes. It is fixed at RTL freeze.

Bands and macros
----------------

The floor has three bands. The west third holds the lanes, gain control and decimators,
antenna 0 in the north half. The bus column starts at W/3 and holds the transmit stages.
The east band holds the macros.

The accumulator macros (683.1 x 416.54 um) form two rows of two, flush with the north,
south and east core edges, 60 um apart. Two macros and one gap set the east band at
2 x 683.1 + 60 = 1,426.2 um, so the band starts at x = W - 1,426.2 um and the bus column
is 2W/3 - 1,426.2 um wide, 273.3 um at W = 2,549.32 um. The tap macros (479.78 x 397.5 um) sit side by side at
the west end of the band, 60 um apart, centred on the core's mid-height with their top
edge moved down to 0.8 um above a multiple of 6.9 um.

Port 0 (bottom edge in R0) faces the core. The north accumulators are R0, the south ones
MX. The tap macro of antenna 0 is MX and faces the upper channel, antenna 1's is R0 and
faces the lower channel. Each east channel is

    (H - 2 x 416.54 - 397.5) / 2 = 365.3 um

tall at H = 1,961.12 um.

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
                           clock trunk's repeaters, hard until legalisation
=========================  ====================================================

Lane capture
------------

The capture flops of each lane, its 384 buffer entries and their 16 clock gates are placed
by ``flow/scripts/lanes.tcl`` before global placement and made FIRM. The script finds them
by connection rather than by name: the capture flops are the two flops whose D pin each
lane data pin drives, the entries are the flops whose D pin a capture flop drives, and the
gates are the cells that clock the entries.

The array is bit-sliced. Each data bit has one row, in the order of the pins, holding the
bit's rising and falling capture flops nearest the pin and then its 16 entries. A middle
row holds the lane's test clock mux beside the clock pin and each clock gate above its
column of entries. Cells keep two sites apart for pin access and skip the tap cells. The
array is 25 rows (68 um) tall, centred on the lane pins, and runs from 4.6 um inside the
west core edge to about 270 um. The row above the array holds the lane's phase detector:
the toggle flop, the first and second stages of its two synchronisers, the three delay
cells 45 um apart and the two delayed samples' synchronisers. Placed by the global placer,
the toggle's wire to the core set the delay line's length, and lane 1's line missed its
5.9 ns bound at ss by 0.067 ns on release 1.3's route; in the row it read 0.40 and 0.37 ns
to that bound at the clock tree stage of a trial (commit ccf0455).

A region fence does not serve here. The global placer marks every placement blockage of
the die as a dummy instance of each region, so the macro halos, channels and trunk strips
(about 1.67 mm\ :sup:`2`) are counted into a fence of 0.06 mm\ :sup:`2`. The fence then
shows a utilisation of -1.3% (GPL-0019) and its overflow never falls below 1. The region
type (exclusive or inclusive) makes no difference.

``scripts/check_floorplan.tcl`` holds each lane to these limits:

=================================  ==============================================
Item                               Limit
=================================  ==============================================
cells found                        48 capture flops, 384 entries, 16 gates
placement status                   every one FIRM
capture flop to its pin            at most 100 um, the spread at most 50 um
array                              within 300 um of the west core edge
=================================  ==============================================

The pin-to-capture data delay must stay within a spread of 0.4 ns over the 24 bits. The
placed report gives the delay of every capture path on its ``lane`` lines. The ECO stage
gives each of the 96 capture flops one ``sky130_fd_sc_hd__dlygate4sd3_1`` of its own between
the port buffer and the D pin, and takes out any other cell on a capture path, so that every
bit of both edges meets hold through the same cells. The hold repairs before the ECO leave
such a cell on some flops only, and a few bits an edge would then reach their flops 1.2 ns
later than the rest.

Global placement
----------------

``flow/scripts/place.tcl`` runs global placement at a target density of ``PLACE_DENSITY``
(0.42 unless set), repairs slew, capacitance and fanout, and legalises. Routability-driven
placement is off, since its inflation rounds repeat the late part of the placement.

The target density is set by the west band. Its cells cover 439,600 um\ :sup:`2` of its
1,666,500 um\ :sup:`2` of rows (26%), or 35% with the placer's padding of one site each
side, and across the die the padded cells take 39% of the free area, which is the lowest
target the placer accepts (GPL-1004). At 0.5 the placer needs only about 70% of the band
for the front end. It then keeps the front end in a round cluster about the lanes and
the configuration gain table, the band's corners stay empty, and the gain table's fan-out
into both antennas' gain compensation meets the configuration registers at full density.
That spot, 400 to 800 um east and 800 to 1,100 um north, held 440 of the 451 overflowing
edges of the second route's global route. A target of 0.42 (the die's 0.39 and 3 points
for legalisation) makes the placer spread the front end over the whole band.

The density was chosen from global placements of the same floorplan database, each
followed by a global route of ten passes without repair or clock trees:

=======  ==================  ===============  ==================  ================
Density  Overflowing edges   At the hot spot  Elsewhere           Wire length
=======  ==================  ===============  ==================  ================
0.50     1,782               1,056            726                 6.95 m
0.46     1,789               472              1,317               7.16 m
0.42     165                 69               95                  7.05 m
=======  ==================  ===============  ==================  ================

At 0.46 most of the overflow moved to the pins of the tap macros, 1,300 to 1,600 um east.
The wider spread costs setup: after the placement's repair, core_clk misses by 1.79 ns
(TNS -222.5 ns) against 1.14 ns (TNS -199.2 ns) at 0.5.

The placement's wire estimate runs short of the routed wire (the second route's global
route drew 7.66 m against 4.20 m of half-perimeter after legalisation), so
``repair_design`` works to a slew and capacitance margin of 30%. The stage prints the pins
over their limits at the slow corner before and after the repair.

The scan enables are taken off ``scan_en`` for the whole of global placement and repair.
Functional mode holds ``scan_en`` at 0, so no timed path is lost. Left on, its net of
about 14,700 pins is estimated again each time the resizer sizes one of its flops, and
the repair inside the timing-driven placement stops making progress. After placement the
script builds the scan enable tree: a ``buf_4`` for each group of up to 32 enables in a
100 um grid, and a ``buf_8`` for each 800 um square of those, driven from the pin.
``repair_design`` then sizes and buffers the tree with the rest of the design.

The core reset gets the same tree. Its net, behind the reset synchroniser and the test
mode bypass, reaches 2,638 reset pins. Left to ``repair_design``, it became a chain of 30
buffers across the die, 10.6 ns from the synchroniser to the last flop at ss, and recovery
failed at about 250 flops at global route (worst -0.52 ns). The script takes the pins off
the net after global placement and hangs them on a tree of 198 ``buf_4`` leaves and 8
``buf_8`` branches driven from the net, after which the whole asynchronous group meets
its checks at global route with at least 0.28 ns to spare.

The timing-driven placer runs ``repair_design`` and a full rebuffering of the netlist at
each timing point, and these take most of the placement time. The script asks for one
timing point, at 30% overflow, in place of the default two (64% and 20%). On the trimmed
netlist (116,900 nets, 4 threads) the Nesterov iterations up to that point took about 4
minutes and ``repair_design`` about 3. The rebuffering had handled 89,600 of 112,400
drivers after 20 minutes, so the stage is estimated at 35 to 40 minutes. Without
``-timing_driven`` the global placement takes under 2 minutes and the whole stage about 7.

The trunk strips are hard blockages through global placement. Ahead of legalisation the
script makes them soft, because the tap cells under a hard blockage fail the row check of
``check_placement``. The global placer has kept the cells out by then, and the trunk's
repeaters can later be legalised there. ``repair_design`` and ``global_connect`` run
before legalisation, so that every new buffer is on the supplies, and the probe and
lpflow cells are barred from repair.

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
shift   scan_clk         40.0 ns     scan_in and scan_out 0 to 16.0 ns, functional
                                     ports 16.0 ns (40% of the period)
======  ===============  ==========  ==============================================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Cells and nets are
derated by 5% early and late, the SRAMs by 10% because they have only a typical view.
Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs load 10 fF. Functional mode
holds ``test_mode`` and ``scan_en`` at 0 and shift mode at 1.

The lane-to-core crossings (Gray pointer, phase toggle, running flag and buffer words)
and the four reset pins are bounded by ``set_max_delay -ignore_clock_latency`` of one
period with no hold check. No clock groups are declared.

The SRAMs' second port is unused. The wrappers tie ``clk1`` low and ``csb1`` high, so the
timer sees a constant on each ``clk1`` pin, times nothing on that port and needs no clock
or case analysis there.

Scan chains
-----------

``flow/scripts/scan_stitch.tcl`` stitches the scan flops into eight chains after global
placement. Each domain's rising flops are ordered along one nearest-neighbour path that
starts at the scan pins, and the chains take equal stretches of it. The falling flops of
each domain form the head of a chain of their own, so that no chain passes from a rising
to a falling flop. A ``sky130_fd_sc_hd__dlxtn_1`` lockup latch, open while its launching
clock is low, sits wherever a chain passes from one domain's rising flops to another's.
Each synchroniser's first stage is followed by its own second stage, so that it drives
nothing else, and a chain that would end on a first stage takes the second stage too. The
stage writes ``reports/chains.txt``, which the scan shift simulation reads, and walks each
chain back from its output port before it saves, so that a stitching fault stops the flow.

Clock trees
-----------

``flow/scripts/cts.tcl`` builds the core clock's trees itself, from the ``core_clk`` pin
down to every register and SRAM clock pin, in this order.

1. Every core_clk clock gate that is not FIRM is sized to ``sdlclkp_4`` and cloned by
   position (``flow/scripts/clock_gates.tcl``). Its registers are halved across the longer
   side of their spread until each group is within the gate load below, and each group
   gets its own copy of the gate at its centre. A copy takes its ``GATE`` and ``SCE`` pins
   from the gate's own nets, so enables, scan and the order of ``reports/chains.txt`` are
   unchanged. On the trial build below, 297 gates got 1,317 copies at 40 fF; at the 30 fF
   used for the core clock from commit 5fc9d98, the netlist of commit 7f2df7e got 1,902
   copies against 1,474. The transmit and lane
   gates are cloned the same way, the lane gates too though they are placed FIRM with the
   capture arrays, since uncloned they drove 32 and 24 flops at up to 369 and 199 ps of
   clock slew at tt on the closure route.
2. The core clock's sinks are sorted into six zones by position: front end north and south
   of the middle, and the west and east halves of the east band's upper and lower channels.
3. The test clock mux (sized to ``mux2_4``) is placed at the ``core_clk`` pin. A
   ``clkinv_16`` beside it drives one ``clkinv_16`` branch driver for each zone, and each
   branch has a ``clkinv_16`` repeater halfway along its route and a ``clkinv_16`` tap,
   four inversions in all. The stage prints each tap's arrival before any sink hangs on it
   (``cts: trunk`` lines). The trunk nets have no rule of double width and spacing, since
   the ECO's router left such nets open at their drivers.
4. Each zone's tree is built from the leaves up. Gate copies and the lane inverters
   (sized to ``clkinv_4``) are leaves. Free registers are grouped by position under a
   ``clkbuf_4``, with a synchroniser's two stages (``meta`` with ``out`` or ``held``)
   kept in one group unless they are placed more than 40 um apart, and every SRAM gets a ``clkbuf_4`` of its own at its ``clk0`` pin.
   Levels of ``clkinv_16`` then each drive one group of the level below, in pairs to keep
   the clock's sense, until at most three groups are left. Each group gets a tap at its
   centre on the repeater's output (``cts: zone`` lines). Once every zone has its taps,
   each zone's repeater moves halfway along its branch's route to the farthest of them
   (``repeater moved`` lines): on release 1.3's route the south repeater, left halfway to
   the zone's first tap position, stood 488 um from its branch and drove 796 um between
   pins to a tap whose input slew reached 0.57 ns at ss.
5. The lane and transmit trees are still built by the tree builder from their muxes, in
   one ``clock_tree_synthesis`` call. Their gates with more than eight loads are sized to
   ``sdlclkp_4``, and a gated net whose registers span more than 150 um gets a tree below
   its gate. The builder balances each lane buffer gate's clock pin against the 48
   capture flops, so the gated word registers switch a gate's delay later (0.51 to
   0.55 ns at ss), and the lane write side's skew was 0.525 ns at this stage and
   0.574 ns after routing, against 0.5 ns. Each of the 16 gates of a lane is therefore
   moved to the lane tree net, among those that a clock buffer drives, whose arrival plus
   the gate's own delay comes nearest the capture flops' median arrival, wire counted at
   0.5 ps per um. With the gates uncloned, all 32 took the tree's first buffered net, and
   the write side's skew fell to 0.260 and 0.268 ns at ss at the stage. With the copies,
   64 gates a lane, the retap runs twice, and each lane tree net left with more than eight
   loads is shared among copies of its buffer at the centres of its groups, which kept the
   write side's skew at 0.41 and 0.29 ns at ss at the stage (see the clock slew trials).
6. The constraints are read again with ``clock_tree_built`` set, so that the clocks are
   propagated and the port budgets count from the mean clock arrival. A group of core
   sinks on one net that runs early against its zone's median group gets a ``clkbuf_8``
   at its centre (at the pin for an SRAM). For up to two rounds, an early zone gets a
   ``clkbuf_8`` beside each of its taps.
7. Slew, capacitance, setup and hold are repaired. A separate stage
   (``flow/scripts/shift_hold.tcl``) then repairs slew and capacitance on the scan enable
   and test mode trees, with their case analysis lifted because the resizer skips a
   constant net, balances the scan clock (below) and repairs hold with the shift
   constraints.

The sizes come from the 150 ps slew target at tt and from the slow corner's delays. Wire
is estimated at 0.215 fF/um over each group's spanning tree.

=====================  ================  ================================================
Item                   Limit             Derivation
=====================  ================  ================================================
core gate copy group   30 fF, 31 flops   ``sdlclkp_4`` reaches 150 ps at tt with about
                                         43 to 47 fF. The worst gain table copy of release
                                         1.3's route carried 1.46 times its estimated
                                         wire and read 157.2 ps at tt.
lane, transmit copies  40 fF, 31 flops   Their registers met the limit at 40 fF.
free register leaf     ``clkbuf_4``,     The gate copy's load, so that a free register
                       40 fF             sees about a gate's delay (0.41 against 0.47 ns).
SRAM leaf              own ``clkbuf_4``  Shared leaves gave ``clk0`` 0.28 to 0.30 ns.
synchroniser pair      one leaf          Both stages see the same edge. The builder's
                                         leaves split 3 of the 26 pairs.
inner level            ``clkinv_16``,    0.19 ns of transition at tt and 0.30 ns of delay.
                       0.26 pF           At 0.20 pF the north zone spread to 0.65 ns.
first level            ``clkinv_16``,    Its leaves spread widest. At 0.26 pF ten of its
                       0.22 pF           nets reached 150 to 161 ps at tt on the route.
taps per zone          3, 0.4 pF each    One more group costs two levels (0.45 ns).
early group pad        0.15 ns           Ahead of the zone's median group.
zone pad               0.55 ns, 50 ps    A ``clkbuf_8`` adds 0.30 to 0.33 ns, so a zone
                                         starting this far ahead of the latest sink is
                                         padded only if it stays within 50 ps of it.
=====================  ================  ================================================

An earlier version gave the zones to the tree builder as well. Its ``clkbuf_16`` levels
cost 0.35 to 0.5 ns each at ss, against 0.2 to 0.3 ns for a ``clkinv_16`` level, and on
the new netlist it gave 4.092 ns of insertion and 0.716 ns of skew at ss at the stage,
against 3.375 and 0.537 ns now. The builder balances only a clock that starts at the
tree's root net (CTS-0179), a second call in one session stops with CTS-0065, so every
tree must go in one call, and its macro clustering options crashed on the gates of
``lane0_clk``.

The figures here come from a trial build of the new RTL with placement parasitics at the
stage and global-route parasitics after global route, not from a routed layout. The SRAM
figures are estimates, since the SRAMs have only a typical model. At global route:

=======================================================  =====================
Figure                                                   Value
=======================================================  =====================
core_clk insertion at ss and ff                          3.268 and 1.340 ns
core_clk skew at ss and ff                               0.487 and 0.216 ns
SRAM ``clk0`` latency at ss                              2.842 to 3.047 ns
core_clk register and SRAM clock pins over 150 ps at tt  none (worst 0.130 ns)
clock network pins over 150 ps at tt                     1,517 of 16,563
=======================================================  =====================

Of the pins over 150 ps, about 510 are inner pins of the core tree, where a level drives
up to 0.26 pF, and 992 are register clock pins on the lane and transmit trees. The
falling edge reaches the leaves up to 0.35 ns later than the rising edge (the ``mux2_4``
falls 0.18 ns slower), which bears on the lane inverters' falling-edge flops and on the
lockup latches. One synchroniser pair (``u_lane1/u_phase/u_delayed_rise``) straddles the
north and south zones, and the grouping works within a zone, so its stages still sit on
two leaf nets.

Scan clock in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode ``scan_clk`` reaches every register through the four test clock muxes. The
transmit and lane trees are a third to a half as deep as the core's, and the chains begin
and end at their registers, which also drive the transmit outputs. The port registers
then saw the scan clock up to 3.57 ns ahead of the mean arrival at ss, against the 1.2 ns
(3% of the 40 ns period) that sign-off allows. The path from the last transmit register
of chain 7 to ``scan_out[7]`` missed hold by 1.9 ns before repair, because that register
launched so far ahead of the edge that the port budget counts from.

The shift stage therefore delays ``scan_clk`` at the test input (``A1`` of ``u_cell``) of
``u_tx_clock_mux``, ``u_lane0_clock_mux`` and ``u_lane1_clock_mux``, with a chain of
delay cells placed by the mux. Functional mode selects ``A0`` and never sees the chain. The
stage measures the mean arrival of the core's registers and of each mux's registers at ss
on the built tree. In each round it makes, for every group, the move that brings the group
nearest the core by the steps measured so far: a ``clkdlybuf4s50_2`` (about 0.9 ns), a
``clkbuf_2`` (about 0.2 ns) or taking off the last cell. A move must gain 50 ps, so that
the rounds settle, and each round is legalised and measured again, because the legal
places add wire that the weak delay cells feel. A first version that sized each chain
before legalising overshot by up to 0.9 ns, and one that preferred the large cell
alternated between adding and removing it. Since the chain is sized on the tree as built,
it follows the core's insertion when the tree changes. On the second route's tree, with
placement parasitics, four rounds gave:

==============================================  ===================  ===================
Figure at ss                                    Before               After
==============================================  ===================  ===================
core registers, mean scan_clk arrival           5.488 ns             5.488 ns
transmit registers                              2.188 ns             5.672 ns (4 cells)
lane 0 registers                                3.312 ns             5.399 ns (4 cells)
lane 1 registers                                2.909 ns             5.494 ns (3 cells)
port registers against the mean                 -3.568 to +0.504 ns  -0.493 to +0.381 ns
port registers more than 1.2 ns from the mean   246 of 2,787         none
shift hold before repair                        -1.909 ns            -0.05 ns
shift hold after repair (ss, ff)                +0.207, +0.051 ns    +0.212, +0.051 ns
==============================================  ===================  ===================

The port registers are those at the end of a timed path from an input and at the start of
one to an output. Routing adds to the core's deeper branches, so check the figures again
on the routed layout.

Routing
-------

Signals are routed on met1 to met4, clocks on met3 and met4. Global routing derates met1 by
0.45, met2 by 0.35 and met3 and met4 by 0.1. A derate of 0.6 on met1 and 0.45 on met2 was
tried on the first layout, and the global router had not settled after 37 minutes, against 4
to 8 minutes with the derates above.

No net keeps a rule of double width and spacing. The tree builder gives one to the root net
of every tree it builds, and the global-route stage takes those off, because the global
router drops such a rule net by net where it overflows and starts its passes again each
time. The trunk kept its rule on the closure route, and the ECO's router left rule nets open
(below). By met4's sheet resistance (0.047 ohm) and about 0.2 fF/um, a trunk segment of 1,000 um
has about 16 ps of wire delay at the default width against about 10 ps at double width. The global router takes every clock net that drives no register ahead of the
signals, so the trunk and the upper levels of each tree are routed first. In a trial on the
placement at 0.42 with every tree root keeping its rule (536 nets), the first route ended
without overflow in 16 passes (5.9 minutes at 3 threads) and every rule held. On the second
route's placement, with the hot spot described under global placement, the router dropped
a rule five times in 48 passes of 10.

The stage must end without overflow. ``flow/scripts/grt.tcl`` runs up to 50 congestion
passes, reads the total overflow from the router's final report after each route, and
stops with an error after the repairs if any is left, saving ``5_1_grt_failed.odb`` to be
looked at. The congestion report file is no measure here, since it lists the congested
edges of the router's two-dimensional pass (64 at 0.42, against a total overflow of 0
after layer assignment).

With global-route parasitics the stage then repairs, each time followed by legalisation and
an incremental route of the changed nets:

1. slew and capacitance, at a margin of 10% and with wires over 1,000 um buffered
   (``repair_design -max_wire_length 1000``), so that the detailed route's detours stay
   within the limits, and then setup, held to three passes (``repair_timing -setup
   -max_passes 3``). The resizer passes over a net held at a constant, so ``scan_en`` is
   freed from its case value for the slew repair, or the scan enable leaves, which drive up
   to 41 scan enables each, stay over the limit,
2. hold, with at most 2% of the cells as buffers,
3. antennas, with diodes only on every net over the ratio (``repair_antennas -iterations 5
   -ratio_margin 30 -diode_only``). The SRAMs' run-time LEFs give each input pin a gate
   area, so their nets are judged too. The delay lines are freed for the diodes and kept
   again,
4. slew and capacitance again, for the diodes' load, after a placement estimate, since
   the global-route estimate keeps the list of nets that the diodes changed and the
   repair then stops on inconsistent parasitics (EST-0104).

On the first netlist the setup repair at 0.42 (1,220 endpoints, -3.18 ns) had not finished
its first pass after 33 minutes at 3 threads, and the stage left setup to the ECO. On the
closure batch's global route, before the core reset had its tree, three passes took 685
failing endpoints to 192 in 77 s, so the repair now runs every time.

On the closure batch's route (build ``rxdfe`` of commit fb6eafa, 8 threads), the first
route ended without overflow in 3.9 minutes, with 658 pins over the slew limit and 21 over
their capacitance limit at ss; setup stood at -1.59 ns (TNS -272.3 ns). The slew repair
left 286 and 2, and the setup repair -1.29 ns (TNS -74.2 ns). The antenna rounds found
1,910, 400, 169, 60 and 36 nets over the ratio with the margin and put in 5,289, 1,863 and
756 diodes in the first three. Their incremental route left an overflow of 1, the full
route cleared it in about 4 minutes, and 359 nets were then over the ratio on that route,
which the ECO and antenna stages after the detailed route take up. The stage ended at
-1.30 ns (TNS -87.1 ns), hold +0.05 ns, with 555 pins over the slew limit at ss, most of
them at diodes. It took 17 minutes.

The incremental routes leave some overflow that they do not work off, so where any is left
the stage routes every net again with the full passes. Run on the trial's database, that
route cleared the overflow of 74 in 8 minutes, but 539 nets were then over the antenna
ratio, since the diodes had been placed for the routes before it (408 on the first release
run's route). The stage therefore ends with up to four rounds of diodes on the final route:
each round checks the antennas on the current route, puts diodes on the nets over the ratio
and routes only the nets that they change, with the full passes; a round that still leaves
overflow routes every net again, and the next round judges that route. On the first release
run's clock-tree database the rounds took the 408 nets to 228 (after a full route), 2, 3
and 2, without overflow, in 9 more minutes (antenna rounds record). Repair after the
detailed route is no substitute: the antenna stage's route of its 471 changed nets on that
run's route stopped, as the ECO's had, on registers of the gain table whose pins lost their
access points. The stage reports the clock skew and the pins over their slew and
capacitance limits at ss after the first route and after each repair.

The release 1.1 form of the stage (commit 257bd3b) adds three things, each for a miss of
release 1.0's route. It holds the transmit stages' registers and gate copies LOCKED
through the stage, since legalising its buffers and diodes moved the registers of a gate
copy apart (one group from 23 x 27 um to 139 x 106 um) and 34 transmit clock pins reached
207 ps of slew at tt. It puts a buffer at every switching port at its start
(``buffer_ports``), since 194 ports met logic directly, most of them output registers
that also feed the next scan flop. And it repairs slew and capacitance at a 20% margin in
every diode round, since the diodes and reroutes after the last repair left 177 pins over
the slew limit on the stage's estimate and 374 after the detailed route. On the same clock
tree database the rounds then went from 396 nets over the ratio and 58 pins over a limit to
15 and 1, 2 and 0, and 2 and 0, in 44 minutes in all, and the routed block has no
transmit clock pin over 150 ps and two pins over the slew limit. Holding every register and
clock cell as well, for the core tree, left 16 overlaps that legalisation could not clear
after the first diodes.

=============================================  ======================  =====================
Figure at ss, global-route parasitics          Density 0.5             Density 0.42
=============================================  ======================  =====================
overflow after the first route                 543 (10 passes)         0 (16 passes)
pins over the slew limit, after routing        4,887                   403
pins over the capacitance limit                86                      15
the same after ``repair_design``               296, 6                  69, 0
core_clk register latency                      3.80 to 6.00 ns         3.94 to 5.26 ns
core_clk setup WNS, TNS after routing          -3.17 ns, -981.9 ns     -3.18 ns, -961.6 ns
hold WNS after routing                         -0.35 ns                +0.01 ns
=============================================  ======================  =====================

The column at 0.5 is the second route's placement, routed by the same stage with the rules
taken off all but the trunk and ten passes, and stopped in its setup repair.

The detailed router routes along the stored guides and stops after ``ROUTE_ITERATIONS``
passes (40 unless set), so that a route that stalls still saves its database.

``flow/scripts/eco.tcl`` is the scripted ECO on the routed database, and repairs timing and
antennas in one round. It reads the route's parasitics and, inside an incremental global
route, delays the core clock's register groups that switch more than 0.5 ns before its
latest sink with a ``clkbuf_4`` each (``delay_early_clock_groups`` in
``flow/scripts/clock_split.tcl``), judged on the extracted route before any other edit, and
repairs slew and
capacitance, setup and hold. The split of wide clock leaf nets in the same file, which the
first tree needed, is no longer run: the clock stage now groups registers within 40 fF, and
on the closure batch's second route the split's 85 buffers on 25 nets made their own sinks
the latest, after which 1,370 groups counted as early. It then locks every cell that these steps
left alone, puts diodes at the gates of the nets over the antenna ratio on the drawn wires
(``repair_antennas -diode_only``), legalises the new and resized cells, ends the incremental
global route, which gives the changed nets new guides, removes the wires of the changed nets
and routes them again (``flow/scripts/reroute.tcl``). Every other net keeps its drawn wires.

The parasitics come from ``flow/scripts/extract.tcl``, a session of its own that saves only
the SPEF: extraction rewrites the router's wires (it drops the patches), and with the
extraction in the ECO's session the detailed router stopped on diagonal segments of 91 nets
that no repair had touched (DRT-1010). On the first netlist, with 6,567 changed nets, the
route of the changed nets alone made a first pass over the whole die (17,385 violations at
30% of it, against 13,673 in the route's own first pass) and stopped 17 minutes into it on
a reset pin of an untouched flop that had no access point left (DRT-1231). The stage then
routed every net again from its guide, and that route did not converge. The repairs at
placement, clock tree and global route now leave the ECO less to change, and where the
router stops on DRT-1231 the blocked net's wires are removed too and the route runs again,
at most four times. A route of the changed nets still costs the router's passes over the
whole die, so the stage costs about a detailed route.

``flow/scripts/antenna.tcl`` is the stage for what the ECO leaves over the antenna ratio
(``make antenna``, ``5_4_antenna.odb``). It keeps the drawn wires and never starts the route
over from the guides. In each of up to three rounds it checks the drawn wires, puts diodes
on the nets over the ratio inside an incremental global route, legalises only the diodes
(every other cell is locked meanwhile), removes the wires of the nets that took a diode or
whose pins moved, and routes those nets again as the ECO does. A rerouted net can break the
rule again, hence the rounds. Where the ECO leaves no net over the ratio, the stage saves the
database unchanged.

On the closure route the ECO's route of its 923 changed nets ended without violations, but
nine trunk nets, which then kept a rule of double width and spacing, were left open (the
sign-off's extraction found them without parasitics), and the antenna stage's router then
stopped on them (DRT-0206). The router had rewritten every trunk net with the rule while it
repaired violations where the changed nets cross the trunk, and had not joined them again.
With the rule taken off but the drawn wires kept (build ``C``), two rewritten trunk nets
were still open at their drivers. With the rule taken off and the rule nets' wires removed,
so that they are routed again from their guides (build ``D``), the routing, LVS and
parasitics checks passed and no net was left over the antenna ratio. The clock stage no
longer gives the trunk a rule. The ECO frees ``scan_en`` from its case value for its slew
repair, as the global-route stage does, and delays the transmit clock's groups more than
0.45 ns ahead of its latest sink. On both release candidates, though, the ECO's route of
its changed nets (1,407 and 940 nets) stopped at 6,927 and 9,972 violations over the
configuration gain table, so that ECO ran only with ``ECO=1``. It was taken out at commit
1a6f654, and the ECO stage now follows the antenna stage (below).
Run alone on the first release run's route, without the ECO, the antenna stage's route of
its 471 changed nets stopped the same way: a scan enable pin and a reset pin of two gain
table registers had no access point, and routing their leaf nets again added thousands of
shorts. With each new diode padded one site clear, the same pins lost their access points,
so an abutting diode is not the cause (antenna rounds record). The global route stage now
puts the diodes in on its final route instead.

``flow/scripts/balance.tcl`` is the default stage after the detailed route (``make
balance``, ``5_3_balance.odb``). The clock stage balances the six zones of the core clock on
placement estimates, and the detailed route moves them apart: on release 1.1's route the
west and middle zones' earliest sinks came 0.05 to 0.10 ns earlier than estimated and the
east zones' latest 0.04 to 0.06 ns later, which left 0.639 ns of skew at ss. The stage reads
the route's parasitics at each corner, extracted by ``flow/scripts/extract.tcl`` with the
kit's own OpenRCX rules (max at ss, min at ff) and the via resistances of the kit's nominal
technology LEF (``flow/scripts/rc.tcl``); the platform's single rule set read that route's
sinks 0.08 to 0.12 ns early and its setup 0.21 ns better than the sign-off, while the kit's
rules read the sign-off's figures. Each register group (the clock pins on one leaf net)
whose latest sink lies more than ``BALANCE_LIMIT`` (0.56 ns) before the core clock's latest
sink gets a ``clkbuf_4`` at the centre of its clock pin shapes, unless its inputs hold by
less than 0.10 ns or its outputs' paths have less than 0.30 ns of setup. The stage then
repairs the pins over their slew or capacitance limit on the same parasitics, sizes cells up
and swaps commutative inputs on the paths that fail setup (no buffer is added or removed,
so each change touches one cell's nets), legalises only the new and resized cells, and
routes the nets whose cells or pins changed. Tried on release 1.3's routed database after
its balance and design repair, the sizing took the slow corner from -0.269 to -0.105 ns and
TNS from -2.8 to -0.2 ns with 19 cells resized and 3 pin swaps, in 5 minutes, and left the
worst hold slack at +0.04 ns; that trial stopped before its route. The choice of limit and
the trials behind it are in the clock balance record.

A route of changed nets can end with violations that its passes do not clear, and a later
route does not see them, since the router judges only the regions of the nets that it
routes (the clock balance record). The shared route (``flow/scripts/reroute.tcl``) therefore
removes the wires of every signal net named in the violations that a route leaves and
routes those nets again, at most three times, after which it reports what remains; on the
first balance trial's 98 violations one such route ended with none. The antenna stage
follows the balance in the default flow and ends on the route that the fill takes.

``flow/scripts/final.tcl`` fills the empty sites, and the GDS is streamed from the
final DEF with the kit's cell and SRAM layouts.

Results
-------

``make place`` writes the timing report to ``BUILD/reports/place_timing_func.rpt``. Setup
is timed at the slow corner (ss, 100 C, 1.60 V) and hold at the fast corner (ff, -40 C,
1.95 V), with placement parasitics, ideal clocks, 5% derates and the clock uncertainties.
The ``report:`` lines give the worst slack and total negative slack of each capture clock,
the units at both ends of its ten worst paths and the lane capture delays. Figures that
involve an SRAM rest on its typical view and are estimates.

=======================================  ===========================  ===========================
Figure                                   First synthesis, TAPS = 6    Trimmed RTL, TAPS = 4
=======================================  ===========================  ===========================
logic cells (buffers and ties aside)     222,435                      111,948
all cells after synthesis                227,727                      115,829
flops                                    14,363                       11,969
clock gates                              369                          307
cells after placement (taps aside)       not placed                   118,678
utilisation after placement              not placed                   48.6% (50% with taps)
core_clk setup WNS / TNS (ss)            not placed                   -6.206 / -2,199.4 ns
lane0_clk, lane1_clk setup WNS (ss)      not placed                   +0.709, +0.710 ns
tx_clk setup WNS (ss)                    not placed                   +2.908 ns
hold WNS, every clock (ff)               not placed                   +0.060 ns
lane capture delay spread                not placed                   0.019 ns
=======================================  ===========================  ===========================

The trimmed figures come from a placement without ``-timing_driven`` and before clock tree
synthesis. The worst core_clk paths run from the IQ correction's stage registers through
the LMS gradient adder tree to its term registers (about 45 cell levels, 16.5 ns at the
slow corner), and inside the third half-band decimator (-4.7 ns). The core reset misses
recovery by 0.77 ns, because ``repair_design`` drives its 2,800 loads through a chain of
30 buffers. Nets held constant in functional mode (``scan_en``, ``test_mode`` and the
reset bypass selects) are left unrepaired and exceed the 1.0 ns slew limit.

The release route (release run record) is the figure of record for release 1.3, the
route of a clean-checkout ``make signoff`` of commit 215b68e, with setup at -0.263 ns and
the core clock at 3.601 ns insertion and 0.804 ns skew at ss. Release 1.2 was the
route of a clean-checkout ``make signoff`` of commit 7856187, whose clock balance and
antenna stages took the core clock's skew at ss to 0.564 ns and left no net over the
antenna ratio, with setup at -0.770 ns (TNS -22.15 ns) and four pins at 1.025 ns over the
slew limit open. The table below compares the two routes before those stages. Release 1.1
was the detailed route of a clean-checkout ``make signoff`` of commit 257bd3b. It has 112,057 logic
cells from synthesis, 53.4% utilisation after the flow, no router violation, DRC marker or
LVS fault, and the sign-off's figures below. Its placement and clock trees are those of
release 1.0 and the first release run's candidates (the placed databases are identical);
release 1.0 added the diode rounds on the global route's final route, and release 1.1 the
held transmit stages, the port buffers and the slew repair in each round. The ECO and
antenna stages were left out of both, because their route did not converge over the gain
table; release 1.2 runs the antenna stage after the clock balance, and its route of 119
nets ended without violation.

=======================================  ==========================  ==========================
Figure (sign-off parasitics)             Release 1.0 route           Release 1.1 route
=======================================  ==========================  ==========================
core_clk setup WNS / TNS (ss)            -0.837 / -17.5 ns           -0.770 / -21.75 ns
endpoints missing setup (ss)             101                         116
hold WNS, func (ss, ff)                  +0.128, +0.064 ns           +0.261, +0.071 ns
core_clk insertion and skew (ss)         3.269 and 0.599 ns          3.314 and 0.639 ns
tx_clk stage-to-stage skew (ss)          0.645 ns (limit 0.6 ns)     0.484 ns (limit 0.6 ns)
lane write-side skew (ss)                0.389 and 0.370 ns          0.378 and 0.381 ns
clock pins over 150 ps at tt             34, at transmit registers   none (worst 138.2 ps)
pins over the slew limit at ss           374                         2
pins over the capacitance limit at ss    11                          0
ports without a buffer                   194                         0
nets over the antenna ratio              70                          91
=======================================  ==========================  ==========================

Sizes and margins on the release route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The main sizes of the floorplan and the clock plan against what the release route gives
(sign-off and project reports of the release 1.1 run; SRAM figures are estimates; on release
1.2's route the core clock reads 3.316 ns of insertion and 0.564 ns of skew at ss, within
both budgets):

=====================================  ==============================  ==============================
Size or budget                         Release route                   Margin
=====================================  ==============================  ==============================
outline 2,569.56 x 1,982.88 um         5.095 mm2 of die                4,871 um2 under the 5.1 mm2 goal
starting utilisation 46%, aspect 1.3   46.27%, 1.2999                  within 1 point and 0.02
utilisation after the flow             53.4%                           routed clean, no overflow
macro channels of 60 um, soft-blocked  no global-route overflow        none needed beyond the blockage
met5 straps every 60 um, met4 27.14    0.0644% and 0.0566% IR drop     under 3% by a factor of 46
core_clk insertion budget 3.5 ns       3.314 ns at ss                  0.186 ns
core_clk skew budget 0.6 ns            0.639 ns at ss                  missed by 39 ps
SRAM clk0 within the core's spread     2.717 to 3.034 ns at ss         inside 2.675 to 3.314 ns
lane insertion 3.0 ns, skew 0.5 ns     2.335 ns, 0.381 ns at ss        0.665 ns, 0.119 ns
lane window                            +0.911 setup, +0.261 ns hold    the hold side is the tighter
port skew 0.5 ns (func)                tx 0.416 ns at ss               84 ps
tx stage-to-stage budget 0.6 ns        0.484 ns at ss                  0.116 ns
=====================================  ==============================  ==============================

The core tree sits past its skew limit, and the front end's gain table region has no
routing margin left: it is where every route of changed nets after the detailed route
stalls, and where the detailed route's wires stray furthest from the global route's. Those
are the sizes to revisit first: the gain table's placement density, and a core trunk whose
arms are routed once and held (on the release 1.1 route the upper east arm's wire carries
0.27 pF against 0.23 pF on release 1.0's, which puts that quadrant's sinks 60 ps later).

ECO stage
---------

``flow/scripts/eco.tcl`` (``make eco``, ``5_5_eco.odb``) reads the antenna stage's route
extracted at each corner in sessions of their own (``flow/scripts/extract_antenna.tcl``) and
fixes what the route leaves over a limit, each at its cause:

- a clock mux whose output switches slower than 0.8 ns at ss is sized to mux2_8, and both
  lanes' muxes together, so that the lanes stay built alike;
- a net from a clock port through buffers to its mux, with one load slower than 0.8 ns,
  gets a clkbuf_16 halfway between driver and load;
- a tie net slower than 0.8 ns gets a tie cell at each load pin, and its diodes are removed;
- the transmit clock's register groups more than 0.45 ns before its latest sink get a
  clkbuf_1;
- pins over a limit are repaired, setup is repaired with 100 ps in hand by sizing and
  buffering (no pin swaps, since a swapped net's extracted parasitics no longer fit its
  pins), and hold with 20 ps in hand at both corners.

New and resized cells are legalised with every other cell locked (a resized FIRM cell is
freed meanwhile), the wires of the changed nets are removed and routed again, and a net that
then breaks the antenna rule gets diodes and another route. The stage saves its database and
then judges the result on a new extraction at ss. On release 1.4's route it changed 44 nets,
routed them without violation, and took setup from -0.017 to +0.082 ns (release run record,
release 1.5).

