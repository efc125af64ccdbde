{
  "top": "pavia_efe",
  "files": [
    "rtl/exp2_table.sv",
    "rtl/noise_icdf_table.sv",
    "rtl/mem_ram_256x64.sv",
    "rtl/mem_regfile_128x64.sv",
    "rtl/reset_sync.sv",
    "rtl/cdc_sync.sv",
    "rtl/cdc_sync_clear.sv",
    "rtl/cdc_held_data.sv",
    "rtl/cdc_command.sv",
    "rtl/cdc_reset_bridge.sv",
    "rtl/apb_regs.sv",
    "rtl/frame_seq.sv",
    "rtl/weight_exp2.sv",
    "rtl/failure_unit.sv",
    "rtl/taus88_step.sv",
    "rtl/leading_zero_count.sv",
    "rtl/noise_icdf.sv",
    "rtl/noise_gen.sv",
    "rtl/bias_inject.sv",
    "rtl/llr_loader.sv",
    "rtl/shift_table.sv",
    "rtl/cyclic_shift.sv",
    "rtl/lane_datapath.sv",
    "rtl/lane_minima.sv",
    "rtl/lane_decisions.sv",
    "rtl/syndrome_check.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/pavia_efe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "preset_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pavia_efe_tb",
    "files": ["tb/tb_reset_window.sv", "tb/tb_stream_monitor.sv", "tb/pavia_efe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +pclk_phase_ps=4210",
      "+test=load +seed=3 +pclk_phase_ps=1730",
      "+test=restart +seed=4 +pclk_phase_ps=8150",
      "+test=config +pclk_phase_ps=9990",
      "+test=reset_core +pclk_phase_ps=2510",
      "+test=reset_apb +pclk_phase_ps=6080",
      "+test=limits +seed=5 +pclk_phase_ps=3330",
      "+test=noisy +seed=6 +pclk_phase_ps=5470",
      "+test=reset_reads +pclk_phase_ps=7260"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pavia_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
