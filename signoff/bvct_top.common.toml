# Top-level sign-off, common to both grades and to release 3.3's change

[[inserted]]
hold = { scan_en = 0, "u_trk*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan; the stitched top segments drive the partitions' scan inputs, which feed only scan muxes that scan_en holds off in functional mode"

# Drive and load of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan chains: a quarter of the period for the tester at each end
[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]

# Scan shift keeps the functional delays of the data ports
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "eg_*"
modes = ["shift"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 18.0]

# Ring crossing: handshake controls and status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.core_ready", "u_ring_crossing.acknowledge", "u_ring_crossing.request", "u_sequencer.swap_pending"]
reason = "each control and status level crosses through its own two-stage synchronizer"

# Ring crossing: request held while the request level is high
[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.held_address", "u_ring_crossing.held_data", "u_ring_crossing.held_write"]
reason = "held steady from before the request rises until the synchronized acknowledge, and read only behind the synchronized request"

# Ring crossing: answer held while the acknowledge level is high
[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.answer_data", "u_ring_crossing.answer_refused"]
reason = "held steady while the acknowledge is high, and read only behind the synchronized acknowledge"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "the ring reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the core reset is asserted asynchronously and released through its synchronizer"

# Scan shift
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["ring_rst_n", "rst_n", "u_ring_crossing.held_address", "u_ring_crossing.held_data", "u_ring_crossing.held_write"]
reason = "in test mode the tester holds both resets deasserted or changes them only with both clocks stopped, and runs both clocks from one 25 MHz source (integration page, section Test mode), so no path here crosses between unrelated clocks"
