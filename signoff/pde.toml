# Sign-off configuration of the flat block pde (revision A0)
include = "signoff/pde.limits.toml"
design = "design.json"
patience = 6

# Synthesized netlist and final layout
# signoff writes the final netlist and the parasitics from the database itself.
[files]
synth = "build/pde/1_synth.v"
odb = "build/pde/6_final.odb"
gds = "build/pde/6_final.gds"

# Functional mode and scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros
# The bench models stand in for the kit's verbose ones. The layout is made with the run-time LEF copies, which give
# every input pin an antenna gate area, so that the antenna check sees the nets into the macros as the flow did.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# SRAM input slew
[[timing.macro_pin]]
name = [
  "u_tf/u_curve_*/u_macro/addr0*", "u_tf/u_curve_*/u_macro/addr1*", "u_tf/u_curve_*/u_macro/wmask0*",
  "u_csf/u_*/u_macro/addr0*", "u_csf/u_*/u_macro/addr1*", "u_csf/u_*/u_macro/wmask0*",
]
reason = "the SRAM Liberty limits addr0, addr1 and wmask0 to 0.04 ns, which no sky130hd driver meets at the slow corner; these pins are held to the 1.5 ns of the constraints instead"

# Tile stream kind field
[[allow]]
what = "constant_output"
names = ["m_tile_tdata[30]", "m_tile_tdata[31]"]
reason = "the kind field of a tile record's first word is bits 31 to 28 and carries kinds 0 to 3 only, so its top two bits are always 0"

# Scan chains
# Only scan_en is held: test_mode is in the RTL, so the reset bypass is compared as well.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flip-flop by a scan flip-flop that takes its scan input while scan_en is high, and stitches the chains by location after global placement; the RTL ties scan_out low"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-stage reset_sync of its own domain"

# Reset levels into the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst.stage2", "u_ctrl_rst.stage2"]
reason = "each synchronized reset reaches the other domain only as a level through sync_2ff (core_alive, ctrl_alive), which cancels a pending transfer there"

# Handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_request", "u_regs.access_request", "u_regs.commit_ack", "u_regs.access_ack"]
reason = "toggled request and acknowledge of the commit and core-access handshakes, each through sync_2ff"

# Interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_level"]
reason = "level of the enabled STATUS flags, through sync_2ff to irq"

# Held frame parameters
[[crossing]]
scheme = "qualified"
from = ["u_regs.held_*"]
reason = "held set of a commit; the video input loads it only while the commit request from u_commit_request_sync is pending, and the set changes only after the acknowledge"

# Held register access
# Synthesis names the held write enable and curve address after the nets that they drive (cv_we, cv_chan, cv_addr,
# cv_wdata).
[[crossing]]
scheme = "qualified"
from = ["u_regs.access_addr", "u_regs.cv_we", "u_regs.cv_chan", "u_regs.cv_addr", "u_regs.cv_wdata"]
reason = "held address and data of a core-register or curve access; the core applies them only while the access request from u_access_request_sync is pending, and they change only after the acknowledge"

# Holding register
[[crossing]]
scheme = "qualified"
from = ["u_regs.holding", "u_regs.holding_refused"]
reason = "read data and refusal of a core access; the control side copies them only when the acknowledge from u_access_ack_sync arrives, and the core loads them only before it toggles that acknowledge"

