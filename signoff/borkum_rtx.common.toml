# ports, macros, crossings and waivers shared by every level: each grade's base and ECO revisions and the
# long-reach derivative, which keeps the base's names
# scan ports in functional mode: timed like the east-edge ports of clk_core, since scan_en holds them
# out of every functional path
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

# shift mode: every port is timed on scan_clk with 4 ns each way, as the tester gives
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement and stitched again in clock-leaf order after the clock tree"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_hif_n", "rst_ring_n"]
reason = "each domain reset is asynchronous at its port and passes a three-flop synchronizer"

[power]
workload = "test=workload,seed=1$bench_period"

[[crossing]]
scheme = "synchroniser"
from = ["core_quiet", "ingress_pause", "u_cpl_fifo.read_gray_q", "u_cpl_fifo.u_link_core.core_ack", "u_cpl_fifo.u_link_core.core_req", "u_cpl_fifo.u_link_hif.hif_req", "u_cpl_fifo.write_gray_q", "u_csr.armed_q", "u_csr.csr_ack", "u_ingress.read_gray_q", "u_ingress.record_gray_q", "u_ingress.u_link_core.core_ack", "u_ingress.u_link_core.core_req", "u_ingress.u_link_hif.hif_req", "u_ring_node.csr_req"]
reason = "Gray-coded FIFO pointers that change one bit per edge, the FIFO reset handshake, the ingress hold levels and the ring request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_hif_sync.stage_q[2]"]
reason = "the synchronized host-interface reset, taken into the core domain through a two-flop synchronizer for STATUS bit 3"

[[crossing]]
scheme = "qualified"
from = ["u_cpl_fifo.g_entry[*].entry_q"]
to = ["u_cpl_fifo.cpl_data"]
reason = "completion FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.two_beat_q"]
to = ["u_ingress.head_two_q"]
reason = "the two-beat flag of each FIFO beat, read only after the synchronized record count shows its record whole"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.csr_write", "u_ring_node.csr_wdata", "u_ring_node.csr_addr"]
to = ["u_csr.write_q", "u_csr.wdata_q", "u_csr.addr_q"]
reason = "register request fields, held by the ring node from before it raises its request until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_csr.csr_err", "u_csr.csr_rdata"]
to = ["u_ring_node.response_q"]
reason = "register answer, held by the registers from before they raise the acknowledge until the request falls"

[[allow]]
what = "unread_input"
names = ["ack_data[25]", "ack_data[26]", "ack_data[27]", "ack_data[28]", "ack_data[29]", "ack_data[30]", "ack_data[31]", "ack_data[32]", "ack_data[33]", "ack_data[34]", "ack_data[35]", "ack_data[36]", "ack_data[37]", "ack_data[38]", "ack_data[39]", "ack_data[40]", "ack_data[41]", "ack_data[42]", "ack_data[43]", "ack_data[44]", "ack_data[45]", "ack_data[46]", "ack_data[47]", "ack_data[48]", "ack_data[49]", "ack_data[50]", "ack_data[51]", "ack_data[52]", "ack_data[53]", "ack_data[54]", "ack_data[55]", "ack_data[56]", "ack_data[57]", "ack_data[58]", "ack_data[59]", "ack_data[60]", "ack_data[61]", "ack_data[62]", "ack_data[63]"]
reason = "bits 63:25 of an ack flit are reserved, and the block ignores them"
