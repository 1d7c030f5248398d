# ----------------------------------------------------------------------------
# largs_idwt_eco.toml  Sign-off configuration of the top after the ECO
# ----------------------------------------------------------------------------
include = "signoff/largs_idwt.limits.toml"

# make eco-source writes the design file from design.json, with the RTL,
# model and bench taken from the patched copy.
design  = "build/eco/largs_idwt.json"

# The GDS holds four routed partitions, so layout checks take several
# times the partition's run. Patience does not reach the mutant check, whose
# proofs get 20 s and set-aside analyses 66 s of CPU at patience 4 and 8
# alike. Survivor 22's proof needs 203 s to find its difference, and those of
# 0, 6, 8, 20 and 24 are undecided after 900 s.
patience = 4

[files]
synth = "build/eco/synth/largs_idwt/largs_idwt.v"
odb   = "build/eco/top_pnr/final.odb"
gds   = "build/eco/top_pnr/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/largs_idwt.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/largs_idwt.shift.sdc"]

# Shift mode keeps the functional port budgets, so a tester that
# drives the functional pins during shift sees the same timing.
[[timing.port]]
name      = "cs_*"
modes     = ["shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = "quad_*"
modes     = ["shift"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# The scan ports carry the tester's budget in both modes; functional mode
# holds their paths false.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "idwt_plane"
lef  = "build/eco/partition/idwt_plane.lef"
gds  = "build/eco/partition/final.gds"
lib  = { slow = "build/eco/partition/idwt_plane_slow.lib", typical = "build/eco/partition/idwt_plane_typ.lib", fast = "build/eco/partition/idwt_plane_fast.lib" }

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_plane*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops at synthesis, each holding its own value in shift, and the chains are stitched after placement"

# Ports of fixed value by the interface
[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes from one clock's registers to the other's or into a partition, on the scan path only"

[[allow]]
what   = "constant_output"
names  = ["quad_data[12]", "quad_data[13]", "quad_data[14]", "quad_data[15]", "quad_data[28]", "quad_data[29]", "quad_data[30]", "quad_data[31]", "quad_data[44]", "quad_data[45]", "quad_data[46]", "quad_data[47]", "quad_data[60]", "quad_data[61]", "quad_data[62]", "quad_data[63]"]
reason = "each quad sample is 12 bits in a 16-bit lane whose top four bits are 0"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the map holds a written bit above bit 15, and bits not listed ignore writes"

# Clock domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1_reg", "u_core_reset.stage2_reg"]
reason = "outside core reset, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_port_reset.stage1_reg", "u_port_reset.stage2_reg"]
reason = "outside register port reset, released through the port reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_port_core_reset.stage1_reg", "u_port_core_reset.stage2_reg"]
reason = "outside core reset, released into reg_clk through the port's core reset synchronizer, which clears the register port's acknowledge synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_reg", "u_reg_block.core_ack_reg"]
reason = "the register port's request level into the core clock and the core's acknowledge back, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.request_write_reg", "u_reg_port.request_address[*]_reg", "u_reg_port.request_data[*]_reg"]
reason = "request fields held stable while the request is high, taken by the core after the synchronized request"

[[crossing]]
scheme = "static"
from   = ["scan_lockup*"]
to     = ["u_plane*.scan_in"]
reason = "scan path only: a lockup latch after a chain's reg_clk registers feeds a partition's chain, which takes it only in shift, where the tester drives both clocks in phase; in functional mode scan_en is 0. Chains are stitched by location, so the chain that passes the register port's registers follows the placement (chain 5 in release 1.1, chains 4 and 5 in run 35)"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.core_read_data[*]_reg"]
reason = "read data held stable from before the acknowledge, taken by the port after the synchronized acknowledge"

# ============================================================================
# Unchanged top
# ============================================================================

# The change lies inside the partition, whose outline and pins stay, so the
# top's database is the frozen top's, copied byte for byte by make eco-top,
# and only its GDS merges the ECO partition's layout. The command refuses a
# [frozen] table whose start is the final layout itself, so the top has none,
# and no share of changed top cells to count.

# ============================================================================
# ECO targets
# ============================================================================

# Power of the whole block with the late change on the workload at the
# typical corner: at least 15% below release 1.1's 231.95 mW (Largs-IDWT
# Specification, section 8.3)
[[goal]]
figure = "power_mw"
max    = 197.2