# Power of the workload run
# Power is averaged over the sustained stream only, because bring-up and curve loading take the first 40% of the run
# with the engine idle.
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# Feed points of the static drop
# The chip grid joins the block's met5 straps (its supply pins) at both ends, on the west and east edges, because met5
# over the block carries only the block's own straps. The points lie 1 um inside the ends of every strap and ring
# segment of the grid that flow/pdn.tcl builds on the 3254.04 by 2178.72 um die.
[power.sources]
VDD = [
  ["met5", 7.56, 7.92], ["met5", 3246.48, 7.92],
  ["met5", 7.56, 33.32], ["met5", 3246.48, 33.32],
  ["met5", 7.56, 60.465], ["met5", 3246.48, 60.465],
  ["met5", 7.56, 87.61], ["met5", 3246.48, 87.61],
  ["met5", 7.56, 114.755], ["met5", 3246.48, 114.755],
  ["met5", 7.56, 141.9], ["met5", 3246.48, 141.9],
  ["met5", 7.56, 169.045], ["met5", 3246.48, 169.045],
  ["met5", 7.56, 196.19], ["met5", 3246.48, 196.19],
  ["met5", 7.56, 223.335], ["met5", 3246.48, 223.335],
  ["met5", 7.56, 250.48], ["met5", 3246.48, 250.48],
  ["met5", 7.56, 277.625], ["met5", 3246.48, 277.625],
  ["met5", 7.56, 304.77], ["met5", 3246.48, 304.77],
  ["met5", 7.56, 331.915], ["met5", 3246.48, 331.915],
  ["met5", 7.56, 359.06], ["met5", 3246.48, 359.06],
  ["met5", 7.56, 386.205], ["met5", 3246.48, 386.205],
  ["met5", 7.56, 413.35], ["met5", 3246.48, 413.35],
  ["met5", 7.56, 440.495], ["met5", 3246.48, 440.495],
  ["met5", 7.56, 467.64], ["met5", 3246.48, 467.64],
  ["met5", 7.56, 494.785], ["met5", 3246.48, 494.785],
  ["met5", 7.56, 521.93], ["met5", 3246.48, 521.93],
  ["met5", 7.56, 549.075], ["met5", 3246.48, 549.075],
  ["met5", 7.56, 576.22], ["met5", 3246.48, 576.22],
  ["met5", 7.56, 603.365], ["met5", 3246.48, 603.365],
  ["met5", 7.56, 630.51], ["met5", 3246.48, 630.51],
  ["met5", 7.56, 657.655], ["met5", 3246.48, 657.655],
  ["met5", 7.56, 684.8], ["met5", 3246.48, 684.8],
  ["met5", 7.56, 711.945], ["met5", 3246.48, 711.945],
  ["met5", 7.56, 739.09], ["met5", 3246.48, 739.09],
  ["met5", 7.56, 766.235], ["met5", 3246.48, 766.235],
  ["met5", 7.56, 793.38], ["met5", 3246.48, 793.38],
  ["met5", 7.56, 820.525], ["met5", 3246.48, 820.525],
  ["met5", 7.56, 847.67], ["met5", 3246.48, 847.67],
  ["met5", 7.56, 874.815], ["met5", 3246.48, 874.815],
  ["met5", 7.56, 901.96], ["met5", 3246.48, 901.96],
  ["met5", 7.56, 929.105], ["met5", 3246.48, 929.105],
  ["met5", 7.56, 956.25], ["met5", 3246.48, 956.25],
  ["met5", 7.56, 983.395], ["met5", 3246.48, 983.395],
  ["met5", 7.56, 1010.54], ["met5", 3246.48, 1010.54],
  ["met5", 7.56, 1037.685], ["met5", 3246.48, 1037.685],
  ["met5", 7.56, 1064.83], ["met5", 3246.48, 1064.83],
  ["met5", 7.56, 1091.975], ["met5", 3246.48, 1091.975],
  ["met5", 7.56, 1119.12], ["met5", 3246.48, 1119.12],
  ["met5", 7.56, 1146.265], ["met5", 3246.48, 1146.265],
  ["met5", 7.56, 1173.41], ["met5", 3246.48, 1173.41],
  ["met5", 7.56, 1200.555], ["met5", 3246.48, 1200.555],
  ["met5", 7.56, 1227.7], ["met5", 3246.48, 1227.7],
  ["met5", 7.56, 1254.845], ["met5", 3246.48, 1254.845],
  ["met5", 7.56, 1281.99], ["met5", 3246.48, 1281.99],
  ["met5", 7.56, 1309.135], ["met5", 3246.48, 1309.135],
  ["met5", 7.56, 1336.28], ["met5", 3246.48, 1336.28],
  ["met5", 7.56, 1363.425], ["met5", 3246.48, 1363.425],
  ["met5", 7.56, 1390.57], ["met5", 3246.48, 1390.57],
  ["met5", 7.56, 1417.715], ["met5", 3246.48, 1417.715],
  ["met5", 7.56, 1444.86], ["met5", 3246.48, 1444.86],
  ["met5", 7.56, 1472.005], ["met5", 3246.48, 1472.005],
  ["met5", 7.56, 1499.15], ["met5", 3246.48, 1499.15],
  ["met5", 7.56, 1526.295], ["met5", 3246.48, 1526.295],
  ["met5", 7.56, 1553.44], ["met5", 3246.48, 1553.44],
  ["met5", 7.56, 1580.585], ["met5", 3246.48, 1580.585],
  ["met5", 7.56, 1607.73], ["met5", 3246.48, 1607.73],
  ["met5", 7.56, 1634.875], ["met5", 3246.48, 1634.875],
  ["met5", 7.56, 1662.02], ["met5", 3246.48, 1662.02],
  ["met5", 7.56, 1689.165], ["met5", 3246.48, 1689.165],
  ["met5", 7.56, 1716.31], ["met5", 3246.48, 1716.31],
  ["met5", 7.56, 1743.455], ["met5", 3246.48, 1743.455],
  ["met5", 7.56, 1770.6], ["met5", 3246.48, 1770.6],
  ["met5", 7.56, 1797.745], ["met5", 3246.48, 1797.745],
  ["met5", 7.56, 1824.89], ["met5", 3246.48, 1824.89],
  ["met5", 7.56, 1852.035], ["met5", 3246.48, 1852.035],
  ["met5", 7.56, 1879.18], ["met5", 3246.48, 1879.18],
  ["met5", 7.56, 1906.325], ["met5", 3246.48, 1906.325],
  ["met5", 7.56, 1933.47], ["met5", 3246.48, 1933.47],
  ["met5", 7.56, 1960.615], ["met5", 3246.48, 1960.615],
  ["met5", 7.56, 1987.76], ["met5", 3246.48, 1987.76],
  ["met5", 7.56, 2014.905], ["met5", 3246.48, 2014.905],
  ["met5", 7.56, 2042.05], ["met5", 3246.48, 2042.05],
  ["met5", 7.56, 2069.195], ["met5", 3246.48, 2069.195],
  ["met5", 7.56, 2096.34], ["met5", 3246.48, 2096.34],
  ["met5", 7.56, 2123.485], ["met5", 3246.48, 2123.485],
  ["met5", 7.56, 2150.63], ["met5", 3246.48, 2150.63],
  ["met5", 7.56, 2170.8], ["met5", 3246.48, 2170.8],
]
VSS = [
  ["met5", 12.36, 12.72], ["met5", 3241.68, 12.72],
  ["met5", 7.56, 29.92], ["met5", 3246.48, 29.92],
  ["met5", 7.56, 57.065], ["met5", 3246.48, 57.065],
  ["met5", 7.56, 84.21], ["met5", 3246.48, 84.21],
  ["met5", 7.56, 111.355], ["met5", 3246.48, 111.355],
  ["met5", 7.56, 138.5], ["met5", 3246.48, 138.5],
  ["met5", 7.56, 165.645], ["met5", 3246.48, 165.645],
  ["met5", 7.56, 192.79], ["met5", 3246.48, 192.79],
  ["met5", 7.56, 219.935], ["met5", 3246.48, 219.935],
  ["met5", 7.56, 247.08], ["met5", 3246.48, 247.08],
  ["met5", 7.56, 274.225], ["met5", 3246.48, 274.225],
  ["met5", 7.56, 301.37], ["met5", 3246.48, 301.37],
  ["met5", 7.56, 328.515], ["met5", 3246.48, 328.515],
  ["met5", 7.56, 355.66], ["met5", 3246.48, 355.66],
  ["met5", 7.56, 382.805], ["met5", 3246.48, 382.805],
  ["met5", 7.56, 409.95], ["met5", 3246.48, 409.95],
  ["met5", 7.56, 437.095], ["met5", 3246.48, 437.095],
  ["met5", 7.56, 464.24], ["met5", 3246.48, 464.24],
  ["met5", 7.56, 491.385], ["met5", 3246.48, 491.385],
  ["met5", 7.56, 518.53], ["met5", 3246.48, 518.53],
  ["met5", 7.56, 545.675], ["met5", 3246.48, 545.675],
  ["met5", 7.56, 572.82], ["met5", 3246.48, 572.82],
  ["met5", 7.56, 599.965], ["met5", 3246.48, 599.965],
  ["met5", 7.56, 627.11], ["met5", 3246.48, 627.11],
  ["met5", 7.56, 654.255], ["met5", 3246.48, 654.255],
  ["met5", 7.56, 681.4], ["met5", 3246.48, 681.4],
  ["met5", 7.56, 708.545], ["met5", 3246.48, 708.545],
  ["met5", 7.56, 735.69], ["met5", 3246.48, 735.69],
  ["met5", 7.56, 762.835], ["met5", 3246.48, 762.835],
  ["met5", 7.56, 789.98], ["met5", 3246.48, 789.98],
  ["met5", 7.56, 817.125], ["met5", 3246.48, 817.125],
  ["met5", 7.56, 844.27], ["met5", 3246.48, 844.27],
  ["met5", 7.56, 871.415], ["met5", 3246.48, 871.415],
  ["met5", 7.56, 898.56], ["met5", 3246.48, 898.56],
  ["met5", 7.56, 925.705], ["met5", 3246.48, 925.705],
  ["met5", 7.56, 952.85], ["met5", 3246.48, 952.85],
  ["met5", 7.56, 979.995], ["met5", 3246.48, 979.995],
  ["met5", 7.56, 1007.14], ["met5", 3246.48, 1007.14],
  ["met5", 7.56, 1034.285], ["met5", 3246.48, 1034.285],
  ["met5", 7.56, 1061.43], ["met5", 3246.48, 1061.43],
  ["met5", 7.56, 1088.575], ["met5", 3246.48, 1088.575],
  ["met5", 7.56, 1115.72], ["met5", 3246.48, 1115.72],
  ["met5", 7.56, 1142.865], ["met5", 3246.48, 1142.865],
  ["met5", 7.56, 1170.01], ["met5", 3246.48, 1170.01],
  ["met5", 7.56, 1197.155], ["met5", 3246.48, 1197.155],
  ["met5", 7.56, 1224.3], ["met5", 3246.48, 1224.3],
  ["met5", 7.56, 1251.445], ["met5", 3246.48, 1251.445],
  ["met5", 7.56, 1278.59], ["met5", 3246.48, 1278.59],
  ["met5", 7.56, 1305.735], ["met5", 3246.48, 1305.735],
  ["met5", 7.56, 1332.88], ["met5", 3246.48, 1332.88],
  ["met5", 7.56, 1360.025], ["met5", 3246.48, 1360.025],
  ["met5", 7.56, 1387.17], ["met5", 3246.48, 1387.17],
  ["met5", 7.56, 1414.315], ["met5", 3246.48, 1414.315],
  ["met5", 7.56, 1441.46], ["met5", 3246.48, 1441.46],
  ["met5", 7.56, 1468.605], ["met5", 3246.48, 1468.605],
  ["met5", 7.56, 1495.75], ["met5", 3246.48, 1495.75],
  ["met5", 7.56, 1522.895], ["met5", 3246.48, 1522.895],
  ["met5", 7.56, 1550.04], ["met5", 3246.48, 1550.04],
  ["met5", 7.56, 1577.185], ["met5", 3246.48, 1577.185],
  ["met5", 7.56, 1604.33], ["met5", 3246.48, 1604.33],
  ["met5", 7.56, 1631.475], ["met5", 3246.48, 1631.475],
  ["met5", 7.56, 1658.62], ["met5", 3246.48, 1658.62],
  ["met5", 7.56, 1685.765], ["met5", 3246.48, 1685.765],
  ["met5", 7.56, 1712.91], ["met5", 3246.48, 1712.91],
  ["met5", 7.56, 1740.055], ["met5", 3246.48, 1740.055],
  ["met5", 7.56, 1767.2], ["met5", 3246.48, 1767.2],
  ["met5", 7.56, 1794.345], ["met5", 3246.48, 1794.345],
  ["met5", 7.56, 1821.49], ["met5", 3246.48, 1821.49],
  ["met5", 7.56, 1848.635], ["met5", 3246.48, 1848.635],
  ["met5", 7.56, 1875.78], ["met5", 3246.48, 1875.78],
  ["met5", 7.56, 1902.925], ["met5", 3246.48, 1902.925],
  ["met5", 7.56, 1930.07], ["met5", 3246.48, 1930.07],
  ["met5", 7.56, 1957.215], ["met5", 3246.48, 1957.215],
  ["met5", 7.56, 1984.36], ["met5", 3246.48, 1984.36],
  ["met5", 7.56, 2011.505], ["met5", 3246.48, 2011.505],
  ["met5", 7.56, 2038.65], ["met5", 3246.48, 2038.65],
  ["met5", 7.56, 2065.795], ["met5", 3246.48, 2065.795],
  ["met5", 7.56, 2092.94], ["met5", 3246.48, 2092.94],
  ["met5", 7.56, 2120.085], ["met5", 3246.48, 2120.085],
  ["met5", 7.56, 2147.23], ["met5", 3246.48, 2147.23],
  ["met5", 12.36, 2166.0], ["met5", 3241.68, 2166.0],
]
