# Abstract, pin table and timing models read back as the chip reads them

set failures 0
proc fail {message} {
    puts "readback: FAIL $message"
    incr ::failures
}
foreach input [list $::env(TECH_LEF) $::env(LEF) $::env(PIN_TABLE) {*}$::env(MODELS)] {
    if {![file exists $input]} {
        error "missing $input"
    }
}

# abstract on the kit's technology
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
set master ""
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findMaster rxdfe]] ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    error "no macro rxdfe in $::env(LEF)"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::units}]
}
set width [um [$master getWidth]]
set height [um [$master getHeight]]
if {abs($width - $::env(DIE_WIDTH)) > 1e-3 || abs($height - $::env(DIE_HEIGHT)) > 1e-3} {
    fail "abstract is $width x $height um, the die $::env(DIE_WIDTH) x $::env(DIE_HEIGHT) um"
}
puts "readback: abstract rxdfe $width x $height um, class [$master getType]"

# Each pin of the table must lie in its own pin shape on its layer.
set table {}
set channel [open $::env(PIN_TABLE) r]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line ,] name direction layer x y side order
    dict set table $name [list $direction $layer $x $y $side $order]
}
close $channel
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name $mterm
        continue
    }
    dict set signals $name 1
    if {![dict exists $table $name]} {
        fail "pin $name of the abstract is not in the table"
        continue
    }
    lassign [dict get $table $name] direction layer x y
    if {[string tolower [$mterm getIoType]] ne $direction} {
        fail "pin $name is [string tolower [$mterm getIoType]] in the abstract, $direction in the table"
    }
    set inside 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $layer
                    && [um [$box xMin]] <= $x && $x <= [um [$box xMax]]
                    && [um [$box yMin]] <= $y && $y <= [um [$box yMax]]} {
                set inside 1
            }
        }
    }
    if {!$inside} {
        fail "pin $name: the table's point ($x, $y) on $layer is outside its shape in the abstract"
    }
}
foreach name [dict keys $table] {
    if {![dict exists $signals $name]} {
        fail "pin $name of the table is not in the abstract"
    }
}
puts "readback: [dict size $signals] signal pins in the abstract, [dict size $table] rows in the table"

# The supply pins are the met5 straps, at one pitch for each net.
set pitch $::env(STRAP_PITCH)
foreach {name type} {VPWR POWER VGND GROUND} {
    if {![dict exists $supplies $name] || [[dict get $supplies $name] getSigType] ne $type} {
        fail "no $type pin $name"
        continue
    }
    set rows {}
    foreach mpin [[dict get $supplies $name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "met5"} {
                fail "$name has a shape on [[$box getTechLayer] getName]"
            }
            lappend rows [list [um [$box yMin]] [um [expr {[$box yMax] - [$box yMin]}]] [um [$box xMin]] [um [$box xMax]]]
        }
    }
    set rows [lsort -real -index 0 $rows]
    set steps [lsort -unique [lmap a [lrange $rows 0 end-1] b [lrange $rows 1 end] {
        format %.3f [expr {[lindex $b 0] - [lindex $a 0]}]
    }]]
    if {$steps ne [list [format %.3f $pitch]]} {
        fail "$name straps step by $steps um, not $pitch"
    }
    lassign [lindex $rows 0] first strap x0 x1
    puts [format "readback: %s %d met5 straps %.2f um wide every %s um from y %.2f, x %.2f to %.2f" \
        $name [llength $rows] $strap [join $steps /] $first $x0 $x1]
}

# Obstructions cover the signal layers and leave met5 to the chip.
set covered {}
foreach box [$master getObstructions] {
    dict set covered [[$box getTechLayer] getName] 1
}
if {[dict exists $covered met5]} {
    fail "the abstract obstructs met5"
}
foreach layer {met1 met2 met3 met4} {
    if {![dict exists $covered $layer]} {
        fail "the abstract leaves $layer open"
    }
}
puts "readback: obstructions on [join [dict keys $covered] { }]"

# Pin sides and the neighbours' order
proc rows_on {side} {
    set rows {}
    dict for {name row} $::table {
        if {[lindex $row 4] eq $side} {
            lappend rows [list $name {*}$row]
        }
    }
    return [lsort -integer -index 6 $rows]
}
set expected {
    west  {lane0_* lane1_* atten0_code* atten1_code* core_clk core_rst_n}
    north {tx_clk tx_rst_n tx_in_*}
    east  {cfg_* out_*}
    south {tx_out_* scan_* test_mode}
}
dict for {side patterns} $expected {
    foreach row [rows_on $side] {
        set name [lindex $row 0]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            fail "$name is on the $side edge"
        }
    }
}

