# Faults of the release 1.4 RTL change, each applied alone to the patched copy. The text to find must stand exactly
# once in the patched file, on a line that eco/r14/rtl.patch adds unless the entry says line = "existing". Every added
# line that uses a name declared by the patch must be changed by some entry, so this list is rewritten with the patch.

[[mutant]]
name = "stage 1 flag stuck at 0"
file = "rtl/cfr_register_file.sv"
find = "stage1_drop_flag <= (|stage1_drop) | (stage1_drop_flag & ~(status_write & hold_data[8]));"
replace = "stage1_drop_flag <= 1'b0;"

[[mutant]]
name = "stage 2 flag stuck at 1"
file = "rtl/cfr_register_file.sv"
find = "stage2_drop_flag <= (|stage2_drop) | (stage2_drop_flag & ~(status_write & hold_data[9]));"
replace = "stage2_drop_flag <= 1'b1;"

[[mutant]]
name = "stage 1 clear lost"
file = "rtl/cfr_register_file.sv"
find = "(stage1_drop_flag & ~(status_write & hold_data[8]))"
replace = "stage1_drop_flag"

[[mutant]]
name = "stage 2 cleared by bit 8"
file = "rtl/cfr_register_file.sv"
find = "(status_write & hold_data[9])"
replace = "(status_write & hold_data[8])"

[[mutant]]
name = "stage 1 cleared by bit 6"
file = "rtl/cfr_register_file.sv"
find = "(status_write & hold_data[8])"
replace = "(status_write & hold_data[6])"

[[mutant]]
name = "stage 1 cleared by a write to any register"
file = "rtl/cfr_register_file.sv"
find = "~(status_write & hold_data[8])"
replace = "~(write_strobe & hold_data[8])"

[[mutant]]
name = "stage 2 cleared by a read of STATUS too"
file = "rtl/cfr_register_file.sv"
find = "~(status_write & hold_data[9])"
replace = "~(register_access & (hold_address == 12'h002) & hold_data[9])"

[[mutant]]
name = "stage 1 clear wins over a drop at the same edge"
file = "rtl/cfr_register_file.sv"
find = "stage1_drop_flag <= (|stage1_drop) | (stage1_drop_flag & ~(status_write & hold_data[8]));"
replace = "stage1_drop_flag <= ((|stage1_drop) | stage1_drop_flag) & ~(status_write & hold_data[8]);"

[[mutant]]
name = "stage 1 reset lost"
file = "rtl/cfr_register_file.sv"
find = "stage1_drop_flag <= 1'b0;"
replace = ""

[[mutant]]
name = "stage 2 reset lost"
file = "rtl/cfr_register_file.sv"
find = "stage2_drop_flag <= 1'b0;"
replace = ""

[[mutant]]
name = "stage 1 lanes joined by AND"
file = "rtl/cfr_register_file.sv"
find = "stage1_drop_flag <= (|stage1_drop)"
replace = "stage1_drop_flag <= (&stage1_drop)"

[[mutant]]
name = "stage 2 set by lane 1 alone"
file = "rtl/cfr_register_file.sv"
find = "stage2_drop_flag <= (|stage2_drop)"
replace = "stage2_drop_flag <= stage2_drop[1]"

[[mutant]]
name = "stage 1 set by stage 2 drops"
file = "rtl/cfr_register_file.sv"
find = "stage1_drop_flag <= (|stage1_drop)"
replace = "stage1_drop_flag <= (|stage2_drop)"

[[mutant]]
name = "stage 2 set on allocation"
file = "rtl/cfr_register_file.sv"
find = "stage2_drop_flag <= (|stage2_drop)"
replace = "stage2_drop_flag <= (|stage2_allocation)"

[[mutant]]
name = "stage 2 set only where its counters still count"
file = "rtl/cfr_register_file.sv"
find = "stage2_drop_flag <= (|stage2_drop)"
replace = """stage2_drop_flag <= (stage2_drop[0] & gen_counter[14].u_counter.count != 16'hFFFF) \
    | (stage2_drop[1] & gen_counter[15].u_counter.count != 16'hFFFF)"""

[[mutant]]
name = "bits 8 and 9 swapped in the read"
file = "rtl/cfr_register_file.sv"
find = "{22'd0, stage2_drop_flag, stage1_drop_flag,"
replace = "{22'd0, stage1_drop_flag, stage2_drop_flag,"

[[mutant]]
name = "read returns the stage 1 flag after the edge"
file = "rtl/cfr_register_file.sv"
find = "{22'd0, stage2_drop_flag, stage1_drop_flag,"
replace = "{22'd0, stage2_drop_flag, stage1_drop_flag | (|stage1_drop),"

[[mutant]]
name = "flags read on a write"
file = "rtl/cfr_register_file.sv"
find = "read_data <= '0;"
replace = "read_data <= {22'd0, stage2_drop_flag, stage1_drop_flag, 8'd0};"
line = "existing"
