# Release 1.2 keeps release 1.0's settings but for those below.
source [file join [file dirname [file dirname [file normalize [info script]]]] cfr settings.tcl]

# CLOCK TRUNK
# The clock pin faces the west pulse table, so the trunk turns into the in_ corridor on the trunk side of the table,
# runs east through it on met3 and turns north or south on met4 to the core's middle. A clkbuf_16 stands at the
# corridor's west end, just inside the core's west edge, and another one at the middle.
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_side south
set trunk_inset 10.0
set trunk_horizontal_layer met3
set trunk_vertical_layer met4
set trunk_ndr clock_trunk                ;# double width and double spacing
set trunk_keepout 4.0                    ;# um of rows round each trunk buffer that the global placer keeps clear
# A clkbuf_16 driving the 1.7 mm from the corridor to the middle gives 0.66 ns of slew at the next one at the slow
# corner. Legs of 600 um brought that under 0.2 ns, but the tree builder then went five levels deeper below the
# trunk and insertion grew by 0.8 ns, so the trunk has one leg after its first buffer.
set trunk_leg 2000.0                     ;# um of trunk at most between two buffers

# CLOCK REGIONS
# Regions of the floorplan by which gated branches are balanced and the clock figures are reported: the west table
# side, stage 1, the centre column round the middle, stage 2 and the east table side, each split into a south half
# (lane 0) and a north half (lane 1). The centre column holds the register file and the capture pipe.
set clock_centre_width 440.0             ;# um

# CLOCK TREE
# Sign-off holds register clock pins to 150 ps at the typical corner. With the trunk held, the tree builder's tree
# gave at most 0.137 ns there at an aim of 0.20 ns at the slow corner, with 1,356 buffers where 0.17 ns took 1,940.
# An aim of 0.19 ns took 1,842 buffers and 4 mW more.
set clock_slew_aim 0.200
set setup_margin 0.15

# BALANCE
set balance_rounds 8
set balance_tolerance 0.06               ;# ns between a gated branch's mean arrival and its region's that is left alone
set balance_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}

# ROUTE
# Release 1.0's met1 adjustment of 0.15 left 17 gcell edges over capacity on this placement, most in the north band
# over the west delay line. Without it global routing leaves none, and the detailed router closes clean.
set route_layer_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0}

# POWER RECOVERY
# At 0.8 ns the downsized cells took sign-off's setup slack to +0.18 ns, at 1.2 ns it stayed at +0.35 ns.
set recover_candidate_slack 1.20         ;# ns of setup slack at a cell's output that lets it take the next weaker drive
set recover_setup_margin 0.25            ;# ns of setup slack kept at the slow corner
set recover_skip {clkbuf|clkinv|dlclkp|dlygate|dlymetal|conb|tapvpwrvgnd|fill|diode|decap}

# ECO
# Sign-off read loads up to 3.4% over their limit on nets where the flow's repair, at 10% and 15% in hand, saw none,
# and the third round's repair buffers went unchecked. Release 1.2 keeps more in hand and checks every round. On
# the weak repair buffers between the pulse tables and the generators sign-off also extracts about 7% more load
# than the flow and read setup 0.17 to 0.20 ns worse (+0.017 against +0.216 ns, +0.239 against +0.407 ns), so
# setup keeps 0.55 ns in hand here.
set eco_setup_margin 0.55
set eco_rounds 5
set slew_margin 20
set cap_margin 20
