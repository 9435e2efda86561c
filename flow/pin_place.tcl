# ----------------------------------------------------------------------
# pin_place.tcl    Block pins in the order of the interface
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Vertical pins sit on M5 tracks, horizontal pins on M4 tracks
# The flow sources this file inside a procedure, so shared values are global
set ::track_offset 0.012
set ::track_pitch  0.048
set ::die_width    $die_width
set ::die_height   $die_height

proc on_track {value} {
    return [expr {$::track_offset + round(($value - $::track_offset) / $::track_pitch) * $::track_pitch}]
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc memory_box {patterns} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
                lappend boxes [$inst getBBox]
            }
        }
    }
    return $boxes
}

# Pins in list order from the first coordinate at a fixed pitch
proc place_row {pins edge first pitch} {
    set die_height $::die_height
    set position $first
    foreach pin $pins {
        set track [on_track $position]
        switch $edge {
            south { place_pin -pin_name $pin -layer M5 -location [list $track 0] -pin_size {0.024 0.192} -force_to_die_boundary }
            north { place_pin -pin_name $pin -layer M5 -location [list $track $die_height] -pin_size {0.024 0.192} -force_to_die_boundary }
            west  { place_pin -pin_name $pin -layer M4 -location [list 0 $track] -pin_size {0.192 0.024} -force_to_die_boundary }
        }
        set position [expr {$position + $pitch}]
    }
}

proc centred {pins low high pitch} {
    set span [expr {([llength $pins] - 1) * $pitch}]
    if {$span > $high - $low} {
        utl::error FLW 930 "[llength $pins] pins at $pitch um need $span um, only [expr {$high - $low}] um free"
    }
    return [expr {($low + $high - $span) / 2}]
}

# ----------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------

# DMRS pins enter the channel between the two transform buffers, and the
# coefficient pins sit under the lanes and the output FIFO in the east
set transform [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [memory_box $::env(TRANSFORM_MEMORIES)]]
set channel_low  [ord::dbu_to_microns [[lindex $transform 0] xMax]]
set channel_high [ord::dbu_to_microns [[lindex $transform 1] xMin]]
set east_low     [expr {[ord::dbu_to_microns [[lindex $transform 1] xMax]] + $::env(MACRO_ROWS_HALO_X)}]

set dmrs_pins [concat dmrs_valid dmrs_ready dmrs_first [bus dmrs_symbol 8] [bus dmrs_i 16] [bus dmrs_q 16]]
set coef_pins [concat coef_start [bus coef_symbol 8] coef_valid coef_ready coef_first coef_last [bus coef_i 16] [bus coef_q 16]]

set pitch $::env(PIN_PITCH_STREAM)
place_row $dmrs_pins south [centred $dmrs_pins $channel_low $channel_high $pitch] $pitch
place_row $coef_pins south [centred $coef_pins $east_low $die_width 0.96] 0.96

# ----------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------

# Above the mirrored transform buffer, from south to north: clocks, resets
# and scan_en in the middle of the register port
set west_low  [expr {[ord::dbu_to_microns [[lindex $transform 0] yMax]] + $::env(MACRO_HALO) + 1.0}]
set west_high [expr {$die_height - 1.0}]

set register_pins [concat reg_req reg_write [bus reg_addr 8] [bus reg_wdata 32] \
    clk_reg rst_reg_n clk_core rst_core_n scan_en \
    reg_ack [bus reg_rdata 32]]
set pitch [expr {min(0.96, floor(($west_high - $west_low) / [llength $register_pins] / $::track_pitch) * $::track_pitch)}]
place_row $register_pins west [centred $register_pins $west_low $west_high $pitch] $pitch

# ----------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------

# Chain ports west of the profile SRAM
set profile_left [ord::dbu_to_microns [[lindex [memory_box $::env(PROFILE_MEMORY)] 0] xMin]]
set scan_pins [concat [bus scan_in 16] [bus scan_out 16]]
place_row $scan_pins north [centred $scan_pins 2.0 [expr {$profile_left - $::env(MACRO_ROWS_HALO_X)}] 0.96] 0.96
