{
  "top": "anadyr_eq",
  "files": [
    "rtl/common/sync_2ff.sv",
    "rtl/common/clock_gate.sv",
    "rtl/chan/trig_rom.sv",
    "rtl/chan/sram_capture.sv",
    "rtl/chan/sram_tap_bank.sv",
    "rtl/chan/sram_history.sv",
    "rtl/chan/capture_buffer.sv",
    "rtl/chan/rx_stage.sv",
    "rtl/chan/main_filter.sv",
    "rtl/chan/tap_update.sv",
    "rtl/chan/carrier_decision.sv",
    "rtl/chan/snapshot_average.sv",
    "rtl/chan/chan_control.sv",
    "rtl/chan/anadyr_chan.sv",
    "rtl/top/spine_slice.sv",
    "rtl/top/register_port.sv",
    "rtl/top/core_registers.sv",
    "rtl/top/channel_sequencer.sv",
    "rtl/top/transform_engine.sv",
    "rtl/top/anadyr_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "anadyr_eq_tb",
    "files": [
      "sim/ICGx1_ASAP7_75t_L.sv",
      "sim/fakeram_256x128.sv",
      "sim/fakeregfile_64x64.sv",
      "sim/fakeram7_64x256.sv",
      "tb/anadyr_eq_tb_pkg.sv",
      "tb/anadyr_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=core_reset",
      "+test=register_reset",
      "+test=sequence"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/anadyr/run.py",
  "macros": [
    "anadyr_chan",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/anadyr_eq/config.mk",
    "sdc": [
      "constraints/anadyr_eq/func.sdc"
    ]
  },
  "goal": {
    "figure": "symbol_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
