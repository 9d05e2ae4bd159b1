sim/ICGx1_ASAP7_75t_L.sv
rtl/common/clock_gate.sv
rtl/chan/trig_rom.sv
rtl/chan/rx_stage.sv
tests/unit/rx_stage_tb.sv
