# ==============================================================================
# olingo_sre_common.toml
# Sign-off configuration shared by every level of olingo_sre
# ==============================================================================

# Every level of the block shares its scan and structure. Each level's own
# files add its limits, design file, macros and modes, and the files of the
# layout that it judges.

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# Rounding a 16-bit component to 12 bits adds 8 and drops four bits, so its
# three lowest bits never change the result. The header reads them only in
# bits 3:0, 17:16 and 95:32.
[[allow]]
what   = "unread_input"
names  = [
  "s_axis_tdata[18]", "s_axis_tdata[96]", "s_axis_tdata[97]",
  "s_axis_tdata[98]", "s_axis_tdata[112]", "s_axis_tdata[113]",
  "s_axis_tdata[114]", "s_axis_tdata[128]", "s_axis_tdata[129]",
  "s_axis_tdata[130]", "s_axis_tdata[144]", "s_axis_tdata[145]",
  "s_axis_tdata[146]", "s_axis_tdata[160]", "s_axis_tdata[161]",
  "s_axis_tdata[162]", "s_axis_tdata[176]", "s_axis_tdata[177]",
  "s_axis_tdata[178]", "s_axis_tdata[192]", "s_axis_tdata[193]",
  "s_axis_tdata[194]", "s_axis_tdata[208]", "s_axis_tdata[209]",
  "s_axis_tdata[210]", "s_axis_tdata[224]", "s_axis_tdata[225]",
  "s_axis_tdata[226]", "s_axis_tdata[240]", "s_axis_tdata[241]",
  "s_axis_tdata[242]"
]
reason = "the three lowest bits of each sample component cannot change its rounded value, and the header fields do not use these bits"
