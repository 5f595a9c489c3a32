# Constraints of the final block at its ports

# Both corners with their parasitics, so that a delay taken against a register's clock pin
# can be moved to the clock port with the insertion of either corner.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
foreach input [list $::env(FINAL_DB) $::env(SDC_FILE) $::env(SLOW_SPEF) $::env(FAST_SPEF)] {
    if {![file exists $input]} {
        error "missing $input"
    }
}
read_db $::env(FINAL_DB)
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# Time the routed block once, which the arrivals below need.
report_worst_slack -max
report_worst_slack -min

# write the mode as the session holds it
set output $::env(OUTPUT)
write_sdc -no_timestamp -digits 4 $output.full
set channel [open $output.full r]
set text [read $channel]
close $channel
file delete $output.full

# one command a line
set text [string map [list "\\\n" " "] $text]

# Move each delay off its reference pin. The reference pin's clock arrives late at the slow
# corner and early at the fast one. The maximum delay takes the pessimistic end of that
# range and the minimum delay the other, so the one file holds for both corners.
proc port_delay {line} {
    if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> command kind value before pin after]} {
        error "cannot read the delay in: $line"
    }
    set late [get_property [get_pins $pin] arrival_max_rise]
    set early [get_property [get_pins $pin] arrival_min_rise]
    set sides [regexp -all -inline -- {-min|-max} $before]
    if {![llength $sides]} {
        set sides {-min -max}
        set before [string trim [regsub -- {-add_delay} $before ""]]
        set before "$before -add_delay"
    }
    set lines {}
    foreach side $sides {
        set common [string trim [regsub -- "$side" $before ""]]
        if {$kind eq "input"} {
            set shifted [expr {$value + ($side eq "-max" ? $late : $early)}]
        } else {
            set shifted [expr {$value - ($side eq "-max" ? $early : $late)}]
        }
        lappend lines [format "%s %.4f %s %s %s" $command $shifted $common $side $after]
    }
    return [list $lines [format "%s %.4f to %.4f ns" $pin $early $late]]
}

# Keep what names ports and clocks. Exceptions to internal pins and derates on the SRAMs'
# cells are part of the block and are timed inside its model.
set kept {}
set moved {}
set dropped 0
foreach line [split $text "\n"] {
    if {[string match "*-reference_pin*" $line]} {
        lassign [port_delay $line] lines note
        lappend kept {*}$lines
        dict set moved [lindex $note 0] [lrange $note 1 end]
    } elseif {[regexp {get_(pins|cells|nets|lib_cells|lib_pins)} $line]} {
        incr dropped
    } else {
        lappend kept $line
    }
}
set text [join $kept "\n"]
if {[regexp {get_(pins|cells|nets|lib_cells|lib_pins)} $text]} {
    error "internal objects left in the constraints"
}

set channel [open $output.tmp w]
puts $channel "# [file rootname [file tail $::env(SDC_FILE)]] at the block's ports, written by flow/scripts/handoff_sdc.tcl"
dict for {pin range} $moved {
    puts $channel "# delays moved off $pin, clock arrival [join $range { }]"
}
puts -nonewline $channel $text
close $channel
file rename -force $output.tmp $output
puts "handoff: [file tail $::env(SDC_FILE)] written with clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
puts "handoff: [dict size $moved] reference pins moved to the clock ports, $dropped commands on internal objects left out"
