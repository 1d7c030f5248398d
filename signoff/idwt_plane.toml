# ----------------------------------------------------------------------------
# idwt_plane.toml  Sign-off configuration of the plane partition
# ----------------------------------------------------------------------------
include = "signoff/idwt_plane.limits.toml"
design  = "designs/idwt_plane.json"

# Patience does not reach the mutant check, whose proofs get 20 s of CPU
# each at patience 2 and 8 alike. Survivor 18's proof needs 21 s to find its
# difference, and those of 3 and 23 are undecided after 900 s, so no value
# decides them. The value is run 24's.
patience = 2

[files]
synth = "build/synth/idwt_plane/idwt_plane.v"
odb   = "build/partition/final.odb"
gds   = "build/partition/final.gds"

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

# The partition's own bench, at its ports
[[extra_bench]]
top       = "idwt_plane_tb"
files     = ["tb/idwt_plane_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+case=small +plane=0", "+case=frames +plane=3 +seed=1", "+case=frames +plane=1 +seed=2 +resets=3"]

# Power of the partition on the workload at the typical corner: at least 15%
# below release 1.1's 47.10 mW (Largs-IDWT Specification, section 8.3)
[[goal]]
figure = "power_mw"
max    = 40.0
