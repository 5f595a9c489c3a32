Clock tree redesign
===================

The routed layout of the second route missed the core clock targets. Its latest sink
switched 6.672 ns after the clock edge at ss, the skew was 2.506 ns (0.962 ns at ff), and
clock slew reached 1.73 ns at tt at the ``comp_gain[4]`` registers. The first and second
routes used the same tree builder and balancing step, so they count as one attempt at the
clock tree. This record gives the second and third forms of the core tree. Both were taken
to global route in trial builds at four threads, and neither has been routed in detail.

Cause
-----

The tree builder buffered each gated net below its gate, so a gate whose registers lay far
apart drove a wide tree of its own. The balancing step (``balance.tcl``) then put one
``clkbuf_4`` at the first register pin of each late group. For ``comp_gain[4]`` that was a
group of seven spanning 398 um, and its routed net carried 0.51 pF through the congested
middle of the front end. Routing added about 2 ns to the latest branches over the
placement estimate. The builder's own latency balancing did nothing, because it finds no
path for a clock that starts at the port. The clock stage's log gives CTS-0179 on every
sink and inserts no delay buffer.

Second form
-----------

Clock gates of ``core_clk`` are cloned by position (``flow/scripts/clock_gates.tcl``), each
copy at the centre of a group whose pins and wire stay within 40 fF, the ``sdlclkp_4`` load
for 150 ps at tt less a margin. The trunk parts at the pin into one branch a zone (driver,
branch driver, halfway repeater and tap, all ``clkinv_16``). The sinks fall into six zones,
the east channels being halved, and one ``clock_tree_synthesis`` call builds every zone
tree and the lane and transmit trees, with a temporary clock on each tap so that latency
balancing works. Early sink groups then get a ``clkbuf_8`` at their centre, and a zone gets a
``clkbuf_8`` ahead of its tap only for a whole buffer's gap (0.3 ns). ``balance.tcl`` is gone.

The trials started from the second route's placed and stitched database of the frozen
netlist (build ``p3``). Four zones left the two whole east channels 0.65 ns behind the front
end, and pads at a gap of 0.15 or 0.2 ns overshot, because one ``clkbuf_8`` adds 0.30 to
0.33 ns. Six zones took a level off the east trees and 0.4 ns off the insertion::

    cts: zone north sinks 3.288 to 3.898 ns (slow)
    cts: zone lower sinks 3.423 to 4.019 ns (slow)
    cts: trunk zone north tap 1.378 ns slow, 0.546 ns fast, 0.907 ns after the mux at slow
    cts: trunk zone lower_east tap 1.788 ns slow, 0.746 ns fast, 1.318 ns after the mux at slow

At the stage the insertion fell from 4.709 to 4.020 ns at ss, but the skew rose from 0.542
to 0.731 ns. The form missed for two reasons. The trunk reached its taps 0.90 to 1.32 ns
after the mux against a budget of 0.8 ns, because the pin driver now drives six branch
drivers and the east branches are 1.9 to 2.6 mm long. Below the taps every zone tree was
four to five builder levels of ``clkbuf_16`` at 0.35 to 0.5 ns each, on top of 1.4 to
1.8 ns of trunk and 0.4 to 0.5 ns of gate. Within a zone the spread stayed at 0.4 to
0.6 ns. The global router also dropped the double-width rule on the north and south branch
and repeater nets (GRT-0273), which cost four restarts (955 s against 472 s).

Two tool failures shaped the form. A second ``clock_tree_synthesis`` call after
``configure_cts_characterization`` stopped with CTS-0065, and with ``-wire_unit`` given it
crashed (signal 11 in ``forkRegisterClockNetwork``), hence one call for all trees.
``-macro_clustering_size`` with ``-macro_clustering_max_diameter`` (24 and 80 um) crashed
(signal 6 in ``SinkClustering::findBestMatching``) on the 16 gates of ``lane0_clk``, so the
gate copies and SRAMs kept the builder's default clusters of four.

Third form
----------

The stage now builds the zone trees below the six taps itself, and the tree builder builds
only the lane and transmit trees. Every gate copy and every lane inverter (``clkinv_4``) is
a leaf. Free registers are grouped by position under a ``clkbuf_4`` within the same 40 fF,
and each SRAM has a ``clkbuf_4`` of its own at its ``clk0`` pin. A synchroniser's two stages
are one member of the grouping. Above the leaves, levels of ``clkinv_16`` each drive one
group within 0.26 pF, in pairs to keep the clock's sense, until up to three taps of 0.4 pF
each can drive what is left. A ``clkinv_16`` level costs 0.2 to 0.3 ns at ss. Early groups
and early zones are padded as before, the SRAM pad at the pin and the zone pad beside each
tap. The trunk is unchanged.

