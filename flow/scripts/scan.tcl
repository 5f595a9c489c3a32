# Scan flop replacement

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/2_5_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
free_delay_lines

# Swap each flop for the scan flop of the same function and drive, keeping its name and nets.
# The scan enable goes to scan_en, and each scan input loops back from the flop's own output
# until the chains are stitched after placement.
set swapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_\d+)$} [$master getName] -> function]} continue
    set scan_master [$db findMaster sky130_fd_sc_hd__s$function]
    if {$scan_master eq "NULL"} {
        error "no scan flop for [$master getName] ([$inst getName])"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    set output [expr {[dict exists $nets Q] ? [dict get $nets Q] : [dict get $nets Q_N]}]
    [$scan_inst findITerm SCD] connect $output
    dict incr swapped [$scan_master getName]
}
global_connect
keep_delay_lines

# report and check that no plain flop is left
dict for {master count} $swapped {
    puts "scan: $count x $master"
}
set plain [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__*df*" *]
set plain [lsearch -all -inline -not -regexp [lmap cell $plain {get_property $cell ref_name}] {__s}]
if {[llength $plain]} {
    error "[llength $plain] flops without a scan twin"
}
puts "scan: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops replaced"

save_stage $::env(BUILD)/db/2_6_scan.odb
