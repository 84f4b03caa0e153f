// Vector load unit

module vlu
  import vpu_pkg::*;
#(
  parameter int ORD_OPS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     axi_enable,
  input  logic                     port_enable,
  input  logic                     test_enable,

  // load operations from vfu
  input  logic                     op_valid,
  input  mem_op_t                  op,
  output logic                     op_ready,

  // ordering against vsu
  output logic [ORD_OPS-1:0]       ld_ord_valid,
  output logic [ORD_OPS-1:0][7:0]  ld_ord_seq,
  output logic [ORD_OPS-1:0][31:0] ld_ord_low,
  output logic [ORD_OPS-1:0][31:0] ld_ord_high,
  output logic [ORD_OPS-1:0]       ld_ord_all,
  output logic                     ld_wait_valid,
  output logic [7:0]               ld_wait_seq,
  output logic                     ld_oldest_valid,
  output logic [7:0]               ld_oldest_seq,
  input  logic [ORD_OPS-1:0]       st_ord_valid,
  input  logic [ORD_OPS-1:0][7:0]  st_ord_seq,
  input  logic [ORD_OPS-1:0][31:0] st_ord_low,
  input  logic [ORD_OPS-1:0][31:0] st_ord_high,
  input  logic [ORD_OPS-1:0]       st_ord_all,
  input  logic                     st_wait_valid,
  input  logic [7:0]               st_wait_seq,
  input  logic                     st_oldest_valid,
  input  logic [7:0]               st_oldest_seq,

  // index beats for indexed loads, from vsu
  input  logic                     idx_valid,
  input  logic [BEAT_BITS-1:0]     idx_data,
  output logic                     idx_ready,

  // load beats to the broadcast pipeline
  output logic                     lb_valid,
  output logic [1:0]               lb_lane,
  output logic [BEAT_BITS-1:0]     lb_data,
  input  logic [NUM_LANES-1:0]     lb_credit,

  // errors to completion
  output logic                     err_valid,
  output logic [1:0]               err_block,

  // AXI4 read channels
  output logic [3:0]               axi_arid,
  output logic [31:0]              axi_araddr,
  output logic [7:0]               axi_arlen,
  output logic [2:0]               axi_arsize,
  output logic [1:0]               axi_arburst,
  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  input  logic [3:0]               axi_rid,
  input  logic [127:0]             axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,
  input  logic                     axi_rvalid,
  output logic                     axi_rready
);

  localparam int PTR_BITS = $clog2(ORD_OPS);
  localparam int SLOTS = 512;
  localparam int UNIT_OPS = 4;

  // operation table
  logic [ORD_OPS-1:0]        t_valid;
  logic [ORD_OPS-1:0]        t_unit;
  logic [ORD_OPS-1:0]        t_index;
  logic [ORD_OPS-1:0][31:0]  t_base;
  logic [ORD_OPS-1:0][31:0]  t_stride;
  logic [ORD_OPS-1:0][12:0]  t_vl;
  logic [ORD_OPS-1:0][7:0]   t_seq;
  logic [ORD_OPS-1:0][1:0]   t_block;
  logic [ORD_OPS-1:0][31:0]  t_low;
  logic [ORD_OPS-1:0][31:0]  t_high;
  logic [ORD_OPS-1:0]        t_all;
  logic [ORD_OPS-1:0]        t_range_ok;
  logic [ORD_OPS-1:0]        t_issued;
  logic [ORD_OPS-1:0][12:0]  t_returned;
  logic [ORD_OPS-1:0][12:0]  t_need;
  logic [ORD_OPS-1:0]        t_err;
  logic [ORD_OPS-1:0]        t_ordered;

  logic [PTR_BITS-1:0] alloc_ptr;
  logic [PTR_BITS-1:0] issue_ptr;
  logic [PTR_BITS-1:0] retire_ptr;
  logic [PTR_BITS:0]   entries;
  logic [PTR_BITS:0]   entries_next;

  logic accept;
  logic retire;

  // Sequence numbers are compared modulo 256, so an operation is not taken
  // while it is 64 or more ahead of the other unit's oldest operation
  logic       room;
  logic [7:0] lead;
  logic       too_far;

  assign lead = op.seq - st_oldest_seq;
  assign too_far = st_oldest_valid && lead >= 8'd64 && !lead[7];
  assign op_ready = room && !too_far;
  assign accept = op_valid && op_ready;
  assign entries_next = entries + (PTR_BITS+1)'(accept) - (PTR_BITS+1)'(retire);
  assign retire = t_valid[retire_ptr] && t_range_ok[retire_ptr] && t_ordered[retire_ptr] && t_issued[retire_ptr];

  // decode the accepted operation
  logic        op_unit;
  logic        op_index;
  logic [12:0] op_beats_total;
  logic [12:0] op_mem_beats;

  assign op_unit = op.opcode == OP_VLD;
  assign op_index = op.opcode == OP_VLDX;
  assign op_mem_beats = (op.vl + 13'(op.base[3:2]) + 13'd3) >> 2;
  assign op_beats_total = op_unit ? op_mem_beats : op.vl;

  // ranges in acceptance order
  logic                range_pending;
  logic                range_valid;
  logic [PTR_BITS-1:0] range_ptr;
  logic [31:0]         range_low;
  logic [31:0]         range_high;
  logic                range_all;

  assign range_pending = t_valid[range_ptr] && !t_range_ok[range_ptr];

  // The fields of the entry at range_ptr are registered ahead of the range unit, so that the entry select is
  // not in series with the unit's 48-bit sums: that chain, from range_ptr to the range registers, was the
  // cluster's worst setup path at global routing (-57.4 ps at SS, run record 'Eighth full pass'). A range
  // now ends one cycle later; until then the entry counts as spanning every address. The registered copy is
  // valid from the cycle after range_ptr settles on a pending entry, and not in the cycle after a range ends,
  // when it still holds the entry just done.
  logic        range_in_valid;
  logic        range_in_strided;
  logic        range_in_all;
  logic [31:0] range_in_base;
  logic [31:0] range_in_stride;
  logic [12:0] range_in_vl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_in_valid <= 1'b0;
      range_in_strided <= 1'b0;
      range_in_all <= 1'b0;
      range_in_base <= '0;
      range_in_stride <= '0;
      range_in_vl <= '0;
    end else begin
      range_in_valid <= range_pending && !range_valid;
      range_in_strided <= !t_unit[range_ptr] && !t_index[range_ptr];
      range_in_all <= t_index[range_ptr];
      range_in_base <= t_base[range_ptr];
      range_in_stride <= t_stride[range_ptr];
      range_in_vl <= t_vl[range_ptr];
    end
  end

  mem_range u_range (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (range_in_valid && range_pending),
    .in_strided (range_in_strided),
    .in_all     (range_in_all),
    .in_base    (range_in_base),
    .in_stride  (range_in_stride),
    .in_vl      (range_in_vl),
    .out_valid  (range_valid),
    .out_low    (range_low),
    .out_high   (range_high),
    .out_all    (range_all)
  );

  // export the loads that have not had their last R beat
  always_comb begin
    for (int i = 0; i < ORD_OPS; i++) begin
      ld_ord_valid[i] = t_valid[i] && !t_ordered[i];
      ld_ord_seq[i] = t_seq[i];
      ld_ord_low[i] = t_low[i];
      ld_ord_high[i] = t_high[i];
      ld_ord_all[i] = t_all[i] || !t_range_ok[i];
    end
  end

  assign ld_wait_valid = op_valid;
  assign ld_wait_seq = op.seq;
  assign ld_oldest_valid = entries != '0 || op_valid;
  assign ld_oldest_seq = (entries != '0) ? t_seq[retire_ptr] : op.seq;

  // hold the head operation while an older store can overlap it
  logic                engine_busy;
  logic                conflict;
  logic                hold_clear;
  logic [PTR_BITS-1:0] hold_entry;

  mem_hold #(
    .OPS (ORD_OPS)
  ) u_hold (
    .check_all        (t_all[issue_ptr]),
    .check_seq        (t_seq[issue_ptr]),
    .check_low        (t_low[issue_ptr]),
    .check_high       (t_high[issue_ptr]),
    .other_valid      (st_ord_valid),
    .other_seq        (st_ord_seq),
    .other_low        (st_ord_low),
    .other_high       (st_ord_high),
    .other_all        (st_ord_all),
    .other_wait_valid (st_wait_valid),
    .other_wait_seq   (st_wait_seq),
    .conflict         (conflict)
  );

  // The check is registered, so it counts only for the entry it was made for
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_clear <= 1'b0;
      hold_entry <= '0;
    end else begin
      hold_clear <= t_valid[issue_ptr] && !t_issued[issue_ptr] && t_range_ok[issue_ptr]
                    && !engine_busy && !conflict;
      hold_entry <= issue_ptr;
    end
  end

  // issue engine state
  logic                e_unit;
  logic                e_index;
  logic [PTR_BITS-1:0] e_entry;
  logic [31:0]         e_addr;
  logic [31:0]         e_base;
  logic [31:0]         e_stride;
  logic [12:0]         e_left;
  logic [12:0]         e_element;
  logic [12:0]         e_last;
  logic                e_extra;
  logic [8:0]          e_slot;
  logic [1:0]          e_assembly;

  logic [8:0]  next_slot;
  logic [9:0]  free_slots;
  logic        staging_full;
  logic        unit_fifo_full;
  logic        start;

  // start values from the head entry
  logic [12:0] head_vl;
  logic [31:0] head_base;
  logic [10:0] head_beats;
  logic [12:0] head_mem_beats;
  logic [1:0]  head_rotate;
  logic        head_flush;

  assign head_vl = t_vl[issue_ptr];
  assign head_base = t_base[issue_ptr];
  assign head_rotate = head_base[3:2];
  assign head_beats = 11'((head_vl + 13'd3) >> 2);
  assign head_mem_beats = t_need[issue_ptr];
  assign head_flush = (head_rotate != '0) && (head_mem_beats == 13'(head_beats));

  // An operation of length 0 only moves the issue pointer on
  logic skip;

  assign skip = !engine_busy && t_valid[issue_ptr] && !t_issued[issue_ptr] && head_vl == '0;
  assign start = !engine_busy && hold_clear && (hold_entry == issue_ptr)
                 && t_valid[issue_ptr] && !t_issued[issue_ptr] && head_vl != '0
                 && !staging_full && !(t_unit[issue_ptr] && unit_fifo_full);

  // room in the AR queue
  logic ar_free;
  logic ar_full;

  assign ar_free = !ar_full;

  // unit-stride bursts stop at each 256-byte boundary, so none crosses 4 KiB
  logic [4:0]  burst_room;
  logic [4:0]  burst_len;
  logic        unit_issue;
  logic        unit_last;

  assign burst_room = 5'd16 - 5'(e_addr[7:4]);
  assign burst_len = (e_left < 13'(burst_room)) ? 5'(e_left) : burst_room;
  assign unit_issue = engine_busy && e_unit && ar_free && (free_slots >= 10'(burst_len));
  assign unit_last = e_left == 13'(burst_len);

  // elements use IDs 1 to 15 in turn, each with one transfer outstanding
  logic [15:1]      id_busy;
  logic [15:1][1:0] id_assembly;
  logic [15:1][1:0] id_position;
  logic [15:1][1:0] id_word;
  logic [15:1][PTR_BITS-1:0] id_entry;
  logic [3:0]       next_id;
  logic [3:0]       next_id_next;

  // assembly of four elements into one beat
  logic [3:0]       a_busy;
  logic [15:0]      a_got;
  logic [3:0][3:0]  a_expect;
  logic [3:0][8:0]  a_slot;
  logic [3:0][3:0][31:0] a_data;
  logic [1:0]       a_alloc;
  logic [1:0]       a_head;

  logic [1:0]  element_position;
  logic        element_first;
  logic        element_last;
  logic [31:0] element_addr;
  logic [12:0] element_after;
  logic [3:0]  element_expect;
  logic        element_issue;
  logic        id_free;
  logic        slot_room;

  assign element_position = e_element[1:0];
  assign element_first = element_position == 2'd0;
  assign element_after = e_last - e_element;
  assign element_expect = (element_after >= 13'd3) ? 4'b1111 : 4'((5'd2 << element_after[1:0]) - 5'd1);
  assign element_addr = e_index ? e_base + idx_data[32*element_position +: 32] : e_addr;
  assign element_issue = engine_busy && !e_unit && ar_free && id_free
                         && (!e_index || idx_valid)
                         && (!element_first || (!a_busy[a_alloc] && slot_room));

  assign idx_ready = element_issue && e_index && (element_position == 2'd3 || element_last);

  // issue engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      e_left <= '0;
      e_element <= '0;
      e_slot <= '0;
      e_assembly <= '0;
      next_slot <= '0;
      issue_ptr <= '0;
      next_id <= 4'd1;
    end else begin
      next_id <= next_id_next;
      if (skip) begin
        issue_ptr <= issue_ptr + 1'b1;
      end
      if (start) begin
        engine_busy <= 1'b1;
        e_left <= head_mem_beats;
        e_element <= '0;
        e_slot <= next_slot;
        next_slot <= next_slot + 9'(head_beats);
      end

      if (unit_issue) begin
        e_left <= e_left - 13'(burst_len);
        if (unit_last) begin
          engine_busy <= 1'b0;
          issue_ptr <= issue_ptr + 1'b1;
        end
      end

      if (element_issue) begin
        e_element <= e_element + 13'd1;
        if (element_first) begin
          e_slot <= e_slot + 9'd1;
          e_assembly <= a_alloc;
        end
        if (element_last) begin
          engine_busy <= 1'b0;
          issue_ptr <= issue_ptr + 1'b1;
        end
      end
    end
  end

  // operation fields, loaded at the start
  logic start_clk;

  clock_gate u_start_cg (
    .clk_in      (clk),
    .enable      (start),
    .test_enable (test_enable),
    .reset       (!rst_n),
    .clk_out     (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      e_unit <= 1'b0;
      e_index <= 1'b0;
      e_entry <= '0;
      e_base <= '0;
      e_stride <= '0;
      e_last <= '0;
      e_extra <= 1'b0;
    end else begin
      e_unit <= t_unit[issue_ptr];
      e_index <= t_index[issue_ptr];
      e_entry <= issue_ptr;
      e_base <= head_base;
      e_stride <= t_stride[issue_ptr];
      e_last <= head_vl - 13'd1;
      e_extra <= head_mem_beats != 13'(head_beats);
    end
  end

  // The stride address is a one-cycle loop: add the stride every element
  logic address_clk;

  clock_gate u_address_cg (
    .clk_in      (clk),
    .enable      (start || unit_issue || element_issue),
    .test_enable (test_enable),
    .reset       (!rst_n),
    .clk_out     (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!rst_n) begin
      e_addr <= '0;
    end else if (start) begin
      e_addr <= t_unit[issue_ptr] ? {head_base[31:4], 4'b0} : head_base;
    end else if (unit_issue) begin
      e_addr <= e_addr + {23'b0, burst_len, 4'b0};
    end else begin
      e_addr <= e_addr + e_stride;
    end
  end

  // AR queue, IDs 1 to 15 carry one element each
  logic [44:0] ar_push_data;
  logic [44:0] ar_out;
  logic        ar_out_valid;

  assign ar_push_data = unit_issue ? {4'd0, e_addr, 8'(burst_len - 5'd1), 1'b0}
                                   : {next_id, element_addr[31:2], 2'b00, 8'd0, 1'b1};

  mem_request_queue #(
    .WIDTH (45)
  ) u_ar_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push      (unit_issue || element_issue),
    .push_data (ar_push_data),
    .full      (ar_full),
    .pop       (ar_out_valid && axi_arready && port_enable),
    .out_valid (ar_out_valid),
    .out_data  (ar_out)
  );

  // The last bit marks a 4-byte element transfer
  assign axi_arvalid = ar_out_valid && axi_enable;
  assign axi_arid = ar_out[44:41];
  assign axi_araddr = ar_out[40:9];
  assign axi_arlen = ar_out[8:1];
  assign axi_arsize = ar_out[0] ? 3'd2 : 3'd4;
  assign axi_arburst = 2'b01;

  // unit-stride operations waiting for their read data, in order
  logic [UNIT_OPS-1:0][8:0]          u_slot;
  logic [UNIT_OPS-1:0][1:0]          u_rotate;
  logic [UNIT_OPS-1:0][12:0]         u_mem_beats;
  logic [UNIT_OPS-1:0]               u_flush;
  logic [UNIT_OPS-1:0][PTR_BITS-1:0] u_entry;
  logic [1:0] u_write;
  logic [1:0] u_read;
  logic [2:0] u_count;
  logic       u_push;
  logic       u_pop;

  assign unit_fifo_full = u_count == 3'(UNIT_OPS);
  assign u_push = start && t_unit[issue_ptr];

  for (genvar i = 0; i < UNIT_OPS; i++) begin : g_unit_op
    logic                    unit_clk;
    logic [PTR_BITS+24:0]    fields;

    clock_gate u_unit_cg (
      .clk_in      (clk),
      .enable      (u_push && u_write == 2'(i)),
      .test_enable (test_enable),
      .reset       (!rst_n),
      .clk_out     (unit_clk)
    );

    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        fields <= '0;
      end else begin
        fields <= {next_slot, head_rotate, head_mem_beats, head_flush, issue_ptr};
      end
    end

    assign {u_slot[i], u_rotate[i], u_mem_beats[i], u_flush[i], u_entry[i]} = fields;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_write <= '0;
      u_read <= '0;
      u_count <= '0;
    end else begin
      if (u_push) begin
        u_write <= u_write + 2'd1;
      end
      if (u_pop) begin
        u_read <= u_read + 2'd1;
      end
      u_count <= u_count + 3'(u_push) - 3'(u_pop);
    end
  end

  // read data buffer behind a registered ready
  logic [1:0]       rb_count;
  logic             rb_write_ptr;
  logic             rb_read_ptr;
  logic [1:0][133:0] rb_entry;
  logic             rb_valid;
  logic [3:0]       rb_id;
  logic [1:0]       rb_resp;
  logic [127:0]     rb_data;
  logic             rready;
  logic             r_fire;
  logic             rb_pop;
  logic [1:0]       rb_count_next;

  // Internal handshakes use the registered port enable, so no path runs from
  // the reset pin through the synchronizer's clear into the logic. Only the
  // port outputs use the enable that falls without a clock edge.
  assign r_fire = axi_rvalid && rready && port_enable;
  assign axi_rready = rready && axi_enable;
  assign rb_valid = rb_count != '0;
  assign {rb_id, rb_resp, rb_data} = rb_entry[rb_read_ptr];
  assign rb_count_next = rb_count + 2'(r_fire) - 2'(rb_pop);

  for (genvar i = 0; i < 2; i++) begin : g_rb
    logic         rb_clk;
    logic [133:0] beat;

    clock_gate u_rb_cg (
      .clk_in      (clk),
      .enable      (r_fire && rb_write_ptr == 1'(i)),
      .test_enable (test_enable),
      .reset       (!rst_n),
      .clk_out     (rb_clk)
    );

    always_ff @(posedge rb_clk) begin
      if (!rst_n) begin
        beat <= '0;
      end else begin
        beat <= {axi_rid, axi_rresp, axi_rdata};
      end
    end

    assign rb_entry[i] = beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_count <= '0;
      rb_write_ptr <= 1'b0;
      rb_read_ptr <= 1'b0;
      rready <= 1'b0;
    end else begin
      rb_count <= rb_count_next;
      if (r_fire) begin
        rb_write_ptr <= !rb_write_ptr;
      end
      if (rb_pop) begin
        rb_read_ptr <= !rb_read_ptr;
      end
      rready <= rb_count_next != 2'd2;
    end
  end

  // unit-stride return: rotate with one held beat so beat i holds elements 4i to 4i+3
  logic [1:0]      held_free;
  logic [1:0]      put_valid;
  logic [1:0][8:0] put_slot;
  logic [1:0][BEAT_BITS-1:0] put_data;

  logic [12:0]  u_beat;
  logic [8:0]   u_out_slot;
  logic [95:0]  u_held;
  logic         u_flushing;
  logic         head_is_unit;
  logic         head_is_element;
  logic         unit_emit;
  logic         unit_take;
  logic         unit_op_last;
  logic [191:0] rotate_in;
  logic [127:0] rotated;
  logic [8:0]   unit_slot;

  assign head_is_unit = rb_valid && rb_id == 4'd0 && u_count != '0 && !u_flushing;
  assign head_is_element = rb_valid && rb_id != 4'd0;
  assign unit_slot = (u_beat == '0) ? u_slot[u_read] : u_out_slot;
  assign rotate_in = u_flushing ? {96'b0, u_held} : {rb_data[95:0], u_held};

  always_comb begin
    case (u_rotate[u_read])
      2'd1: rotated = rotate_in[0 +: 128];
      2'd2: rotated = rotate_in[32 +: 128];
      2'd3: rotated = rotate_in[64 +: 128];
      default: rotated = rb_data;
    endcase
  end

  always_comb begin
    unit_emit = 1'b0;
    unit_take = 1'b0;
    if (u_flushing) begin
      unit_emit = held_free[u_out_slot[0]];
    end else if (head_is_unit) begin
      if (u_rotate[u_read] != '0 && u_beat == '0) begin
        unit_take = 1'b1;
      end else begin
        unit_emit = held_free[unit_slot[0]];
        unit_take = unit_emit;
      end
    end
  end

  assign unit_op_last = u_beat == u_mem_beats[u_read] - 13'd1;
  assign u_pop = (u_flushing && unit_emit) || (unit_take && unit_op_last && !u_flush[u_read]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_beat <= '0;
      u_out_slot <= '0;
      u_flushing <= 1'b0;
    end else begin
      if (unit_emit) begin
        u_out_slot <= (u_flushing ? u_out_slot : unit_slot) + 9'd1;
      end else if (unit_take && u_beat == '0) begin
        u_out_slot <= u_slot[u_read];
      end
      if (u_flushing && unit_emit) begin
        u_flushing <= 1'b0;
      end
      if (unit_take) begin
        if (unit_op_last) begin
          u_beat <= '0;
          u_flushing <= u_flush[u_read];
        end else begin
          u_beat <= u_beat + 13'd1;
        end
      end
    end
  end

  logic held_clk;

  clock_gate u_held_cg (
    .clk_in      (clk),
    .enable      (unit_take),
    .test_enable (test_enable),
    .reset       (!rst_n),
    .clk_out     (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      u_held <= '0;
    end else begin
      u_held <= rb_data[127:32];
    end
  end

  // The last flag is not needed, beats are counted per operation
  logic unused_inputs;

  assign unused_inputs = ^{axi_rlast, rb_resp[0], element_addr[1:0]};

  // element return into its assembly beat
  logic [3:0]           rb_id_head;
  logic                 element_known;
  logic [1:0]           return_assembly;
  logic [1:0]           return_position;
  logic [31:0]          return_word;
  logic                 assembly_emit;

  assign rb_id_head = rb_id;
  assign element_known = head_is_element && id_busy[rb_id_head];
  assign return_assembly = id_assembly[rb_id_head];
  assign return_position = id_position[rb_id_head];
  assign return_word = rb_data[32*id_word[rb_id_head] +: 32];

  assign rb_pop = unit_take || head_is_element;

  // The ready to vsu feeds its store consumer, so the issue conditions are
  // kept as flip-flops judged a cycle ahead: the last element, a free ID and
  // a free staging slot
  logic [15:1] id_busy_next;
  logic [12:0] element_next;
  logic [12:0] last_next;

  always_comb begin
    id_busy_next = id_busy;
    if (element_issue) begin
      id_busy_next[next_id] = 1'b1;
    end
    if (element_known) begin
      id_busy_next[rb_id_head] = 1'b0;
    end
  end

  assign next_id_next = !element_issue ? next_id : (next_id == 4'd15) ? 4'd1 : next_id + 4'd1;
  assign element_next = start ? '0 : element_issue ? e_element + 13'd1 : e_element;
  assign last_next = start ? head_vl - 13'd1 : e_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_free <= 1'b1;
      element_last <= 1'b0;
    end else begin
      id_free <= !id_busy_next[next_id_next];
      element_last <= element_next == last_next;
    end
  end

  // The unit path has the held registers first, an assembled beat waits
  logic [8:0] unit_put_slot;
  logic [3:0] a_parity;
  logic       head_parity;

  assign unit_put_slot = u_flushing ? u_out_slot : unit_slot;
  assign head_parity = a_parity[a_head];
  assign assembly_emit = a_busy[a_head] && (a_got[4*a_head +: 4] == a_expect[a_head])
                         && held_free[head_parity]
                         && !(unit_emit && unit_put_slot[0] == head_parity);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_busy <= '0;
      a_busy <= '0;
      a_got <= '0;
      a_alloc <= '0;
      a_head <= '0;
    end else begin
      id_busy <= id_busy_next;
      if (element_issue) begin
        if (element_first) begin
          a_busy[a_alloc] <= 1'b1;
          a_got[4*a_alloc +: 4] <= '0;
          a_alloc <= a_alloc + 2'd1;
        end
      end
      if (element_known) begin
        a_got[{return_assembly, return_position}] <= 1'b1;
      end
      if (assembly_emit) begin
        a_busy[a_head] <= 1'b0;
        a_head <= a_head + 2'd1;
      end
    end
  end

  // destination of each element ID
  for (genvar i = 1; i < 16; i++) begin : g_id
    logic                  id_clk;
    logic [PTR_BITS+5:0]   fields;

    clock_gate u_id_cg (
      .clk_in      (clk),
      .enable      (element_issue && next_id == 4'(i)),
      .test_enable (test_enable),
      .reset       (!rst_n),
      .clk_out     (id_clk)
    );

    always_ff @(posedge id_clk) begin
      if (!rst_n) begin
        fields <= '0;
      end else begin
        fields <= {element_first ? a_alloc : e_assembly, element_position, element_addr[3:2], e_entry};
      end
    end

    assign {id_assembly[i], id_position[i], id_word[i], id_entry[i]} = fields;
  end

  // assembly registers
  for (genvar a = 0; a < 4; a++) begin : g_assembly
    logic        setup_clk;
    logic [12:0] setup;

    clock_gate u_setup_cg (
      .clk_in      (clk),
      .enable      (element_issue && element_first && a_alloc == 2'(a)),
      .test_enable (test_enable),
      .reset       (!rst_n),
      .clk_out     (setup_clk)
    );

    always_ff @(posedge setup_clk) begin
      if (!rst_n) begin
        setup <= '0;
      end else begin
        setup <= {element_expect, e_slot};
      end
    end

    assign {a_expect[a], a_slot[a]} = setup;
    assign a_parity[a] = setup[0];

    // Words that no element fills lie beyond the vector length, and the lanes never write them
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic        word_clk;
      logic [31:0] word;

      clock_gate u_word_cg (
        .clk_in      (clk),
        .enable      (element_known && return_assembly == 2'(a) && return_position == 2'(w)),
        .test_enable (test_enable),
        .reset       (!rst_n),
        .clk_out     (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (!rst_n) begin
          word <= '0;
        end else begin
          word <= return_word;
        end
      end

      assign a_data[a][w] = word;
    end
  end

  // staging writes
  always_comb begin
    put_valid = {assembly_emit, unit_emit};
    put_slot[0] = unit_put_slot;
    put_data[0] = rotated;
    put_slot[1] = a_slot[a_head];
    put_data[1] = a_data[a_head];
  end

  // staging and delivery
  logic slot_freed;

  vlu_staging u_staging (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .put_valid  (put_valid),
    .put_slot   (put_slot),
    .put_data   (put_data),
    .held_free  (held_free),
    .op_push    (start),
    .op_element (!t_unit[issue_ptr]),
    .op_beats   (head_beats),
    .op_full    (staging_full),
    .lb_valid   (lb_valid),
    .lb_lane    (lb_lane),
    .lb_data    (lb_data),
    .lb_credit  (lb_credit),
    .slot_freed (slot_freed)
  );

  // staging slots, reserved at issue and freed as beats leave
  logic [9:0] reserve;
  logic       release_extra;

  assign reserve = unit_issue ? 10'(burst_len) : 10'(element_issue && element_first);
  assign release_extra = unit_issue && unit_last && e_extra;

  logic [9:0] free_slots_next;

  assign free_slots_next = free_slots - reserve + 10'(release_extra) + 10'(slot_freed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= 10'(SLOTS);
      slot_room <= 1'b1;
    end else begin
      free_slots <= free_slots_next;
      slot_room <= free_slots_next != '0;
    end
  end

  // count returned beats and elements per operation
  logic                returned;
  logic [PTR_BITS-1:0] returned_entry;
  logic                returned_error;

  assign returned = unit_take || element_known;
  assign returned_entry = unit_take ? u_entry[u_read] : id_entry[rb_id_head];
  assign returned_error = rb_resp[1];

  // operation fields
  for (genvar i = 0; i < ORD_OPS; i++) begin : g_entry
    logic        op_clk;
    logic        range_clk;
    logic [101:0] op_fields;
    logic [64:0] range_fields;

    clock_gate u_op_cg (
      .clk_in      (clk),
      .enable      (accept && alloc_ptr == PTR_BITS'(i)),
      .test_enable (test_enable),
      .reset       (!rst_n),
      .clk_out     (op_clk)
    );

    always_ff @(posedge op_clk) begin
      if (!rst_n) begin
        op_fields <= '0;
      end else begin
        op_fields <= {op_unit, op_index, op.base, op.stride, op.vl, op.seq, op.block, op_beats_total};
      end
    end

    assign {t_unit[i], t_index[i], t_base[i], t_stride[i], t_vl[i], t_seq[i], t_block[i], t_need[i]} = op_fields;

    clock_gate u_range_cg (
      .clk_in      (clk),
      .enable      (range_valid && range_ptr == PTR_BITS'(i)),
      .test_enable (test_enable),
      .reset       (!rst_n),
      .clk_out     (range_clk)
    );

    always_ff @(posedge range_clk) begin
      if (!rst_n) begin
        range_fields <= '0;
      end else begin
        range_fields <= {range_low, range_high, range_all};
      end
    end

    assign {t_low[i], t_high[i], t_all[i]} = range_fields;
  end

  // operation table updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= '0;
      t_range_ok <= '0;
      range_ptr <= '0;
      t_issued <= '0;
      t_returned <= '0;
      t_err <= '0;
      t_ordered <= '0;
      alloc_ptr <= '0;
      retire_ptr <= '0;
      entries <= '0;
      room <= 1'b0;
    end else begin
      if (accept) begin
        t_valid[alloc_ptr] <= 1'b1;
        t_range_ok[alloc_ptr] <= 1'b0;
        t_issued[alloc_ptr] <= 1'b0;
        t_returned[alloc_ptr] <= '0;
        t_err[alloc_ptr] <= 1'b0;
        t_ordered[alloc_ptr] <= op.vl == '0;
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (range_valid) begin
        t_range_ok[range_ptr] <= 1'b1;
        range_ptr <= range_ptr + 1'b1;
      end
      if ((unit_issue && unit_last) || (element_issue && element_last)) begin
        t_issued[e_entry] <= 1'b1;
      end
      if (skip) begin
        t_issued[issue_ptr] <= 1'b1;
      end
      if (returned) begin
        t_returned[returned_entry] <= t_returned[returned_entry] + 13'd1;
        if (returned_error) begin
          t_err[returned_entry] <= 1'b1;
        end
        if (t_returned[returned_entry] + 13'd1 == t_need[returned_entry]) begin
          t_ordered[returned_entry] <= 1'b1;
        end
      end
      if (retire) begin
        t_valid[retire_ptr] <= 1'b0;
        retire_ptr <= retire_ptr + 1'b1;
      end
      entries <= entries_next;
      room <= entries_next != (PTR_BITS+1)'(ORD_OPS);
    end
  end

  // one error report per load operation, when it retires
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_block <= '0;
    end else begin
      err_valid <= retire && t_err[retire_ptr];
      err_block <= t_block[retire_ptr];
    end
  end

endmodule
