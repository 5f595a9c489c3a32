# Global placement

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/2_8_lanes.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc elapsed {start} {
    return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}
set start [clock seconds]

# Signals stay on met1 to met4, since met5 carries only the supply straps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)

# Keep the resizer to the flow's cells. The probe cells carry metal on every layer and
# break the rails, and the lpflow cells belong to other supplies.
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*]

# Keep tie cells one site clear of their neighbours, which npc.2 needs on sky130.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Take the scan enables off scan_en until its tree is built. Each flop that the resizer
# sizes would otherwise re-estimate the whole net of every scan flop, and the placer's
# repair then stalls. Functional mode holds scan_en at 0, so no path is lost.
set scan_enable [[$block findBTerm scan_en] getNet]
set enables {}
foreach iterm [$scan_enable getITerms] {
    lappend enables $iterm
    $iterm disconnect
}
puts "place: [llength $enables] scan enables off scan_en during placement"

# Place without timing weights unless PLACE_TIMING_DRIVEN is 1. Each timing point repairs
# and rebuffers the whole netlist, and one point at 30% overflow had not finished after
# 26 minutes at 117,000 cells, where the plain placement takes 8.
set timing_args {}
if {$::env(PLACE_TIMING_DRIVEN)} {
    set timing_args {-timing_driven -timing_driven_net_reweight_overflow 30}
}
global_placement {*}$timing_args -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
puts "place: global placement done after [elapsed $start]"

# Procedures for the scan enable and core reset trees below.
proc um_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc add_buffer {master name input x y} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Clone each clock gate that drives more than 32 registers, splitting its registers by
# position, so that every gate stays a leaf driver of its zone. The clone takes the same
# clock, enable and test enable.
set clones 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {__s?dlclkp_} [$master getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 32} continue
    set loads [lsort -real -index 0 [lmap iterm $loads {list {*}[um_point $iterm] $iterm}]]
    set half [expr {[llength $loads] / 2}]
    set name [$inst getName]_clone
    set clone [odb::dbInst_create $block $master $name]
    foreach pin {CLK GATE SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$clone findITerm $pin] connect $net
        } elseif {$pin eq "SCE"} {
            lappend enables [$clone findITerm SCE]
        }
    }
    set clone_net [odb::dbNet_create $block ${name}_gclk]
    [$clone findITerm GCLK] connect $clone_net
    foreach load [lrange $loads $half end] {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $clone_net
    }
    lassign [centroid [lrange $loads $half end]] x y
    $clone setLocation [dbu $x] [dbu $y]
    $clone setPlacementStatus PLACED
    incr clones
}
puts "place: $clones clock gates cloned"

# Build a buffer tree below a net for the given input pins, which are off the net: one buf_4
# for each cluster of up to 32 pins in a 100 um grid, one buf_8 for each 800 um square of
# those, all driven from the net. Returns the number of branches and leaves.
proc build_buffer_tree {source members prefix} {
    global db
    set leaf_master [$db findMaster sky130_fd_sc_hd__buf_4]
    set branch_master [$db findMaster sky130_fd_sc_hd__buf_8]
    set bins {}
    foreach iterm $members {
        lassign [um_point $iterm] x y
        dict lappend bins [list [expr {int($x / 100.0)}] [expr {int($y / 100.0)}]] [list $x $y $iterm]
    }
    set branches {}
    dict for {bin pins} $bins {
        set pins [lsort -real -index 0 $pins]
        for {set first 0} {$first < [llength $pins]} {incr first 32} {
            set group [lrange $pins $first [expr {$first + 31}]]
            lassign [centroid $group] x y
            set branch [list [expr {int($x / 800.0)}] [expr {int($y / 800.0)}]]
            dict lappend branches $branch [list $x $y $group]
        }
    }
    set leaves 0
    dict for {branch groups} $branches {
        lassign [centroid $groups] x y
        set branch_inst [add_buffer $branch_master ${prefix}_branch_[join $branch _] $source $x $y]
        set branch_net [[$branch_inst findITerm X] getNet]
        foreach group $groups {
            lassign $group x y pins
            set leaf [add_buffer $leaf_master ${prefix}_leaf_$leaves $branch_net $x $y]
            set leaf_net [[$leaf findITerm X] getNet]
            foreach pin $pins {
                [lindex $pin 2] connect $leaf_net
            }
            incr leaves
        }
    }
    return [list [dict size $branches] $leaves]
}

lassign [build_buffer_tree $scan_enable $enables scan_enable] branch_count leaf_count
puts "place: scan enable tree of $branch_count branches and $leaf_count leaves"

# The same tree for the core reset. Left to the resizer, its 2,638 reset pins were fed by a
# chain of 30 buffers across the die, 10.6 ns from the synchroniser to the last flop at the
# slow corner, which missed recovery at about 250 flops at global route.
set reset_net [$block findNet core_reset_n]
if {$reset_net eq "NULL"} {
    error "no core_reset_n net"
}
set resets [lmap iterm [$reset_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $resets {
    $iterm disconnect
}
lassign [build_buffer_tree $reset_net $resets core_reset] branch_count leaf_count
puts "place: core reset tree of $branch_count branches and $leaf_count leaves for [llength $resets] pins"

# pins over their slew and capacitance limits at the slow corner
proc electrical {stage} {
    foreach check {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$check -violators -scenes slow -max_count 1000000
        set count($check) [regexp -all {VIOLATED} [sta::redirect_string_end]]
    }
    puts "place: $count(max_slew) slew and $count(max_capacitance) capacitance violations at ss $stage"
}

# Repair slew, capacitance and fanout, and connect the new buffers to the supplies. The
# placement's wire estimate runs short of the routed wire, so the repair keeps 30% in hand.
estimate_parasitics -placement
electrical "before repair"
repair_design -slew_margin 30 -cap_margin 30
electrical "after repair"
puts "place: design repair done after [elapsed $start]"

# Repair setup against ideal clocks, so that the tree's repair starts from short paths.
repair_timing -setup -setup_margin 0.0 -skip_last_gasp -max_passes 4
global_connect
puts "place: timing repair done after [elapsed $start]"

# Soften the trunk strips, the hard blockages that hold no macro, before legalisation. The
# tap cells under a hard blockage fail the row check, and the trunk's repeaters must later
# be legalised there. The global placer has already kept the cells out.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set holds_macro 0
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$macro_box xMin] >= [$box xMin] && [$macro_box xMax] <= [$box xMax] &&
            [$macro_box yMin] >= [$box yMin] && [$macro_box yMax] <= [$box yMax]} {
            set holds_macro 1
        }
    }
    if {!$holds_macro} {
        $blockage setSoft
        puts [format "place: trunk strip at y %.2f to %.2f softened" [um [$box yMin]] [um [$box yMax]]]
    }
}
detailed_placement
check_placement
estimate_parasitics -placement
electrical "after legalisation"
report_design_area
puts "place: legalised after [elapsed $start]"

save_stage $::env(BUILD)/db/3_place.odb
