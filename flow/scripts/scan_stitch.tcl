# Scan chain stitching

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/3_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

# The lane toggle's flop has its scan input on the toggle net, which feeds a delay line.
free_delay_lines

set chain_count 8
set domain_order {core_clk lane0_clk lane1_clk tx_clk}
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]

# net driver, an output pin or an input port
proc driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Follow a net up through buffers to the input port behind it.
proc port_behind {net} {
    while {1} {
        set source [driver $net]
        if {$source eq ""} {
            error "net [$net getName] has no driver"
        }
        if {[string match *dbBTerm* $source]} {
            return [$source getName]
        }
        set inst [$source getInst]
        if {![regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
            error "net [$net getName] is driven by [$inst getName], not a port"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Trace a clock net to its test clock mux. The result is the functional clock port behind
# the mux, the number of inversions mod 2 from the mux output, and the nearest net at or
# above this one that has the mux's polarity, which is where a lockup latch takes its clock.
proc clock_source {net} {
    global clock_cache
    set key [$net getId]
    if {[info exists clock_cache($key)]} {
        return $clock_cache($key)
    }
    set source [driver $net]
    if {$source eq ""} {
        error "clock net [$net getName] has no driver"
    }
    if {[string match *dbBTerm* $source]} {
        error "clock net [$net getName] comes from port [$source getName] without a test clock mux"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__mux2_} $master]} {
        if {[port_behind [[$inst findITerm S] getNet]] ne "test_mode"} {
            error "clock mux [$inst getName] is not selected by test_mode"
        }
        set result [list [port_behind [[$inst findITerm A0] getNet]] 0 $net]
    } elseif {[regexp {__(clkinv|clkinvlp|inv)_} $master]} {
        lassign [clock_source [[$inst findITerm A] getNet]] domain parity launch
        set parity [expr {!$parity}]
        set result [list $domain $parity [expr {$parity ? $launch : $net}]]
    } elseif {[regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate\w+|dlymetal\w+)_} $master]} {
        lassign [clock_source [[$inst findITerm A] getNet]] domain parity launch
        set result [list $domain $parity [expr {$parity ? $launch : $net}]]
    } elseif {[regexp {__s?dlclkp_} $master]} {
        lassign [clock_source [[$inst findITerm CLK] getNet]] domain parity launch
        set result [list $domain $parity [expr {$parity ? $launch : $net}]]
    } else {
        error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
    set clock_cache($key) $result
    return $result
}

# instance centre in microns
proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Order instances by nearest neighbour from a start point, searching square rings of bins
# around the last point taken.
proc nearest_path {insts x y} {
    if {![llength $insts]} {
        return {}
    }
    set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
    foreach inst $insts {
        lassign [centre $inst] px py
        set position($inst) [list $px $py]
        set x0 [expr {min($x0, $px)}]; set x1 [expr {max($x1, $px)}]
        set y0 [expr {min($y0, $py)}]; set y1 [expr {max($y1, $py)}]
    }
    set bin [expr {max(10.0, 2.0 * sqrt(($x1 - $x0 + 1) * ($y1 - $y0 + 1) / [llength $insts]))}]
    set columns [expr {int(($x1 - $x0) / $bin) + 1}]
    set rows [expr {int(($y1 - $y0) / $bin) + 1}]
    foreach inst $insts {
        lassign $position($inst) px py
        lappend bins([expr {int(($px - $x0) / $bin)}],[expr {int(($py - $y0) / $bin)}]) $inst
    }
    set path {}
    set left [llength $insts]
    while {$left > 0} {
        set column [expr {min($columns - 1, max(0, int(($x - $x0) / $bin)))}]
        set row [expr {min($rows - 1, max(0, int(($y - $y0) / $bin)))}]
        set best ""
        set best_distance 1e18
        for {set ring 0} {$ring < max($columns, $rows)} {incr ring} {
            if {$best ne "" && ($ring - 1) * $bin > $best_distance} break
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                    if {abs($i - $column) != $ring && abs($j - $row) != $ring} continue
                    if {![info exists bins($i,$j)]} continue
                    foreach inst $bins($i,$j) {
                        lassign $position($inst) px py
                        set distance [expr {abs($px - $x) + abs($py - $y)}]
                        if {$distance < $best_distance} {
                            set best $inst
                            set best_distance $distance
                            set best_bin $i,$j
                        }
                    }
                }
            }
        }
        lappend path $best
        set index [lsearch -exact $bins($best_bin) $best]
        set bins($best_bin) [lreplace $bins($best_bin) $index $index]
        lassign $position($best) x y
        incr left -1
    }
    return $path
}

