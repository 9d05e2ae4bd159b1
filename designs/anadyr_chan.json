{
  "top": "anadyr_chan",
  "files": [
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
    "rtl/chan/anadyr_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "anadyr_eq_tb",
    "instance": "dut.u_chan0",
    "files": [
      "rtl/common/sync_2ff.sv",
      "rtl/top/spine_slice.sv",
      "rtl/top/register_port.sv",
      "rtl/top/core_registers.sv",
      "rtl/top/channel_sequencer.sv",
      "rtl/top/transform_engine.sv",
      "rtl/top/anadyr_eq.sv",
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
      "+test=sequence"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/anadyr/partition.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/anadyr_chan/config.mk",
    "sdc": [
      "constraints/anadyr_chan/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
