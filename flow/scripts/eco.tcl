# ECO on the routed database: slew, capacitance, setup and hold repair and antenna diodes,
# judged on extracted wires, then a detailed route of the changed nets

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/5_2_route.odb 1
source $::env(FLOW_DIR)/scripts/reroute.tcl
set block [ord::get_db_block]

proc elapsed {start} {
    return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}
set start [clock seconds]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Judge the routed wires with extracted parasitics, each corner with the kit's rules for it
# (flow/scripts/rc.tcl). The route's own SPEFs come from sessions of their own
# (flow/scripts/extract.tcl), because extraction rewrites the wires that the detailed router
# reads again below. The patched route is extracted once more at the end, after its database
# is saved, at the slow corner only.
source $::env(FLOW_DIR)/scripts/rc.tcl
proc extract {name} {
    set spef $::env(BUILD)/eco/${name}_slow.spef
    extract_corner slow $spef
    read_spef -corner slow $spef
}
read_spef -corner slow $::env(BUILD)/eco/routed_slow.spef
read_spef -corner fast $::env(BUILD)/eco/routed_fast.spef
puts "eco: parasitics read after [elapsed $start]"
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# Note each cell's master and place, and each net's pins, to find afterwards the nets
# whose wires no longer fit: those with a new, resized or moved cell, or a changed pin list.
set before_cells {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
proc wire_entries {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? 0 : [$wire count]}]
}
set before_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_nets [$net getName] [list [net_pins $net] [wire_entries $net]]
}

global_route -start_incremental

# Bring the core clock's earliest register groups within 0.5 ns of its latest sink, judged
# on the extracted route before any other edit, since a new net has no parasitics. The
# split of wide clock leaf nets (flow/scripts/clock_split.tcl), which the first tree needed,
# is left out: the clock stage now groups registers within 40 fF, and on the closure batch's
# second route the split's 85 buffers on 25 nets made their sinks the latest, after which
# 1,370 groups counted as early, where the route itself held every sink within 0.564 ns.
source $::env(FLOW_DIR)/scripts/clock_split.tcl
delay_early_clock_groups core_clk 0.5 sky130_fd_sc_hd__clkbuf_4

# Do the same for the transmit clock, whose cloned gates left 0.638 ns between its earliest
# and latest sinks on the release route's extraction at ss, against 0.6 ns.
delay_early_clock_groups tx_clk 0.45 sky130_fd_sc_hd__clkbuf_4
puts "eco: early clock groups delayed after [elapsed $start]"

# Free scan_en from its case value for the repair, which passes over a constant net.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "eco: design repair done after [elapsed $start]"
repair_timing -setup -setup_margin 0.0 -skip_last_gasp -max_passes 4
puts "eco: setup repair done after [elapsed $start]"
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2
puts "eco: hold repair done after [elapsed $start]"

# Lock every cell that the repairs left as it was, so that only new and resized cells
# move when the diodes and buffers are legalised.
proc unchanged {inst} {
    set name [$inst getName]
    if {![dict exists $::before_cells $name]} {
        return 0
    }
    lassign [dict get $::before_cells $name] master location
    return [expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]}]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

# Diodes at the gates of the nets that break the antenna rule on the drawn wires. The SRAMs'
# run-time LEFs give their input pins a gate area, so their nets are judged too. The repair
# only adds diodes (-diode_only), so that no drawn wire is rewritten with jumpers; a net
# whose wire changes all the same is routed again below.
check_antennas
free_delay_lines
repair_antennas -iterations 1 -ratio_margin 10 -diode_only
keep_delay_lines
puts "eco: antenna repair done after [elapsed $start]"

detailed_placement
foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
}
check_placement
global_connect

# Drop the wires of every net whose cells, pins or drawn wires changed, and route those
# nets again. The rest keep their drawn wires. On the first netlist this stage removed every
# wire and routed the block again from its guides, after a route of the changed nets alone
# had stopped on DRT-1231; with 6,567 changed nets that route did not converge. The repairs
# before routing now leave the ECO little to change, and route_changed mends DRT-1231 by
# routing the blocked net again.
set touched {}
foreach inst [$block getInsts] {
    if {[unchanged $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [list [net_pins $net] [wire_entries $net]]} {
        dict set touched $name $net
    }
}
# A database routed with the clock trunk's rule of double width and spacing (the clock stage
# no longer sets it) has its trunk nets routed again from their guides without the rule. The
# router, repairing violations where the changed nets cross the trunk, rewrote the rule nets
# and left them open at their drivers: nine on the closure route with the rule kept, two with
# the rule taken off but the drawn wires kept (build C).
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    destroy_wire $net
}
puts "eco: [dict size $touched] nets changed after [elapsed $start]"
global_route -end_incremental
puts "eco: global route done after [elapsed $start]"
route_changed eco
puts "eco: detailed route done after [elapsed $start]"
check_antennas

save_stage $::env(BUILD)/db/5_3_eco.odb

extract patched
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance
puts [format "eco: setup %.3f to %.3f ns, hold %.3f to %.3f ns, after %s" [expr {$setup_before * 1e9}] \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {$hold_before * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [elapsed $start]]
