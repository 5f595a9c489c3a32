# Detailed routing of the nets whose wires a repair has removed, shared by the ECO and
# antenna stages. Every other net keeps its drawn wires, so the router starts from the route
# rather than from the guides.

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Nets named in a detailed route's violation report, and the number of violations. The names
# keep the report's escapes, as the database does, so they are split on blanks rather than
# read as a Tcl list.
proc route_markers {report} {
    set count 0
    set names {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^violation type:} $line]} {
            incr count
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend names $name
                }
            }
        }
    }
    close $file
    return [list $count [lsort -unique $names]]
}

# Route the nets without wires. The router can stop on a pin of an untouched net that has
# lost its access point to a moved or new neighbour (DRT-1231), so that net's wires are
# removed too and the route runs again. A route of the changed nets alone can also end with
# violations that its passes do not clear: the changed nets' wires may not move a kept net
# that crosses a new cell's pins, and the router judges only the regions of the nets that it
# routes, so a later route does not see them. So the wires of every net named in the
# violations are removed and those nets routed again, at most three times.
proc route_changed {tag} {
    set report $::env(BUILD)/reports/${tag}_drc.rpt
    set reroutes 0
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
        # The router names the blocked pin in its log, not in the error it raises.
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report \
            -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]
        set text [utl::teeStringEnd]
        if {$failed} {
            if {![regexp {DRT-1231} "$message $text"]} {
                error $message
            }
            set blocked {}
            foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
                set pin [get_pins -quiet $name]
                if {[llength $pin] != 1} continue
                set net [[sta::sta_to_db_pin $pin] getNet]
                if {$net ne "NULL"} {
                    destroy_wire $net
                    lappend blocked [$net getName]
                }
            }
            if {![llength $blocked]} {
                error "$message: no blocked pin found in the router's log"
            }
            puts "$tag: wires of [join [lsort -unique $blocked] { }] removed after DRT-1231"
            continue
        }
        lassign [route_markers $report] count names
        if {!$count} {
            puts "$tag: routed without violation"
            return
        }
        if {$reroutes == 3} {
            puts "$tag: $count violations remain after $reroutes routes of their nets"
            return
        }
        set block [ord::get_db_block]
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "$tag: net $name of the violation report not found"
            }
            # Supply nets keep their wires; the signal net in the same violation moves.
            if {[$net isSpecial]} continue
            destroy_wire $net
        }
        incr reroutes
        puts "$tag: $count violations, wires of their [llength $names] nets removed, route $reroutes of them"
    }
    error "$tag: the route did not end after $attempt attempts"
}
