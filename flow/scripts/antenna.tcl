# Antenna repair on the routed database, after the clock balance (or the ECO with ECO=1), so
# that it judges the final wires

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/$::env(ANTENNA_INPUT).odb 1
source $::env(FLOW_DIR)/scripts/reroute.tcl
set block [ord::get_db_block]

proc elapsed {start} {
    return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}
set start [clock seconds]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

# Each round puts diodes on the nets that the drawn wires leave over the ratio, and routes
# only the nets that the diodes or their legalisation changed. Every other net keeps its
# wires, so the detailed router starts from the route rather than from the guides. A rerouted
# net can break the rule again, so the rounds repeat.
for {set round 1} {$round <= 3} {incr round} {
    check_antennas -report_file $::env(BUILD)/reports/antenna_$round.rpt
    set violations [ant::antenna_violation_count]
    puts "antenna: round $round, $violations nets over the ratio after [elapsed $start]"
    if {!$violations} break

    # Note each cell's place and each net's pins, to find the nets that change.
    set before_cells {}
    foreach inst [$block getInsts] {
        dict set before_cells [$inst getName] [$inst getLocation]
    }
    set before_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set before_nets [$net getName] [net_pins $net]
    }

    global_route -start_incremental
    free_delay_lines
    repair_antennas -iterations 1 -ratio_margin 10 -diode_only
    keep_delay_lines

    # Lock the cells that were there before, so that only the diodes move in legalisation.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_connect

    # Remove the wires of the nets that took a diode or lost a pin's place.
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set moved 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $before_cells [$inst getName]] ||
                [dict get $before_cells [$inst getName]] ne [$inst getLocation]} {
                set moved 1
                break
            }
        }
        if {$moved || ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
            destroy_wire $net
            incr changed
        }
    }
    global_route -end_incremental
    puts "antenna: $changed nets to route again after [elapsed $start]"

    route_changed antenna_$round
    puts "antenna: round $round routed after [elapsed $start]"
}

check_antennas -report_file $::env(BUILD)/reports/antenna.rpt
set remaining [ant::antenna_violation_count]
puts "antenna: $remaining nets over the ratio after [elapsed $start]"
save_stage $::env(BUILD)/db/5_4_antenna.odb
