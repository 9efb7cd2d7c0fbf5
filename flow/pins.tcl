# ----------------------------------------------------------------------------
# pins.tcl  Port positions by interface and edge
# ----------------------------------------------------------------------------

source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

proc macro_box {name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# Spreads pins evenly over a span, on whole tracks, at most pin_max_tracks apart
proc spread {pins low high track} {
    global pin_max_tracks
    set count [llength $pins]
    set tracks [expr {int(floor(($high - $low) / $track / $count))}]
    if {$tracks < 2} {
        error "pins: $count pins do not fit between $low and $high"
    }
    set tracks [expr {min($tracks, $pin_max_tracks)}]
    set pitch  [expr {$tracks * $track}]
    set first  [expr {ceil((($low + $high) / 2.0 - $pitch * ($count - 1) / 2.0) / $track) * $track}]
    set places {}
    foreach pin $pins {
        lappend places $pin $first
        set first [expr {$first + $pitch}]
    }
    return $places
}

# West edge, above the inbound pair, south to north: scan, ring, lower VLIW
# half, clocks and resets in the middle, upper VLIW half
set inbound_top [lindex [macro_box u_ibuf1.u_macro] 3]
set west_pins [concat \
    [bus scan_in 10] [bus scan_out 10] \
    rst_ring_n clk_ring ring_in ring_shift ring_capture ring_update ring_out \
    vliw_valid [lrange [bus vliw_word 112] 0 55] \
    scan_en test_mode rst_n clk \
    [lrange [bus vliw_word 112] 56 end] vliw_stall]
set west_layer [lindex $pin_west_layers 0]
foreach {pin y} [spread $west_pins [expr {$inbound_top + $pin_gap}] [expr {$die_y1 - $pin_gap}] $fp_track_pitch_y] {
    place_pin -pin_name $pin -layer $west_layer -location [list [expr {$pin_length / 2}] $y] \
        -pin_size [list $pin_length 0.2]
}

# South edge between the corner pairs, stream in left and stream out right of centre
set pocket_left  [lindex [macro_box u_ibuf0.u_macro] 2]
set pocket_right [lindex [macro_box u_obuf0.u_macro] 0]
set centre       [expr {$die_x1 / 2}]
set sin_pins  [concat sin_valid [bus sin_data 32] sin_ready]
set sout_pins [concat sout_ready [bus sout_data 32] sout_valid]
set south_places [concat \
    [spread $sin_pins  [expr {$pocket_left + $pin_gap}] [expr {$centre - $pin_gap / 2}] $fp_track_pitch_x] \
    [spread $sout_pins [expr {$centre + $pin_gap / 2}] [expr {$pocket_right - $pin_gap}] $fp_track_pitch_x]]
set index 0
foreach {pin x} $south_places {
    set layer [lindex $pin_south_layers [expr {$index % [llength $pin_south_layers]}]]
    place_pin -pin_name $pin -layer $layer -location [list $x [expr {$pin_length / 2}]] \
        -pin_size [list 0.2 $pin_length]
    incr index
}

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports unplaced, such as [lrange $unplaced 0 4]"
}

flow_save 2_3_pins
