# ----------------------------------------------------------------------
# route_spread.tcl    Close M1 pins of abutting cells moved apart
# ----------------------------------------------------------------------

# The router can land a via at the edge of an M1 pin, and the via's M1
# enclosure then reaches half a wire width past the pin. Two pins of
# different nets that face each other across a cell boundary must
# therefore stand at least the M1 spacing plus that half width apart, or
# the marker cannot be cleared (run r22: a MAJIxp5 output 26 nm from a
# NAND5xp2 output, kept through 30 passes). One cell of each such pair
# moves a site away before detailed routing.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set m1    [$tech findLayer M1]
set site  [[[lindex [$block getRows] 0] getSite] getWidth]

set landing 0
foreach box [[$tech findVia VIA12] getBoxes] {
    if {[$box getTechLayer] eq $m1} {
        set landing [expr {max($landing, ([$box xMax] - [$box xMin]) / 2)}]
    }
}
set min_gap [expr {[$m1 getSpacing] + $landing}]

# Signal pin boxes on M1 of a placed cell
proc m1_pins {inst layer} {
    set box    [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set orient [$inst getOrient]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $layer} continue
                set x0 [$shape xMin]
                set x1 [$shape xMax]
                set y0 [$shape yMin]
                set y1 [$shape yMax]
                if {$orient in {MY R180}} {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                lappend pins [list $net [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                                  [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
            }
        }
    }
    return $pins
}

# Smallest gap between M1 pins of different nets of two abutting cells
proc pin_gap {left right layer} {
    set gap ""
    foreach left_pin [m1_pins $left $layer] {
        lassign $left_pin left_net lx0 ly0 lx1 ly1
        foreach right_pin [m1_pins $right $layer] {
            lassign $right_pin right_net rx0 ry0 rx1 ry1
            if {$left_net eq $right_net || $ly1 <= $ry0 || $ry1 <= $ly0} continue
            if {$gap eq "" || $rx0 - $lx1 < $gap} {
                set gap [expr {$rx0 - $lx1}]
            }
        }
    }
    return $gap
}

# Standard cells by row, west to east
proc rows_of_cells {} {
    array set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        lappend rows([lindex [$inst getLocation] 1]) [list [[$inst getBBox] xMin] $inst]
    }
    set result {}
    foreach y [array names rows] {
        lappend result [lmap entry [lsort -integer -index 0 $rows($y)] {lindex $entry 1}]
    }
    return $result
}

# Close pairs
set pairs {}
foreach row [rows_of_cells] {
    for {set index 0} {$index < [llength $row] - 1} {incr index} {
        set left  [lindex $row $index]
        set right [lindex $row $index+1]
        if {[[$left getBBox] xMax] != [[$right getBBox] xMin]} continue
        set gap [pin_gap $left $right $m1]
        if {$gap ne "" && $gap < $min_gap} {
            lappend pairs [list $left $right [lindex $row $index-1] [lindex $row $index+2] $gap]
        }
    }
}
utl::info FLW 980 "[llength $pairs] abutting cell pairs with M1 pins under [expr {$min_gap / double($dbu)}] um apart"

# Moves
# The right cell moves a site east if that site is free and its new
# neighbour leaves its pins far enough, else the left cell a site west
proc clear_of {inst step neighbour} {
    set box [$inst getBBox]
    if {$neighbour eq ""} {
        return 1
    }
    set other [$neighbour getBBox]
    if {$step > 0 && [$other xMin] < [$box xMax] + $step} {
        return 0
    }
    if {$step < 0 && [$other xMax] > [$box xMin] + $step} {
        return 0
    }
    return 1
}

global_route -start_incremental
foreach pair $pairs {
    lassign $pair left right before after gap
    if {[clear_of $right $site $after]} {
        set inst $right
        set step $site
    } elseif {[clear_of $left [expr {-$site}] $before]} {
        set inst $left
        set step [expr {-$site}]
    } else {
        utl::error FLW 981 "no free site beside [$left getName] and [$right getName]"
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    utl::info FLW 982 "[$inst getName] ([[$inst getMaster] getName]) moved [expr {$step / double($dbu)}] um, pins were [expr {$gap / double($dbu)}] um from [[expr {$inst eq $left ? $right : $left}] getName]"
}
global_route -end_incremental
check_placement -verbose

# None left
set left_over 0
foreach row [rows_of_cells] {
    for {set index 0} {$index < [llength $row] - 1} {incr index} {
        set left  [lindex $row $index]
        set right [lindex $row $index+1]
        if {[[$left getBBox] xMax] != [[$right getBBox] xMin]} continue
        set gap [pin_gap $left $right $m1]
        if {$gap ne "" && $gap < $min_gap} {
            incr left_over
        }
    }
}
if {$left_over > 0} {
    utl::error FLW 983 "$left_over abutting pairs with close M1 pins left after the moves"
}
