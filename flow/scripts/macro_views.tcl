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
    # Drop the 0.04 ns pin slew limit, which no cell meets, so that the SDC's max transition holds instead.
    set lib $source/lib/${macro}_TT_1p8V_25C.lib
    set text [read_text $lib]
    set limits [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
    if {$limits == 0} {
        puts stderr "error: no 0.04 ns limit found in $lib"
        exit 1
    }
    write_text $output/[file tail $lib] $text
    puts "macro_views: $macro lib, $limits pin limits removed"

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
