set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cfr/settings.tcl
set stage_input $::env(NETLIST)
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl

# MACROS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $delay_line_pattern $name -> stage lane]} {
        set key "delay $stage $lane"
    } elseif {[regexp $table_pattern $name -> stage copy]} {
        set key "table $stage $copy"
    } else {
        error "floorplan: macro $name is neither a delay line nor a pulse table"
    }
    if {[info exists macro($key)]} {
        error "floorplan: $name and [$macro($key) getName] both read as $key"
    }
    set macro($key) $inst
}
foreach stage {1 2} {
    foreach key [list "delay $stage 0" "delay $stage 1" "table $stage 0" "table $stage 1" "table $stage 2"] {
        if {![info exists macro($key)]} {
            error "floorplan: no macro for $key"
        }
    }
}

# Data flows west to east. Lane 0 has the south row, lane 1 the north row, and the third table copy of each
# stage sits on that stage's side.
set south_row [list $macro(delay 1 0) $macro(table 1 0) $macro(table 2 0) $macro(delay 2 0)]
set north_row [list $macro(delay 1 1) $macro(table 1 1) $macro(table 2 1) $macro(delay 2 1)]
set west_table $macro(table 1 2)
set east_table $macro(table 2 2)

# CORE SIZE
# Rows for the cells as they will be after the scan swap, with taps, at the target utilization, plus the macros
# with their halos. The ring sets the least width: both ends and three gaps of each row hold a channel.
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set width [expr {double([$twin getWidth]) / $dbu}]
    }
    set cell_area [expr {$cell_area + $width * $height}]
}
set tap_width [expr {double([[[ord::get_db] findMaster $tap_cell] getWidth]) / $dbu}]
set tap_share [expr {$tap_width / ($tap_pitch_rows * $tap_distance)}]
set row_area [expr {$cell_area / ($target_utilization - $tap_share)}]
set core_area [expr {$row_area + $macro_area}]

set gaps [list $address_channel $address_channel $capture_channel $address_channel $address_channel]
set ring_width [tcl::mathop::+ {*}$gaps]
foreach inst $south_row {
    set ring_width [expr {$ring_width + double([[$inst getMaster] getWidth]) / $dbu}]
}
set core_width [expr {max(sqrt($aspect_ratio * $core_area), $ring_width)}]
set core_height [expr {$core_width / $aspect_ratio}]
if {$core_width_fixed > 0} {
    set core_width $core_width_fixed
    set core_height $core_height_fixed
}
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]

set delay_height [expr {double([[$macro(delay 1 0) getMaster] getHeight]) / $dbu}]
set table_height [expr {double([[$west_table getMaster] getHeight]) / $dbu}]
set least_height [expr {2 * $band_height + 2 * $delay_height + $table_height + 4 * $macro_halo}]
puts [format "floorplan: cells after scan swap %.0f um2, taps %.2f%% of rows, rows %.0f um2" \
    $cell_area [expr {100 * $tap_share}] $row_area]
puts [format "floorplan: macros with halos %.0f um2" $macro_area]
puts [format "floorplan: core %.2f x %.2f um (ring %.2f um wide, %.2f um high at least)" \
    $core_width $core_height $ring_width $least_height]
if {$core_height < $least_height} {
    error "floorplan: the core is too low for two macro rows and the side tables"
}

