# Pins are given at the die edge, and each moves inward by half its length with a note (PPL-0070).
suppress_message PPL 70

proc bits {name low high} {
    set ports {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend ports "$name\[$i\]"
    }
    return $ports
}

# Places ports one after the other along an edge, centred on a point (um), on every pitch_tracks-th track of the
# layer. West and east edges run along y, south and north along x.
proc place_port_row {ports side centre layer_name pitch_tracks} {
    global block dbu
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pitch [expr {$pitch_tracks * [$layer getPitch]}]
    set die [$block getDieArea]
    set start [expr {round($centre * $dbu - ([llength $ports] - 1) * $pitch / 2.0)}]
    set start [expr {[$layer getOffset] + ($start - [$layer getOffset]) / [$layer getPitch] * [$layer getPitch]}]
    set position $start
    foreach port $ports {
        switch $side {
            west { set location [list [$die xMin] $position] }
            east { set location [list [$die xMax] $position] }
            south { set location [list $position [$die yMin]] }
            north { set location [list $position [$die yMax]] }
        }
        place_pin -pin_name $port -layer $layer_name -force_to_die_boundary \
            -location [lmap value $location {expr {double($value) / $dbu}}]
        incr position $pitch
    }
}

proc centre_of {low high} {
    global dbu
    return [expr {double($low + $high) / 2 / $dbu}]
}

# WEST AND EAST
# Lane 0 between the south row and the side table, lane 1 between the side table and the north row, clock and
# reset level with the middle of the west table.
set west_box [$west_table getBBox]
set east_box [$east_table getBBox]
set halo [expr {round($macro_halo * $dbu)}]
set lane0_centre [centre_of [expr {$south_top + $halo}] [expr {[$west_box yMin] - $halo}]]
set lane1_centre [centre_of [expr {[$west_box yMax] + $halo}] [expr {$north_bottom - $halo}]]
foreach lane {0 1} centre [list $lane0_centre $lane1_centre] {
    set base [expr {32 * $lane}]
    set inputs [concat [bits in_data $base [expr {$base + 31}]] [list "in_valid\[$lane\]" "in_phase\[$lane\]"]]
    set outputs [concat [bits out_data $base [expr {$base + 31}]] [list "out_valid\[$lane\]" "out_phase\[$lane\]"]]
    place_port_row $inputs west $centre $pin_layer_horizontal $pin_pitch_tracks
    place_port_row $outputs east $centre $pin_layer_horizontal $pin_pitch_tracks
}
place_port_row {core_clk core_rst_n} west [centre_of [$west_box yMin] [$west_box yMax]] \
    $pin_layer_horizontal [expr {4 * $pin_pitch_tracks}]

# SOUTH AND NORTH
# The capture bus at the middle channel of both rows, bit for bit at the same x. Register port and test pins at
# the west end.
set capture_centre [centre_of [[[lindex $south_row 1] getBBox] xMax] [[[lindex $south_row 2] getBBox] xMin]]
set capture_in [concat [bits cap_in_data 0 127] {cap_in_valid cap_in_frame}]
set capture_out [concat [bits cap_out_data 0 127] {cap_out_valid cap_out_frame}]
place_port_row $capture_in south $capture_centre $pin_layer_vertical $pin_pitch_tracks
place_port_row $capture_out north $capture_centre $pin_layer_vertical $pin_pitch_tracks

set register_port [concat {reg_clk reg_rst_n reg_req reg_we} [bits reg_addr 0 11] [bits reg_wdata 0 31] \
    {reg_ack} [bits reg_rdata 0 31]]
set test_ports [concat {test_mode scan_en} [bits scan_in 0 8] [bits scan_out 0 8]]
set vertical_layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set vertical_pitch [expr {$corner_pin_pitch_tracks * double([$vertical_layer getPitch]) / $dbu}]
foreach ports [list $register_port $test_ports] side {north south} {
    set centre [expr {double([$core xMin]) / $dbu + $pin_corner_keepout + ([llength $ports] - 1) * $vertical_pitch / 2}]
    place_port_row $ports $side $centre $pin_layer_vertical $corner_pin_pitch_tracks
}

# Every port must have been named above.
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && ![$bterm isSpecial]} {
        error "pins: port [$bterm getName] has no place in the pin plan"
    }
}
