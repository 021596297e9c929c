# SETTINGS
set settings [dict create -include {} -macro_libs {} -threads 8 -hierarchy across]
foreach {key value} $argv {
    dict set settings $key $value
}
foreach key {-kit -top -files -sdc -out} {
    if {![dict exists $settings $key]} {
        error "synth.tcl: $key is missing"
    }
}
set kit [dict get $settings -kit]
set out [dict get $settings -out]
set pdk $::env(PDK_ROOT)
set_thread_count [dict get $settings -threads]

# LIBRARIES
# The slow corner's Liberty comes first, since it sets the units. Macro views come last.
switch -- $kit {
    sky130 {
        set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd
        set cell_lib $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
        read_liberty $cell_lib
        read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
        read_lef $cells/lef/sky130_fd_sc_hd.lef
    }
    ihp {
        set cells $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell
        set cell_lib $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty $cell_lib
        read_lef -tech $cells/lef/sg13g2_tech.lef
        read_lef $cells/lef/sg13g2_stdcell.lef
    }
    default {
        error "synth.tcl: unknown kit $kit"
    }
}
foreach lib [dict get $settings -macro_libs] {
    read_liberty $lib
}
set listing [open $out/liberty.txt w]
puts $listing [join [concat $cell_lib [dict get $settings -macro_libs]] "\n"]
close $listing

# CELLS
# Only flops with a scan twin, so that layout can swap every register. Latches, enable flops and clock gates come
# only from the kit wrappers, and scan flops from the swap. sky130's and2_0 breaks the kit's npc.2 rule beside
# o21ai, a2111oi and clkbuf cells, which the router's checker does not see.
switch -- $kit {
    sky130 {
        set_dont_use {
            sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__and2_0
            sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__dfsbp_*
            sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edfx*
            sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlclkp_*
            sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
        }
    }
    ihp {
        set_dont_use {
            sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_* sg13g2_sdf* sg13g2_sighold
        }
    }
}

# DESIGN
# one source a line
set sources {}
set list [open [dict get $settings -files]]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list
set read_options [list -top [dict get $settings -top]]
foreach folder [dict get $settings -include] {
    lappend read_options -include $folder
}
read_rtl {*}$read_options {*}$sources

# Keep every register of the RTL under its own name and polarity, so that sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Kept modules, with logic optimized across their borders, name every cell under its instance path, which gives each
# unit's own area for the floorplan's region budget. A flat build names only registers and macros so.
set hierarchy [dict get $settings -hierarchy]
switch -- $hierarchy {
    across {
        set_keep_hierarchy -all -across
    }
    flat {
    }
    default {
        error "synth.tcl: unknown hierarchy $hierarchy"
    }
}

# CONSTRAINTS
set ::env(CFR_KIT) $kit
read_sdc -read_dir /opt/signoff [dict get $settings -sdc]

# SYNTHESIS
# The RTL is pipelined by hand, so nothing is retimed.
file delete -force $out/stages
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_cell_usage -flat > $out/cell_usage_flat.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
report_check_types > $out/electrical.txt
report_memories > $out/memories.txt
write_register_record -flat $out/registers.tsv

# AREA BY INSTANCE
# Every level of each cell's path is counted, for the floorplan's region budget.
set units [dict create]
set total_cells 0
set total_area 0.0
foreach cell [get_cells *] {
    set area [get_property $cell area]
    incr total_cells
    set total_area [expr {$total_area + $area}]
    set path {}
    foreach level [lrange [split [get_full_name $cell] ./] 0 end-1] {
        lappend path $level
        set unit [join $path .]
        if {[dict exists $units $unit]} {
            lassign [dict get $units $unit] count sum
        } else {
            lassign {0 0.0} count sum
        }
        dict set units $unit [list [incr count] [expr {$sum + $area}]]
    }
}
set listing [open $out/area_by_instance.txt w]
puts $listing "cells\tarea_um2\tinstance"
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count sum
    puts $listing [format "%d\t%.1f\t%s" $count $sum $unit]
}
puts $listing [format "%d\t%.1f\t%s" $total_cells $total_area (all)]
close $listing

# NETLIST
# Flat for layout, with each cell named under the path of its module.
write_netlist -flat -paths $out/[dict get $settings -top].v
