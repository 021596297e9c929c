source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] ports.tcl]

# The setup repair removes buffers, and on release 1.5's netlist it took the one at reg_addr[1] with them, which
# sign-off's electrical check fails. A port that loses its buffer gets one again before detailed placement.
set release_renames {
    {repair_timing -setup -setup_margin $place_setup_margin} {set port_names [buffered_ports $block]
repair_timing -setup -setup_margin $place_setup_margin
puts "place: [buffer_bare_ports $block $port_buffer $port_names] ports buffered again after setup repair"}
}
run_r13_stage place
