# SRAMs of the kit, simulated by the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# reset pins, asynchronous; their input delay only places them on a clock for the timer
[[timing.port]]
name = ["*_rst_n"]
input_ns = [0.0, 0.1]

# neighbors' drivers and loads, as the constraints set them
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# scan ports, idle in the functional mode
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# functional ports in the shift mode keep their functional budgets
[[timing.port]]
name = ["rxa_valid", "rxa_header*", "rxa_data*", "rxb_valid", "rxb_header*", "rxb_data*"]
modes = ["shift"]
input_ns = [0.06, 1.24]

[[timing.port]]
name = ["rxr_valid", "rxr_header*", "rxr_data*"]
modes = ["shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tuser*", "m_axis_tvalid", "m_axis_tlast"]
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["ring_in_valid", "ring_in_data*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rxa_rst_n", "rxb_rst_n", "rxr_rst_n", "ring_rst_n"]
reason = "asserted asynchronously and released through mdd_reset_sync in each domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_*.wptr_gray_q*", "u_lane_*.rptr_gray_q*"]
reason = "Gray pointers of the elastic buffers, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_*.write_reset_q", "u_lane_*.lane_rst_q"]
reason = "lane reset handshake between the write and read sides of an elastic buffer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_toggle_q", "u_ring.ack_toggle_q"]
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst.hold_q*", "u_ring.u_core_rst_sync.sync_q*"]
reason = "core reset state passed to the ring node and echoed back, so the node answers not-ready while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_lane_*.mem_q*"]
reason = "elastic-buffer words, read into the core only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_*_q*"]
reason = "ring request fields, held still while the request toggle is pending"

[[crossing]]
scheme = "qualified"
from = ["u_ring.rsp_*_q*"]
reason = "ring response fields, held still while the acknowledge toggle is pending"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
