# ==============================================================================
# fcf_bandpower.toml
# Sign-off configuration of the band-power revision
# ==============================================================================

include  = "signoff/fcf.limits.toml"
design   = "eco/fcf_bandpower.json"
patience = 4

# The layout is built from the RTL before the reset-exit mend, which a
# netlist ECO adds, so the equivalence check reads a synthesis of the
# mended RTL
[vars]
base    = "build/flow_bandpower/results/sky130hd/fcf/base"
mended  = "build/flow_bandpower_mended/results/sky130hd/fcf/base"
results = "build/flow_bandpower/results/sky130hd/fcf/eco_c"
final   = "6_final"
frozen  = "build/flow/results/sky130hd/fcf/eco_e/6_final.odb"

[files]
synth = "$mended/1_2_yosys.v"
odb   = "$results/$final.odb"
gds   = "$results/$final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fcf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fcf_shift.sdc"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "*"
driver   = "sky130_fd_sc_hd__buf_4"
load_ff  = 10

# Scan ports take the stream budgets in func; chain 7 runs on pclk with more
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.7]
output_ns = [0.0, 5.3]

# irq leaves a pclk flip-flop in the revision and takes the APB outputs'
# budget, which the SDC gives it
[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 20.0]

# Shift mode holds every port to the stream budgets or wider
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.7]
output_ns = [0.0, 5.3]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# The kit's SRAM view limits address and mask slew to 0.04 ns, which no cell
# of the kit can drive; the SDC's 1.5 ns design limit holds these pins
[[timing.macro_pin]]
name   = ["u_*/u_macro/addr0*", "u_*/u_macro/addr1*", "u_*/u_macro/wmask0*"]
reason = "the SRAM Liberty sets a 0.04 ns transition limit on address and mask pins that no kit cell meets"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after floorplan and global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# The revision drives irq and every apb_prdata bit, and reads every apb_pwdata
# bit for POWER_THRESHOLD
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-addressed"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.sat_toggle", "u_coef_store.access_ack", "u_coef_store.clk_ready",
          "u_coef_store.commit_ack", "u_coef_store.copy_busy", "u_registers.access_req",
          "u_registers.commit_req"]
reason = "handshake levels, status levels and saturation toggles, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_band_power.report_toggle"]
reason = "the report toggle flips once per interval end, at least 86 pclk periods apart, into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
to     = ["u_rst_pclk.stage1", "u_rst_pclk.stage2"]
reason = "presetn is asserted asynchronously and released through the pclk reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_rst_clk.stage1", "u_rst_clk.stage2", "u_rst_mem.stage1"]
reason = "rst_n reaches the clk reset synchronizer and the synchronizer of its clocked copy"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.commit_memory", "u_registers.commit_enable",
          "u_registers.commit_edge_lo", "u_registers.commit_edge_hi",
          "u_registers.commit_blocks", "u_registers.commit_threshold"]
reason = "the committed set, BLOCKS and THRESHOLD included, is held from the commit request until its acknowledge and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.access_write", "u_registers.access_wdata", "u_registers.access_index"]
reason = "coefficient access fields are held from the request until its acknowledge and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_coef_store.access_rdata"]
reason = "read data is held from the acknowledge until the request falls and taken on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_band_power.result", "u_band_power.above"]
reason = "interval results and compare bits are held from the interval end for at least 80 pclk periods and taken on the detected change of the synchronized report toggle"

# ------------------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------------------

# The revision keeps the base's outline, pin placement and pin order, while
# macros and cells may move
[frozen]
start = "$frozen"
keep  = ["pins", "pin_order", "outline"]
