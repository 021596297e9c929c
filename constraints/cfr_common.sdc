# KIT
# CFR_KIT selects the port driver and the SRAM views: sky130 (default) or ihp.
set kit sky130
if {[info exists ::env(CFR_KIT)]} {
    set kit $::env(CFR_KIT)
}
set port_driver [dict get {sky130 {sky130_fd_sc_hd__buf_4 X} ihp {sg13g2_buf_4 X}} $kit]

# ON-CHIP VARIATION
set ocv 0.05
set_timing_derate -early [expr {1.0 - $ocv}] -cell_delay
set_timing_derate -late [expr {1.0 + $ocv}] -cell_delay
set_timing_derate -early [expr {1.0 - $ocv}] -net_delay
set_timing_derate -late [expr {1.0 + $ocv}] -net_delay

# The sky130 SRAMs have a typical view only. Their delays and setup checks are scaled by the kit cells' own delay
# ratio to typical, with the 5% above on top. On sky130_fd_sc_hd a path of a flop and nine gates gave 2.13 at the
# slow corner and 0.61 at the fast one, and single cells at mid-table 2.04 to 2.32 and 0.66 to 0.79. Hold checks keep
# their typical value, since an early factor below 1 would shrink them.
set sram_slow_ratio 2.2
set sram_fast_ratio 0.6
if {$kit eq "sky130"} {
    set srams [get_lib_cells */sky130_sram_*]
    set_timing_derate -late [expr {$sram_slow_ratio * (1.0 + $ocv)}] -cell_delay $srams
    set_timing_derate -late [expr {$sram_slow_ratio * (1.0 + $ocv)}] -cell_check $srams
    set_timing_derate -early [expr {$sram_fast_ratio * (1.0 - $ocv)}] -cell_delay $srams
}

# ELECTRICAL
# The run-time copy of the sky130 SRAM views holds their address, mask, data and enable pins to 0.20 ns in place of
# the views' 0.04 ns, which no cell meets. Every other pin keeps its Liberty limit.
# A block timing view is written without the driving cell, which names one corner's library.
if {![info exists ::env(CFR_TIMING_VIEW)]} {
    set_driving_cell -lib_cell [lindex $port_driver 0] -pin [lindex $port_driver 1] [all_inputs]
}
set_load 0.020 [all_outputs]
