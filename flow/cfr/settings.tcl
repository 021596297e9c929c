# SETUP
set design cfr
set signal_layers met1-met4
set clock_layers met3-met4
# and2_0 breaks the kit's npc.2 rule beside o21ai, a2111oi and clkbuf cells (eight markers in the first DRC run).
set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}
# The constraints hold test_mode and scan_en low unless told otherwise. Left free, shift paths get repaired too.
set sdc_variables {CFR_SCAN_FREE 1}
set tie_cell sky130_fd_sc_hd__conb_1

# MACROS
# Flattened names keep these markers whatever the separator and generate-block names become.
set delay_line_pattern {stage\D*([12]).*lane\D*([01]).*delay}
set table_pattern {stage\D*([12]).*table\D*([0-2])}
set macro_halo 10.0

# FLOORPLAN
set site_name unithd
# Utilization is the standard-cell area with taps over the row area, after the scan swap and before repair.
set target_utilization 0.56
set utilization_tolerance 0.015
set aspect_ratio 1.5                     ;# core width over height
# Zero sizes the core from the netlist. At RTL freeze the outline is pinned here, in microns.
set core_width_fixed 2627.98                ;# RTL freeze, commit 3aea069
set core_height_fixed 1754.40

# Die margins are whole sites and rows, so that rows and tracks keep the die's grid.
set die_margin_sites 12
set die_margin_rows 2

# The ring: bands of cells outside each macro row, channels between the macros of a row. A band keeps 50 um of
# rows inside the halos for the port 0 registers of its row. A 40 um channel leaves 20 um of rows between the
# halos for the address registers at the macro ends. The capture bus crosses each row in the middle channel,
# where its 130 wires take about 40 um of met2 and met4 tracks and the table address pins on both sides the rest.
set band_height 60.0
set address_channel 40.0
set capture_channel 80.0

# Global routing cells on this kit are 15 met2 pitches (6.9 um). SRAM rows whose top edge sits 0.8 um above a
# cell boundary routed here; 2.5 and 3.6 um above it, far into the cell, overflowed. On the 2.72 um row grid a
# top edge 0.2 to 1.4 um above a boundary comes within a few rows of any nominal place, so bands stay near size.
set gcell_pitch 6.9
set macro_top_offset 0.8
set macro_top_tolerance 0.6

# Rows in R0 and MX. Each side table keeps port 0 data facing south to lane 0 and port 1 data facing north to
# lane 1; mirrored east to west on the east side, both have their port 1 address end facing the centre.
set west_table_orient R0
set east_table_orient MY

# PINS
set pin_layer_horizontal met3            ;# west and east edges
set pin_layer_vertical met2              ;# south and north edges
set pin_pitch_tracks 2
set pin_corner_keepout 20.0              ;# reg_ and scan_ pins start this far from the corner
# The register port's 80 pins on every second track packed their input buffers and wires into the band's west end,
# where global routing overflowed by 880 tracks. On every tenth track they span about 370 um, and it overflowed by 160.
set corner_pin_pitch_tracks 10

# POWER
# Cells and SRAMs share one supply pair.
set power_net VPWR
set ground_net VGND
set power_pins {^(VPWR|VPB|vccd1)$}
set ground_pins {^(VGND|VNB|vssd1)$}
set macro_cells {sky130_sram_.*}
set rail_layer met1
set rail_width 0.48
set strap_layer met4                     ;# in the cell areas
set strap_width 1.6
set strap_pitch 27.14
set strap_offset 13.57
# The top straps span the block and are fed only at their west and east ends, so their width sets most of the
# drop across it.
set top_strap_layer met5
set top_strap_width 3.2
set top_strap_pitch 27.2
set top_strap_offset 13.6
set feed_inset 2.0                       ;# feed points this far inside each strap end

# TAPS
# The kit keeps every cell within 15 um of a tap along both wells. A tap every 28 um in a row, offset by 14 um in
# the next, meets that in full rows and in the cut rows beside the macros.
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0
set tap_pitch_rows 2                     ;# taps repeat every 2 x tap_distance in one row

# SCAN
set scan_enable scan_en
set scan_test_mode test_mode
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_gate sky130_fd_sc_hd__and2_1
set scan_chains {core_clk 8 reg_clk 1}    ;# clock and chain count, in chain order
set scan_first_stage_pattern {u_meta$}

