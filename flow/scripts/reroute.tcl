# Detailed routing of the nets whose wires a repair has removed, shared by the ECO and
# antenna stages. Every other net keeps its drawn wires, so the router starts from the route
# rather than from the guides.

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Route the nets without wires. The router can stop on a pin of an untouched net that has
# lost its access point to a moved or new neighbour (DRT-1231), so that net's wires are
# removed too and the route runs again, at most four times.
proc route_changed {tag} {
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        # The router names the blocked pin in its log, not in the error it raises.
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::env(BUILD)/reports/${tag}_drc.rpt \
            -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {$attempt == 4 || ![regexp {DRT-1231} "$message $text"]} {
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
    }
}
