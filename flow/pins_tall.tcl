# ----------------------------------------------------------------------------
# pins_tall.tcl  Port positions of the tall outline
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

proc place_edge_pins {places x layer} {
    global pin_length
    foreach {pin y} $places {
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $pin_length 0.2]
    }
}

# West edge, the broadcast channel, south to north in the order of the wide
# outline, below any SRAM that reaches the west edge
set west_pins [concat \
    [bus scan_in 10] [bus scan_out 10] \
    rst_ring_n clk_ring ring_in ring_shift ring_capture ring_update ring_out \
    vliw_valid [lrange [bus vliw_word 112] 0 55] \
    scan_en test_mode rst_n clk \
    [lrange [bus vliw_word 112] 56 end] vliw_stall]
set west_top [expr {$die_y1 - $pin_gap}]
foreach name {u_spad0.u_macro u_ibuf0.u_macro u_obuf1.u_macro} {
    lassign [macro_box $name] x0 y0
    if {$x0 < $die_x1 / 2} {
        set west_top [expr {min($west_top, $y0 - $pin_gap)}]
    }
}
place_edge_pins [spread $west_pins $pin_gap $west_top $fp_track_pitch_y] \
    [expr {$pin_length / 2}] [lindex $pin_west_layers 0]

# East edge, the streams, in the pocket between the stream pairs, each group
# in the half beside its own pair and its valid pin nearest that pair
set inbound  [macro_box u_ibuf0.u_macro]
set outbound [macro_box u_obuf0.u_macro]
set inbound_above [expr {[lindex $inbound 1] > [lindex $outbound 1]}]
if {$inbound_above} {
    set pocket_low  [lindex [macro_box u_obuf1.u_macro] 3]
    set pocket_high [lindex $inbound 1]
} else {
    set pocket_low  [lindex [macro_box u_ibuf1.u_macro] 3]
    set pocket_high [lindex $outbound 1]
}
set centre [expr {($pocket_low + $pocket_high) / 2}]
set upper  [list [expr {$centre + $pin_gap / 2}] [expr {$pocket_high - $pin_gap}]]
set lower  [list [expr {$pocket_low + $pin_gap}] [expr {$centre - $pin_gap / 2}]]

# Listed south to north
set sin_pins  [concat sin_ready [lreverse [bus sin_data 32]] sin_valid]
set sout_pins [concat sout_ready [lreverse [bus sout_data 32]] sout_valid]
if {$inbound_above} {
    set sin_span $upper
    set sout_span $lower
    set sout_pins [lreverse $sout_pins]
} else {
    set sin_span $lower
    set sout_span $upper
    set sin_pins [lreverse $sin_pins]
}
set east_x     [expr {$die_x1 - $pin_length / 2}]
set east_layer [lindex $pin_east_layers 0]
place_edge_pins [spread $sin_pins {*}$sin_span $fp_track_pitch_y] $east_x $east_layer
place_edge_pins [spread $sout_pins {*}$sout_span $fp_track_pitch_y] $east_x $east_layer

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
