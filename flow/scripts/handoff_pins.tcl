# Pin table of the final block

if {![file exists $::env(FINAL_DB)]} {
    error "missing database $::env(FINAL_DB)"
}
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the die edge that a pin shape touches.
proc side {box die} {
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return ""
}

# one row per signal pin, at the centre of its shape
set rows {}
set supplies 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supplies
        continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        lappend shapes {*}[$bpin getBoxes]
    }
    if {[llength $shapes] != 1} {
        error "pin $name has [llength $shapes] shapes, one expected"
    }
    set box [lindex $shapes 0]
    set edge [side $box $die]
    if {$edge eq ""} {
        error "pin $name does not touch the die edge"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    lappend rows [list $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
        [format %.3f $x] [format %.3f $y] $edge]
}
if {![llength $rows]} {
    error "no signal pins in the block"
}

# Order each edge as its neighbour sees it: the west and east edges from north to south,
# the north and south edges from west to east.
proc along {edge row} {
    lassign $row name direction layer x y
    return [expr {$edge in {west east} ? -$y : $x}]
}
set ordered {}
foreach edge {west north east south} {
    set pins {}
    foreach row [lsearch -all -inline -index 5 $rows $edge] {
        lappend pins [list [along $edge $row] $row]
    }
    set order 0
    foreach pair [lsort -real -index 0 $pins] {
        lappend ordered [concat [lindex $pair 1] [incr order]]
    }
}

# Write the table edge by edge.
set output $::env(OUTPUT)
set channel [open $output.tmp w]
puts $channel "name,direction,layer,x_um,y_um,side,order"
foreach row $ordered {
    puts $channel [join $row ,]
}
close $channel
file rename -force $output.tmp $output
foreach edge {west north east south} {
    lappend counts "$edge [llength [lsearch -all -index 5 $rows $edge]]"
}
puts "handoff: [llength $rows] signal pins ([join $counts {, }]), $supplies supply ports left out"
