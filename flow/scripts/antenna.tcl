# Antenna repair on the routed database

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/5_2_route.odb 1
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

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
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

    # Route the changed nets. The router can stop on a pin of an untouched net that has lost
    # its access point (DRT-1231), so that net's wires are removed too and the route runs again.
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        if {![catch {detailed_route -output_drc $::env(BUILD)/reports/antenna_drc_$round.rpt \
                -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]} break
        if {$attempt == 4 || ![regexp {DRT-1231} $message]} {
            error $message
        }
        set blocked {}
        foreach name [regexp -all -inline {[^\s:,()]+/[^\s:,()]+} $message] {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} continue
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net ne "NULL"} {
                destroy_wire $net
                lappend blocked [$net getName]
            }
        }
        if {![llength $blocked]} {
            error $message
        }
        puts "antenna: wires of [join $blocked { }] removed after DRT-1231"
    }
    puts "antenna: round $round routed after [elapsed $start]"
}

check_antennas -report_file $::env(BUILD)/reports/antenna.rpt
set remaining [ant::antenna_violation_count]
puts "antenna: $remaining nets over the ratio after [elapsed $start]"
save_stage $::env(BUILD)/db/5_2_1_antenna.odb
