# Synthesised cell count

read_db $::env(SYNTH_DB)
set block [ord::get_db_block]

# Sort the instances as sign-off counts them: buffers and ties apart from the logic cells.
set count {total 0 buffers 0 ties 0 macros 0 flops 0 clock_gates 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict incr count total
    if {[[$inst getMaster] isBlock]} {
        dict incr count macros
    } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|probe)} $master]} {
        dict incr count buffers
    } elseif {[string match *__conb_* $master]} {
        dict incr count ties
    } elseif {[regexp {__s?df|__s?edf} $master]} {
        dict incr count flops
    } elseif {[string match *__sdlclkp* $master]} {
        dict incr count clock_gates
    }
}
set logic [expr {[dict get $count total] - [dict get $count buffers] - [dict get $count ties]}]
puts "cells: logic $logic, total [dict get $count total]"
puts "cells: buffers [dict get $count buffers], ties [dict get $count ties], macros [dict get $count macros], flops [dict get $count flops], clock gates [dict get $count clock_gates]"