# Replace any flop that the flow left plain, then collect the scan flops.
source $::env(FLOW_DIR)/scripts/scan_replace.tcl
set replaced [replace_plain_flops $block]
if {$replaced} {
    global_connect
    puts "stitch: $replaced plain flops replaced by scan flops"
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    }
}
if {![llength $scan_flops]} {
    error "no scan flops in the database"
}

foreach inst $scan_flops {
    set clock_pin [$inst findITerm CLK]
    set inverted 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set inverted 1
    }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        error "scan flop [$inst getName] has no clock"
    }
    lassign [clock_source [$clock_pin getNet]] domain parity launch
    if {[lsearch -exact $domain_order $domain] < 0} {
        error "scan flop [$inst getName] is clocked from $domain"
    }
    set edge [expr {($parity ^ $inverted) ? "fall" : "rise"}]
    set flop_domain($inst) $domain
    set flop_edge($inst) $edge
    set flop_launch($inst) $launch
    lappend group($domain,$edge) $inst
}

# A synchroniser's first stage is the register named meta in rxdfe_sync and rxdfe_reset_sync.
set first_stages 0
foreach inst $scan_flops {
    set first_stage($inst) [regexp {(^|[./])meta(_reg)?(\W|$)} [$inst getName]]
    incr first_stages $first_stage($inst)
}
puts "stitch: [llength $scan_flops] scan flops, $first_stages synchroniser first stages"

# Find each first stage's second stage, the scan flop whose D it drives.
foreach inst $scan_flops {
    if {!$first_stage($inst)} continue
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} {
            set second_stage($inst) [$iterm getInst]
            set is_second([$iterm getInst]) 1
        }
    }
    if {![info exists second_stage($inst)]} {
        error "synchroniser first stage [$inst getName] drives no second stage"
    }
}

# A first stage must feed its second stage and nothing else, so the chain takes the second
# stage right after it.
proc pair_stages {members} {
    global first_stage second_stage is_second
    set listed {}
    foreach inst $members {
        dict set listed $inst 1
    }
    set paired {}
    foreach inst $members {
        if {[info exists is_second($inst)]} continue
        lappend paired $inst
        if {$first_stage($inst)} {
            if {![dict exists $listed $second_stage($inst)]} {
                error "[$inst getName] and its second stage lie in different groups"
            }
            lappend paired $second_stage($inst)
        }
    }
    if {[llength $paired] != [llength $members]} {
        error "pairing the synchroniser stages lost [expr {[llength $members] - [llength $paired]}] flops"
    }
    return $paired
}

# Order each domain's rising flops along one path, so that every chain takes a compact
# stretch of it. The first path starts at the scan pins.
lassign [port_centre scan_in\[0\]] x y
set rising {}
foreach domain $domain_order {
    if {![info exists group($domain,rise)]} continue
    set path [nearest_path $group($domain,rise) $x $y]
    lassign [centre [lindex $path end]] x y
    lappend rising {*}[pair_stages $path]
    set fall_count [expr {[info exists group($domain,fall)] ? [llength $group($domain,fall)] : 0}]
    puts "stitch: $domain [llength $group($domain,rise)] rising and $fall_count falling flops"
}

# chain lengths as equal as the count allows
set total [llength $scan_flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set falling($chain) {}
}

