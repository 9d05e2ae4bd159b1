sim/ICGx1_ASAP7_75t_L.sv
sim/fakeram_256x128.sv
sim/fakeram7_64x256.sv
sim/fakeregfile_64x64.sv
rtl/common/clock_gate.sv
rtl/chan/sram_capture.sv
rtl/chan/sram_history.sv
rtl/chan/sram_tap_bank.sv
rtl/chan/trig_rom.sv
rtl/chan/capture_buffer.sv
rtl/chan/chan_control.sv
rtl/chan/rx_stage.sv
rtl/chan/main_filter.sv
rtl/chan/tap_update.sv
rtl/chan/carrier_decision.sv
rtl/chan/snapshot_average.sv
rtl/chan/anadyr_chan.sv
tests/unit/anadyr_chan_tb.sv
