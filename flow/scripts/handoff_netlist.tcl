# Netlists of the final block

if {![file exists $::env(FINAL_DB)]} {
    error "missing database $::env(FINAL_DB)"
}
read_db $::env(FINAL_DB)

# Leave the fill and tap cells out of the logical netlist, because timing has no model of
# them. The netlist with the supply pins keeps every cell for LVS.
set physical {}
set left_out 0
set instances [[ord::get_db_block] getInsts]
foreach inst $instances {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict set physical [$master getName] 1
        incr left_out
    }
}
set physical [dict keys $physical]
puts "handoff: $left_out fill and tap instances of [join $physical { }] left out of the logical netlist"

# logical netlist, then one with the supply pins for LVS
set output $::env(OUTPUT)
write_verilog -remove_cells $physical $output.tmp
write_verilog -include_pwr_gnd $::env(OUTPUT_POWER).tmp
file rename -force $::env(OUTPUT_POWER).tmp $::env(OUTPUT_POWER)
file rename -force $output.tmp $output
puts "handoff: [expr {[llength $instances] - $left_out}] instances written to [file tail $output], [llength $instances] to [file tail $::env(OUTPUT_POWER)]"
