# Split wide clock leaf nets
#
# A leaf net whose registers lie far apart (a configuration register's flops follow their
# loads across the front end) has a long wire on a small driver, and routed through the
# congested middle it gave up to 1.7 ns of clock slew at tt. Each such net's registers are
# grouped by position, and each group gets a clock buffer at its centre.

proc clock_pin_centre {pin} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc span_of {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# net_span: a net whose register clock pins span more than this (x plus y, um) is split.
# group_span: the most that one group may span.
proc split_wide_clock_nets {net_span group_span cell} {
    # the register clock pins of each net, with their places
    set nets {}
    foreach pin [all_registers -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} continue
        dict lappend nets [$net getName] [list {*}[clock_pin_centre $pin] $pin]
    }

    set split 0
    set inserted 0
    dict for {name members} $nets {
        if {[llength $members] < 2 || [span_of $members] <= $net_span} continue

        # Sweep the pins from west to east and close a group when the next pin would take
        # it past the group span.
        set groups {}
        set group {}
        foreach member [lsort -real -index 0 $members] {
            if {[llength $group] && [span_of [concat $group [list $member]]] > $group_span} {
                lappend groups $group
                set group {}
            }
            lappend group $member
        }
        lappend groups $group
        if {[llength $groups] < 2} continue

        foreach group $groups {
            set x 0.0
            set y 0.0
            foreach member $group {
                set x [expr {$x + [lindex $member 0] / [llength $group]}]
                set y [expr {$y + [lindex $member 1] / [llength $group]}]
            }
            insert_buffer -buffer_cell $cell -load_pins [lmap member $group {lindex $member 2}] \
                -location [list $x $y] -buffer_name clock_split_$inserted -net_name clock_split_net_$inserted
            incr inserted
        }
        incr split
    }
    puts "clock_split: $split nets over $net_span um split, $inserted buffers inserted"
}

# Delay the register groups of a clock that switch early. Each net that drives register or
# SRAM clock pins of the clock is a group; a group whose latest pin switches more than limit
# ns before the clock's latest sink gets a buffer at its centre that drives the group. The
# clock stage balances at placement parasitics, and routing spread the core clock's sinks
# to 0.618 ns at ss on the closure batch's first route (limit 0.6 ns), its earliest groups
# being HB3's product registers.
proc delay_early_clock_groups {clock limit cell} {
    set groups {}
    set latest -1e9
    # Rising-edge sinks only: a falling-edge flop's or a lockup latch's pin is reached half a
    # period later, and those few stay as the tree left them.
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property $pin lib_pin_name] ni {CLK clk0}} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival >= $half} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} continue
        dict lappend groups [$net getName] [list {*}[clock_pin_centre $pin] $pin $arrival]
        set latest [expr {max($latest, $arrival)}]
    }
    set delayed 0
    dict for {name members} $groups {
        set group_latest [tcl::mathfunc::max {*}[lmap member $members {lindex $member 3}]]
        if {$latest - $group_latest <= $limit} continue
        set x 0.0
        set y 0.0
        foreach member $members {
            set x [expr {$x + [lindex $member 0]}]
            set y [expr {$y + [lindex $member 1]}]
        }
        set count [llength $members]
        insert_buffer -buffer_cell $cell -load_pins [lmap member $members {lindex $member 2}] \
            -location [list [expr {$x / $count}] [expr {$y / $count}]] \
            -buffer_name ${clock}_early_$delayed -net_name ${clock}_early_net_$delayed
        incr delayed
    }
    puts [format "clock_split: %d early groups of %s delayed, latest sink %.3f ns" $delayed $clock $latest]
    return $delayed
}
