# Release 1.5 keeps release 1.3's settings but for those below.
source [file join [file dirname [file dirname [file normalize [info script]]]] cfr_r13 settings.tcl]

# CLOCK TREE
# Buffers above the leaf level stay out of the south row's middle channel, between the lane-0 pulse tables, and
# out of the band under stage 2's lane-0 table. Each area has its exit, in um: the channel's mouth on the centre side
# and the east channel beside the band. Area boxes in um.
set clock_keep_out {
    south_channel {1268.9 0.0 1369.4 463.3} {1319.2 475.0}
    stage2_table_band {1369.4 0.0 1849.2 65.3} {1874.3 40.0}
}
set clock_long_net 400.0                 ;# um of tree net above which the strongest buffer drives it
set clock_strong_buffer sky130_fd_sc_hd__clkbuf_16

# SPARE CELLS
# The second spare pass: groups placed again from the reach at the +0.30 ns goal that release 1.5's first routed layout
# gives (flow/cfr_r15/spare_reach.tcl, specification, Release 1.5). The centre's lattice closes to 100 um, the
# channels take more groups, the register file takes critical groups of its own and the generator sum logic, which
# has no reach at the goal, keeps release 1.3's groups beside it.
set spare_expected_groups {band 36 channel 30 side_gap 6 centre 176 critical 72}