These trials ran on a trial placement of the new RTL batch (build ``p5``), against the
second form built on the same placement. Four attempts failed first. With one tap a zone
the front-end zones needed six levels. An SRAM's pad at the macro's centre, about 500 um
from ``clk0``, made that pin the latest sink (3.835 ns). One ``clkbuf_8`` ahead of two taps
took 0.42 ns, so padded zones overshot (3.672 ns). Downsizing the inverters that ran ahead
of their level stopped with EST-0104, and the levels did not even out. The form taken to
global route gave::

    clock_gates: 297 gates, 1317 copies, at most 10 flops and 40.0 fF a group
    cts: zone north tree: 384 gate and inverter leaves, 340 leaf buffers, 7 synchroniser pairs kept, inverter levels 35 13 6 4, 2 taps
    cts: zone south sinks 2.838 to 3.375 ns (slow)
    cts: 176 early groups delayed
    pairs: 26 synchroniser stage pairs, 1 on different leaf nets
    slew_tt: grt core_clk sinks 12322, over 150 ps 0, worst 0.130 ns at g_antenna[1].u_chain/u_iq_corr/discard_count[7]$_DFF_PN0_/CLK

On the same placement, at the stage, the third form gave 3.375 ns of insertion and
0.537 ns of skew at ss, against 4.092 and 0.716 ns for the second form. The SRAM ``clk0``
pins came within 2.902 to 3.086 ns (3.552 to 4.074 ns), and the synchroniser pairs split
across leaf nets fell from 3 of 26 to 1.

Results
-------

The routed column is the second route's extracted layout. The other two are read at global
route with ``estimate_parasitics -global_routing``, each corner in a session of its own
with late arrivals and the SDC's derates, over every register and SRAM clock pin. The
second form ran on the frozen netlist and the third on the new one, so setup is not a
measure of the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second route, routed (``p3``)
     - Second form, global route (``p3``)
     - Third form, global route (``p5``)
   * - core_clk insertion, ss and ff
     - 6.672 and 2.525 ns
     - 4.044 and 1.619 ns
     - 3.268 and 1.340 ns
   * - core_clk skew, ss and ff
     - 2.506 and 0.962 ns
     - 0.827 and 0.332 ns
     - 0.487 and 0.216 ns
   * - SRAM ``clk0`` latency at ss (estimate)
     - 4.21 to 4.51 ns
     - 3.654 to 3.910 ns
     - 2.842 to 3.047 ns
   * - Register and SRAM clock pins over 150 ps at tt
     - 6,506 of 12,512 on every clock, worst 1.73 ns
     - 8, worst 0.297 ns (SRAM ``clk0``)
     - none, worst 0.130 ns
   * - Clock network pins over 150 ps at tt
     - not read
     - 1,989 of 16,086, worst 0.502 ns
     - 1,517 of 16,563, worst 0.458 ns
   * - Setup WNS and TNS at ss
     - -2.373 and -475.3 ns
     - -2.850 and -916.3 ns
     - -1.885 and -361.4 ns
   * - Hold WNS, ss and ff
     - -0.824 and -0.260 ns
     - +0.262 and +0.046 ns
     - +0.205 and +0.063 ns
   * - Global route overflow
     - 546 edges
     - 344 edges, rules dropped on 4 nets
     - 63 edges, no rule dropped
   * - ``clkbuf``, ``clkinv``, ``sdlclkp`` cells
     - 4,421, 487, 317 (clock stage)
     - 2,559, 380, 1,584 (clock stage)
     - 2,402, 324, 1,654

At global route the third form meets the targets of 3.5 ns of insertion and 0.6 ns of skew
at both corners, where the second form met them only at ff. A scratch script
(not in the repository) walked every scan chain of the clock and global-route databases
back from its ``scan_out`` port against ``reports/chains.txt`` and found every flop in order
(1,683 and seven times 1,682). It failed, as it must, on a copy of the report with one flop
name changed.

What remains
------------

* About 1,517 clock network pins stay over 150 ps at tt. Some 510 are inside the core tree
  (gate copy ``CLK``, leaf ``clkbuf_4`` and ``clkinv_16`` inputs), because an inner level
  drives up to 0.26 pF and a tap 0.4 pF. At 0.20 pF the north zone spread to 0.65 ns and
  the insertion rose to 3.586 ns. The other 992 are lane and transmit register pins.
* The falling edge reaches the leaves up to 0.35 ns later than the rising edge, because
  the ``mux2_4`` falls 0.18 ns slower and the slews below the taps are slow. This bears on
  the lane inverters' falling-edge flops and on the lockup latches.
* One synchroniser pair (``u_lane1/u_phase/u_delayed_rise``) straddles the north and south
  zones and sits on two leaf nets, because the pairing acts only within a zone.
* The lane and transmit trees are unchanged.

Not checked
-----------

No detailed route was run in these trials, so every figure rests on placement or
global-route parasitics. The SRAM figures rest on the SRAMs' typical-only model and are
estimates. Shift-mode insertion and skew and the equivalence check on the netlist with gate
copies were not run. The third form's global route used the shift and global-route stages
as they stood before their latest changes.
