# The parts of the sign-off that both grades share: the layout's macros,
# supply, scan, port budgets of the shift mode, structure and crossings.
# signoff/rdt.toml (85 MHz) and signoff/rdt_100.toml (100 MHz) read the same
# layout files and include this file.

# MACROS
# The behavioural model is the kit's without its per-access printout, which
# made each bench log some 13 MB.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/rdt/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The SRAM view limits its address and mask pins to 0.04 ns, which no cell of the kit meets. The SDC holds them to the block's 0.75 ns."

# SUPPLY
# The chip feeds the met5 straps at the west and east die edges. These points
# follow the outline, and are written by make power-sources.
[power]
mode = "func"
sources.VDD = [
    ["met5", 1.00, 34.03], ["met5", 3021.20, 34.03], ["met5", 1.00, 61.63], ["met5", 3021.20, 61.63],
    ["met5", 1.00, 89.23], ["met5", 3021.20, 89.23], ["met5", 1.00, 116.83], ["met5", 3021.20, 116.83],
    ["met5", 1.00, 144.43], ["met5", 3021.20, 144.43], ["met5", 1.00, 172.03], ["met5", 3021.20, 172.03],
    ["met5", 1.00, 199.63], ["met5", 3021.20, 199.63], ["met5", 1.00, 227.23], ["met5", 3021.20, 227.23],
    ["met5", 1.00, 254.83], ["met5", 3021.20, 254.83], ["met5", 1.00, 282.43], ["met5", 3021.20, 282.43],
    ["met5", 1.00, 310.03], ["met5", 3021.20, 310.03], ["met5", 1.00, 337.63], ["met5", 3021.20, 337.63],
    ["met5", 1.00, 365.23], ["met5", 3021.20, 365.23], ["met5", 1.00, 392.83], ["met5", 3021.20, 392.83],
    ["met5", 1.00, 420.43], ["met5", 3021.20, 420.43], ["met5", 1.00, 448.03], ["met5", 3021.20, 448.03],
    ["met5", 1.00, 475.63], ["met5", 3021.20, 475.63], ["met5", 1.00, 503.23], ["met5", 3021.20, 503.23],
    ["met5", 1.00, 530.83], ["met5", 3021.20, 530.83], ["met5", 1.00, 558.43], ["met5", 3021.20, 558.43],
    ["met5", 1.00, 586.03], ["met5", 3021.20, 586.03], ["met5", 1.00, 613.63], ["met5", 3021.20, 613.63],
    ["met5", 1.00, 641.23], ["met5", 3021.20, 641.23], ["met5", 1.00, 668.83], ["met5", 3021.20, 668.83],
    ["met5", 1.00, 696.43], ["met5", 3021.20, 696.43], ["met5", 1.00, 724.03], ["met5", 3021.20, 724.03],
    ["met5", 1.00, 751.63], ["met5", 3021.20, 751.63], ["met5", 1.00, 779.23], ["met5", 3021.20, 779.23],
    ["met5", 1.00, 806.83], ["met5", 3021.20, 806.83], ["met5", 1.00, 834.43], ["met5", 3021.20, 834.43],
    ["met5", 1.00, 862.03], ["met5", 3021.20, 862.03], ["met5", 1.00, 889.63], ["met5", 3021.20, 889.63],
    ["met5", 1.00, 917.23], ["met5", 3021.20, 917.23], ["met5", 1.00, 944.83], ["met5", 3021.20, 944.83],
    ["met5", 1.00, 972.43], ["met5", 3021.20, 972.43], ["met5", 1.00, 1000.03], ["met5", 3021.20, 1000.03],
    ["met5", 1.00, 1027.63], ["met5", 3021.20, 1027.63], ["met5", 1.00, 1055.23], ["met5", 3021.20, 1055.23],
    ["met5", 1.00, 1082.83], ["met5", 3021.20, 1082.83], ["met5", 1.00, 1110.43], ["met5", 3021.20, 1110.43],
    ["met5", 1.00, 1138.03], ["met5", 3021.20, 1138.03], ["met5", 1.00, 1165.63], ["met5", 3021.20, 1165.63],
    ["met5", 1.00, 1193.23], ["met5", 3021.20, 1193.23], ["met5", 1.00, 1220.83], ["met5", 3021.20, 1220.83],
    ["met5", 1.00, 1248.43], ["met5", 3021.20, 1248.43], ["met5", 1.00, 1276.03], ["met5", 3021.20, 1276.03],
    ["met5", 1.00, 1303.63], ["met5", 3021.20, 1303.63], ["met5", 1.00, 1331.23], ["met5", 3021.20, 1331.23],
    ["met5", 1.00, 1358.83], ["met5", 3021.20, 1358.83], ["met5", 1.00, 1386.43], ["met5", 3021.20, 1386.43],
    ["met5", 1.00, 1414.03], ["met5", 3021.20, 1414.03], ["met5", 1.00, 1441.63], ["met5", 3021.20, 1441.63],
    ["met5", 1.00, 1469.23], ["met5", 3021.20, 1469.23], ["met5", 1.00, 1496.83], ["met5", 3021.20, 1496.83],
    ["met5", 1.00, 1524.43], ["met5", 3021.20, 1524.43], ["met5", 1.00, 1552.03], ["met5", 3021.20, 1552.03],
    ["met5", 1.00, 1579.63], ["met5", 3021.20, 1579.63], ["met5", 1.00, 1607.23], ["met5", 3021.20, 1607.23],
    ["met5", 1.00, 1634.83], ["met5", 3021.20, 1634.83], ["met5", 1.00, 1662.43], ["met5", 3021.20, 1662.43],
    ["met5", 1.00, 1690.03], ["met5", 3021.20, 1690.03], ["met5", 1.00, 1717.63], ["met5", 3021.20, 1717.63],
    ["met5", 1.00, 1745.23], ["met5", 3021.20, 1745.23], ["met5", 1.00, 1772.83], ["met5", 3021.20, 1772.83],
    ["met5", 1.00, 1800.43], ["met5", 3021.20, 1800.43], ["met5", 1.00, 1828.03], ["met5", 3021.20, 1828.03],
    ["met5", 1.00, 1855.63], ["met5", 3021.20, 1855.63], ["met5", 1.00, 1883.23], ["met5", 3021.20, 1883.23],
    ["met5", 1.00, 1910.83], ["met5", 3021.20, 1910.83], ["met5", 1.00, 1938.43], ["met5", 3021.20, 1938.43],
    ["met5", 1.00, 1966.03], ["met5", 3021.20, 1966.03], ["met5", 1.00, 1993.63], ["met5", 3021.20, 1993.63],
]
sources.VSS = [
    ["met5", 1.00, 30.63], ["met5", 3021.20, 30.63], ["met5", 1.00, 58.23], ["met5", 3021.20, 58.23],
    ["met5", 1.00, 85.83], ["met5", 3021.20, 85.83], ["met5", 1.00, 113.43], ["met5", 3021.20, 113.43],
    ["met5", 1.00, 141.03], ["met5", 3021.20, 141.03], ["met5", 1.00, 168.63], ["met5", 3021.20, 168.63],
    ["met5", 1.00, 196.23], ["met5", 3021.20, 196.23], ["met5", 1.00, 223.83], ["met5", 3021.20, 223.83],
    ["met5", 1.00, 251.43], ["met5", 3021.20, 251.43], ["met5", 1.00, 279.03], ["met5", 3021.20, 279.03],
    ["met5", 1.00, 306.63], ["met5", 3021.20, 306.63], ["met5", 1.00, 334.23], ["met5", 3021.20, 334.23],
    ["met5", 1.00, 361.83], ["met5", 3021.20, 361.83], ["met5", 1.00, 389.43], ["met5", 3021.20, 389.43],
    ["met5", 1.00, 417.03], ["met5", 3021.20, 417.03], ["met5", 1.00, 444.63], ["met5", 3021.20, 444.63],
    ["met5", 1.00, 472.23], ["met5", 3021.20, 472.23], ["met5", 1.00, 499.83], ["met5", 3021.20, 499.83],
    ["met5", 1.00, 527.43], ["met5", 3021.20, 527.43], ["met5", 1.00, 555.03], ["met5", 3021.20, 555.03],
    ["met5", 1.00, 582.63], ["met5", 3021.20, 582.63], ["met5", 1.00, 610.23], ["met5", 3021.20, 610.23],
    ["met5", 1.00, 637.83], ["met5", 3021.20, 637.83], ["met5", 1.00, 665.43], ["met5", 3021.20, 665.43],
    ["met5", 1.00, 693.03], ["met5", 3021.20, 693.03], ["met5", 1.00, 720.63], ["met5", 3021.20, 720.63],
    ["met5", 1.00, 748.23], ["met5", 3021.20, 748.23], ["met5", 1.00, 775.83], ["met5", 3021.20, 775.83],
    ["met5", 1.00, 803.43], ["met5", 3021.20, 803.43], ["met5", 1.00, 831.03], ["met5", 3021.20, 831.03],
    ["met5", 1.00, 858.63], ["met5", 3021.20, 858.63], ["met5", 1.00, 886.23], ["met5", 3021.20, 886.23],
    ["met5", 1.00, 913.83], ["met5", 3021.20, 913.83], ["met5", 1.00, 941.43], ["met5", 3021.20, 941.43],
    ["met5", 1.00, 969.03], ["met5", 3021.20, 969.03], ["met5", 1.00, 996.63], ["met5", 3021.20, 996.63],
    ["met5", 1.00, 1024.23], ["met5", 3021.20, 1024.23], ["met5", 1.00, 1051.83], ["met5", 3021.20, 1051.83],
    ["met5", 1.00, 1079.43], ["met5", 3021.20, 1079.43], ["met5", 1.00, 1107.03], ["met5", 3021.20, 1107.03],
    ["met5", 1.00, 1134.63], ["met5", 3021.20, 1134.63], ["met5", 1.00, 1162.23], ["met5", 3021.20, 1162.23],
    ["met5", 1.00, 1189.83], ["met5", 3021.20, 1189.83], ["met5", 1.00, 1217.43], ["met5", 3021.20, 1217.43],
    ["met5", 1.00, 1245.03], ["met5", 3021.20, 1245.03], ["met5", 1.00, 1272.63], ["met5", 3021.20, 1272.63],
    ["met5", 1.00, 1300.23], ["met5", 3021.20, 1300.23], ["met5", 1.00, 1327.83], ["met5", 3021.20, 1327.83],
    ["met5", 1.00, 1355.43], ["met5", 3021.20, 1355.43], ["met5", 1.00, 1383.03], ["met5", 3021.20, 1383.03],
    ["met5", 1.00, 1410.63], ["met5", 3021.20, 1410.63], ["met5", 1.00, 1438.23], ["met5", 3021.20, 1438.23],
    ["met5", 1.00, 1465.83], ["met5", 3021.20, 1465.83], ["met5", 1.00, 1493.43], ["met5", 3021.20, 1493.43],
    ["met5", 1.00, 1521.03], ["met5", 3021.20, 1521.03], ["met5", 1.00, 1548.63], ["met5", 3021.20, 1548.63],
    ["met5", 1.00, 1576.23], ["met5", 3021.20, 1576.23], ["met5", 1.00, 1603.83], ["met5", 3021.20, 1603.83],
    ["met5", 1.00, 1631.43], ["met5", 3021.20, 1631.43], ["met5", 1.00, 1659.03], ["met5", 3021.20, 1659.03],
    ["met5", 1.00, 1686.63], ["met5", 3021.20, 1686.63], ["met5", 1.00, 1714.23], ["met5", 3021.20, 1714.23],
    ["met5", 1.00, 1741.83], ["met5", 3021.20, 1741.83], ["met5", 1.00, 1769.43], ["met5", 3021.20, 1769.43],
    ["met5", 1.00, 1797.03], ["met5", 3021.20, 1797.03], ["met5", 1.00, 1824.63], ["met5", 3021.20, 1824.63],
    ["met5", 1.00, 1852.23], ["met5", 3021.20, 1852.23], ["met5", 1.00, 1879.83], ["met5", 3021.20, 1879.83],
    ["met5", 1.00, 1907.43], ["met5", 3021.20, 1907.43], ["met5", 1.00, 1935.03], ["met5", 3021.20, 1935.03],
    ["met5", 1.00, 1962.63], ["met5", 3021.20, 1962.63], ["met5", 1.00, 1990.23], ["met5", 3021.20, 1990.23],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain ones after the floorplan, and the chains are stitched after the first global placement."

# SHIFT MODE PORTS
# The specification budgets the functional ports in the functional mode only.
# In shift they keep the same delays, so that every port stays constrained.
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 5.9]
load_ff = 20.0

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "An AHB-Lite slave tells a transfer from IDLE and BUSY by HTRANS[1] alone; NONSEQ and SEQ are served alike."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_host_if.control_enable", "u_host_if.clamp_gray", "u_host_if.overrun_gray", "u_delay_model.model_valid", "u_delay_model.load_pending", "u_host_if.u_enable_sync.stage[1]", "u_host_if.u_load_handshake.request_toggle", "u_host_if.u_load_handshake.acknowledge_toggle", "u_host_if.u_access_handshake.request_toggle", "u_host_if.u_access_handshake.acknowledge_toggle"]
reason = "Enable and status levels, Gray-coded counts that change by one bit at a time, and handshake toggles, each into its own synchronizer."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.first", "u_core_reset.second"]
reason = "Core reset, asserted asynchronously and released through its own two-flop synchronizer."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_fabric_reset.first", "u_fabric_reset.second"]
reason = "Fabric reset, asserted asynchronously and released through its own two-flop synchronizer."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.second", "u_fabric_reset.second"]
reason = "Each domain's synchronized reset reaches the other domain only through a two-stage synchronizer there, used as a synchronous clear of the crossing's local end."

[[crossing]]
scheme = "qualified"
from = ["u_host_if.staging[*].value"]
to = ["u_delay_model.pending_x", "u_delay_model.pending_d1", "u_delay_model.pending_d2", "u_delay_model.pending_k", "u_delay_model.pending_freq", "u_delay_model.pending_phase"]
reason = "Staged load, held while the load handshake is busy and captured by the core only when the synchronized request toggle shows a new load."

[[crossing]]
scheme = "qualified"
from = ["u_host_if.address_held", "u_host_if.write_held", "u_host_if.access_write_data"]
reason = "Coefficient access, held while the access handshake is busy and used by the core only when the synchronized request toggle shows a new access."

[[crossing]]
scheme = "qualified"
from = ["u_host_if.u_load_handshake.response_held", "u_host_if.u_access_handshake.response_held"]
reason = "Load result and coefficient read data, held by the core until the fabric side has seen the synchronized acknowledge toggle."
