# Scan flop replacement after placement

# Swap each plain flop left in the block (df* and the enable flops edf*) for the scan flop
# of the same function and drive, in its place and with its name and nets. The scan enable
# goes to scan_en and the scan input loops back from Q until the chains are stitched.
proc replace_plain_flops {block} {
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_\d+)$} [$master getName] -> function]} continue
        set scan_master [$db findMaster sky130_fd_sc_hd__s$function]
        if {$scan_master eq "NULL"} {
            error "no scan flop for [$master getName] ([$inst getName])"
        }

        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $name]
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $scan_enable
        if {[dict exists $nets Q]} {
            [$scan_inst findITerm SCD] connect [dict get $nets Q]
        } elseif {[dict exists $nets Q_N]} {
            [$scan_inst findITerm SCD] connect [dict get $nets Q_N]
        }
        dict incr swapped [$scan_master getName]
    }
    dict for {master count} $swapped {
        puts "scan_replace: $count x $master"
    }
    return [tcl::mathop::+ 0 {*}[dict values $swapped]]
}
