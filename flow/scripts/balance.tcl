# Clock balance and sizing on the routed database: the core clock's earliest register groups
# get a clock buffer, pins over a limit are repaired and cells on failing setup paths are
# sized up, judged on the route's extracted wires, and only the nets that change are routed
# again.
#
# The clock stage balances the zones on placement estimates, within 0.49 ns at ss, but the
# detailed route moves them apart: on release 1.1's route the two east zones, at the end of
# the trunk's longest branches, reached their sinks 0.06 ns later than estimated and the west
# zones 0.09 ns earlier, which left 0.639 ns between the earliest and latest sink against
# 0.6 ns. Only the routed wires show where each zone lands, so the balance is made here.

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/5_2_route.odb 1
source $::env(FLOW_DIR)/scripts/reroute.tcl
source $::env(FLOW_DIR)/scripts/rc.tcl
set block [ord::get_db_block]

proc elapsed {start} {
    return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}
set start [clock seconds]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*]

# Each corner reads the route's parasitics extracted with the kit's rules for it, in
# sessions of their own (flow/scripts/extract.tcl).
read_spef -corner slow $::env(BUILD)/eco/routed_slow.spef
read_spef -corner fast $::env(BUILD)/eco/routed_fast.spef
puts "balance: parasitics read after [elapsed $start]"

# A sink's place: the centre of its pin's shapes, so that an SRAM's buffer goes to its
# clock pin at the macro's edge rather than to the macro's centre, from which legalisation
# moved it 222 um on the first trial.
proc sink_point {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Rising-edge register clock pins of a clock, grouped by the net that drives them. A
# falling-edge flop's pin is reached half a period later and is left as the tree built it.
proc clock_groups {clock} {
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set groups {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property $pin lib_pin_name] ni {CLK clk0}} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival >= $half} continue
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        dict lappend groups [$net getName] [list {*}[sink_point $iterm] $pin $arrival]
    }
    return $groups
}

proc group_span {groups} {
    set early 1e9
    set late -1e9
    dict for {name members} $groups {
        foreach member $members {
            set early [expr {min($early, [lindex $member 3])}]
            set late [expr {max($late, [lindex $member 3])}]
        }
    }
    return [list $early $late]
}

# The worst hold slack at a group's register inputs and the worst setup slack through its
# outputs, over both corners.
proc group_slacks {members} {
    set hold 1e9
    set setup 1e9
    foreach member $members {
        set inst [get_cells -of_objects [lindex $member 2]]
        foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
            if {[get_property $pin is_clock]} continue
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack]} {
                set hold [expr {min($hold, $slack)}]
            }
        }
        foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack]} {
                set setup [expr {min($setup, $slack)}]
            }
        }
    }
    return [list $hold $setup]
}

# Each group whose latest sink lies more than `limit` before the clock's latest sink gets
# a clock buffer at its centre, which then drives the group: about 0.15 to 0.2 ns more at ss
# and 0.06 to 0.08 ns at ff. That delays the group's capture, so a group whose inputs hold by
# less than `hold_floor`, or whose outputs' paths have less than `setup_floor` of setup,
# is left as it is and named in the log.
proc delay_early_groups {clock limit cell hold_floor setup_floor} {
    set groups [clock_groups $clock]
    lassign [group_span $groups] early latest
    puts [format "balance: %s %d groups, sinks %.3f to %.3f ns" $clock [dict size $groups] $early $latest]
    # how many groups lie early at a few limits, for the record
    set counts {}
    foreach step {0.50 0.52 0.54 0.56 0.58 0.60} {
        set count 0
        dict for {name members} $groups {
            if {$latest - [tcl::mathfunc::max {*}[lmap member $members {lindex $member 3}]] > $step} {
                incr count
            }
        }
        lappend counts "$count at $step"
    }
    puts "balance: $clock groups more than a limit before the latest sink: [join $counts {, }] ns"
    set delayed 0
    set kept 0
    set worst_hold 1e9
    set worst_setup 1e9
    dict for {name members} $groups {
        set group_latest [tcl::mathfunc::max {*}[lmap member $members {lindex $member 3}]]
        if {$latest - $group_latest <= $limit} continue
        lassign [group_slacks $members] hold setup
        if {$hold < $hold_floor || $setup < $setup_floor} {
            puts [format "balance: group %s (%d sinks, latest %.3f ns) kept: hold %.3f ns, setup %.3f ns" \
                $name [llength $members] $group_latest $hold $setup]
            incr kept
            continue
        }
        set worst_hold [expr {min($worst_hold, $hold)}]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set x 0.0
        set y 0.0
        foreach member $members {
            set x [expr {$x + [lindex $member 0]}]
            set y [expr {$y + [lindex $member 1]}]
        }
        set count [llength $members]
        insert_buffer -buffer_cell $cell -load_pins [lmap member $members {lindex $member 2}] \
            -location [list [expr {$x / $count}] [expr {$y / $count}]] \
            -buffer_name ${clock}_balance_$delayed -net_name ${clock}_balance_net_$delayed
        incr delayed
    }
    puts [format "balance: %d early groups of %s delayed (worst hold %.3f ns at their inputs, worst setup %.3f ns through their outputs), %d kept by their slack" \
        $delayed $clock $worst_hold $worst_setup $kept]
    return $delayed
}

