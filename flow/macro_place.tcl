# ----------------------------------------------------------------------
# macro_place.tcl    SRAM placement along the data flow
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

# The SRAMs are found by master and by the hierarchy that owns them, one
# name pattern each, in the order of their roles
proc find_memories {master patterns} {
    set found {}
    foreach pattern $patterns {
        set matches {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
                lappend matches $inst
            }
        }
        if {[llength $matches] != 1} {
            utl::error FLW 920 "expected one $master matching $pattern, found [llength $matches]"
        }
        lappend found [lindex $matches 0]
    }
    return $found
}

# Corners snap inwards to 0.432 um across (eight sites, nine M5 tracks) and
# 2.16 um up (eight rows, 45 M4 tracks), which puts every SRAM pin on a track
proc snap {value step direction} {
    set steps [expr {$value / $step}]
    if {$direction eq "up"} {
        return [expr {ceil($steps - 1e-6) * $step}]
    }
    return [expr {floor($steps + 1e-6) * $step}]
}

proc place_memory {inst x x_direction y y_direction orientation} {
    set x [snap $x 0.432 $x_direction]
    set y [snap $y 2.16 $y_direction]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 921 [format "%-40s %-4s at %8.3f %8.3f" [$inst getName] $orientation \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

lassign [find_memories fakeram_256x128 $::env(TRANSFORM_MEMORIES)] transform0 transform1
set profile [find_memories fakeram_256x128 $::env(PROFILE_MEMORY)]
lassign [find_memories fakeram_256x64 $::env(HISTORY_MEMORIES)] history0 history1

set wide_width    16.72
set wide_height   84.0
set narrow_height 42.0

# ----------------------------------------------------------------------
# Transform buffers
# ----------------------------------------------------------------------

# South-west corner, facing each other across the loader and butterfly
# channel. The SRAM pins are on the west edge, so buffer 0 is mirrored.
set channel_left [expr {$core_left + $wide_width}]
place_memory $transform0 $core_left up $core_bottom up MY
place_memory $transform1 [expr {$channel_left + $::env(TRANSFORM_CHANNEL)}] up $core_bottom up R0

# ----------------------------------------------------------------------
# Power profile
# ----------------------------------------------------------------------

# North edge centre, pins west towards the transform readout
place_memory $profile [expr {($core_left + $core_right - $wide_width) / 2}] down [expr {$core_top - $wide_height}] down R0

# ----------------------------------------------------------------------
# Tap history
# ----------------------------------------------------------------------

# North-east corner, stacked on the east edge with pins west to the tracker
set history_left [expr {$core_right - $wide_width}]
place_memory $history0 $history_left down [expr {$core_top - $narrow_height}] down R0
place_memory $history1 $history_left down [expr {[snap [expr {$core_top - $narrow_height}] 2.16 down] - $narrow_height}] down R0

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# Slivers narrower than a useful placement strip between an SRAM and the
# core edge, or between two SRAMs, are blocked outright
proc block_gap {x1 y1 x2 y2} {
    if {$x2 - $x1 <= 0 || $y2 - $y1 <= 0} return
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

set sliver $::env(MACRO_SLIVER)

set memories [list $transform0 $transform1 $profile $history0 $history1]
foreach inst $memories {
    set box [$inst getBBox]
    set left   [ord::dbu_to_microns [$box xMin]]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set right  [ord::dbu_to_microns [$box xMax]]
    set top    [ord::dbu_to_microns [$box yMax]]

    if {$left - $core_left < $sliver} { block_gap $core_left $bottom $left $top }
    if {$core_right - $right < $sliver} { block_gap $right $bottom $core_right $top }
    if {$bottom - $core_bottom < $sliver} { block_gap $left $core_bottom $right $bottom }
    if {$core_top - $top < $sliver} { block_gap $left $top $right $core_top }
}

foreach first $memories {
    foreach second $memories {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        # Vertical gap between two SRAMs stacked in one column
        if {[$a xMin] == [$b xMin] && [$b yMin] >= [$a yMax]} {
            set gap [ord::dbu_to_microns [expr {[$b yMin] - [$a yMax]}]]
            if {$gap > 0 && $gap < $sliver} {
                block_gap [ord::dbu_to_microns [$a xMin]] [ord::dbu_to_microns [$a yMax]] \
                    [ord::dbu_to_microns [$a xMax]] [ord::dbu_to_microns [$b yMin]]
            }
        }
    }
}
