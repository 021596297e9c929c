# Release 1.3 keeps release 1.2's settings but for those below.
source [file join [file dirname [file dirname [file normalize [info script]]]] cfr_r12 settings.tcl]

# CLOCK TRUNK
# A clkbuf_16 at the slow corner drives about 550 um of trunk at 0.19 ns on placement parasitics, and routing made
# release 1.2's unrepeated leg a third slower. The trunk ends at its last repeater in the corridor: a held buffer at
# the middle made the tree builder add a root buffer of its own behind it and balance with short stages below.
set trunk_leg 600.0                      ;# um of trunk at most between two buffers

# CLOCK TREE
# A clock gate whose output edge is slower than the aim at the slow corner on placement parasitics takes the
# strongest gate cell, for 0.30 ns once routed. A limit on every clock pin while the tree is built met 0.30 ns but
# took the tree from 12 to 19 levels (run 018), so the tree builder keeps release 1.2's aim alone.
set clock_pin_slew_aim 0.25              ;# ns
set clock_gate_strongest sky130_fd_sc_hd__sdlclkp_4
set clock_leaf_slew_aim 0.19            ;# ns at a leaf net's slowest register, slow corner, routed, above which it splits

# SPARE CELLS
# A group's cells by kind and count. The tie cells come on top, three a group.
set spare_mix {
    sky130_fd_sc_hd__nand2_1 2 sky130_fd_sc_hd__nor2_1 2 sky130_fd_sc_hd__inv_2 2 sky130_fd_sc_hd__and2_1 1
    sky130_fd_sc_hd__or2_1 1 sky130_fd_sc_hd__a21oi_1 1 sky130_fd_sc_hd__o21ai_1 1 sky130_fd_sc_hd__xor2_1 1
    sky130_fd_sc_hd__mux2_1 1 sky130_fd_sc_hd__buf_4 1 sky130_fd_sc_hd__inv_4 1 sky130_fd_sc_hd__sdfrtp_1 1
}
# Groups beside the timing-critical logic take the stronger two-input gates.
set spare_critical_swap {sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__nor2_2}
set spare_ties 3
set spare_tie_loads 11
set spare_high_pins {RESET_B SET_B}      ;# active-low inputs, tied high
set spare_clock_pin CLK
set spare_rows 3                         ;# rows that a group spans
set spare_pitch 145.0                    ;# um between groups along a band and in the lattice, at most
set spare_extent 12.0                    ;# um that a group's cells spread round its point, along x or y
set spare_drift 20.0                     ;# um that cells move after the first placement
# Groups by kind of area as the specification derives them, for the spare check.
set spare_expected_groups {band 36 channel 20 side_gap 6 centre 80 critical 53}