report_tns
report_wns
report_worst_slack -min
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# Note each cell's master and place, and each net's pins and wire, to find afterwards the
# nets whose wires no longer fit.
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
set before_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_nets [$net getName] [net_pins $net]
}

global_route -start_incremental
set delayed [delay_early_groups core_clk $::env(BALANCE_LIMIT) sky130_fd_sc_hd__clkbuf_4 0.10 0.30]
lassign [group_span [clock_groups core_clk]] early latest
puts [format "balance: core_clk sinks %.3f to %.3f ns with the new nets unextracted, after %s" \
    $early $latest [elapsed $start]]

# Repair the pins that the route leaves over their slew or capacitance limit, judged on the
# same parasitics. Only the pins over a limit are repaired: with a margin of 5% the repair
# resized 11 cells, mostly in the configuration unit, and the route of the changed nets held
# 273 violations through its passes and through a route of their nets (clock balance record).
# scan_en is freed from its case value for the repair, which passes over a constant net.
report_check_types -max_slew -max_capacitance -violators
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "balance: design repair done after [elapsed $start]"

# Setup on the same parasitics, by sizing cells up and swapping the inputs of commutative
# cells only: no buffer is inserted and no cell removed, so each change touches only the
# nets at one cell's pins, which are routed again below. On release 1.3's route, after the
# clock balance and the design repair, this took the slow corner from -0.269 to -0.105 ns
# and TNS from -2.8 to -0.2 ns with 19 cells resized and 3 pin swaps in 5 minutes, and the
# worst hold slack stayed at +0.04 ns.
set setup_before_repair [sta::worst_slack_cmd max]
repair_timing -setup -setup_margin 0.02 -sequence "sizeup,swap" -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -max_passes 20
puts [format "balance: setup repaired by sizing, %.3f to %.3f ns, after %s" \
    [expr {$setup_before_repair * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}] [elapsed $start]]
if {[info exists ::env(BALANCE_DRY)]} {
    exit
}

# Lock every other cell, so that only the new buffers move in legalisation.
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
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Drop the wires of the nets whose cells or pins changed, and route those nets again.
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
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    destroy_wire $net
}
puts "balance: [dict size $touched] nets changed after [elapsed $start]"
global_route -end_incremental
route_changed balance
puts "balance: detailed route done after [elapsed $start]"
check_antennas
save_stage $::env(BUILD)/db/5_3_balance.odb

# Judge the result on a new extraction, after the database is saved, since extraction
# rewrites the wires.
extract_corner slow $::env(BUILD)/eco/balanced_slow.spef
read_spef -corner slow $::env(BUILD)/eco/balanced_slow.spef
lassign [group_span [clock_groups core_clk]] early latest
puts [format "balance: core_clk sinks %.3f to %.3f ns (%.3f ns) extracted after the route" \
    $early $latest [expr {$latest - $early}]]
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance
puts [format "balance: %d groups delayed; setup %.3f to %.3f ns, hold %.3f to %.3f ns, after %s" $delayed \
    [expr {$setup_before * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {$hold_before * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] [elapsed $start]]