# transmit bus straight through, lanes with their clock and code
proc names_in_order {side pattern} {
    set names {}
    foreach row [rows_on $side] {
        if {[string match $pattern [lindex $row 0]]} {
            lappend names [lindex $row 0]
        }
    }
    return $names
}
set inputs [names_in_order north tx_in_*]
set outputs [names_in_order south tx_out_*]
set bus_width [llength [lsearch -all -glob [dict keys $table] {tx_in_data*}]]
set wanted {}
for {set bit 0} {$bit < $bus_width} {incr bit} {
    lappend wanted "tx_in_data\[$bit\]"
}
lappend wanted tx_in_valid
if {$inputs ne $wanted} {
    fail "the north edge does not run tx_in_data from bit 0 in the west to tx_in_valid"
}
if {[string map {tx_in_ tx_out_} $inputs] ne $outputs} {
    fail "the south edge does not hold tx_out in the north edge's order"
}
set shifted 0
foreach input $inputs {
    set output [string map {tx_in_ tx_out_} $input]
    if {![dict exists $table $output] || [lindex [dict get $table $input] 2] != [lindex [dict get $table $output] 2]} {
        incr shifted
    }
}
if {$shifted} {
    fail "$shifted transmit outputs are not below their inputs"
}
puts "readback: north [llength $inputs] transmit inputs, south [llength $outputs] outputs, $shifted not below their input"
foreach lane {0 1} {
    set data [lmap name [names_in_order west lane${lane}_data*] {lindex [dict get $table $name] 3}]
    set codes [lmap name [names_in_order west atten${lane}_code*] {lindex [dict get $table $name] 3}]
    set clock [lindex [dict get $table lane${lane}_clk] 3]
    set low [tcl::mathfunc::min {*}$data]
    set high [tcl::mathfunc::max {*}$data]
    if {$clock < $low || $clock > $high} {
        fail "lane${lane}_clk is not among its data pins"
    }
    set nearer [expr {$lane == 0 ? [tcl::mathfunc::max {*}$codes] < $low : [tcl::mathfunc::min {*}$codes] > $high}]
    if {!$nearer} {
        fail "atten${lane}_code is not between lane $lane and the middle of the west edge"
    }
    puts [format "readback: west lane %d data %.2f to %.2f um, clock at %.2f, code at %.2f to %.2f" $lane \
        $low $high $clock [tcl::mathfunc::min {*}$codes] [tcl::mathfunc::max {*}$codes]]
}
if {[lindex [dict get $table lane0_clk] 3] < [lindex [dict get $table lane1_clk] 3]} {
    fail "lane 0 is not north of lane 1"
}
puts "readback: east [llength [rows_on east]] link pins"

# Each timing model: the abstract's pins, the arcs of every port group, area and leakage.
set groups {
    {lane0_data*} lane0_clk {setup/rise setup/fall hold/rise hold/fall}
    {lane1_data*} lane1_clk {setup/rise setup/fall hold/rise hold/fall}
    {tx_in_*}     tx_clk    {setup/rise hold/rise}
    {cfg_data* cfg_valid out_ready} core_clk {setup/rise hold/rise}
    {cfg_ready out_data* out_tag* out_valid atten0_code* atten1_code*} core_clk {{Reg Clk to Q/rise}}
    {tx_out_*}    tx_clk    {{Reg Clk to Q/rise}}
}
foreach model $::env(MODELS) {
    read_liberty $model
    set library [lindex [regexp -inline {library\s*\(\s*(\S+?)\s*\)} [exec head -c 200 $model]] 1]
    set cell [get_lib_cells $library/rxdfe]
    set names {}
    foreach pin [get_lib_pins $library/rxdfe/*] {
        dict set names [get_name $pin] [get_property $pin direction]
    }
    foreach name [dict keys $signals] {
        if {![dict exists $names $name]} {
            fail "$library lacks pin $name"
        } elseif {[dict get $names $name] ne [lindex [dict get $table $name] 0]} {
            fail "$library gives $name as [dict get $names $name]"
        }
    }
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        if {[string match "*clock tree*" [$arc_set role]]} continue
        foreach arc [$arc_set timing_arcs] {
            dict set arcs [get_name [$arc_set to]] [get_name [$arc_set from]] "[$arc_set role]/[$arc from_edge_name]" 1
        }
    }
    set lacking 0
    foreach {patterns clock kinds} $groups {
        foreach pattern $patterns {
            foreach name [dict keys $signals $pattern] {
                foreach kind $kinds {
                    if {![dict exists $arcs $name $clock $kind]} {
                        if {!$lacking} {
                            fail "$library: $name has no $kind arc from $clock"
                        }
                        incr lacking
                    }
                }
            }
        }
    }
    if {$lacking} {
        fail "$library lacks $lacking arcs"
    }
    set area [get_property $cell area]
    if {abs($area - $::env(DIE_WIDTH) * $::env(DIE_HEIGHT)) > 1.0} {
        fail "$library gives an area of $area um2"
    }
    set text [read [set channel [open $model r]]]
    close $channel
    if {![regexp {cell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;} $text -> leakage] || $leakage <= 0} {
        fail "$library has no leakage"
        set leakage 0
    }
    puts [format "readback: %s with %d pins, %d pins with arcs, area %.0f um2, leakage %.3f mW" \
        $library [dict size $names] [dict size $arcs] $area [expr {$leakage * 1e-9}]]
}

if {$failures} {
    error "$failures read-back checks failed"
}
puts "readback: passed"
