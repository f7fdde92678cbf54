include = "signoff/beq_t16.limits.toml"
design = "build/t16/design.json"
patience = 3

# The final layout by default. A measure is judged earlier on the layout of the clock tree
# stage, whose tree is balanced on global routes (-D layout=08_clock_tree).
[vars]
layout = "final"

# RELEASE 4.0
# Release 3.0's function at NTAPS = 16 and 6.944 ns, with the patches of t16/ applied after
# those of release 3.0. The synthesized netlist is that of the patched RTL. Nothing of an
# earlier layout is kept, so there is no frozen table.
[files]
synth = "build/t16/synth/beq.v"
def = "build/t16/flow/$layout.def"
gds = "build/t16/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
