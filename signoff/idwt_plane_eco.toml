# ----------------------------------------------------------------------------
# idwt_plane_eco.toml  Sign-off configuration of the partition ECO
# ----------------------------------------------------------------------------
include = "signoff/idwt_plane.limits.toml"

# make eco-source writes the design file from designs/idwt_plane.json, with
# the RTL, model and benches taken from the patched copy.
design  = "build/eco/idwt_plane.json"

# Patience does not reach the mutant check, whose proofs get 20 s of CPU
# each at patience 1, 2 and 8 alike. Survivor 18's proof needs 23 s to find
# its difference, and those of 3, 15 and 23 are undecided after 900 s, so no
# value decides them. The value is run 24's.
patience = 2

[files]
synth = "build/eco/synth/idwt_plane/idwt_plane.v"
odb   = "build/eco/partition/final.odb"
gds   = "build/eco/partition/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/idwt_plane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/idwt_plane.shift.sdc"]

# Port budgets of the partition: every functional port is registered next to
# its pin, and the top's wiring gets 5.0 ns of the cycle on each side.
[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_2"
load_ff   = 20
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops at synthesis, each holding its own value in shift, and the chains are stitched after placement"

# The partition's own bench, at its ports, on the regenerated cases
[[extra_bench]]
top       = "idwt_plane_tb"
files     = ["build/eco/source/tb/idwt_plane_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+case=small +plane=0 +cases=build/eco/source/tests/cases",
             "+case=frames +plane=3 +seed=1 +cases=build/eco/source/tests/cases",
             "+case=frames +plane=1 +seed=2 +resets=3 +cases=build/eco/source/tests/cases"]

# ============================================================================
# Frozen partition
# ============================================================================

# The ECO replaces the stage 2 cone of each dequantizer and adds the offset
# registers and their cone. The pattern covers the dequantizers' own gates.
# The other names are the repair buffers swept with the old cones and the
# frozen cells that the fix round moved, beside its fanout buffers and beside
# the diodes of its antenna repair, which reach band FIFOs, the link
# receiver and level 1 far from the dequantizers. make eco-partition lists
# them in frozen_changes.txt, and each must match a change, so the list
# follows the database. scripts/frozen_except.py writes the list from that
# file. This one is run 41's, from its 642 frozen changes.
[frozen]
start  = "build/partition/final.odb"
keep   = ["outline", "pins", "pin_order", "ports", "placement"]
except = ["g_decoder*u_dequant.cell_*", "fanout18296", "fanout18297", "fanout18298",
          "fanout18299", "fanout18300", "fanout18301", "fanout18302",
          "fanout18303", "fanout18304", "fanout18305", "fanout18306",
          "fanout18307", "fanout18872", "fanout19337", "fanout19427",
          "fanout19564", "fanout19587", "fanout19615", "fanout19616",
          "fanout19635", "fanout19643", "fanout19665", "fanout20236",
          "fanout20328", "fanout20329", "fanout20502", "fanout20506",
          "fanout20764", "fanout20880", "fanout21243", "fanout21244",
          "fanout21261", "fanout21267", "fanout21273", "fanout21340",
          "fanout21341", "fanout21342", "fanout21389", "fanout21433",
          "fanout21434", "fanout21435", "fanout21436", "fanout22044",
          "fanout22045", "fanout22618", "g_band*2*.u_fifo.entry_data*126*_reg", "g_band*2*.u_fifo.entry_data*62*_reg",
          "g_band*5*.u_fifo.cell_32", "g_band*5*.u_fifo.cell_34", "g_band*5*.u_fifo.cell_94", "g_band*5*.u_fifo.entry_data*110*_reg",
          "g_band*5*.u_fifo.entry_data*110*_reg_24068", "g_band*5*.u_fifo.entry_data*126*_reg_24179", "g_band*5*.u_fifo.entry_data*14*_reg_24163", "g_band*5*.u_fifo.entry_data*31*_reg",
          "g_band*5*.u_fifo.entry_data*46*_reg", "g_band*5*.u_fifo.entry_data*62*_reg", "g_band*5*.u_fifo.entry_data*79*_reg_24083", "g_band*8*.u_fifo.cell_83",
          "g_band*8*.u_fifo.entry_data*87*_reg", "g_decoder*1*.u_decoder.cell_2118", "g_decoder*2*.u_decoder.cell_1277", "g_decoder*2*.u_decoder.cell_1286",
          "g_decoder*2*.u_decoder.cell_1287", "g_decoder*2*.u_decoder.cell_1288", "g_decoder*2*.u_decoder.cell_1321", "g_decoder*2*.u_decoder.cell_1338",
          "hold26504", "hold26986", "hold27103", "hold28035",
          "hold28036", "hold28162", "hold28163", "hold28198",
          "hold28199", "hold28200", "hold28232", "hold28233",
          "hold28234", "hold28442", "hold28443", "hold28444",
          "rebuffer26169", "rebuffer26245", "rebuffer27413", "rebuffer27454",
          "rebuffer27455", "rebuffer27461", "rebuffer27503", "rebuffer27510",
          "rebuffer27545", "rebuffer27595", "rebuffer27606", "rebuffer27689",
          "rebuffer27741", "rebuffer27742", "rebuffer27743", "rebuffer27744",
          "rebuffer27772", "rebuffer27773", "rebuffer27811", "rebuffer27812",
          "rebuffer27813", "rebuffer27814", "rebuffer27876", "rebuffer27877",
          "rebuffer27878", "rebuffer27885", "rebuffer27886", "u_l1_e.u_macro_24972",
          "u_l1_e.u_macro_24973", "u_l1_e.u_macro_24974", "u_l1_e.u_macro_25235", "u_l1_e.u_macro_25236",
          "u_l1_e.u_macro_25299", "u_l1_e.u_macro_25300", "u_l1_e.u_macro_25301", "u_level1_vertical.cell_534",
          "u_level1_vertical.cell_768", "u_level1_vertical.cell_790", "u_pix_out.cell_21", "u_pix_out.cell_8",
          "u_plane_cfg.request_data*0*_reg", "u_plane_cfg.step_committed*152*_reg"]
reason = "the late change replaces each dequantizer's stage 2 sum and sweeps its old gates and the repair buffers that fed only them (534 cells in run 41). The fix round moves frozen cells beside its fanout buffers, its sized clock driver and the diodes of its antenna repair, and routes every net again. Outline, pins, ports, the SRAMs and the other frozen cells keep their places and masters."

# ============================================================================
# ECO targets
# ============================================================================

# At most 5% of the frozen partition's cells added or resized. The frozen
# count is the ECO's placed cells less those added plus those removed.
[[goal]]
figure = "eco_changed_cells_pct"
value  = "100.0 * (cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max    = 5.0

# Power with the late change on the workload at the typical corner: at least
# 15% below release 1.1's 47.92 mW (Largs-IDWT Specification, section 8.3)
[[goal]]
figure = "power_mw"
max    = 40.7
