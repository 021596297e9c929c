# PORT BUFFERS
# The ports whose net reaches exactly one buffer, as buffer_ports leaves them.
proc buffered_ports {block} {
    set names {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
            continue
        }
        set master [[[lindex [$net getITerms] 0] getInst] getMaster]
        if {[regexp {__(clk)?buf_\d+$} [$master getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# Each of those ports that has lost its buffer gets one again beside its pin.
proc buffer_bare_ports {block master_name names} {
    set dbu [$block getDbUnitsPerMicron]
    set buffered [buffered_ports $block]
    set count 0
    foreach name $names {
        if {$name in $buffered} {
            continue
        }
        set bterm [$block findBTerm $name]
        set box [$bterm getBBox]
        set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
        incr count
        insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $master_name \
            -buffer_name port_again_$count -net_name port_again_net_$count -location $location
    }
    return $count
}
