# SRAM run-time views
#
# tclsh macro_views.tcl OUTPUT_DIR MACRO...

if {[llength $argv] < 2} {
    puts stderr "usage: macro_views.tcl OUTPUT_DIR MACRO..."
    exit 1
}
set output [lindex $argv 0]
set source $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $output

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach macro [lrange $argv 1 end] {
    # Raise the 0.04 ns slew limit of the address and write mask pins, which no sky130hd cell
    # meets, to 0.3 ns, so that the repair stages put a driver beside each macro. OpenSTA takes
    # set_max_transition on clocks, ports and designs only, so the SDC cannot bound these pins.
    set lib $source/lib/${macro}_TT_1p8V_25C.lib
    set text [read_text $lib]
    set limits [regsub -all -line {^(\s*max_transition\s*:\s*)0\.04(\s*;)\s*$} $text {\10.3\2} text]
    if {$limits == 0} {
        puts stderr "error: no 0.04 ns limit found in $lib"
        exit 1
    }
    write_text $output/[file tail $lib] $text
    puts "macro_views: $macro lib, $limits pin limits raised to 0.3 ns"

    # Give each input pin a gate area, so that the router's antenna repair sees the nets into the macro.
    set lef $source/lef/$macro.lef
    set text [read_text $lef]
    set pins [regsub -all -line {^(\s*)(DIRECTION INPUT ;)\s*$} $text "\\1\\2\n\\1ANTENNAGATEAREA 0.06 ;" text]
    if {$pins == 0} {
        puts stderr "error: no input pins found in $lef"
        exit 1
    }
    write_text $output/$macro.lef $text
    puts "macro_views: $macro lef, $pins input pins given a gate area"
}
