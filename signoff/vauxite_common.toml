# Vauxite-TEQ settings shared by revisions A0 and A1

# Modes: functional, and scan shift at 50 MHz
[[mode]]
name = "func"
sdc = ["constraints/vauxite_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vauxite_shift.sdc"]

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Scan chains are stitched by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into chains after global placement"

# Resets enter a two-flop synchronizer each in functional mode
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, asserted and released through their own synchronizers"

# Shift mode bypasses the synchronizers by design
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode feeds the resets straight to the flops so the tester controls them"

# Port bits with no function behind them
[[allow]]
what = "unread_input"
names = ["fe_b_field_sync", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no register has a field in these write-data bits, and branch B's field sync flag is not needed because branch A's flags give the tags"

# Responses are always OKAY
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the slave never returns an error, so BRESP and RRESP are tied to OKAY"

# Feed points: the block's TopMetal1 straps under chip TopMetal2 straps, assumed horizontal at a 150 um pitch
# Written by make power-sources (scripts/power_sources.tcl) from the final database.
[power]
sources.VDD = [
  ["TopMetal1", 61.48, 119.49], ["TopMetal1", 61.48, 269.49], ["TopMetal1", 61.48, 419.49], ["TopMetal1", 61.48, 569.49], ["TopMetal1", 61.48, 719.49], ["TopMetal1", 61.48, 869.49], ["TopMetal1", 61.48, 1019.49], ["TopMetal1", 61.48, 1169.49],
  ["TopMetal1", 137.08, 119.49], ["TopMetal1", 137.08, 269.49], ["TopMetal1", 137.08, 419.49], ["TopMetal1", 137.08, 569.49], ["TopMetal1", 137.08, 719.49], ["TopMetal1", 137.08, 869.49], ["TopMetal1", 137.08, 1019.49], ["TopMetal1", 137.08, 1169.49],
  ["TopMetal1", 212.68, 119.49], ["TopMetal1", 212.68, 269.49], ["TopMetal1", 212.68, 419.49], ["TopMetal1", 212.68, 569.49], ["TopMetal1", 212.68, 719.49], ["TopMetal1", 212.68, 869.49], ["TopMetal1", 212.68, 1019.49], ["TopMetal1", 212.68, 1169.49],
  ["TopMetal1", 288.28, 119.49], ["TopMetal1", 288.28, 269.49], ["TopMetal1", 288.28, 419.49], ["TopMetal1", 288.28, 569.49], ["TopMetal1", 288.28, 719.49], ["TopMetal1", 288.28, 869.49], ["TopMetal1", 288.28, 1019.49], ["TopMetal1", 288.28, 1169.49],
  ["TopMetal1", 363.88, 119.49], ["TopMetal1", 363.88, 269.49], ["TopMetal1", 363.88, 419.49], ["TopMetal1", 363.88, 569.49], ["TopMetal1", 363.88, 719.49], ["TopMetal1", 363.88, 869.49], ["TopMetal1", 363.88, 1019.49], ["TopMetal1", 363.88, 1169.49],
  ["TopMetal1", 439.48, 119.49], ["TopMetal1", 439.48, 269.49], ["TopMetal1", 439.48, 419.49], ["TopMetal1", 439.48, 569.49], ["TopMetal1", 439.48, 719.49], ["TopMetal1", 439.48, 869.49], ["TopMetal1", 439.48, 1019.49], ["TopMetal1", 439.48, 1169.49],
  ["TopMetal1", 515.08, 119.49], ["TopMetal1", 515.08, 269.49], ["TopMetal1", 515.08, 419.49], ["TopMetal1", 515.08, 569.49], ["TopMetal1", 515.08, 719.49], ["TopMetal1", 515.08, 869.49], ["TopMetal1", 515.08, 1019.49], ["TopMetal1", 515.08, 1169.49],
  ["TopMetal1", 590.68, 119.49], ["TopMetal1", 590.68, 269.49], ["TopMetal1", 590.68, 419.49], ["TopMetal1", 590.68, 569.49], ["TopMetal1", 590.68, 719.49], ["TopMetal1", 590.68, 869.49], ["TopMetal1", 590.68, 1019.49], ["TopMetal1", 590.68, 1169.49],
  ["TopMetal1", 666.28, 119.49], ["TopMetal1", 666.28, 269.49], ["TopMetal1", 666.28, 419.49], ["TopMetal1", 666.28, 569.49], ["TopMetal1", 666.28, 719.49], ["TopMetal1", 666.28, 869.49], ["TopMetal1", 666.28, 1019.49], ["TopMetal1", 666.28, 1169.49],
  ["TopMetal1", 741.88, 119.49], ["TopMetal1", 741.88, 269.49], ["TopMetal1", 741.88, 419.49], ["TopMetal1", 741.88, 569.49], ["TopMetal1", 741.88, 719.49], ["TopMetal1", 741.88, 869.49], ["TopMetal1", 741.88, 1019.49], ["TopMetal1", 741.88, 1169.49],
  ["TopMetal1", 817.48, 119.49], ["TopMetal1", 817.48, 269.49], ["TopMetal1", 817.48, 419.49], ["TopMetal1", 817.48, 569.49], ["TopMetal1", 817.48, 719.49], ["TopMetal1", 817.48, 869.49], ["TopMetal1", 817.48, 1019.49], ["TopMetal1", 817.48, 1169.49],
  ["TopMetal1", 893.08, 119.49], ["TopMetal1", 893.08, 269.49], ["TopMetal1", 893.08, 419.49], ["TopMetal1", 893.08, 569.49], ["TopMetal1", 893.08, 719.49], ["TopMetal1", 893.08, 869.49], ["TopMetal1", 893.08, 1019.49], ["TopMetal1", 893.08, 1169.49],
  ["TopMetal1", 968.68, 119.49], ["TopMetal1", 968.68, 269.49], ["TopMetal1", 968.68, 419.49], ["TopMetal1", 968.68, 569.49], ["TopMetal1", 968.68, 719.49], ["TopMetal1", 968.68, 869.49], ["TopMetal1", 968.68, 1019.49], ["TopMetal1", 968.68, 1169.49],
  ["TopMetal1", 1044.28, 119.49], ["TopMetal1", 1044.28, 269.49], ["TopMetal1", 1044.28, 419.49], ["TopMetal1", 1044.28, 569.49], ["TopMetal1", 1044.28, 719.49], ["TopMetal1", 1044.28, 869.49], ["TopMetal1", 1044.28, 1019.49], ["TopMetal1", 1044.28, 1169.49],
  ["TopMetal1", 1119.88, 119.49], ["TopMetal1", 1119.88, 269.49], ["TopMetal1", 1119.88, 419.49], ["TopMetal1", 1119.88, 569.49], ["TopMetal1", 1119.88, 719.49], ["TopMetal1", 1119.88, 869.49], ["TopMetal1", 1119.88, 1019.49], ["TopMetal1", 1119.88, 1169.49],
  ["TopMetal1", 1195.48, 119.49], ["TopMetal1", 1195.48, 269.49], ["TopMetal1", 1195.48, 419.49], ["TopMetal1", 1195.48, 569.49], ["TopMetal1", 1195.48, 719.49], ["TopMetal1", 1195.48, 869.49], ["TopMetal1", 1195.48, 1019.49], ["TopMetal1", 1195.48, 1169.49],
  ["TopMetal1", 1271.08, 119.49], ["TopMetal1", 1271.08, 269.49], ["TopMetal1", 1271.08, 419.49], ["TopMetal1", 1271.08, 569.49], ["TopMetal1", 1271.08, 719.49], ["TopMetal1", 1271.08, 869.49], ["TopMetal1", 1271.08, 1019.49], ["TopMetal1", 1271.08, 1169.49],
  ["TopMetal1", 1346.68, 119.49], ["TopMetal1", 1346.68, 269.49], ["TopMetal1", 1346.68, 419.49], ["TopMetal1", 1346.68, 569.49], ["TopMetal1", 1346.68, 719.49], ["TopMetal1", 1346.68, 869.49], ["TopMetal1", 1346.68, 1019.49], ["TopMetal1", 1346.68, 1169.49],
  ["TopMetal1", 1422.28, 119.49], ["TopMetal1", 1422.28, 269.49], ["TopMetal1", 1422.28, 419.49], ["TopMetal1", 1422.28, 569.49], ["TopMetal1", 1422.28, 719.49], ["TopMetal1", 1422.28, 869.49], ["TopMetal1", 1422.28, 1019.49], ["TopMetal1", 1422.28, 1169.49],
  ["TopMetal1", 1497.88, 119.49], ["TopMetal1", 1497.88, 269.49], ["TopMetal1", 1497.88, 419.49], ["TopMetal1", 1497.88, 569.49], ["TopMetal1", 1497.88, 719.49], ["TopMetal1", 1497.88, 869.49], ["TopMetal1", 1497.88, 1019.49], ["TopMetal1", 1497.88, 1169.49],
  ["TopMetal1", 1573.48, 119.49], ["TopMetal1", 1573.48, 269.49], ["TopMetal1", 1573.48, 419.49], ["TopMetal1", 1573.48, 569.49], ["TopMetal1", 1573.48, 719.49], ["TopMetal1", 1573.48, 869.49], ["TopMetal1", 1573.48, 1019.49], ["TopMetal1", 1573.48, 1169.49],
  ["TopMetal1", 1649.08, 119.49], ["TopMetal1", 1649.08, 269.49], ["TopMetal1", 1649.08, 419.49], ["TopMetal1", 1649.08, 569.49], ["TopMetal1", 1649.08, 719.49], ["TopMetal1", 1649.08, 869.49], ["TopMetal1", 1649.08, 1019.49], ["TopMetal1", 1649.08, 1169.49],
  ["TopMetal1", 1724.68, 119.49], ["TopMetal1", 1724.68, 269.49], ["TopMetal1", 1724.68, 419.49], ["TopMetal1", 1724.68, 569.49], ["TopMetal1", 1724.68, 719.49], ["TopMetal1", 1724.68, 869.49], ["TopMetal1", 1724.68, 1019.49], ["TopMetal1", 1724.68, 1169.49],
  ["TopMetal1", 1800.28, 119.49], ["TopMetal1", 1800.28, 269.49], ["TopMetal1", 1800.28, 419.49], ["TopMetal1", 1800.28, 569.49], ["TopMetal1", 1800.28, 719.49], ["TopMetal1", 1800.28, 869.49], ["TopMetal1", 1800.28, 1019.49], ["TopMetal1", 1800.28, 1169.49],
  ["TopMetal1", 1875.88, 119.49], ["TopMetal1", 1875.88, 269.49], ["TopMetal1", 1875.88, 419.49], ["TopMetal1", 1875.88, 569.49], ["TopMetal1", 1875.88, 719.49], ["TopMetal1", 1875.88, 869.49], ["TopMetal1", 1875.88, 1019.49], ["TopMetal1", 1875.88, 1169.49],
  ["TopMetal1", 1951.48, 119.49], ["TopMetal1", 1951.48, 269.49], ["TopMetal1", 1951.48, 419.49], ["TopMetal1", 1951.48, 569.49], ["TopMetal1", 1951.48, 719.49], ["TopMetal1", 1951.48, 869.49], ["TopMetal1", 1951.48, 1019.49], ["TopMetal1", 1951.48, 1169.49],
  ["TopMetal1", 2027.08, 119.49], ["TopMetal1", 2027.08, 269.49], ["TopMetal1", 2027.08, 419.49], ["TopMetal1", 2027.08, 569.49], ["TopMetal1", 2027.08, 719.49], ["TopMetal1", 2027.08, 869.49], ["TopMetal1", 2027.08, 1019.49], ["TopMetal1", 2027.08, 1169.49],
]
sources.VSS = [
  ["TopMetal1", 23.68, 119.49], ["TopMetal1", 23.68, 269.49], ["TopMetal1", 23.68, 419.49], ["TopMetal1", 23.68, 569.49], ["TopMetal1", 23.68, 719.49], ["TopMetal1", 23.68, 869.49], ["TopMetal1", 23.68, 1019.49], ["TopMetal1", 23.68, 1169.49],
  ["TopMetal1", 99.28, 119.49], ["TopMetal1", 99.28, 269.49], ["TopMetal1", 99.28, 419.49], ["TopMetal1", 99.28, 569.49], ["TopMetal1", 99.28, 719.49], ["TopMetal1", 99.28, 869.49], ["TopMetal1", 99.28, 1019.49], ["TopMetal1", 99.28, 1169.49],
  ["TopMetal1", 174.88, 119.49], ["TopMetal1", 174.88, 269.49], ["TopMetal1", 174.88, 419.49], ["TopMetal1", 174.88, 569.49], ["TopMetal1", 174.88, 719.49], ["TopMetal1", 174.88, 869.49], ["TopMetal1", 174.88, 1019.49], ["TopMetal1", 174.88, 1169.49],
  ["TopMetal1", 250.48, 119.49], ["TopMetal1", 250.48, 269.49], ["TopMetal1", 250.48, 419.49], ["TopMetal1", 250.48, 569.49], ["TopMetal1", 250.48, 719.49], ["TopMetal1", 250.48, 869.49], ["TopMetal1", 250.48, 1019.49], ["TopMetal1", 250.48, 1169.49],
  ["TopMetal1", 326.08, 119.49], ["TopMetal1", 326.08, 269.49], ["TopMetal1", 326.08, 419.49], ["TopMetal1", 326.08, 569.49], ["TopMetal1", 326.08, 719.49], ["TopMetal1", 326.08, 869.49], ["TopMetal1", 326.08, 1019.49], ["TopMetal1", 326.08, 1169.49],
  ["TopMetal1", 401.68, 119.49], ["TopMetal1", 401.68, 269.49], ["TopMetal1", 401.68, 419.49], ["TopMetal1", 401.68, 569.49], ["TopMetal1", 401.68, 719.49], ["TopMetal1", 401.68, 869.49], ["TopMetal1", 401.68, 1019.49], ["TopMetal1", 401.68, 1169.49],
  ["TopMetal1", 477.28, 119.49], ["TopMetal1", 477.28, 269.49], ["TopMetal1", 477.28, 419.49], ["TopMetal1", 477.28, 569.49], ["TopMetal1", 477.28, 719.49], ["TopMetal1", 477.28, 869.49], ["TopMetal1", 477.28, 1019.49], ["TopMetal1", 477.28, 1169.49],
  ["TopMetal1", 552.88, 119.49], ["TopMetal1", 552.88, 269.49], ["TopMetal1", 552.88, 419.49], ["TopMetal1", 552.88, 569.49], ["TopMetal1", 552.88, 719.49], ["TopMetal1", 552.88, 869.49], ["TopMetal1", 552.88, 1019.49], ["TopMetal1", 552.88, 1169.49],
  ["TopMetal1", 628.48, 119.49], ["TopMetal1", 628.48, 269.49], ["TopMetal1", 628.48, 419.49], ["TopMetal1", 628.48, 569.49], ["TopMetal1", 628.48, 719.49], ["TopMetal1", 628.48, 869.49], ["TopMetal1", 628.48, 1019.49], ["TopMetal1", 628.48, 1169.49],
  ["TopMetal1", 704.08, 119.49], ["TopMetal1", 704.08, 269.49], ["TopMetal1", 704.08, 419.49], ["TopMetal1", 704.08, 569.49], ["TopMetal1", 704.08, 719.49], ["TopMetal1", 704.08, 869.49], ["TopMetal1", 704.08, 1019.49], ["TopMetal1", 704.08, 1169.49],
  ["TopMetal1", 779.68, 119.49], ["TopMetal1", 779.68, 269.49], ["TopMetal1", 779.68, 419.49], ["TopMetal1", 779.68, 569.49], ["TopMetal1", 779.68, 719.49], ["TopMetal1", 779.68, 869.49], ["TopMetal1", 779.68, 1019.49], ["TopMetal1", 779.68, 1169.49],
  ["TopMetal1", 855.28, 119.49], ["TopMetal1", 855.28, 269.49], ["TopMetal1", 855.28, 419.49], ["TopMetal1", 855.28, 569.49], ["TopMetal1", 855.28, 719.49], ["TopMetal1", 855.28, 869.49], ["TopMetal1", 855.28, 1019.49], ["TopMetal1", 855.28, 1169.49],
  ["TopMetal1", 930.88, 119.49], ["TopMetal1", 930.88, 269.49], ["TopMetal1", 930.88, 419.49], ["TopMetal1", 930.88, 569.49], ["TopMetal1", 930.88, 719.49], ["TopMetal1", 930.88, 869.49], ["TopMetal1", 930.88, 1019.49], ["TopMetal1", 930.88, 1169.49],
  ["TopMetal1", 1006.48, 119.49], ["TopMetal1", 1006.48, 269.49], ["TopMetal1", 1006.48, 419.49], ["TopMetal1", 1006.48, 569.49], ["TopMetal1", 1006.48, 719.49], ["TopMetal1", 1006.48, 869.49], ["TopMetal1", 1006.48, 1019.49], ["TopMetal1", 1006.48, 1169.49],
  ["TopMetal1", 1082.08, 119.49], ["TopMetal1", 1082.08, 269.49], ["TopMetal1", 1082.08, 419.49], ["TopMetal1", 1082.08, 569.49], ["TopMetal1", 1082.08, 719.49], ["TopMetal1", 1082.08, 869.49], ["TopMetal1", 1082.08, 1019.49], ["TopMetal1", 1082.08, 1169.49],
  ["TopMetal1", 1157.68, 119.49], ["TopMetal1", 1157.68, 269.49], ["TopMetal1", 1157.68, 419.49], ["TopMetal1", 1157.68, 569.49], ["TopMetal1", 1157.68, 719.49], ["TopMetal1", 1157.68, 869.49], ["TopMetal1", 1157.68, 1019.49], ["TopMetal1", 1157.68, 1169.49],
  ["TopMetal1", 1233.28, 119.49], ["TopMetal1", 1233.28, 269.49], ["TopMetal1", 1233.28, 419.49], ["TopMetal1", 1233.28, 569.49], ["TopMetal1", 1233.28, 719.49], ["TopMetal1", 1233.28, 869.49], ["TopMetal1", 1233.28, 1019.49], ["TopMetal1", 1233.28, 1169.49],
  ["TopMetal1", 1308.88, 119.49], ["TopMetal1", 1308.88, 269.49], ["TopMetal1", 1308.88, 419.49], ["TopMetal1", 1308.88, 569.49], ["TopMetal1", 1308.88, 719.49], ["TopMetal1", 1308.88, 869.49], ["TopMetal1", 1308.88, 1019.49], ["TopMetal1", 1308.88, 1169.49],
  ["TopMetal1", 1384.48, 119.49], ["TopMetal1", 1384.48, 269.49], ["TopMetal1", 1384.48, 419.49], ["TopMetal1", 1384.48, 569.49], ["TopMetal1", 1384.48, 719.49], ["TopMetal1", 1384.48, 869.49], ["TopMetal1", 1384.48, 1019.49], ["TopMetal1", 1384.48, 1169.49],
  ["TopMetal1", 1460.08, 119.49], ["TopMetal1", 1460.08, 269.49], ["TopMetal1", 1460.08, 419.49], ["TopMetal1", 1460.08, 569.49], ["TopMetal1", 1460.08, 719.49], ["TopMetal1", 1460.08, 869.49], ["TopMetal1", 1460.08, 1019.49], ["TopMetal1", 1460.08, 1169.49],
  ["TopMetal1", 1535.68, 119.49], ["TopMetal1", 1535.68, 269.49], ["TopMetal1", 1535.68, 419.49], ["TopMetal1", 1535.68, 569.49], ["TopMetal1", 1535.68, 719.49], ["TopMetal1", 1535.68, 869.49], ["TopMetal1", 1535.68, 1019.49], ["TopMetal1", 1535.68, 1169.49],
  ["TopMetal1", 1611.28, 119.49], ["TopMetal1", 1611.28, 269.49], ["TopMetal1", 1611.28, 419.49], ["TopMetal1", 1611.28, 569.49], ["TopMetal1", 1611.28, 719.49], ["TopMetal1", 1611.28, 869.49], ["TopMetal1", 1611.28, 1019.49], ["TopMetal1", 1611.28, 1169.49],
  ["TopMetal1", 1686.88, 119.49], ["TopMetal1", 1686.88, 269.49], ["TopMetal1", 1686.88, 419.49], ["TopMetal1", 1686.88, 569.49], ["TopMetal1", 1686.88, 719.49], ["TopMetal1", 1686.88, 869.49], ["TopMetal1", 1686.88, 1019.49], ["TopMetal1", 1686.88, 1169.49],
  ["TopMetal1", 1762.48, 119.49], ["TopMetal1", 1762.48, 269.49], ["TopMetal1", 1762.48, 419.49], ["TopMetal1", 1762.48, 569.49], ["TopMetal1", 1762.48, 719.49], ["TopMetal1", 1762.48, 869.49], ["TopMetal1", 1762.48, 1019.49], ["TopMetal1", 1762.48, 1169.49],
  ["TopMetal1", 1838.08, 119.49], ["TopMetal1", 1838.08, 269.49], ["TopMetal1", 1838.08, 419.49], ["TopMetal1", 1838.08, 569.49], ["TopMetal1", 1838.08, 719.49], ["TopMetal1", 1838.08, 869.49], ["TopMetal1", 1838.08, 1019.49], ["TopMetal1", 1838.08, 1169.49],
  ["TopMetal1", 1913.68, 119.49], ["TopMetal1", 1913.68, 269.49], ["TopMetal1", 1913.68, 419.49], ["TopMetal1", 1913.68, 569.49], ["TopMetal1", 1913.68, 719.49], ["TopMetal1", 1913.68, 869.49], ["TopMetal1", 1913.68, 1019.49], ["TopMetal1", 1913.68, 1169.49],
  ["TopMetal1", 1989.28, 119.49], ["TopMetal1", 1989.28, 269.49], ["TopMetal1", 1989.28, 419.49], ["TopMetal1", 1989.28, 569.49], ["TopMetal1", 1989.28, 719.49], ["TopMetal1", 1989.28, 869.49], ["TopMetal1", 1989.28, 1019.49], ["TopMetal1", 1989.28, 1169.49],
]

# Standard-cell Liberty: the kit's revision 0.1.4 (November 2025), read in place of the platform's 0.1.3 at every corner
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Output slot phase across core resets
[[extra_bench]]
top = "vauxite_output_phase_tb"
files = ["tb/axi_lite_master.sv", "tests/output_phase_tb.sv"]
plusargs = ["+seed=1"]
