# Unit picture, step 1: instance boxes by unit

read_db $::env(UNIT_PICTURE_DB)
set block [ord::get_db_block]

# Label the flow's buffers on the transmit bus with the bus, by walking each bus net through
# the buffers that repair inserted on it. Clock and reset nets of the bus stay out.
set bus_buffers {}
set queue {}
foreach net [$block getNets] {
    if {[regexp {^tx_(in|mid|out)_(data|valid)} [$net getName]]} {
        lappend queue $net
    }
}
set seen_nets {}
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen_nets [$net getName]]} continue
    dict set seen_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[string first / $name] >= 0 || [dict exists $bus_buffers $name]} continue
        if {![regexp {__(buf|clkbuf|dlygate|dlymetal)_} [[$inst getMaster] getName]]} continue
        dict set bus_buffers $name 1
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net ne "NULL" && [$other getSigType] eq "SIGNAL"} {
                lappend queue $other_net
            }
        }
    }
}
puts "unit_picture: [dict size $bus_buffers] buffers on the transmit bus"

# Write the die, then one box per placed instance in microns; macros also carry their name.
# Generate scopes are joined with '.' and module instances with '/', so both read as '/'.
set output $::env(BUILD)/reports/units.txt
file mkdir [file dirname $output]
set file [open $output w]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts $file [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
    [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
set chain_parts {dc_loop compensation gain_comp compensation gain_control gain_control
    hb1 decimation hb2 decimation hb3 decimation iq_corr iq_correction}
set counts {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set name [$inst getName]
    set path [string map {\\ {} . /} $name]
    if {[[$inst getMaster] isBlock]} {
        set unit sram
    } elseif {[dict exists $bus_buffers $name] || [regexp {^u_tx_stage[12]/} $path]} {
        set unit tx
    } elseif {[regexp {^g_antenna\[([01])\]/u_chain/u_(dc_loop|gain_comp|gain_control|hb[123]|iq_corr)/} $path -> antenna part]} {
        set unit chain${antenna}_[dict get $chain_parts $part]
    } elseif {![regexp {^u_(lane[01]|config|out_queue)/} $path -> unit]} {
        set unit other
    }
    dict incr counts $unit
    set box [$inst getBBox]
    set line [format "%s %.3f %.3f %.3f %.3f" $unit [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
    if {$unit eq "sram"} {
        append line " [string map {\\ {}} $name]"
    }
    puts $file $line
}
close $file

# Report the count of each unit
dict for {unit count} $counts {
    puts [format "unit_picture: %-26s %7d" $unit $count]
}
puts "unit_picture: $output"
