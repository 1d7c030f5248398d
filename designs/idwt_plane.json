{
  "top": "idwt_plane",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/sync_2ff.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_512x64.v",
    "rtl/common/sram_256x64.v",
    "rtl/partition/*.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.417, "target_ns": 8.417}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "largs_idwt_tb",
    "files": ["rtl/top/*.v", "tb/largs_idwt_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_plane0",
    "plusargs": [
      "+test=small",
      "+test=frames",
      "+test=change",
      "+test=phases",
      "+test=stalls +seed=1",
      "+test=errors",
      "+test=pause",
      "+test=resets",
      "+test=regs",
      "+test=truncation",
      "+test=overflow",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/codec.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/idwt_plane.func.sdc"]},
  "goal": {"figure": "bench_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
