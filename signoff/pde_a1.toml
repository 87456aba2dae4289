# Sign-off configuration of the flat block pde, revision A1
include = ["signoff/pde.limits.toml", "signoff/pde.sources.toml"]
design = "$design"
patience = 6

# Build folders of A0 (make's RESULTS) and A1 (RESULTS_A1)
# The variant with change 2 alone is judged with -D a1=build/pde_a1_c2 -D design=design_a1_c2.json.
[vars]
results = "build/pde"
a1 = "build/pde_a1"
design = "design_a1.json"

# A1 netlist from the changed RTL, and the A1 layout from the ECO on the final A0 database
[files]
synth = "$a1/1_synth.v"
odb = "$a1/6_final.odb"
gds = "$a1/6_final.gds"

# Metal-only change on the final A0 database
# The ECO reroutes only met1 to met4 and their vias, so met5 and via4 must match A0 as well as every cell.
[frozen]
start = "$results/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]

# Functional mode, scan shift and scan capture
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan capture: test_mode high, scan_en free, one clock pulsed at the shift rate (specification, Test)
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# SRAM macros
# The bench models stand in for the kit's verbose ones. The layout is made with the run-time LEF copies, which give
# every input pin an antenna gate area, so that the antenna check sees the nets into the macros as the flow did.
# The Liberty copies hold every data, address, mask, select and enable input to 0.5 ns of slew, the library's
# default_max_transition, in place of the kit's 0.04 ns on addr0, addr1 and wmask0 (Makefile, SRAM views), so
# these pins are judged against 0.5 ns and need no [[timing.macro_pin]] entry.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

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

# Raw resets in capture
# test_mode bypasses both reset synchronizers, so in capture each raw reset reaches its own reset net, the other
# domain's alive synchronizer, the enables of clock gates and the register port's request decode directly.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["capture"]
reason = "with test_mode high the reset synchronizers are bypassed; the tester changes a reset only while both clocks are low, at least 11.2 ns before the next rising edge at the clock pins, and the capture constraints bound these paths to 11.2 ns"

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
# segment of the grid that flow/pdn.tcl builds. Their [power.sources] table is in signoff/pde.sources.toml, which make
# writes from the floorplan database with scripts/power_sources.tcl before every whole sign-off run.
