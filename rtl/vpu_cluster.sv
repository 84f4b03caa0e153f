// Vector cluster top

module vpu_cluster
  import vpu_pkg::*;
(
  // clocks and resets
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // scan
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out,

  // register ring
  input  logic [7:0]    ring_in,
  input  logic          ring_in_valid,
  output logic [7:0]    ring_out,
  output logic          ring_out_valid,

  // commands
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [127:0]  cmd_data,

  // completions
  output logic          cmp_valid,
  input  logic          cmp_ready,
  output logic [31:0]   cmp_data,

  // AXI4 write address
  output logic [3:0]    axi_awid,
  output logic [31:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic          axi_awvalid,
  input  logic          axi_awready,

  // AXI4 write data
  output logic [127:0]  axi_wdata,
  output logic [15:0]   axi_wstrb,
  output logic          axi_wlast,
  output logic          axi_wvalid,
  input  logic          axi_wready,

  // AXI4 write response
  input  logic [3:0]    axi_bid,
  input  logic [1:0]    axi_bresp,
  input  logic          axi_bvalid,
  output logic          axi_bready,

  // AXI4 read address
  output logic [3:0]    axi_arid,
  output logic [31:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  output logic          axi_arvalid,
  input  logic          axi_arready,

  // AXI4 read data
  input  logic [3:0]    axi_rid,
  input  logic [127:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,
  input  logic          axi_rvalid,
  output logic          axi_rready
);

  // resets
  logic lane_rst_n;
  logic top_rst_n;
  logic port_enable;
  logic axi_read_enable;
  logic axi_write_enable;
  logic ring_rst_sync_n;
  logic access_rst_n;
  logic core_ready;

  reset_ctrl u_reset_ctrl (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .lane_rst_n      (lane_rst_n),
    .top_rst_n       (top_rst_n),
    .port_enable     (port_enable),
    .axi_read_enable (axi_read_enable),
    .axi_write_enable(axi_write_enable),
    .core_ready      (core_ready),
    .ring_sync_rst_n (ring_rst_sync_n),
    .access_rst_n    (access_rst_n)
  );

  // command queue
  logic         queue_valid;
  logic [127:0] queue_data;
  logic         queue_pop;

  cmd_queue u_cmd_queue (
    .clk         (core_clk),
    .rst_n       (top_rst_n),
    .test_enable (scan_en),
    .port_enable (port_enable),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .out_valid   (queue_valid),
    .out_data    (queue_data),
    .out_ready   (queue_pop)
  );

  // fetch and decode
  logic        bc_valid;
  bc_instr_t   bc_instr;
  logic        bc_ready;
  logic        vlu_op_valid;
  mem_op_t     vlu_op;
  logic        vlu_op_ready;
  logic        vsu_op_valid;
  mem_op_t     vsu_op;
  logic        vsu_op_ready;
  logic        blk_can_start;
  logic [1:0]  blk_slot;
  logic        blocks_idle;
  logic        blk_start;
  logic [15:0] blk_tag;
  logic        blk_issue;
  logic        blk_store;
  logic        blk_close;
  logic        blk_illegal;

  vfu u_vfu (
    .clk           (core_clk),
    .rst_n         (top_rst_n),
    .test_enable   (scan_en),
    .cmd_valid     (queue_valid),
    .cmd_data      (queue_data),
    .cmd_pop       (queue_pop),
    .bc_valid      (bc_valid),
    .bc_data       (bc_instr),
    .bc_ready      (bc_ready),
    .vlu_op_valid  (vlu_op_valid),
    .vlu_op        (vlu_op),
    .vlu_op_ready  (vlu_op_ready),
    .vsu_op_valid  (vsu_op_valid),
    .vsu_op        (vsu_op),
    .vsu_op_ready  (vsu_op_ready),
    .blk_can_start (blk_can_start),
    .blk_slot      (blk_slot),
    .blocks_idle   (blocks_idle),
    .blk_start     (blk_start),
    .blk_tag       (blk_tag),
    .blk_issue     (blk_issue),
    .blk_store     (blk_store),
    .blk_close     (blk_close),
    .blk_illegal   (blk_illegal)
  );

  // broadcast pipeline and lane returns
  logic                                lb_valid;
  logic [1:0]                          lb_lane;
  logic [BEAT_BITS-1:0]                lb_data;
  logic [NUM_LANES-1:0]                lb_credit;
  logic [NUM_LANES-1:0]                vsu_st_valid;
  logic [NUM_LANES-1:0][BEAT_BITS-1:0] vsu_st_data;
  logic [NUM_LANES-1:0]                vsu_st_credit;
  logic [NUM_LANES-1:0]                lane_bc_valid;
  logic [NUM_LANES-1:0][BC_BITS-1:0]   lane_bc_data;
  logic [NUM_LANES-1:0]                lane_bc_credit;
  logic [NUM_LANES-1:0]                lane_ld_valid;
  logic [NUM_LANES-1:0][BEAT_BITS-1:0] lane_ld_data;
  logic [NUM_LANES-1:0]                lane_ld_credit;
  logic [NUM_LANES-1:0]                lane_st_valid;
  logic [NUM_LANES-1:0][BEAT_BITS-1:0] lane_st_data;
  logic [NUM_LANES-1:0]                lane_st_credit;
  logic [NUM_LANES-1:0]                lane_rt_valid;
  logic [NUM_LANES-1:0][15:0]          lane_sts_cnt;
  logic [NUM_LANES-1:0]                lane_sts_busy;

  bcast u_bcast (
    .clk            (core_clk),
    .rst_n          (top_rst_n),
    .test_enable    (scan_en),
    .in_valid       (bc_valid),
    .in_data        (bc_instr),
    .in_ready       (bc_ready),
    .lb_valid       (lb_valid),
    .lb_lane        (lb_lane),
    .lb_data        (lb_data),
    .lb_credit      (lb_credit),
    .vsu_st_valid   (vsu_st_valid),
    .vsu_st_data    (vsu_st_data),
    .vsu_st_credit  (vsu_st_credit),
    .lane_bc_valid  (lane_bc_valid),
    .lane_bc_data   (lane_bc_data),
    .lane_bc_credit (lane_bc_credit),
    .lane_ld_valid  (lane_ld_valid),
    .lane_ld_data   (lane_ld_data),
    .lane_ld_credit (lane_ld_credit),
    .lane_st_valid  (lane_st_valid),
    .lane_st_data   (lane_st_data),
    .lane_st_credit (lane_st_credit)
  );

  // ordering and index beats between the memory units
  localparam int ORD_OPS = 4;

  logic [ORD_OPS-1:0]       ld_ord_valid;
  logic [ORD_OPS-1:0][7:0]  ld_ord_seq;
  logic [ORD_OPS-1:0][31:0] ld_ord_low;
  logic [ORD_OPS-1:0][31:0] ld_ord_high;
  logic [ORD_OPS-1:0]       ld_ord_all;
  logic                     ld_wait_valid;
  logic [7:0]               ld_wait_seq;
  logic                     ld_oldest_valid;
  logic [7:0]               ld_oldest_seq;
  logic [ORD_OPS-1:0]       st_ord_valid;
  logic [ORD_OPS-1:0][7:0]  st_ord_seq;
  logic [ORD_OPS-1:0][31:0] st_ord_low;
  logic [ORD_OPS-1:0][31:0] st_ord_high;
  logic [ORD_OPS-1:0]       st_ord_all;
  logic                     st_wait_valid;
  logic [7:0]               st_wait_seq;
  logic                     st_oldest_valid;
  logic [7:0]               st_oldest_seq;
  logic                     idx_valid;
  logic [BEAT_BITS-1:0]     idx_data;
  logic                     idx_ready;

  // load unit
  logic       load_error_valid;
  logic [1:0] load_error_block;

  vlu #(
    .ORD_OPS (ORD_OPS)
  ) u_vlu (
    .clk             (core_clk),
    .rst_n           (top_rst_n),
    .axi_enable      (axi_read_enable),
    .port_enable     (port_enable),
    .test_enable     (scan_en),
    .op_valid        (vlu_op_valid),
    .op              (vlu_op),
    .op_ready        (vlu_op_ready),
    .ld_ord_valid    (ld_ord_valid),
    .ld_ord_seq      (ld_ord_seq),
    .ld_ord_low      (ld_ord_low),
    .ld_ord_high     (ld_ord_high),
    .ld_ord_all      (ld_ord_all),
    .ld_wait_valid   (ld_wait_valid),
    .ld_wait_seq     (ld_wait_seq),
    .ld_oldest_valid (ld_oldest_valid),
    .ld_oldest_seq   (ld_oldest_seq),
    .st_ord_valid    (st_ord_valid),
    .st_ord_seq      (st_ord_seq),
    .st_ord_low      (st_ord_low),
    .st_ord_high     (st_ord_high),
    .st_ord_all      (st_ord_all),
    .st_wait_valid   (st_wait_valid),
    .st_wait_seq     (st_wait_seq),
    .st_oldest_valid (st_oldest_valid),
    .st_oldest_seq   (st_oldest_seq),
    .idx_valid       (idx_valid),
    .idx_data        (idx_data),
    .idx_ready       (idx_ready),
    .lb_valid        (lb_valid),
    .lb_lane         (lb_lane),
    .lb_data         (lb_data),
    .lb_credit       (lb_credit),
    .err_valid       (load_error_valid),
    .err_block       (load_error_block),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready)
  );

  // store unit
  logic       store_done_valid;
  logic [1:0] store_done_block;
  logic       store_done_error;

  vsu #(
    .ORD_OPS (ORD_OPS)
  ) u_vsu (
    .clk             (core_clk),
    .rst_n           (top_rst_n),
    .axi_enable      (axi_write_enable),
    .port_enable     (port_enable),
    .test_enable     (scan_en),
    .op_valid        (vsu_op_valid),
    .op              (vsu_op),
    .op_ready        (vsu_op_ready),
    .st_ord_valid    (st_ord_valid),
    .st_ord_seq      (st_ord_seq),
    .st_ord_low      (st_ord_low),
    .st_ord_high     (st_ord_high),
    .st_ord_all      (st_ord_all),
    .st_wait_valid   (st_wait_valid),
    .st_wait_seq     (st_wait_seq),
    .st_oldest_valid (st_oldest_valid),
    .st_oldest_seq   (st_oldest_seq),
    .ld_ord_valid    (ld_ord_valid),
    .ld_ord_seq      (ld_ord_seq),
    .ld_ord_low      (ld_ord_low),
    .ld_ord_high     (ld_ord_high),
    .ld_ord_all      (ld_ord_all),
    .ld_wait_valid   (ld_wait_valid),
    .ld_wait_seq     (ld_wait_seq),
    .ld_oldest_valid (ld_oldest_valid),
    .ld_oldest_seq   (ld_oldest_seq),
    .lane_st_valid   (vsu_st_valid),
    .lane_st_data    (vsu_st_data),
    .lane_st_credit  (vsu_st_credit),
    .idx_valid       (idx_valid),
    .idx_data        (idx_data),
    .idx_ready       (idx_ready),
    .done_valid      (store_done_valid),
    .done_block      (store_done_block),
    .done_error      (store_done_error),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready)
  );

  // completion
  logic block_in_flight;
  logic bus_error_set;
  logic illegal_set;

  cmp_unit u_cmp_unit (
    .clk              (core_clk),
    .rst_n            (top_rst_n),
    .port_enable      (port_enable),
    .test_enable      (scan_en),
    .blk_start        (blk_start),
    .blk_tag          (blk_tag),
    .blk_slot         (blk_slot),
    .blk_can_start    (blk_can_start),
    .blocks_idle      (blocks_idle),
    .blk_issue        (blk_issue),
    .blk_store        (blk_store),
    .blk_close        (blk_close),
    .blk_illegal      (blk_illegal),
    .lane_retire      (lane_rt_valid),
    .load_error_valid (load_error_valid),
    .load_error_block (load_error_block),
    .store_done_valid (store_done_valid),
    .store_done_block (store_done_block),
    .store_done_error (store_done_error),
    .cmp_valid        (cmp_valid),
    .cmp_ready        (cmp_ready),
    .cmp_data         (cmp_data),
    .block_in_flight  (block_in_flight),
    .bus_error_set    (bus_error_set),
    .illegal_set      (illegal_set)
  );

  // register ring
  logic        access_req;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic        access_done;
  logic [31:0] access_rdata;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .core_ready     (core_ready)
  );

  // registers
  logic       cnt_en;
  logic       cnt_clr;
  logic [2:0] cnt_sel;

  cluster_regs u_cluster_regs (
    .clk             (core_clk),
    .rst_n           (top_rst_n),
    .access_rst_n    (access_rst_n),
    .access_req      (access_req),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .block_in_flight (block_in_flight),
    .lane_busy       (lane_sts_busy),
    .bus_error_set   (bus_error_set),
    .illegal_set     (illegal_set),
    .cnt_en          (cnt_en),
    .cnt_clr         (cnt_clr),
    .cnt_sel         (cnt_sel),
    .lane_cnt        (lane_sts_cnt)
  );

  // lanes
  vpu_lane u_lane_0 (
    .core_clk    (core_clk),
    .core_rst_n  (lane_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .bc_valid    (lane_bc_valid[0]),
    .bc_data     (lane_bc_data[0]),
    .bc_credit   (lane_bc_credit[0]),
    .ld_valid    (lane_ld_valid[0]),
    .ld_data     (lane_ld_data[0]),
    .ld_credit   (lane_ld_credit[0]),
    .st_valid    (lane_st_valid[0]),
    .st_data     (lane_st_data[0]),
    .st_credit   (lane_st_credit[0]),
    .rt_valid    (lane_rt_valid[0]),
    .cfg_cnt_en  (cnt_en),
    .cfg_cnt_clr (cnt_clr),
    .cfg_cnt_sel (cnt_sel),
    .sts_cnt     (lane_sts_cnt[0]),
    .sts_busy    (lane_sts_busy[0])
  );

  vpu_lane u_lane_1 (
    .core_clk    (core_clk),
    .core_rst_n  (lane_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .bc_valid    (lane_bc_valid[1]),
    .bc_data     (lane_bc_data[1]),
    .bc_credit   (lane_bc_credit[1]),
    .ld_valid    (lane_ld_valid[1]),
    .ld_data     (lane_ld_data[1]),
    .ld_credit   (lane_ld_credit[1]),
    .st_valid    (lane_st_valid[1]),
    .st_data     (lane_st_data[1]),
    .st_credit   (lane_st_credit[1]),
    .rt_valid    (lane_rt_valid[1]),
    .cfg_cnt_en  (cnt_en),
    .cfg_cnt_clr (cnt_clr),
    .cfg_cnt_sel (cnt_sel),
    .sts_cnt     (lane_sts_cnt[1]),
    .sts_busy    (lane_sts_busy[1])
  );

  vpu_lane u_lane_2 (
    .core_clk    (core_clk),
    .core_rst_n  (lane_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .bc_valid    (lane_bc_valid[2]),
    .bc_data     (lane_bc_data[2]),
    .bc_credit   (lane_bc_credit[2]),
    .ld_valid    (lane_ld_valid[2]),
    .ld_data     (lane_ld_data[2]),
    .ld_credit   (lane_ld_credit[2]),
    .st_valid    (lane_st_valid[2]),
    .st_data     (lane_st_data[2]),
    .st_credit   (lane_st_credit[2]),
    .rt_valid    (lane_rt_valid[2]),
    .cfg_cnt_en  (cnt_en),
    .cfg_cnt_clr (cnt_clr),
    .cfg_cnt_sel (cnt_sel),
    .sts_cnt     (lane_sts_cnt[2]),
    .sts_busy    (lane_sts_busy[2])
  );

  vpu_lane u_lane_3 (
    .core_clk    (core_clk),
    .core_rst_n  (lane_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .bc_valid    (lane_bc_valid[3]),
    .bc_data     (lane_bc_data[3]),
    .bc_credit   (lane_bc_credit[3]),
    .ld_valid    (lane_ld_valid[3]),
    .ld_data     (lane_ld_data[3]),
    .ld_credit   (lane_ld_credit[3]),
    .st_valid    (lane_st_valid[3]),
    .st_data     (lane_st_data[3]),
    .st_credit   (lane_st_credit[3]),
    .rt_valid    (lane_rt_valid[3]),
    .cfg_cnt_en  (cnt_en),
    .cfg_cnt_clr (cnt_clr),
    .cfg_cnt_sel (cnt_sel),
    .sts_cnt     (lane_sts_cnt[3]),
    .sts_busy    (lane_sts_busy[3])
  );

  // The top's own chains are stitched by the flow.
  logic unused_scan_in;

  assign scan_out[19:16] = '0;
  assign unused_scan_in = ^scan_in[19:16];

endmodule
