sim/ICGx1_ASAP7_75t_L.sv
sim/fakeram_256x128.sv
rtl/common/clock_gate.sv
rtl/chan/sram_capture.sv
rtl/chan/capture_buffer.sv
rtl/chan/chan_control.sv
tests/unit/control_tb.sv
