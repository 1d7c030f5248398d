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
# file. This one is run 20's, and run 24's changes give the same 120 entries.
[frozen]
start  = "build/partition/final.odb"
keep   = ["outline", "pins", "pin_order", "ports", "placement"]
except = ["g_decoder*u_dequant.cell_*", "clkload174", "clkload243", "fanout21880",
          "fanout21881", "fanout21882", "fanout21883", "fanout21884",
          "fanout21885", "fanout21886", "fanout21887", "fanout21888",
          "fanout21889", "fanout21890", "fanout21891", "fanout22174",
          "fanout22176", "fanout22399", "fanout22400", "fanout23132",
          "fanout23135", "fanout23137", "fanout23138", "fanout23685",
          "fanout23854", "fanout23882", "fanout23883", "fanout23912",
          "fanout24155", "fanout24678", "fanout25286", "fanout25480",
          "fanout25568", "fanout25569", "fanout25589", "fanout25610",
          "fanout25617", "fanout25623", "fanout25628", "fanout25633",
          "fanout25638", "fanout25685", "fanout25756", "fanout25757",
          "fanout26407", "fanout26446", "fanout26448", "fanout27006",
          "fanout27019", "fanout27022", "fanout27176", "g_band*1*.u_fifo.cell_156",
          "g_band*1*.u_fifo.cell_159", "g_band*1*.u_fifo.cell_160", "g_band*1*.u_fifo.cell_232", "g_band*1*.u_fifo.cell_28",
          "g_band*1*.u_fifo.cell_293", "g_band*1*.u_fifo.cell_327", "g_band*1*.u_fifo.entries*4**1*_reg_29134", "g_band*1*.u_fifo.read_pointer*0*_reg",
          "g_band*2*.u_fifo.cell_37", "g_band*5*.u_fifo.cell_152", "g_band*5*.u_fifo.cell_156", "g_band*5*.u_fifo.cell_216",
          "g_band*5*.u_fifo.cell_223", "g_band*5*.u_fifo.cell_235", "g_band*5*.u_fifo.cell_274", "g_band*5*.u_fifo.cell_275",
          "g_band*5*.u_fifo.cell_295", "g_band*5*.u_fifo.entries*1**1*_reg", "g_band*5*.u_fifo.entries*1**12*_reg", "g_band*5*.u_fifo.entries*2**13*_reg_28541",
          "g_band*5*.u_fifo.entries*3**13*_reg_28556", "g_band*6*.u_fifo.cell_62", "g_band*7*.u_fifo.cell_101", "g_band*7*.u_fifo.cell_129",
          "g_band*7*.u_fifo.cell_130", "g_band*7*.u_fifo.cell_543", "g_band*7*.u_fifo.cell_560", "g_band*7*.u_fifo.entries*12**10*_reg",
          "g_band*9*.u_fifo.cell_74", "g_band*9*.u_fifo.entries*1**4*_reg", "rebuffer30636", "rebuffer31271",
          "rebuffer31366", "rebuffer31367", "rebuffer31386", "rebuffer31390",
          "rebuffer31409", "rebuffer31415", "rebuffer31470", "rebuffer31471",
          "rebuffer31602", "rebuffer31603", "rebuffer31604", "rebuffer31605",
          "rebuffer31606", "rebuffer31607", "rebuffer31608", "rebuffer31609",
          "rebuffer31610", "rebuffer31611", "rebuffer31612", "rebuffer31613",
          "rebuffer31663", "rebuffer31664", "rebuffer31665", "rebuffer31666",
          "rebuffer31667", "rebuffer32151", "rebuffer32152", "rebuffer32153",
          "rebuffer32154", "rebuffer32155", "rebuffer32192", "u_level1_vertical.cell_848",
          "u_level1_vertical.cell_858", "u_level1_vertical.cell_864", "u_link_rx.cell_805", "u_link_rx.fifo*1*.entry0*47*_reg"]
reason = "the late change replaces each dequantizer's stage 2 sum and sweeps its old gates and the repair buffers that fed only them (521 cells in run 24). The fix round moves 98 frozen cells by at most 19.2 um, 49 within 20 um of its fanout buffers and 49 beside the diodes of its antenna repair, and routes every net again. Outline, pins, ports, the SRAMs and the other 43,061 cells keep their places and masters."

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