# OUTLINE
set margin_x [expr {$die_margin_sites * $site_width}]
set margin_y [expr {$die_margin_rows * $row_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers
set core [$block getCoreArea]

# MACRO PLACEMENT
# y on the row grid, with the top edge within macro_top_tolerance of macro_top_offset above a routing cell
# boundary. Of the rows that fit, the one nearest the nominal place is taken.
proc macro_y {height nominal} {
    global core dbu row_height gcell_pitch macro_top_offset macro_top_tolerance
    set y0 [expr {double([$core yMin]) / $dbu}]
    set k0 [expr {round(($nominal - $y0) / $row_height)}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        set y [expr {$y0 + ($k0 + $step) * $row_height}]
        set residue [expr {fmod($y + $height - $macro_top_offset, $gcell_pitch)}]
        if {min($residue, $gcell_pitch - $residue) <= $macro_top_tolerance} {
            return $y
        }
    }
    error [format "floorplan: no row near %.2f um gives a macro top edge on the routing grid" $nominal]
}

proc place_ring_macro {inst x y orient} {
    global dbu
    set master [$inst getMaster]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-50s %-34s %-4s at %9.3f %9.3f" [$inst getName] [$master getName] $orient $x $y]
}

# x: the spare width goes to the five gaps in proportion, and each macro starts on a site
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set spare [expr {$core_width - $ring_width}]
set gap_sum [tcl::mathop::+ {*}$gaps]
set x $core_x0
set column_x {}
foreach inst $south_row gap [lrange $gaps 0 3] {
    set x [expr {$x + $gap + $spare * $gap / $gap_sum}]
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
    lappend column_x $x
    set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
}

foreach inst $south_row x $column_x {
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [macro_y $height [expr {$core_y0 + $band_height}]]
    place_ring_macro $inst $x $y R0
}
foreach inst $north_row x $column_x {
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [macro_y $height [expr {$core_y1 - $band_height - $height}]]
    place_ring_macro $inst $x $y MX
}
set south_top [tcl::mathfunc::max {*}[lmap inst $south_row {[$inst getBBox] yMax}]]
set north_bottom [tcl::mathfunc::min {*}[lmap inst $north_row {[$inst getBBox] yMin}]]
set middle [expr {double($south_top + $north_bottom) / 2 / $dbu - $table_height / 2}]
set y [macro_y $table_height $middle]
place_ring_macro $west_table [lindex $column_x 0] $y $west_table_orient
set east_end [expr {double([[[lindex $south_row end] getBBox] xMax]) / $dbu}]
set table_width [expr {double([[$east_table getMaster] getWidth]) / $dbu}]
place_ring_macro $east_table [expr {$east_end - $table_width}] $y $east_table_orient

# PINS
source $flow_dir/cfr/pins.tcl

# CHANNEL MOUTHS
# Soft blockages where the channels between the macros of a row open into the band and the centre.
if {$channel_mouth_blockage} {
    set depth [expr {round($channel_mouth_depth * $dbu)}]
    foreach row [list $south_row $north_row] {
        set low [tcl::mathfunc::min {*}[lmap inst $row {[$inst getBBox] yMin}]]
        set high [tcl::mathfunc::max {*}[lmap inst $row {[$inst getBBox] yMax}]]
        foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
            foreach edge [list $low $high] {
                set box [list [[$left getBBox] xMax] [expr {$edge - $depth}] \
                    [[$right getBBox] xMin] [expr {$edge + $depth}]]
                create_blockage -soft -region [lmap value $box {expr {double($value) / $dbu}}]
            }
        }
    }
}

# CHANNELS
# The channels between the macros of a row carry the wires between the bands and the centre. The global placer
# keeps cells out of them, or under a density, so that those wires have the tracks. The legalizer may still put an
# address register beside its macro pins there.
if {$channel_blockage ne "none"} {
    set limit [dict get {soft {-soft} partial {-max_density}} $channel_blockage]
    if {$channel_blockage eq "partial"} {
        lappend limit [expr {round(100 * $channel_density)}]
    }
    foreach row [list $south_row $north_row] {
        set low [tcl::mathfunc::min {*}[lmap inst $row {[$inst getBBox] yMin}]]
        set high [tcl::mathfunc::max {*}[lmap inst $row {[$inst getBBox] yMax}]]
        foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
            set box [list [[$left getBBox] xMax] $low [[$right getBBox] xMin] $high]
            create_blockage -region [lmap value $box {expr {double($value) / $dbu}}] {*}$limit
        }
    }
}

# TAPS
# Rows are cut around each macro and its halo, and row pieces that get no tap are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source $flow_dir/lib/power.tcl

# SCAN SWAP
scan_swap $block $scan_enable $tie_cell
global_connect

# RESULT
set utilization [report_row_utilization $block floorplan]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    puts [format "floorplan: warning, utilization %.4f is outside %.2f +- %.3f" \
        $utilization $target_utilization $utilization_tolerance]
}
write_db $::env(BUILD_DIR)/floorplan.odb
puts "floorplan: [expr {[clock seconds] - $stage_start}] s"
