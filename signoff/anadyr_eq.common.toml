# Anadyr-EQ top level: modes, port budgets, the partition and memories,
# crossings, scan and coverage, shared by the configurations of release 1.0
# and of its ECO
[[mode]]
name = "func"
sdc = ["constraints/anadyr_eq/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anadyr_eq/shift.sdc"]

# functional ports keep their budgets in scan shift
[[timing.port]]
name = "smp*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "done_irq"
modes = ["shift"]
output_ns = [0.0, 0.5]

# scan chains, timed in both modes on the clock of their domain
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.3]

# hardened partition, placed eight times
[[macro]]
name = "anadyr_chan"
lef = "$partition_views/anadyr_chan.lef"
gds = "$partition_views/anadyr_chan.gds"
lib = { slow = "$partition_views/anadyr_chan_slow.lib", typical = "$partition_views/anadyr_chan_typ.lib", fast = "$partition_views/anadyr_chan_fast.lib" }

# memories inside the partition, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# reset pins, each synchronized in both domains
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer of the clock that reads it"

# register crossing levels
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_core_registers.acknowledge", "u_channel_sequencer.sequence_done"]
reason = "request and acknowledge levels of the four-phase handshake, and the sequence done level for the interrupt"

# register crossing bundles
[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_address", "u_register_port.request_wdata", "u_core_registers.answer_data"]
reason = "address, write data and read data are held while the request or acknowledge level is high, and read only once its synchronized copy is seen"

# scan flops are swapped in and stitched during layout, and the RTL threads the chains through the partitions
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
