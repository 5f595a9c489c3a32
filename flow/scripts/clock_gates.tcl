# Clock gate cloning

# input capacitance of a pin, the larger of the loaded corners, in pF
proc pin_capacitance {iterm} {
    global pin_capacitances
    set cell [[[$iterm getInst] getMaster] getName]
    set name [[$iterm getMTerm] getName]
    if {![info exists pin_capacitances($cell/$name)]} {
        set capacitance 0.0
        foreach lib_cell [get_lib_cells -quiet */$cell] {
            foreach port [get_lib_pins -quiet -of_objects $lib_cell] {
                if {[get_name $port] eq $name} {
                    set capacitance [expr {max($capacitance, [get_property $port capacitance])}]
                }
            }
        }
        set pin_capacitances($cell/$name) $capacitance
    }
    return $pin_capacitances($cell/$name)
}

# rectilinear spanning tree length of a list of {x y} points, in um
proc spanning_length {points} {
    set count [llength $points]
    if {$count < 2} {
        return 0.0
    }
    set joined [lrepeat $count 0]
    set distance [lrepeat $count 1e30]
    lset distance 0 0.0
    set total 0.0
    for {set step 0} {$step < $count} {incr step} {
        set best -1
        set best_distance 1e30
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $joined $i] && [lindex $distance $i] < $best_distance} {
                set best $i
                set best_distance [lindex $distance $i]
            }
        }
        lset joined $best 1
        set total [expr {$total + $best_distance}]
        lassign [lindex $points $best] best_x best_y
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $joined $i]} continue
            lassign [lindex $points $i] x y
            set d [expr {abs($x - $best_x) + abs($y - $best_y)}]
            if {$d < [lindex $distance $i]} {
                lset distance $i $d
            }
        }
    }
    return $total
}

proc group_centre {members} {
    set x 0.0
    set y 0.0
    foreach member $members {
        set x [expr {$x + [lindex $member 0]}]
        set y [expr {$y + [lindex $member 1]}]
    }
    return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# Load on a gate at the group's centre: pin capacitance and the spanning tree's wire.
proc group_load {members wire_capacitance} {
    set load 0.0
    set points [list [group_centre $members]]
    foreach member $members {
        set load [expr {$load + [lindex $member 2]}]
        lappend points [lrange $member 0 1]
    }
    return [expr {$load + $wire_capacitance * [spanning_length $points]}]
}

# Halve a group across its longer side until each part is within the load and flop limits.
proc split_group {members load_limit flop_limit wire_capacitance} {
    if {[llength $members] < 2 || ([llength $members] <= $flop_limit
            && [group_load $members $wire_capacitance] <= $load_limit)} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [split_group [lrange $sorted 0 [expr {$half - 1}]] $load_limit $flop_limit $wire_capacitance] \
        [split_group [lrange $sorted $half end] $load_limit $flop_limit $wire_capacitance]]
}

# Clone every clock gate on a clock net so that each copy drives one local group of its
# registers and stands at the group's centre. Copies take the gate's other inputs (GATE and
# SCE) from the same nets. A FIRM gate, placed with the lane arrays, is left alone unless
# asked for, and then it and its copies are legalised beside the array. Returns the number
# of gates and of copies.
proc clone_clock_gates {clock_net master_name load_limit flop_limit wire_capacitance {firm 0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set gates {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [regexp {__s?dlclkp_} [[[$iterm getInst] getMaster] getName]]
                && ($firm || [[$iterm getInst] getPlacementStatus] ne "FIRM")} {
            lappend gates [$iterm getInst]
        }
    }

    set copies 0
    set largest 0
    set heaviest 0.0
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        if {[$gate getMaster] ne $master} {
            $gate swapMaster $master
        }
        set members {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [centre [$iterm getInst]] x y
            lappend members [list $x $y [pin_capacitance $iterm] $iterm]
        }
        if {![llength $members]} continue

        set index 0
        foreach group [split_group $members $load_limit $flop_limit $wire_capacitance] {
            if {$index == 0} {
                set inst $gate
            } else {
                set inst [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
                foreach iterm [$gate getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        [$inst findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                    }
                }
                set output [odb::dbNet_create $block "[$net getName]_copy$index"]
                $output setSigType CLOCK
                [$inst findITerm GCLK] connect $output
                foreach member $group {
                    set iterm [lindex $member 3]
                    $iterm disconnect
                    $iterm connect $output
                }
                incr copies
            }
            lassign [group_centre $group] x y
            $inst setPlacementStatus PLACED
            $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2.0}]] \
                [dbu [expr {$y - [um [$master getHeight]] / 2.0}]]
            set largest [expr {max($largest, [llength $group])}]
            set heaviest [expr {max($heaviest, [group_load $group $wire_capacitance])}]
            incr index
        }
    }
    puts [format "clock_gates: %d gates, %d copies, at most %d flops and %.1f fF a group" \
        [llength $gates] $copies $largest [expr {$heaviest * 1000.0}]]
    return [list [llength $gates] $copies]
}
