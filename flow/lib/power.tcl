# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern $power_pins -power
add_global_connection -net $ground_net -pin_pattern $ground_pins -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# CORE GRID
# Rails, straps where there are cells, and top straps across the whole block.
define_pdn_grid -name core_grid -voltage_domains Core
add_pdn_stripe -grid core_grid -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core_grid -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset
add_pdn_connect -grid core_grid -layers [list $rail_layer $strap_layer]
add_pdn_connect -grid core_grid -layers [list $strap_layer $top_strap_layer]

# MACRO GRID
# The SRAMs' supply pins run upright on met4 at both ends, so the top straps that cross them take vias there.
define_pdn_grid -name macro_grid -voltage_domains Core -macro -cells $macro_cells -halo $macro_halo \
    -grid_over_boundary
add_pdn_connect -grid macro_grid -layers [list $strap_layer $top_strap_layer]

pdngen
foreach net_name [list $power_net $ground_net] {
    check_power_grid -net $net_name -floorplanning -dont_require_terminals
}

# FEED POINTS
# The chip grid meets the block at the west and east ends of its top straps. Sign-off takes these points as the
# sources (power.sources), so the drop across the block is seen.
set feed_file [open $::env(BUILD_DIR)/power_sources.toml w]
puts $feed_file "# feed points from flow/lib/power.tcl: layer, x, y in um"
puts $feed_file "\[power\]"
set core [$block getCoreArea]
foreach net_name [list $power_net $ground_net] {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $top_strap_layer} {
                continue
            }
            if {[$box getDX] < 0.9 * [$core dx]} {
                continue
            }
            set y [expr {double([$box yCenter]) / $dbu}]
            foreach x [list [expr {[$box xMin] + $feed_inset * $dbu}] [expr {[$box xMax] - $feed_inset * $dbu}]] {
                lappend points [format {["%s", %.3f, %.3f]} $top_strap_layer [expr {double($x) / $dbu}] $y]
            }
        }
    }
    if {[llength $points] == 0} {
        error "power: no $top_strap_layer strap spans the core on $net_name"
    }
    puts $feed_file "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "power: [llength $points] feed points on $net_name"
}
close $feed_file