# ADDRESS DRIVERS
# Each pulse table's port 0 address multiplexer and the registers behind it are held in a region beside its pins,
# reaching this far from the halo and this far beyond the pins along the edge. The enables stay out: their select
# comes from the register file and fans out to all six tables, and held at the pins it cost 0.2 ns of setup.
set address_pin_pattern {^addr0}
set address_driver_depth 2               ;# logic levels back from the pins
set address_region_depth 30.0
set address_region_reach 15.0
set sram_input_pins {*u_macro/addr* *u_macro/wmask* *u_macro/din* *u_macro/csb* *u_macro/web*}

# PLACE
set place_density 0.60                   ;# global placement spreads cells to this density at most
set region_limit 0.60                    ;# region budget at the first placement
set place_setup_margin 0.0               ;# setup slack that repair aims for before the clock tree
set port_buffer sky130_fd_sc_hd__buf_1   ;# the cell that buffer_ports puts at each port
# Blockages over the whole channels. With cells placed in them (40 to 50% of their rows) global routing overflowed
# by 6,900 tracks, nearly all inside the channels, and by 1,000 with soft blockages there. A soft blockage keeps the
# global placer out, and the legalizer may still put a cell there. A partial one limits the density, but the
# legalizer's check then refuses the taps under it.
set channel_blockage soft                ;# none, soft or partial
# Soft blockages at the mouths of the channels, in the bands and the centre. Behind the channel blockages they
# took the remaining overflow from 160 to 90 tracks.
set channel_mouth_blockage 1
set channel_mouth_depth 20.0
set channel_density 0.25                 ;# highest cell density under a partial blockage

# CORNERS
# Each corner's Liberty and extraction rules come from the environment. Placement is timed at the slow corner alone,
# the later stages at the slow and fast ones, and the final reports add the typical corner for the clock slew.
set corner_libs {slow LAYOUT_LIBS fast LAYOUT_LIBS_FAST typical LAYOUT_LIBS_TYPICAL}
set corner_rules {slow RC_RULES fast RC_RULES_FAST typical RC_RULES_TYPICAL}
set repair_corners {slow fast}
set report_corners {slow typical fast}

# CLOCK TREE
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_gate_pattern {__s?dlclkp_}
# Sign-off holds register clock pins to 150 ps at the typical corner, the reports to the same figure. The slow corner
# gives 1.6 times the typical slew (0.137 against 0.086 ns in run 007), and routing adds about a quarter at the
# slow corner, so the tree aims at 0.17 ns there for about 0.13 ns at the typical corner once routed.
set clock_slew_limit 0.150
set clock_slew_aim 0.170
set clock_skew_limit 0.150
set setup_margin 0.0
# Hold is repaired with margin on estimated wires, which read every corner with the slow corner's RC and so make
# early paths look longer than the fast corner's extraction will. Repaired on extracted wires in the ECO stage
# instead, the same sign-off hold took twice the hold cells (run 009).
set hold_margin 0.150

# ROUTE
# Global routing capacity kept back for the detailed router, by layer. Before the channel blockages 0.45, 0.35, 0.1
# and 0.1 overflowed by 23,700 tracks and 0.30, 0.10, 0.05 and 0 by 6,900, nearly all in the channels. With the
# blockages those left 46 to 216 gcell edges over capacity in the north band, where met1 and met3 carry the band's
# own wires and the register port's, and these values 4 (run 009). The detailed router still closes with no
# violation.
set route_layer_adjustments {met1 0.15 met2 0.0 met3 0.0 met4 0.0}
set route_iterations 100                 ;# rounds of overflow removal in global routing
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30                    ;# percent kept under the antenna ratio limits
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ECO
# On extracted wires the margins only cover the difference between the flow's extraction and sign-off's. Sign-off
# read setup 50 ps worse and slews up to 8% higher than the flow at the slow corner.
set eco_setup_margin 0.050
set eco_hold_margin 0.050
set slew_margin 10                       ;# percent of each slew limit kept in hand on routed wires
set cap_margin 10                        ;# percent of each load limit kept in hand on routed wires
set eco_rounds 3                         ;# repair rounds at most, each extracted anew
