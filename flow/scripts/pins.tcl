# Pin placement

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/2_2_macros.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set middle_y [expr {$core_y0 + $core_height / 2.0}]

# Place a list of pins on one edge, from a start point in steps along the edge. An empty
# name leaves a slot free. Each pin takes the layer of its slot, cycling through layers.
proc place_edge {edge names start step layers} {
    global die_x1 die_y1 block
    set slot 0
    foreach name $names {
        set offset [expr {$start + $slot * $step}]
        set layer [lindex $layers [expr {$slot % [llength $layers]}]]
        incr slot
        if {$name eq ""} continue
        switch $edge {
            west  { set location [list 0 $offset] }
            east  { set location [list $die_x1 $offset] }
            south { set location [list $offset 0] }
            north { set location [list $offset $die_y1] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary

        # The placer snaps met2 to its own tracks, 0.23 um off the met4 grid. Put a met2 pin
        # on a north or south edge back at its slot, 0.6 um wide so that it still spans a track.
        if {$layer eq "met2" && $edge in {north south}} {
            set pin [lindex [[$block findBTerm $name] getBPins] 0]
            set box [lindex [$pin getBoxes] 0]
            set bottom [$box yMin]
            set top [$box yMax]
            set layer_object [$box getTechLayer]
            odb::dbBox_destroy $box
            odb::dbBox_create $pin $layer_object [dbu [expr {$offset - 0.3}]] $bottom [dbu [expr {$offset + 0.3}]] $top
        }
    }
    puts "pins: [llength [lsearch -all -not $names {}]] on the $edge edge from [format %.2f $start] in steps of $step um"
}

# bus bits, most significant first or last
proc bits {name width {order down}} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return [expr {$order eq "down" ? [lreverse $names] : $names}]
}

# Snap a coordinate to a track of the given pitch and offset.
proc on_track {value pitch offset} {
    return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# West edge, on met3 every second track. Lane 0 fills the north half with its clock in the
# middle of its data and its attenuator code beside it, nearer the middle. Lane 1 mirrors it.
set west_step 1.36
foreach lane {0 1} {
    set names [concat lane${lane}_rst_n [bits lane${lane}_data 24] [list {} {} {}] [bits atten${lane}_code 5]]
    set names [linsert $names 13 lane${lane}_clk]
    set centre [expr {$core_y0 + $core_height * ($lane == 0 ? 0.75 : 0.25)}]
    set span [expr {([llength $names] - 1) * $west_step}]
    if {$lane == 0} {
        set names [lreverse $names]
    }
    place_edge west $names [on_track [expr {$centre - $span / 2.0}] 0.68 0.34] $west_step met3
}
place_edge west {core_rst_n core_clk} [on_track [expr {$middle_y - $west_step / 2.0}] 0.68 0.34] $west_step met3

# Transmit bus across the north and south edges at the west end of the middle third, bit 0
# westmost and each output bit below its input bit. Pins alternate met4 and met2 at 0.92 um,
# so that each layer has one pin every 1.84 um.
set bus_x0 [on_track [expr {$core_x0 + $core_width / 3.0}] 0.92 0.46]
place_edge north [concat tx_clk tx_rst_n [bits tx_in_data 128 up] tx_in_valid] $bus_x0 0.92 {met4 met2}
place_edge south [concat [list {} {}] [bits tx_out_data 128 up] tx_out_valid] $bus_x0 0.92 {met4 met2}

# test pins in the middle of the south edge's west third
set test_names [concat scan_clk test_mode scan_en [bits scan_in 8 up] [bits scan_out 8 up]]
set test_step 3.68
set test_x0 [expr {$core_x0 + $core_width / 6.0 - ([llength $test_names] - 1) * $test_step / 2.0}]
place_edge south $test_names [on_track $test_x0 0.92 0.46] $test_step met4

# configuration and output links at mid-height on the east edge
set east_names [concat [bits cfg_data 16] cfg_valid cfg_ready [list {} {}] [bits out_data 32] [bits out_tag 2] out_valid out_ready]
set east_span [expr {([llength $east_names] - 1) * $west_step}]
place_edge east [lreverse $east_names] [on_track [expr {$middle_y - $east_span / 2.0}] 0.68 0.34] $west_step met3

# every port must have a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins without a place: $unplaced"
}

save_stage $::env(BUILD)/db/2_3_pins.odb
