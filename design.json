{
  "top": "rdoq",
  "files": [
    "rtl/rdoq_pkg.sv",
    "rtl/rdoq_clkgate.sv",
    "rtl/rdoq_sync.sv",
    "rtl/rdoq_sram_256x128.sv",
    "rtl/rdoq_sram_256x64.sv",
    "rtl/rdoq_cmp2.sv",
    "rtl/rdoq_qparams.sv",
    "rtl/rdoq_joint.sv",
    "rtl/rdoq_cand.sv",
    "rtl/rdoq_dequant.sv",
    "rtl/rdoq_branch.sv",
    "rtl/rdoq_acs.sv",
    "rtl/rdoq_lane.sv",
    "rtl/rdoq_recon.sv",
    "rtl/rdoq_in_skid.sv",
    "rtl/rdoq_stall.sv",
    "rtl/rdoq_coef_buf.sv",
    "rtl/rdoq_surv_bank.sv",
    "rtl/rdoq_rate_ring.sv",
    "rtl/rdoq_rate_table.sv",
    "rtl/rdoq_seq.sv",
    "rtl/rdoq_backtrace.sv",
    "rtl/rdoq_decide.sv",
    "rtl/rdoq_out.sv",
    "rtl/rdoq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rdoq_tb",
    "files": ["tb/rdoq_sram_models.sv", "tb/rdoq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=mixed", "+test=backpressure +seed=1", "+test=backpressure +seed=2",
                 "+test=operands", "+test=saturation", "+test=small", "+test=proto", "+test=ring", "+test=reset_clk", "+test=reset_ring"]
  },
  "spec": "doc/spec.rst",
  "model": "model/rdoq_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_tu_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
