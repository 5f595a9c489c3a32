# Timing model of the final block at one corner

# Load this corner's views alone, so that no other corner's delays enter the model.
set corner $::env(CORNER)
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
foreach input [list $::env(FINAL_DB) $::env(MODEL_SDC) $::env(SPEF)] {
    if {![file exists $input]} {
        error "missing $input"
    }
}
read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# constraints, clock trees and extracted parasitics
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(MODEL_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
read_spef $::env(SPEF)

# Every driver with a load must have parasitics. Unused outputs (Q_N, the SRAMs' second
# read port) have no wire, so they are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> bare partial]} {
    error "no parasitic annotation summary"
}
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set loads 0
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && $net ne "NULL"} {
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        }
    } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
        if {[$port getNet] ne "NULL"} {
            set loads [[$port getNet] getITermCount]
        }
    } else {
        error "cannot find unannotated driver $name"
    }
    if {$loads} {
        lappend missing $name
    } else {
        incr unloaded
    }
}
puts "handoff: $bare drivers without parasitics, $unloaded of them unloaded, $partial partly annotated"
if {[llength $missing] || $partial} {
    error "[llength $missing] loaded drivers have no parasitics in [file tail $::env(SPEF)], first [lindex $missing 0]"
}

# Write the model. The supply ports come out as plain input pins, so they are rewritten
# as supply pins at the corner's voltage, as in the kit's own libraries.
set output $::env(OUTPUT)
write_timing_model -library_name rxdfe_$corner -cell_name rxdfe $output.tmp
set channel [open $output.tmp r]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
    error "model has no nominal voltage"
}
set supplies {}
foreach bterm [$block getBTerms] {
    switch [$bterm getSigType] {
        POWER { lappend supplies [$bterm getName] primary_power $voltage }
        GROUND { lappend supplies [$bterm getName] primary_ground 0.0 }
    }
}
if {![llength $supplies]} {
    error "the block has no supply ports"
}
set maps ""
foreach {name type level} $supplies {
    set pattern "\n(\[ \]*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    if {![regsub $pattern $text "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1}" text]} {
        error "model has no plain pin $name"
    }
    append maps "  voltage_map ($name, $level);\n"
}
if {![regsub {\n([ ]*)(lu_table_template)} $text "\n$maps\n\\1\\2" text]} {
    error "model has no table template"
}

# The model gives the sum of the cell areas without a closing semicolon. Write the outline's
# area in its place, which is what the chip reserves, and the leakage at this corner. The
# SRAMs' leakage comes from their typical view at every corner.
set die [$block getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $units / $units}]
sta::redirect_string_begin
report_power
set power [sta::redirect_string_end]
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $power -> leakage]} {
    error "no leakage in the power report"
}
if {![regexp {leakage_power_unit\s*:\s*1pW\s*;} $text]} {
    error "model's leakage unit is not 1pW"
}
set figures "area : [format %.3f $area];\n\\1cell_leakage_power : [format %.1f [expr {$leakage * 1e12}]];"
if {![regsub {\n([ ]*)area : [0-9.]+[ ]*;?[ ]*\n} $text "\n\\1$figures\n" text]} {
    error "model has no area"
}
puts [format "handoff: %s model area %.0f um2, leakage %.3f mW" $corner $area [expr {$leakage * 1e3}]]

# Take out the clock tree arcs. The check and output arcs already hold the clock insertion,
# and OpenSTA takes the tree arcs off the clock's arrival at the pin once more. A chip top
# then saw every input's hold and every output's delay better by the insertion.
set tree {\n      timing\(\) \{\n        timing_sense : \w+;\n        timing_type : (?:min|max)_clock_tree_path;(?:\n        [^\n]*)*\n      \}}
set trees [regsub -all $tree $text "" text]
if {[regexp {clock_tree_path} $text]} {
    error "clock tree arcs left in the model"
}
puts "handoff: $corner model without its $trees clock tree arcs"
set channel [open $output.tmp w]
puts -nonewline $channel $text
close $channel

# Read the file back and find every signal port of the block in it. The session already
# holds a library of the model's name, so the copy that is read gets a name of its own.
set check [file rootname $output].check.lib
set channel [open $check w]
puts -nonewline $channel [regsub "library \\(rxdfe_$corner\\)" $text "library (rxdfe_${corner}_check)"]
close $channel
read_liberty $check
file delete $check
set names {}
foreach pin [get_lib_pins -of_objects [get_lib_cells rxdfe_${corner}_check/rxdfe]] {
    dict set names [get_name $pin] 1
}
set absent {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $names [$bterm getName]]} {
        lappend absent [$bterm getName]
    }
}
set arcs [regexp -all {\n\s*timing\s*\(} $text]
if {[llength $absent] || $arcs == 0} {
    error "model lacks [llength $absent] ports ([lindex $absent 0] first) and has $arcs timing groups"
}
puts "handoff: $corner model with [dict size $names] pins and buses, $arcs timing groups"
file rename -force $output.tmp $output
