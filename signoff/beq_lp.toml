include = "signoff/beq_lp.limits.toml"
design = "build/lp/design.json"
patience = 3

# The final layout by default. A measure is judged earlier on the layout of the clock tree
# stage, whose tree is balanced on global routes (-D layout=08_clock_tree).
[vars]
layout = "final"

# RELEASE 3.0
# A new implementation of release 2.2's function at 6.25 ns, with the patches of lp/ applied
# after those of release 2.2. The synthesized netlist is that of the patched RTL.
[files]
synth = "build/lp/synth/beq.v"
def = "build/lp/flow/$layout.def"
gds = "build/lp/flow/final.gds"

# DROP-IN FOR RELEASES 1.0 TO 2.2
# New base masks, with the ports, pins, pin order and outline of release 1.0, which every
# release up to 2.2 keeps. The pin stage copies them from flow/release_1_0_pins.def and fails
# on any other die, so the final layout is held to the grid stage.
[frozen]
start = "build/lp/flow/04_grid.def"
keep = ["ports", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["build/grade/160/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade/160/constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# KIT VIEWS
# The flow reads the kit's technology and cell LEF, whose TopVia1 rule differs in name from the
# flow platform's copy, so sign-off reads the same two files.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# CELL LIBRARIES
# The flow and the views time with the kit's cell Liberty (revision 0.1.4). Without these entries
# sign-off would read the flow platform's older copy (0.1.3), whose tables give the worst setup
# path about 0.19 ns more slack, so that the signed-off timing and the models would differ.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# PORTS OUTSIDE THEIR LOCKED MODES
# Scan ports are idle in functional mode, and functional ports keep their budgets during shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "dwl_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 13.9]
output_ns = [0.0, 13.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# POWER
# The sustained workload gives the activity, over the measured dwell. The supply enters where
# the chip's TopMetal2 straps cross the block's TopMetal1 straps: one strap of each net every
# 400 um, the VSS strap 20 um north of its VDD strap, and the outer pair 142.43 um inside the
# north and south core edges (Integration of Neemuch-BEQ, section Supply).
[power]
workload = "test=workload"
from_ns = "dwell_start_ns"
to_ns = "dwell_end_ns"
sources.VDD = [
    ["TopMetal1", 66.78, 153.77], ["TopMetal1", 142.38, 153.77], ["TopMetal1", 217.98, 153.77], ["TopMetal1", 293.58, 153.77], ["TopMetal1", 369.18, 153.77], ["TopMetal1", 444.78, 153.77], ["TopMetal1", 520.38, 153.77], ["TopMetal1", 595.98, 153.77], ["TopMetal1", 671.58, 153.77], ["TopMetal1", 747.18, 153.77], ["TopMetal1", 822.78, 153.77], ["TopMetal1", 898.38, 153.77], ["TopMetal1", 973.98, 153.77], ["TopMetal1", 1049.58, 153.77], ["TopMetal1", 1125.18, 153.77], ["TopMetal1", 1200.78, 153.77], ["TopMetal1", 1276.38, 153.77], ["TopMetal1", 1351.98, 153.77], ["TopMetal1", 1427.58, 153.77], ["TopMetal1", 1503.18, 153.77], ["TopMetal1", 1578.78, 153.77],
    ["TopMetal1", 66.78, 553.77], ["TopMetal1", 142.38, 553.77], ["TopMetal1", 217.98, 553.77], ["TopMetal1", 293.58, 553.77], ["TopMetal1", 369.18, 553.77], ["TopMetal1", 444.78, 553.77], ["TopMetal1", 520.38, 553.77], ["TopMetal1", 595.98, 553.77], ["TopMetal1", 671.58, 553.77], ["TopMetal1", 747.18, 553.77], ["TopMetal1", 822.78, 553.77], ["TopMetal1", 898.38, 553.77], ["TopMetal1", 973.98, 553.77], ["TopMetal1", 1049.58, 553.77], ["TopMetal1", 1125.18, 553.77], ["TopMetal1", 1200.78, 553.77], ["TopMetal1", 1276.38, 553.77], ["TopMetal1", 1351.98, 553.77], ["TopMetal1", 1427.58, 553.77], ["TopMetal1", 1503.18, 553.77], ["TopMetal1", 1578.78, 553.77],
    ["TopMetal1", 66.78, 953.77], ["TopMetal1", 142.38, 953.77], ["TopMetal1", 217.98, 953.77], ["TopMetal1", 293.58, 953.77], ["TopMetal1", 369.18, 953.77], ["TopMetal1", 444.78, 953.77], ["TopMetal1", 520.38, 953.77], ["TopMetal1", 595.98, 953.77], ["TopMetal1", 671.58, 953.77], ["TopMetal1", 747.18, 953.77], ["TopMetal1", 822.78, 953.77], ["TopMetal1", 898.38, 953.77], ["TopMetal1", 973.98, 953.77], ["TopMetal1", 1049.58, 953.77], ["TopMetal1", 1125.18, 953.77], ["TopMetal1", 1200.78, 953.77], ["TopMetal1", 1276.38, 953.77], ["TopMetal1", 1351.98, 953.77], ["TopMetal1", 1427.58, 953.77], ["TopMetal1", 1503.18, 953.77], ["TopMetal1", 1578.78, 953.77],
]
sources.VSS = [
    ["TopMetal1", 28.98, 173.77], ["TopMetal1", 104.58, 173.77], ["TopMetal1", 180.18, 173.77], ["TopMetal1", 255.78, 173.77], ["TopMetal1", 331.38, 173.77], ["TopMetal1", 406.98, 173.77], ["TopMetal1", 482.58, 173.77], ["TopMetal1", 558.18, 173.77], ["TopMetal1", 633.78, 173.77], ["TopMetal1", 709.38, 173.77], ["TopMetal1", 784.98, 173.77], ["TopMetal1", 860.58, 173.77], ["TopMetal1", 936.18, 173.77], ["TopMetal1", 1011.78, 173.77], ["TopMetal1", 1087.38, 173.77], ["TopMetal1", 1162.98, 173.77], ["TopMetal1", 1238.58, 173.77], ["TopMetal1", 1314.18, 173.77], ["TopMetal1", 1389.78, 173.77], ["TopMetal1", 1465.38, 173.77], ["TopMetal1", 1540.98, 173.77], ["TopMetal1", 1616.58, 173.77],
    ["TopMetal1", 28.98, 573.77], ["TopMetal1", 104.58, 573.77], ["TopMetal1", 180.18, 573.77], ["TopMetal1", 255.78, 573.77], ["TopMetal1", 331.38, 573.77], ["TopMetal1", 406.98, 573.77], ["TopMetal1", 482.58, 573.77], ["TopMetal1", 558.18, 573.77], ["TopMetal1", 633.78, 573.77], ["TopMetal1", 709.38, 573.77], ["TopMetal1", 784.98, 573.77], ["TopMetal1", 860.58, 573.77], ["TopMetal1", 936.18, 573.77], ["TopMetal1", 1011.78, 573.77], ["TopMetal1", 1087.38, 573.77], ["TopMetal1", 1162.98, 573.77], ["TopMetal1", 1238.58, 573.77], ["TopMetal1", 1314.18, 573.77], ["TopMetal1", 1389.78, 573.77], ["TopMetal1", 1465.38, 573.77], ["TopMetal1", 1540.98, 573.77], ["TopMetal1", 1616.58, 573.77],
    ["TopMetal1", 28.98, 973.77], ["TopMetal1", 104.58, 973.77], ["TopMetal1", 180.18, 973.77], ["TopMetal1", 255.78, 973.77], ["TopMetal1", 331.38, 973.77], ["TopMetal1", 406.98, 973.77], ["TopMetal1", 482.58, 973.77], ["TopMetal1", 558.18, 973.77], ["TopMetal1", 633.78, 973.77], ["TopMetal1", 709.38, 973.77], ["TopMetal1", 784.98, 973.77], ["TopMetal1", 860.58, 973.77], ["TopMetal1", 936.18, 973.77], ["TopMetal1", 1011.78, 973.77], ["TopMetal1", 1087.38, 973.77], ["TopMetal1", 1162.98, 973.77], ["TopMetal1", 1238.58, 973.77], ["TopMetal1", 1314.18, 973.77], ["TopMetal1", 1389.78, 973.77], ["TopMetal1", 1465.38, 973.77], ["TopMetal1", 1540.98, 973.77], ["TopMetal1", 1616.58, 973.77],
]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_level_q"]
reason = "request level of the four-phase register port, configuration clock to core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack_level_q"]
reason = "acknowledge level of the register port, core clock to configuration clock"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_we_q", "u_bridge.held_addr_q", "u_bridge.held_wdata_q"]
reason = "held access, loaded only when a request starts and read by the core on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_rdata_q"]
reason = "core read data, written before the acknowledge level rises and captured on the configuration side on the synchronized acknowledge"

# The core reset's level into the bridge is data to a synchronizer, so it is taken before the
# reset entry claims every path from rst_n.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_bridge.u_core_rst_sync.stage1_q"]
reason = "core reset level into the configuration clock, where it blocks a rising acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan shift bypasses the reset synchronizers so that the resets are driven from the ports"
