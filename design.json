{
  "top": "ebla_xmc",
  "files": [
    "rtl/xmc_adder.sv",
    "rtl/xmc_compressor.sv",
    "rtl/xmc_clock_gate.sv",
    "rtl/xmc_sram_256x32.sv",
    "rtl/xmc_sram_512x32.sv",
    "rtl/xmc_frame.sv",
    "rtl/xmc_tx_envelope.sv",
    "rtl/xmc_blocker.sv",
    "rtl/xmc_reference.sv",
    "rtl/xmc_lane.sv",
    "rtl/xmc_subtractor.sv",
    "rtl/xmc_regs.sv",
    "rtl/ebla_xmc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.207, "target_ns": 12.207},
    {"port": "reg_clk", "period_ns": 24.414, "target_ns": 24.414}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "xmc_tb",
    "files": ["tb/xmc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=window",
      "+test=gain_queue",
      "+test=tx_timing",
      "+test=mode_switch",
      "+test=resets +verilator+rand+reset+2",
      "+test=reset_offsets",
      "+test=oldest_tap",
      "+test=saturation",
      "+test=long_delays",
      "+test=cancellation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/xmc_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
