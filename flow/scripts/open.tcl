# Stage session set-up

# Read both corners' views, the database of the stage before, the SDC and the wire model.
# Once the clock trees are built, the SDC propagates the clocks and counts the port budgets
# from their mean arrival.
proc open_stage {input {clock_tree_built 0}} {
    set ::clock_tree_built $clock_tree_built
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
    if {![file exists $input]} {
        error "missing input database $input"
    }
    read_db $input
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl

    # Keep the lane phase delay lines as drawn. The SDC bounds their delay, and a resized or
    # removed cell would move the phase detector's decision points.
    set ::delay_cells [get_cells -quiet u_lane*/u_phase/u_delay/*]
    if {[llength $::delay_cells] != 6} {
        error "expected 6 phase detector delay cells, found [llength $::delay_cells]"
    }
    keep_delay_lines
    puts "open_stage: [llength [get_cells *]] instances from [file tail $input]"
}

# A cell or net kept as drawn takes no new connection, so the stages that connect supplies
# or scan pins free the delay lines while they do so.
proc keep_delay_lines {} {
    set_dont_touch $::delay_cells
    set_dont_touch [get_nets -of_objects $::delay_cells]
}

proc free_delay_lines {} {
    unset_dont_touch $::delay_cells
    unset_dont_touch [get_nets -of_objects $::delay_cells]
}

# Write the stage's database, through a temporary name so that make never sees half a file.
proc save_stage {output} {
    file mkdir [file dirname $output]
    write_db $output.tmp
    file rename -force $output.tmp $output
    puts "save_stage: [file tail $output]"
}

# microns and database units
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
