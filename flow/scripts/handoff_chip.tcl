# Chip top around the block's model

foreach input [list $::env(NETLIST) $::env(TOP_SDC) {*}$::env(LIB_FILES)] {
    if {![file exists $input]} {
        error "missing $input"
    }
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design chip
read_sdc $::env(TOP_SDC)
check_setup -verbose

# worst setup and hold path of each group of ports
foreach {group from to} {
    lane0_data  {lane0_data[*]}                    {}
    lane1_data  {lane1_data[*]}                    {}
    tx_in       {tx_in_data[*] tx_in_valid}        {}
    link_in     {cfg_data[*] cfg_valid out_ready}  {}
    link_out    {}  {cfg_ready out_data[*] out_tag[*] out_valid}
    atten       {}  {atten0_code[*] atten1_code[*]}
    tx_out      {}  {tx_out_data[*] tx_out_valid}
} {
    set through [expr {$from ne "" ? [list -from [get_ports $from]] : [list -to [get_ports $to]]}]
    foreach side {max min} {
        set ends [find_timing_paths {*}$through -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
            error "no $side path for $group at the top"
        }
        set end [lindex $ends 0]
        puts [format "chip: %-10s %-5s slack %7.3f ns at %s" $group \
            [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
        report_checks {*}$through -path_delay $side -format full_clock_expanded
    }
}
