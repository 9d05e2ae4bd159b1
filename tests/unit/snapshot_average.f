sim/ICGx1_ASAP7_75t_L.sv
sim/fakeram7_64x256.sv
rtl/common/clock_gate.sv
rtl/chan/trig_rom.sv
rtl/chan/sram_history.sv
rtl/chan/snapshot_average.sv
tests/unit/snapshot_average_tb.sv
