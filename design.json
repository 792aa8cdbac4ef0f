{
  "top": "gumi_wpc",
  "files": [
    "rtl/wpc_sync.sv",
    "rtl/wpc_reset_sync.sv",
    "rtl/wpc_clock_gate.sv",
    "rtl/wpc_clock_mux.sv",
    "rtl/wpc_occ.sv",
    "rtl/wpc_sram_512x32.sv",
    "rtl/wpc_sram_256x32.sv",
    "rtl/wpc_hist_updater.sv",
    "rtl/wpc_hist_bank.sv",
    "rtl/wpc_locator.sv",
    "rtl/wpc_aligner.sv",
    "rtl/wpc_phase_track.sv",
    "rtl/wpc_writer.sv",
    "rtl/wpc_code_table.sv",
    "rtl/wpc_reset_flag.sv",
    "rtl/wpc_sequencer.sv",
    "rtl/wpc_rd_regs.sv",
    "rtl/wpc_regs.sv",
    "rtl/gumi_wpc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_rd", "period_ns": 11.11, "target_ns": 11.11},
    {"port": "clk_wr", "period_ns": 11.11, "target_ns": 11.11},
    {"port": "clk_reg", "period_ns": 50.0, "target_ns": 50.0},
    {"port": "scan_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_rd_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_wr_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gumi_wpc_tb",
    "files": ["tb/gumi_wpc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=reset_rd",
      "+test=reset_wr",
      "+test=reset_reg",
      "+test=same_bin",
      "+test=sync",
      "+test=passes",
      "+test=calibrate",
      "+test=gaps",
      "+test=field_end",
      "+test=loss_reference"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wpc_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
