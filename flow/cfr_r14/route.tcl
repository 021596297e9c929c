# ROUTE
# Wires the new nets and branches in the scratch design, in which every other wire is held as special wiring. A
# branch ends on a square of its tapped net's old wire, which stands here as a pin of the branch.
package require json
set_thread_count $::env(PNR_THREADS)
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/scratch.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set file [open $::env(BUILD_DIR)/plan.json]
set plan [json::json2dict [read $file]]
close $file
set ends 0
foreach branch [dict get $plan branches] {
    set net [$block findNet "[dict get $branch net]__branch"]
    if {$net eq "NULL"} {
        error "route: no branch net for [dict get $branch net]"
    }
    foreach target [dict get $branch targets] {
        lassign $target x0 y0 x1 y1 layer
        set bterm [odb::dbBTerm_create $net "[$net getName]_end[incr ends]"]
        $bterm setIoType INPUT
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        $pin setPlacementStatus PLACED
    }
}
puts "route: [llength [dict get $plan route]] new nets, [llength [dict get $plan branches]] branches with $ends ends"

# The change stays on met1 to met3, below the held masks from via3 up.
set_routing_layers -signal met1-met3
global_route -verbose
detailed_route -bottom_routing_layer met1 -top_routing_layer met3 \
    -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt
write_def $::env(BUILD_DIR)/routed.def
