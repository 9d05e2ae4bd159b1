# Anadyr-EQ estimator partition: modes, port budgets, memories, scan and
# coverage, shared by the configurations of release 1.0 and of its ECO
[[mode]]
name = "func"
sdc = ["constraints/anadyr_chan/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anadyr_chan/shift.sdc"]

# sample stream, the top's 400 ps plus 50 ps for its port buffer and wire
[[timing.port]]
name = "smp*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# control bus, snapshot bus and reset, half the cycle to the spine slice
[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "snap_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]

# scan chains, 370 ps inside each end of a link between two partitions
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.6]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# memories, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# scan flops are swapped in and stitched during layout, and the RTL ties the chain outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted after synthesis and compared in functional mode"

# code that no input reaches
[[coverage.exclude]]
module = "rx_stage"
text = ["register_tap < 3'd5 ? tap_row[register_tap] : 16'sd0"]
reason = "RX_TAP addresses run from 0x10 to 0x37, so rx_tap_index is at most 39 and the tap within its group of five at most 4. The zero arm only keeps the array read in range."

[[coverage.exclude]]
module = "trig_rom"
text = ["default: quarter = 11'd0;"]
reason = "The folded angle index is at most 256, and every index up to 256 has its own case item."