# Give each domain's falling flops the head of a chain of their own, the one that takes the
# domain's first rising flops where it is free. A chain with two domains' falling flops would
# need a lockup that opens on the rising edge, so that is avoided.
set position 0
set first_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {$position + [lindex $lengths $chain]}]
    foreach domain [lsort -unique [lmap inst [lrange $rising $position [expr {$end - 1}]] {set flop_domain($inst)}]] {
        if {![dict exists $first_chain $domain]} {
            dict set first_chain $domain $chain
        }
    }
    set position $end
}
foreach domain $domain_order {
    if {![info exists group($domain,fall)]} continue
    set wanted [expr {[dict exists $first_chain $domain] ? [dict get $first_chain $domain] : 0}]
    set taken ""
    for {set offset 0} {$offset < $chain_count && $taken eq ""} {incr offset} {
        foreach chain [list [expr {$wanted - $offset}] [expr {$wanted + $offset}]] {
            if {$chain >= 0 && $chain < $chain_count && ![llength $falling($chain)]} {
                set taken $chain
                break
            }
        }
    }
    if {$taken eq ""} {
        error "no chain left for the falling flops of $domain"
    }
    lassign [port_centre scan_in\[$taken\]] x y
    set falling($taken) [pair_stages [nearest_path $group($domain,fall) $x $y]]
}

# Fill each chain with rising flops after its falling head. A chain that would end on a
# synchroniser's first stage takes its second stage too, and the last chain takes the rest.
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set count [expr {[lindex $lengths $chain] - [llength $falling($chain)]}]
    if {$chain == $chain_count - 1} {
        set count [expr {[llength $rising] - $position}]
    } elseif {$count > 0 && $first_stage([lindex $rising [expr {$position + $count - 1}]])} {
        incr count
    }
    if {$count < 1} {
        error "chain $chain has no room for rising flops"
    }
    set members [concat $falling($chain) [lrange $rising $position [expr {$position + $count - 1}]]]
    incr position $count
    if {$first_stage([lindex $members end])} {
        error "chain $chain ends on the synchroniser first stage [[lindex $members end] getName]"
    }
    set chain_members($chain) $members
}

# Insert a lockup latch where a chain passes from one domain's rising flops to another's.
# A falling flop gives the next domain half a cycle of hold margin already.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements {}
    set previous ""
    foreach inst $chain_members($chain) {
        if {$previous ne "" && $flop_domain($previous) ne $flop_domain($inst)} {
            if {$flop_edge($previous) eq "rise" && $flop_edge($inst) eq "rise"} {
                lappend elements [list lockup $previous]
            } elseif {$flop_edge($inst) eq "fall"} {
                error "chain $chain passes from [$previous getName] to a falling flop of another domain"
            }
        } elseif {$previous ne "" && $flop_edge($previous) eq "rise" && $flop_edge($inst) eq "fall"} {
            error "chain $chain passes from a rising to a falling flop in $flop_domain($inst)"
        }
        lappend elements [list flop $inst]
        set previous $inst
    }
    set chain_elements($chain) $elements
}

# Q of a flop, given a net of its own when the function leaves it open
proc output_net {inst} {
    set pin [$inst findITerm Q]
    if {[$pin getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return [$pin getNet]
}

# loads of a net, and connected signal pins of an instance
proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc signal_pins {inst} {
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            incr pins
        }
    }
    return $pins
}

