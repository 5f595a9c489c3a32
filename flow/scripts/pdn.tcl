# Power grid

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/2_4_taps.odb

# supply nets of the cells and the macros
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}

free_delay_lines
global_connect
keep_delay_lines
set_voltage_domain -name CORE -power VPWR -ground VGND

# Cell rails on met1 and stripes on met4. The met5 straps sit at the chip grid's pitch
# and are the block's supply pins, which the chip's straps overlap.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 3.2 -pitch 60.0 -offset 30.0
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Each SRAM's own met4 ring joins the met5 straps that cross it.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
    -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
    -halo {10 10 10 10} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# every supply net must reach every supply pin
foreach net {VPWR VGND} {
    check_power_grid -net $net
}
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    error "supply pins without a net: [lrange $loose 0 9]"
}
puts "pdn: every supply pin is on VPWR or VGND"

save_stage $::env(BUILD)/db/2_5_pdn.odb
