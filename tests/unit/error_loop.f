sim/fakeregfile_64x64.sv
sim/ICGx1_ASAP7_75t_L.sv
rtl/common/clock_gate.sv
rtl/chan/sram_tap_bank.sv
rtl/chan/trig_rom.sv
rtl/chan/tap_update.sv
rtl/chan/main_filter.sv
rtl/chan/carrier_decision.sv
tests/unit/error_loop_tb.sv
