# Written constraints against the block's ports alone

foreach input [list $::env(NETLIST) $::env(SDC_FILE)] {
    if {![file exists $input]} {
        error "missing $input"
    }
}

# Copy the netlist's module header and port declarations into an empty shell, which is all
# that the chip sees of the block.
set shell $::env(SDC_FILE).shell.v
set source [open $::env(NETLIST) r]
set channel [open $shell w]
set header 1
while {[gets $source line] >= 0} {
    if {$header} {
        puts $channel $line
        if {[string match "*);*" $line]} {
            set header 0
        }
    } elseif {[regexp {^\s*(input|output|inout)\s} $line]} {
        puts $channel $line
    } elseif {[regexp {^\s*(wire|sky130|assign)} $line]} {
        break
    }
}
close $source
puts $channel "endmodule"
close $channel
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_verilog $shell
link_design rxdfe
file delete $shell
puts "handoff: shell of rxdfe with [llength [get_ports *]] ports"

# Every object that the file names must be found, so the log after this line must be clean.
puts "handoff: reading [file tail $::env(SDC_FILE)]"
read_sdc $::env(SDC_FILE)
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[lsort $::env(CLOCKS)] ne $clocks} {
    error "clocks $clocks, expected [lsort $::env(CLOCKS)]"
}

# A query that may find nothing reads cleanly on the shell, so the text is searched as well.
set delays 0
set internal {}
set channel [open $::env(SDC_FILE) r]
while {[gets $channel line] >= 0} {
    if {[regexp {^set_(input|output)_delay} $line]} {
        incr delays
    }
    if {[regexp {get_(pins|cells|nets|lib_cells|lib_pins)|-reference_pin|^\s*source\s} $line]} {
        lappend internal $line
    }
}
close $channel
if {[llength $internal]} {
    error "[llength $internal] commands reach inside the block, first: [lindex $internal 0]"
}
puts "handoff: [file tail $::env(SDC_FILE)] read on the ports of rxdfe, clocks $clocks, $delays port delays"
