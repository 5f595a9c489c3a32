# Extraction of a routed database at one corner, with the kit's own OpenRCX rules: the max
# rule set for the slow corner, the min set for the fast one, and the via resistances of the
# kit's nominal technology LEF, which the platform's LEF leaves out. The platform's single
# rule set (rcx_patterns.rules) read release 1.1's core clock sinks 2.595 to 3.191 ns at ss,
# where the sign-off's parasitics gave 2.675 to 3.314 ns.

# Cut layers and their resistances, from the kit's nominal technology LEF
proc kit_cut_resistances {} {
    set path $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    set file [open $path]
    set cuts {}
    set layer ""
    set cut 0
    while {[gets $file line] >= 0} {
        if {[regexp {^LAYER (\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^END } $line]} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE CUT} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
            dict set cuts $layer $ohms
        }
    }
    close $file
    if {[dict size $cuts] != 5} {
        error "expected 5 cut layers with a resistance in $path, found [dict keys $cuts]"
    }
    return $cuts
}

proc extract_corner {corner spef} {
    set rules [dict get {slow max fast min} $corner]
    set tech [ord::get_db_tech]
    dict for {name ohms} [kit_cut_resistances] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "cut layer $name not in the technology"
        }
        $layer setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    file mkdir [file dirname $spef]
    write_spef $spef.tmp
    file rename -force $spef.tmp $spef
    puts "extract: [file tail $spef] written with the kit's $rules rules"
}
