# RTL elaboration for the unknown-output check

yosys -import

# kit cells and memories as black boxes
read_liberty -lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty -lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}

# Keep the processes as written: proc alone, with no optimisation that could resolve an unknown.
read_slang --top rxdfe --keep-hierarchy {*}$::env(XCHECK_RTL)
hierarchy -top rxdfe
yosys proc

# Write bitwise multiplexers from part-select writes as gates, which Verilog can express.
techmap -map +/techmap.v t:\$bwmux
opt_clean
write_verilog -noattr $::env(XCHECK_ELABORATED)
