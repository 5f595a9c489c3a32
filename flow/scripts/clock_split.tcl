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
