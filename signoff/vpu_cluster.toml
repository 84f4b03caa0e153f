include = ["signoff/vpu_cluster.limits.toml", "signoff/vpu_cluster.bumps.toml"]
design = "designs/vpu_cluster.json"
patience = 10

[files]
synth = "build/vpu_cluster/1_synth.v"
odb = "build/vpu_cluster/final.odb"
gds = "build/vpu_cluster/final.gds"

# Power is taken over the virus traffic alone. The run also preloads the registers, stores the results and
# reads the ring, which would halve the average.
[power]
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/vpu_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_cluster.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "vpu_lane"
lef = "build/vpu_lane/abstract/vpu_lane.lef"
gds = "build/vpu_lane/final.gds"
lib = { slow = "build/vpu_lane/abstract/vpu_lane_SS.lib", typical = "build/vpu_lane/abstract/vpu_lane_TT.lib", fast = "build/vpu_lane/abstract/vpu_lane_FF.lib" }

# Scan is stitched by placement, and the cluster's scan ports are gated by scan_en
[[inserted]]
hold = { scan_en = 0, "u_lane_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the cluster's scan ports are gated by scan_en in the floorplan; each lane's scan inputs, tied in the RTL, are joined to the chains then"

# Fields that the AXI port drives constant (Nottoway-VPU interface, AXI4 port): INCR bursts, sizes of 16 or
# 4 bytes, writes on 4-byte elements under AWID 0. The completion word's bits 31 to 18 are zero (Completion
# port).
[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_awburst", "axi_arsize[0]", "axi_awsize[0]", "axi_awaddr[0]", "axi_awaddr[1]",
  "axi_awid", "cmp_data[18]", "cmp_data[19]", "cmp_data[20]", "cmp_data[21]", "cmp_data[22]", "cmp_data[23]",
  "cmp_data[24]", "cmp_data[25]", "cmp_data[26]", "cmp_data[27]", "cmp_data[28]", "cmp_data[29]",
  "cmp_data[30]", "cmp_data[31]"]
reason = "INCR bursts of 16-byte or 4-byte transfers on 4-byte aligned elements, all writes under AWID 0, and the completion word's zero bits"

# Inputs the cluster does not need (Nottoway-VPU interface, AXI4 port and Vector model): write responses come
# in order under AWID 0, an error is bit 1 of a response, read beats are counted, and the command bits
# between and above the fields are unused.
[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_bresp[0]", "axi_rresp[0]", "axi_rlast", "cmd_data[77]", "cmd_data[78]",
  "cmd_data[79]", "cmd_data[88]", "cmd_data[89]", "cmd_data[90]", "cmd_data[91]", "cmd_data[92]",
  "cmd_data[93]", "cmd_data[94]", "cmd_data[95]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]",
  "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]",
  "cmd_data[121]", "cmd_data[122]", "cmd_data[123]"]
reason = "write IDs, the low bit of each response and RLAST carry nothing the cluster needs, and these command bits hold no field"

# Register ring crossings (Nottoway-VPU interface, Register ring). The ring node raises access_req with the
# address, write flag and data held until the acknowledge; the core side takes them when the request has
# passed its two-flop synchronizer, and returns access_rdata and access_done with access_ack, which the ring
# side synchronizes before it takes them. The core side of the handshake is reset with the ring, so a core
# reset leaves the acknowledge, the done flag and the read data as they are.
[[crossing]]
scheme = "synchroniser"
from = ["access_req_reg"]
to = ["u_cluster_regs.u_req_sync.stage1_reg"]
gated_by = ["access_rst_n_reg"]
reason = "request of the ring handshake, cleared with the handshake's synchronous reset, which is the ring reset synchronized to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["access_ack_reg", "core_ready_reg"]
reason = "acknowledge of the ring handshake, and the core's ready status read on the ring"

[[crossing]]
scheme = "qualified"
from = ["access_addr[*]_reg", "access_wdata[*]_reg", "access_write_reg"]
to = ["u_cluster_regs.addr_q[*]_reg", "u_cluster_regs.wdata_q[*]_reg", "u_cluster_regs.write_q_reg"]
reason = "held by the ring side from before the request until the acknowledge, taken when the synchronized request starts the access"

[[crossing]]
scheme = "qualified"
from = ["access_rdata[*]_reg", "access_done_reg"]
to = ["u_ring_node.response_data_q[*]_reg", "u_ring_node.status_q[*]_reg"]
reason = "held by the core side from before the acknowledge rises until the ring drops its request, and reset only with the ring, taken when the synchronized acknowledge arrives"

# Reset inputs, each into its own synchronizer (Nottoway-VPU interface, Clocks and resets)
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_ctrl.core_sync_rst_n_reg", "u_reset_ctrl.u_core_sync.stage1_n_reg",
      "u_reset_ctrl.axi_read_sync_rst_n_reg", "u_reset_ctrl.u_axi_read_sync.stage1_n_reg",
      "u_reset_ctrl.axi_write_sync_rst_n_reg", "u_reset_ctrl.u_axi_write_sync.stage1_n_reg"]
reason = "asynchronous assertion, synchronized release on core_clk; the core synchronizer and its copies beside the AXI read and write ports"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring_rst_sync_n_reg", "u_reset_ctrl.u_ring_sync.stage1_n_reg",
      "access_rst_n_reg", "u_reset_ctrl.u_access_sync.stage1_n_reg"]
reason = "asynchronous assertion, synchronized release on ring_clk for the ring node and on core_clk for the core side of the ring handshake"
