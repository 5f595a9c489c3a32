# Port timing of the block, routed or from its model

# Read either the routed netlist with its parasitics or a top that holds the block's model.
set design $::env(DESIGN)
foreach input [list $::env(NETLIST) $::env(SDC_FILE) {*}$::env(LIB_FILES)] {
    if {![file exists $input]} {
        error "missing $input"
    }
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    report_parasitic_annotation
}

# Take the clocks, constants and loads of the written constraints, and no port delay.
set channel [open $::env(SDC_FILE) r]
while {[gets $channel line] >= 0} {
    if {[regexp {^(create_clock|set_case_analysis|set_load) } $line]} {
        eval $line
    }
}
close $channel
if {$design eq "block"} {
    set_propagated_clock [all_clocks]
}

# Launch every input at 0 on the rising edge of its clock, and take every output at 0.
set groups {
    lane0_data  input  lane0_clk {lane0_data[*]}
    lane1_data  input  lane1_clk {lane1_data[*]}
    tx_in       input  tx_clk    {tx_in_data[*] tx_in_valid}
    link_in     input  core_clk  {cfg_data[*] cfg_valid out_ready}
    link_out    output core_clk  {cfg_ready out_data[*] out_tag[*] out_valid}
    atten       output core_clk  {atten0_code[*] atten1_code[*]}
    tx_out      output tx_clk    {tx_out_data[*] tx_out_valid}
}
foreach {group direction clock ports} $groups {
    set_${direction}_delay 0.0 -clock $clock [get_ports $ports]
}

# The model's figures, from the worst path of each group. A setup or hold figure is the
# data delay less the clock insertion plus the register's own check, as the timing model
# defines it, and an output figure is the arrival after the clock edge at the pin.
proc figures {} {
    global groups
    set rows {}
    foreach {group direction clock ports} $groups {
        if {$direction eq "input"} {
            # A hold check can launch on a later edge, so the data delay is taken within one period.
            set period [sta::time_ui_sta [get_property [get_clocks $clock] period]]
            foreach edge {rise fall} {
                foreach side {max min} {
                    set ends [find_timing_paths -from [get_ports $ports] -${edge}_to [get_clocks $clock] \
                        -path_delay $side -group_path_count 1]
                    if {![llength $ends]} continue
                    set end [lindex $ends 0]
                    set data [expr {fmod([$end data_arrival_time], $period)}]
                    set insertion [$end target_clk_delay]
                    set check [$end margin]
                    set value [expr {$side eq "max" ? $data - $insertion + $check : $insertion - $data + $check}]
                    lappend rows [list $group $edge [expr {$side eq "max" ? "setup" : "hold"}] \
                        [sta::time_sta_ui $value] [get_full_name [$end pin]]]
                }
            }
        } else {
            foreach side {max min} {
                set ends [find_timing_paths -to [get_ports $ports] -path_delay $side -group_path_count 1]
                if {![llength $ends]} continue
                set end [lindex $ends 0]
                lappend rows [list $group rise [expr {$side eq "max" ? "output_max" : "output_min"}] \
                    [sta::time_sta_ui [$end data_arrival_time]] [get_full_name [$end pin]]]
            }
        }
    }
    return $rows
}

proc write_figures {rows path} {
    set channel [open $path w]
    puts $channel "group,edge,figure,ns,pin"
    foreach row $rows {
        lassign $row group edge figure value pin
        puts $channel [format "%s,%s,%s,%.3f,%s" $group $edge $figure $value $pin]
        puts [format "timing: %-10s %-4s %-10s %7.3f ns  %s" $group $edge $figure $value $pin]
    }
    close $channel
}

# The model leaves out the on-chip variation derates, so the routed block is timed both
# without them, as the model is made, and with the block's own.
set rows [figures]
write_figures $rows $::env(FIGURES)
if {$design eq "block"} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    puts "timing: with the block's derates"
    write_figures [figures] [file rootname $::env(FIGURES)]_derated.csv
}
puts "timing: $design, [llength $rows] figures"

# Compare the model's figures with the routed block's, row by row.
if {[info exists ::env(COMPARE)] && $::env(COMPARE) ne ""} {
    set reference {}
    set channel [open $::env(COMPARE) r]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] group edge figure value
        dict set reference "$group $edge $figure" $value
    }
    close $channel
    set tolerance $::env(TOLERANCE)
    set misses 0
    foreach row $rows {
        lassign $row group edge figure value
        set key "$group $edge $figure"
        if {![dict exists $reference $key]} {
            puts "timing: MISS $key has no routed figure"
            incr misses
            continue
        }
        set routed [dict get $reference $key]
        set difference [expr {$value - $routed}]
        set verdict [expr {abs($difference) <= $tolerance ? "ok" : "MISS"}]
        if {$verdict ne "ok"} {
            incr misses
        }
        puts [format "compare: %-10s %-4s %-10s model %7.3f routed %7.3f difference %+.3f %s" \
            $group $edge $figure $value $routed $difference $verdict]
        dict unset reference $key
    }
    dict for {key value} $reference {
        puts "timing: MISS $key is not in the model"
        incr misses
    }
    if {$misses} {
        error "$misses figures of the model differ from the routed block by more than $tolerance ns"
    }
    puts "compare: every figure within $tolerance ns"
}
