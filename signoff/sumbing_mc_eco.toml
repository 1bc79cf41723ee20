# ============================================================================
# sumbing_mc_eco.toml : sign-off configuration of the ECO revision
# ============================================================================

# The design description belongs to the patched source copy, which
# make eco-src writes before every run.
include = "signoff/sumbing_mc_eco.limits.toml"
design = "build/eco/src/design.json"

# The flat block holds about 90,000 cells after the tree and repair, so
# every tool's time-out is doubled.
patience = 2

[files]
synth = "build/flow/results/asap7/sumbing_mc/eco/1_2_yosys.v"
odb   = "build/flow/results/asap7/sumbing_mc/eco/6_final.odb"
gds   = "build/flow/results/asap7/sumbing_mc/eco/6_final.gds"

# ============================================================================
# Frozen against the base revision
# ============================================================================
# The ECO is placed into the routed base database. Macros, the grid on M8
# and M9, the clock tree and every placed cell stay as they were. The ECO
# stage rebuilds mc_bank_arb, names each cell it adds, and each flop it
# joins to the clock tree, with the prefix eco_, and removes the old
# arbiter's cells. Buffers and gate copies outside the arbiter that the
# patch leaves without loads are removed as well. Their names follow from
# the base run, so the list below is the removed lines of the stage's
# eco_cells.txt on run r18's database, which a run of the same base
# scripts repeats exactly. The stage's threshold-voltage swaps keep each
# cell's place, so they need no entry here.
[frozen]
start  = "build/flow/results/asap7/sumbing_mc/base/6_final.odb"
keep   = ["placement", "clock_tree", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  "eco_*",
  "u_cache/u_bank_arb/*",
  "u_cache/u_window/place8622",
  "u_cache/u_window/place8809",
  "u_cache/u_window/load_slew11146",
  "u_cache/u_window/wire11147",
  "u_cache/u_window/u_bank3/place8623",
  "u_cache/u_window/u_bank7/place8808",
  "clone11232",
]
reason = "the ECO replaces mc_bank_arb by the eco_ cells of the loss counter and the new grant logic, and removes the old arbiter's cells and the buffers left without loads"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/sumbing_mc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sumbing_mc_shift.sdc"]

# ============================================================================
# Port drivers and loads
# ============================================================================
[[timing.port]]
name   = ["clk", "reg_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name    = ["axi_arvalid", "axi_araddr*", "axi_arid*", "axi_arlen*", "axi_arsize*", "axi_arburst*", "axi_rready"]
load_ff = 10

# ============================================================================
# Scan port budgets
# ============================================================================
# 40% of the period of the chain's clock, in both modes
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.337]
output_ns = [0.0, 0.337]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ============================================================================
# Functional port budgets in shift
# ============================================================================
[[timing.port]]
name      = ["desc_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = ["axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.460]
output_ns = [0.0, 0.460]

[[timing.port]]
name      = ["pred_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 1.600]
output_ns = [0.0, 1.600]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc/req_level"]
reason = "register request level, two flops in mc_sync on the core side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc/core_ack"]
reason = "core acknowledge level, two flops in mc_sync on the register side"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc/write_hold", "u_reg_cdc/addr_hold", "u_reg_cdc/wdata_hold"]
reason = "held from a reg_clk cycle before the request rises until the port is idle, read by the core only while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc/read_hold"]
reason = "held in the core from the acknowledge until the request falls, loaded into reg_rdata only by the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset asserts its mc_reset_sync flops at once and is released through them"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronisers, so the tester drives both resets as data between shift cycles"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "static test pin, held by case analysis in each mode"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "held by case analysis in each mode, and changed by the tester only with both clocks stopped"

# ============================================================================
# Inserted scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces flops by scan flops and stitches the sixteen chains after synthesis"

# ============================================================================
# Allowed structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["axi_arlen*", "axi_arsize*", "axi_arburst*", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]"]
reason = "every burst is one 256-byte tile of eight 32-byte beats, so the length, size, burst type and low address bits never change"

[[allow]]
what   = "unread_input"
names  = ["axi_rlast", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "reg_addr[0]", "reg_addr[1]"]
reason = "the end of a burst comes from the beat count, descriptor bits 63 to 55 are reserved, and register addresses are word aligned"

# ============================================================================
# Registers that synthesis merges
# ============================================================================
[[retimed]]
registers = ["u_cache.dec_row_last[1]", "u_cache.dec_last_cols[2]"]
reason    = "at LANES = 4 both always load 1 with the same enable, so synthesis keeps one flop for the two"
