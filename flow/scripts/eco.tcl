# Timing ECO on the routed database

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/5_2_1_antenna.odb 1
set block [ord::get_db_block]

proc elapsed {start} {
    return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}
set start [clock seconds]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Judge the routed wires with extracted parasitics, the same at both corners.
proc extract {name} {
    set spef $::env(BUILD)/eco/$name.spef
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
extract routed
report_tns
report_wns
report_worst_slack -min
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# Keep every placed cell where it is, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Note the cells and their masters, to find the nets whose pins change.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0 -skip_last_gasp -max_passes 4
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# Drop the wires of every net that touches a new or resized cell, and route them again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again after [elapsed $start]"
global_route -end_incremental
detailed_route -output_drc $::env(BUILD)/reports/eco_drc.rpt -verbose 1
check_antennas

save_stage $::env(BUILD)/db/5_3_eco.odb

extract patched
puts [format "eco: setup %.3f to %.3f ns, hold %.3f to %.3f ns, after %s" $setup_before \
    [sta::worst_slack_cmd max] $hold_before [sta::worst_slack_cmd min] [elapsed $start]]
