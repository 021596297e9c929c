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
# The critical stage covers the generator sum logic of release 1.5's own first placement, which took 41 groups where
# release 1.3's took 53 (1,712 cells within 51 um of a group, none left further).
set spare_expected_groups {band 36 channel 20 side_gap 6 centre 80 critical 41}