# Remove buffers left without loads once the loop-back connections are gone.
proc remove_unloaded {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        if {[load_count $net]} return
        set source [driver $net]
        if {$source eq "" || [string match *dbBTerm* $source]} return
        set inst [$source getInst]
        if {![regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} return
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# stitch the chains
set scan_enable [[$block findBTerm scan_en] getNet]
set lockups 0
set report_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm scan_in\[$chain\]]
    if {[$input getNet] eq "NULL"} {
        $input connect [odb::dbNet_create $block scan_in\[$chain\]]
    }
    set net [$input getNet]
    lassign [port_centre scan_in\[$chain\]] x y
    set wire 0.0
    set count 0
    set domains {}
    set lines {}
    foreach element $chain_elements($chain) {
        lassign $element kind inst
        if {$kind eq "lockup"} {
            set name scan_lockup_${chain}_[incr lockups]
            set latch [odb::dbInst_create $block $lockup_master $name]
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect $flop_launch($inst)
            set net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $net
            lappend lines [format "  lockup %s %s %s" $flop_domain($inst) $name [$flop_launch($inst) getName]]
            continue
        }
        set pin [$inst findITerm SCD]
        set old [$pin getNet]
        $pin disconnect
        $pin connect $net
        if {$old ne "NULL" && $old ne $net} {
            remove_unloaded $old
        }
        lassign [centre $inst] px py
        set wire [expr {$wire + abs($px - $x) + abs($py - $y)}]
        set x $px; set y $py
        set net [output_net $inst]
        incr count
        set tag $flop_domain($inst)[expr {$flop_edge($inst) eq "fall" ? ":fall" : ""}]
        if {[lindex $domains end] ne $tag} {
            lappend domains $tag
        }
        lappend lines [format "  %d %s %s %s" $count $flop_domain($inst) $flop_edge($inst) [$inst getName]]
    }

    # Drive the port from a buffer beside the last flop in place of the RTL's tie cell.
    set output [$block findBTerm scan_out\[$chain\]]
    set port_net [$output getNet]
    if {$port_net ne "NULL" && ([llength [$port_net getBTerms]] > 1 || [load_count $port_net])} {
        $output disconnect
        set port_net NULL
    }
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block scan_out_$chain]
        $output connect $port_net
    }
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[regexp {__conb_} [[$tie getMaster] getName]] && ![signal_pins $tie]} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    lassign [port_centre scan_out\[$chain\]] px py
    set wire [expr {$wire + abs($px - $x) + abs($py - $y)}]

    set chain_length($chain) $count
    set chain_wire($chain) $wire
    set chain_domains($chain) $domains
    set chain_lockups($chain) [llength [lsearch -all -index 0 $chain_elements($chain) lockup]]
    lappend report_lines "chain $chain" "  in scan_in\[$chain\]" "  out scan_out\[$chain\]" \
        "  length $count" "  lockups $chain_lockups($chain)" "  domains [join $domains { }]" \
        [format "  wire_um %.0f" $wire] {*}$lines "end"
}
global_connect

# Every scan enable must come from scan_en, through buffers at most.
set rewired 0
foreach inst $scan_flops {
    set pin [$inst findITerm SCE]
    if {[$pin getNet] eq "NULL" || [catch {port_behind [$pin getNet]} port] || $port ne "scan_en"} {
        $pin disconnect
        $pin connect $scan_enable
        incr rewired
    }
}
puts "stitch: $rewired scan enables connected to scan_en"

# Walk each chain back from its port and count the flops, so that a stitching fault stops here.
set visited 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm scan_out\[$chain\]] getNet]
    set buffer [[driver $net] getInst]
    set net [[$buffer findITerm A] getNet]
    set count 0
    set input [[$block findBTerm scan_in\[$chain\]] getNet]
    while {$net ne $input} {
        set inst [[driver $net] getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            set net [[$inst findITerm SCD] getNet]
            incr count
        } elseif {[$inst getMaster] eq $lockup_master} {
            set net [[$inst findITerm D] getNet]
        } else {
            error "chain $chain runs through [$inst getName]"
        }
        if {$count > $total} {
            error "chain $chain does not reach scan_in\[$chain\]"
        }
    }
    if {$count != $chain_length($chain)} {
        error "chain $chain holds $count flops, $chain_length($chain) planned"
    }
    incr visited $count
}
if {$visited != $total} {
    error "chains hold $visited flops of $total"
}

# legalise the latches and buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# chain report and summary
file mkdir $::env(BUILD)/reports
set report [open $::env(BUILD)/reports/chains.txt w]
puts $report "# scan chains of [$block getName], scan_in to scan_out"
keep_delay_lines
puts $report [join $report_lines "\n"]
close $report
set total_wire 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts [format "stitch: chain %d %5d flops, %d lockups, %6.1f mm, %s" $chain $chain_length($chain) \
        $chain_lockups($chain) [expr {$chain_wire($chain) / 1000.0}] [join $chain_domains($chain) " "]]
    set total_wire [expr {$total_wire + $chain_wire($chain)}]
}
puts [format "stitch: %d flops in %d chains, %d lockups, %.1f mm of scan wire" $total $chain_count \
    $lockups [expr {$total_wire / 1000.0}]]

save_stage $::env(BUILD)/db/3_1_stitch.odb
