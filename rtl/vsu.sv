// Vector store unit

module vsu
  import vpu_pkg::*;
#(
  parameter int ORD_OPS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            axi_enable,
  input  logic                            port_enable,
  input  logic                            test_enable,

  // store and indexed-load operations from vfu
  input  logic                            op_valid,
  input  mem_op_t                         op,
  output logic                            op_ready,

  // ordering against vlu
  output logic [ORD_OPS-1:0]              st_ord_valid,
  output logic [ORD_OPS-1:0][7:0]         st_ord_seq,
  output logic [ORD_OPS-1:0][31:0]        st_ord_low,
  output logic [ORD_OPS-1:0][31:0]        st_ord_high,
  output logic [ORD_OPS-1:0]              st_ord_all,
  output logic                            st_wait_valid,
  output logic [7:0]                      st_wait_seq,
  output logic                            st_oldest_valid,
  output logic [7:0]                      st_oldest_seq,
  input  logic [ORD_OPS-1:0]              ld_ord_valid,
  input  logic [ORD_OPS-1:0][7:0]         ld_ord_seq,
  input  logic [ORD_OPS-1:0][31:0]        ld_ord_low,
  input  logic [ORD_OPS-1:0][31:0]        ld_ord_high,
  input  logic [ORD_OPS-1:0]              ld_ord_all,
  input  logic                            ld_wait_valid,
  input  logic [7:0]                      ld_wait_seq,
  input  logic                            ld_oldest_valid,
  input  logic [7:0]                      ld_oldest_seq,

  // store and index beats from the lanes
  input  logic [NUM_LANES-1:0]            lane_st_valid,
  input  logic [NUM_LANES*BEAT_BITS-1:0]  lane_st_data,
  output logic [NUM_LANES-1:0]            lane_st_credit,

  // index beats for indexed loads, to vlu
  output logic                            idx_valid,
  output logic [BEAT_BITS-1:0]            idx_data,
  input  logic                            idx_ready,

  // completion of each store, after its last write response
  output logic                            done_valid,
  output logic [1:0]                      done_block,
  output logic                            done_error,

  // AXI4 write channels
  output logic [3:0]                      axi_awid,
  output logic [31:0]                     axi_awaddr,
  output logic [7:0]                      axi_awlen,
  output logic [2:0]                      axi_awsize,
  output logic [1:0]                      axi_awburst,
  output logic                            axi_awvalid,
  input  logic                            axi_awready,
  output logic [127:0]                    axi_wdata,
  output logic [15:0]                     axi_wstrb,
  output logic                            axi_wlast,
  output logic                            axi_wvalid,
  input  logic                            axi_wready,
  input  logic [3:0]                      axi_bid,
  input  logic [1:0]                      axi_bresp,
  input  logic                            axi_bvalid,
  output logic                            axi_bready
);

  localparam int PTR_BITS = $clog2(ORD_OPS);
  localparam int STAGE_BEATS = 64;
  localparam int ADDR_FIFO = 4;
  localparam int BURST_FIFO = 8;

  localparam logic [1:0] KIND_UNIT = 2'd0;
  localparam logic [1:0] KIND_STRIDE = 2'd1;
  localparam logic [1:0] KIND_INDEX = 2'd2;
  localparam logic [1:0] KIND_FORWARD = 2'd3;

  // operation table
  logic [ORD_OPS-1:0]       t_valid;
  logic [ORD_OPS-1:0][1:0]  t_kind;
  logic [ORD_OPS-1:0][31:0] t_base;
  logic [ORD_OPS-1:0][31:0] t_stride;
  logic [ORD_OPS-1:0][12:0] t_vl;
  logic [ORD_OPS-1:0][7:0]  t_seq;
  logic [ORD_OPS-1:0][1:0]  t_block;
  logic [ORD_OPS-1:0][31:0] t_low;
  logic [ORD_OPS-1:0][31:0] t_high;
  logic [ORD_OPS-1:0]       t_all;
  logic [ORD_OPS-1:0]       t_range_ok;
  logic [ORD_OPS-1:0]       t_consumed;
  logic [ORD_OPS-1:0]       t_aw_done;
  logic [ORD_OPS-1:0][12:0] t_aws;
  logic [ORD_OPS-1:0][12:0] t_bs;
  logic [ORD_OPS-1:0]       t_err;

  logic [PTR_BITS-1:0] alloc_ptr;
  logic [PTR_BITS-1:0] con_ptr;
  logic [PTR_BITS-1:0] aw_ptr;
  logic [PTR_BITS-1:0] retire_ptr;
  logic [PTR_BITS:0]   entries;
  logic [PTR_BITS:0]   entries_next;

  logic       accept;
  logic       retire;
  logic [1:0] op_kind;

  // Sequence numbers are compared modulo 256, so an operation is not taken
  // while it is 64 or more ahead of the other unit's oldest operation
  logic       room;
  logic [7:0] lead;
  logic       too_far;

  assign lead = op.seq - ld_oldest_seq;
  assign too_far = ld_oldest_valid && lead >= 8'd64 && !lead[7];
  assign op_ready = room && !too_far;
  assign accept = op_valid && op_ready;
  assign entries_next = entries + (PTR_BITS+1)'(accept) - (PTR_BITS+1)'(retire);

  always_comb begin
    case (op.opcode)
      OP_VSTS: op_kind = KIND_STRIDE;
      OP_VSTX: op_kind = KIND_INDEX;
      OP_VLDX: op_kind = KIND_FORWARD;
      default: op_kind = KIND_UNIT;
    endcase
  end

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
      range_in_strided <= t_kind[range_ptr] == KIND_STRIDE;
      range_in_all <= t_kind[range_ptr] == KIND_INDEX;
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

  // export the stores that have not had their last B
  always_comb begin
    for (int i = 0; i < ORD_OPS; i++) begin
      st_ord_valid[i] = t_valid[i] && t_kind[i] != KIND_FORWARD;
      st_ord_seq[i] = t_seq[i];
      st_ord_low[i] = t_low[i];
      st_ord_high[i] = t_high[i];
      st_ord_all[i] = t_all[i] || !t_range_ok[i];
    end
  end

  // An indexed load waiting here can hide older stores behind it, so export it too
  assign st_wait_valid = op_valid;
  assign st_wait_seq = op.seq;
  assign st_oldest_valid = entries != '0 || op_valid;
  assign st_oldest_seq = (entries != '0) ? t_seq[retire_ptr] : op.seq;

  // lane receive buffers
  logic [NUM_LANES-1:0][ST_CREDITS-1:0][BEAT_BITS-1:0] rx_data;
  logic [NUM_LANES-1:0][BEAT_BITS-1:0] rx_head;
  logic [NUM_LANES-1:0][1:0] rx_write;
  logic [NUM_LANES-1:0][1:0] rx_read;
  logic [NUM_LANES-1:0][2:0] rx_count;
  logic [NUM_LANES-1:0]      rx_pop;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_rx_lane
    for (genvar s = 0; s < ST_CREDITS; s++) begin : g_rx_slot
      logic                 slot_clk;
      logic [BEAT_BITS-1:0] slot_data;

      clock_gate u_slot_cg (
        .clk_in      (clk),
        .enable      (lane_st_valid[l] && rx_write[l] == 2'(s)),
        .test_enable (test_enable),
        .reset       (!rst_n),
        .clk_out     (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (!rst_n) begin
          slot_data <= '0;
        end else begin
          slot_data <= lane_st_data[l*BEAT_BITS +: BEAT_BITS];
        end
      end

      assign rx_data[l][s] = slot_data;
    end

    assign rx_head[l] = rx_data[l][rx_read[l]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_write <= '0;
      rx_read <= '0;
      rx_count <= '0;
      lane_st_credit <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (lane_st_valid[l]) begin
          rx_write[l] <= rx_write[l] + 2'd1;
        end
        if (rx_pop[l]) begin
          rx_read[l] <= rx_read[l] + 2'd1;
        end
        rx_count[l] <= rx_count[l] + 3'(lane_st_valid[l]) - 3'(rx_pop[l]);
      end
      lane_st_credit <= rx_pop;
    end
  end

  // consumer state, one operation at a time in program order
  logic        c_busy;
  logic [1:0]  c_kind;
  logic [PTR_BITS-1:0] c_entry;
  logic [12:0] c_last_element;
  logic [10:0] c_last_beat;
  logic [10:0] c_beat;
  logic [12:0] c_element;
  logic [31:0] c_addr;
  logic [31:0] c_base;
  logic [31:0] c_stride;
  logic [1:0]  c_rotate;
  logic [95:0] c_held;
  logic        c_flushing;
  logic        c_extra;
  logic        c_index_phase;
  logic [7:0][31:0] c_index;

  logic [1:0]           beat_lane;
  logic                 beat_ready;
  logic [BEAT_BITS-1:0] beat_data;

  assign beat_lane = c_beat[2:1];
  assign beat_ready = rx_count[beat_lane] != '0;
  assign beat_data = rx_head[beat_lane];

  // staging occupancy and the element address queue
  logic [6:0] s_count;
  logic       stage_room;
  logic [2:0] f_count;
  logic       addr_room;

  assign stage_room = s_count != 7'(STAGE_BEATS);
  assign addr_room = f_count != 3'(ADDR_FIFO);

  // The next operation starts in the cycle the current one finishes. Both
  // candidates are judged before the finish is known, because it arrives late.
  logic                c_start;
  logic                c_skip;
  logic                c_finish;
  logic [PTR_BITS-1:0] con_next;
  logic [PTR_BITS-1:0] con_after;
  logic [12:0]         con_vl;
  logic [31:0]         con_base;
  logic [10:0]         con_beats;
  logic [12:0]         con_mem_beats;
  logic                start_this;
  logic                start_after;

  assign con_after = con_ptr + 1'b1;
  assign con_next = c_finish ? con_after : con_ptr;
  assign con_vl = t_vl[con_next];
  assign con_base = t_base[con_next];
  assign con_beats = 11'((con_vl + 13'd3) >> 2);
  assign con_mem_beats = (con_vl + 13'(con_base[3:2]) + 13'd3) >> 2;
  assign c_skip = !c_busy && t_valid[con_ptr] && !t_consumed[con_ptr] && t_vl[con_ptr] == '0;
  assign start_this = t_valid[con_ptr] && !t_consumed[con_ptr] && t_vl[con_ptr] != '0;
  assign start_after = t_valid[con_after] && !t_consumed[con_after] && t_vl[con_after] != '0;
  assign c_start = c_finish ? start_after : !c_busy && start_this;

  // what the current beat does
  logic                 last_beat;
  logic                 group_last_index;
  logic                 element_last;
  logic                 element_beat_end;
  logic [1:0]           element_word;
  logic [31:0]          element_value;
  logic [31:0]          element_addr;

  assign last_beat = c_beat == c_last_beat;
  assign group_last_index = c_beat[0] || last_beat;
  assign element_last = c_element == c_last_element;
  assign element_word = c_element[1:0];
  assign element_beat_end = element_word == 2'd3 || element_last;
  assign element_value = beat_data[32*element_word +: 32];
  assign element_addr = (c_kind == KIND_INDEX) ? c_base + c_index[c_element[2:0]] : c_addr;

  // forward index beats of indexed loads through a register
  logic forward_take;
  logic idx_free;

  assign idx_free = !idx_valid || idx_ready;
  // A forwarded load finishes one cycle after its last beat, so the ready from
  // vlu never reaches the start of the next operation
  logic forward_done;

  assign forward_take = c_busy && c_kind == KIND_FORWARD && !forward_done && beat_ready && idx_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_done <= 1'b0;
    end else begin
      forward_done <= forward_take && last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idx_valid <= 1'b0;
    end else if (forward_take) begin
      idx_valid <= 1'b1;
    end else if (idx_ready) begin
      idx_valid <= 1'b0;
    end
  end

  logic idx_clk;

  clock_gate u_idx_cg (
    .clk_in      (clk),
    .enable      (forward_take),
    .test_enable (test_enable),
    .reset       (!rst_n),
    .clk_out     (idx_clk)
  );

  always_ff @(posedge idx_clk) begin
    if (!rst_n) begin
      idx_data <= '0;
    end else begin
      idx_data <= beat_data;
    end
  end

  // unit-stride rotation, memory beat k from lane beats k-1 and k
  logic [191:0] rotate_in;
  logic [127:0] rotated;
  logic         unit_take;
  logic         flush_write;

  assign rotate_in = c_flushing ? {96'b0, c_held} : {beat_data[95:0], c_held};

  always_comb begin
    case (c_rotate)
      2'd1: rotated = rotate_in[64 +: 128];
      2'd2: rotated = rotate_in[32 +: 128];
      2'd3: rotated = rotate_in[0 +: 128];
      default: rotated = beat_data;
    endcase
  end

  assign unit_take = c_busy && c_kind == KIND_UNIT && !c_flushing && beat_ready && stage_room;
  assign flush_write = c_busy && c_kind == KIND_UNIT && c_flushing && stage_room;

  // constant-stride and indexed stores, one element per cycle
  logic element_take;
  logic index_take;

  assign index_take = c_busy && c_kind == KIND_INDEX && c_index_phase && beat_ready;
  assign element_take = c_busy && (c_kind == KIND_STRIDE || (c_kind == KIND_INDEX && !c_index_phase))
                        && beat_ready && stage_room && addr_room;

  // pop the lane beat when its last use is done
  logic beat_done;

  assign beat_done = forward_take || unit_take || index_take || (element_take && element_beat_end);

  always_comb begin
    rx_pop = '0;
    if (beat_done) begin
      rx_pop[beat_lane] = 1'b1;
    end
  end

  // operation done in the consumer

  always_comb begin
    c_finish = 1'b0;
    case (c_kind)
      KIND_FORWARD: c_finish = forward_done;
      KIND_UNIT: c_finish = (unit_take && last_beat && !c_extra) || flush_write;
      default: c_finish = element_take && element_last;
    endcase
    c_finish = c_finish && c_busy;
  end

  // consumer sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_busy <= 1'b0;
      c_beat <= '0;
      c_element <= '0;
      c_flushing <= 1'b0;
      c_index_phase <= 1'b0;
      con_ptr <= '0;
    end else begin
      if (c_skip) begin
        con_ptr <= con_ptr + 1'b1;
      end
      if (forward_take) begin
        c_beat <= c_beat + 11'd1;
      end

      if (unit_take) begin
        c_beat <= c_beat + 11'd1;
        if (last_beat && c_extra) begin
          c_flushing <= 1'b1;
        end
      end

      // index beats of one element group, then its data beats
      if (index_take) begin
        if (group_last_index) begin
          c_index_phase <= 1'b0;
          c_beat <= {c_beat[10:1], 1'b0};
        end else begin
          c_beat <= c_beat + 11'd1;
        end
      end

      if (element_take) begin
        c_element <= c_element + 13'd1;
        if (element_beat_end) begin
          c_beat <= c_beat + 11'd1;
          if (c_kind == KIND_INDEX && c_beat[0]) begin
            c_index_phase <= 1'b1;
          end
        end
      end

      if (c_finish) begin
        c_busy <= 1'b0;
        c_flushing <= 1'b0;
        con_ptr <= con_ptr + 1'b1;
      end
      if (c_start) begin
        c_busy <= 1'b1;
        c_beat <= '0;
        c_element <= '0;
        c_flushing <= 1'b0;
        c_index_phase <= 1'b1;
        end
    end
  end

  // operation fields, loaded at the start
  logic start_clk;

  clock_gate u_start_cg (
    .clk_in      (clk),
    .enable      (c_start),
    .test_enable (test_enable),
    .reset       (!rst_n),
    .clk_out     (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      c_kind <= '0;
      c_entry <= '0;
      c_last_element <= '0;
      c_last_beat <= '0;
      c_base <= '0;
      c_stride <= '0;
      c_rotate <= '0;
      c_extra <= 1'b0;
    end else begin
      c_kind <= t_kind[con_next];
      c_entry <= con_next;
      c_last_element <= con_vl - 13'd1;
      c_last_beat <= con_beats - 11'd1;
      c_base <= con_base;
      c_stride <= t_stride[con_next];
      c_rotate <= con_base[3:2];
      c_extra <= con_mem_beats != 13'(con_beats);
    end
  end

  // The stride address is a one-cycle loop: add the stride every element
  logic address_clk;

  clock_gate u_address_cg (
    .clk_in      (clk),
    .enable      (c_start || element_take),
    .test_enable (test_enable),
    .reset       (!rst_n),
    .clk_out     (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!rst_n) begin
      c_addr <= '0;
    end else if (c_start) begin
      c_addr <= con_base;
    end else begin
      c_addr <= c_addr + c_stride;
    end
  end

  // Keep the upper words of the last lane beat for the rotation. Words below
  // the start of an operation are masked by the strobes, so no clear is needed.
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
      c_held <= '0;
    end else begin
      c_held <= beat_data[127:32];
    end
  end

  // index words of one element group
  for (genvar h = 0; h < 2; h++) begin : g_index
    logic         index_clk;
    logic [127:0] index_words;

    clock_gate u_index_cg (
      .clk_in      (clk),
      .enable      (index_take && c_beat[0] == 1'(h)),
      .test_enable (test_enable),
      .reset       (!rst_n),
      .clk_out     (index_clk)
    );

    always_ff @(posedge index_clk) begin
      if (!rst_n) begin
        index_words <= '0;
      end else begin
        index_words <= beat_data;
      end
    end

    assign c_index[4*h +: 4] = index_words;
  end

  // store staging writes
  logic                 s_write;
  logic [5:0]           s_write_ptr;
  logic [127:0]         s_write_data;
  logic [7:0]           staged_total;

  assign s_write = unit_take || flush_write || element_take;
  assign s_write_data = (element_take) ? 128'(element_value) << (32 * element_addr[3:2]) : rotated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_write_ptr <= '0;
      staged_total <= '0;
    end else if (s_write) begin
      s_write_ptr <= s_write_ptr + 6'd1;
      staged_total <= staged_total + 8'd1;
    end
  end

  // element addresses from the consumer to the AW side
  logic [ADDR_FIFO-1:0][31:0] f_addr;
  logic [1:0] f_write;
  logic [1:0] f_read;
  logic       f_pop;

  for (genvar i = 0; i < ADDR_FIFO; i++) begin : g_addr
    logic        addr_clk;
    logic [29:0] addr_word;

    clock_gate u_addr_cg (
      .clk_in      (clk),
      .enable      (element_take && f_write == 2'(i)),
      .test_enable (test_enable),
      .reset       (!rst_n),
      .clk_out     (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      if (!rst_n) begin
        addr_word <= '0;
      end else begin
        addr_word <= element_addr[31:2];
      end
    end

    assign f_addr[i] = {addr_word, 2'b00};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_write <= '0;
      f_read <= '0;
      f_count <= '0;
    end else begin
      if (element_take) begin
        f_write <= f_write + 2'd1;
      end
      if (f_pop) begin
        f_read <= f_read + 2'd1;
      end
      f_count <= f_count + 3'(element_take) - 3'(f_pop);
    end
  end

  // hold the first AW of a store while an older load can overlap it
  logic                aw_busy;
  logic                conflict;
  logic                hold_clear;
  logic [PTR_BITS-1:0] hold_entry;

  mem_hold #(
    .OPS (ORD_OPS)
  ) u_hold (
    .check_all        (t_all[aw_ptr]),
    .check_seq        (t_seq[aw_ptr]),
    .check_low        (t_low[aw_ptr]),
    .check_high       (t_high[aw_ptr]),
    .other_valid      (ld_ord_valid),
    .other_seq        (ld_ord_seq),
    .other_low        (ld_ord_low),
    .other_high       (ld_ord_high),
    .other_all        (ld_ord_all),
    .other_wait_valid (ld_wait_valid),
    .other_wait_seq   (ld_wait_seq),
    .conflict         (conflict)
  );

  // The check is registered, so it counts only for the entry it was made for
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_clear <= 1'b0;
      hold_entry <= '0;
    end else begin
      hold_clear <= t_valid[aw_ptr] && !t_aw_done[aw_ptr] && t_range_ok[aw_ptr]
                    && !aw_busy && !conflict;
      hold_entry <= aw_ptr;
    end
  end

  // AW side state
  logic        a_unit;
  logic [PTR_BITS-1:0] a_entry;
  logic [31:0] a_addr;
  logic [12:0] a_left;
  logic [7:0]  aw_covered;
  logic        aw_start;
  logic        aw_skip;

  // Operations without an AW only move the AW pointer on
  assign aw_skip = !aw_busy && t_valid[aw_ptr] && !t_aw_done[aw_ptr]
                   && (t_kind[aw_ptr] == KIND_FORWARD || t_vl[aw_ptr] == '0);
  assign aw_start = !aw_busy && hold_clear && hold_entry == aw_ptr
                    && t_valid[aw_ptr] && !t_aw_done[aw_ptr] && !aw_skip;

  // room in the AW queue
  logic aw_free;
  logic aw_full;

  assign aw_free = !aw_full;

  // Bursts stop at each 256-byte boundary and are sent once all their data is staged
  logic [4:0]  burst_room;
  logic [4:0]  burst_len;
  logic [7:0]  staged_ahead;
  logic [3:0]  b_count;
  logic        burst_room_ok;
  logic        unit_aw;
  logic        element_aw;
  logic        aw_last;

  assign staged_ahead = staged_total - aw_covered;
  assign burst_room = 5'd16 - 5'(a_addr[7:4]);
  assign burst_len = (a_left < 13'(burst_room)) ? 5'(a_left) : burst_room;
  assign burst_room_ok = b_count != 4'(BURST_FIFO);
  assign unit_aw = aw_busy && a_unit && aw_free && burst_room_ok
                   && staged_ahead >= 8'(burst_len);
  assign element_aw = aw_busy && !a_unit && aw_free && burst_room_ok
                      && f_count != '0 && staged_ahead != '0;
  assign f_pop = element_aw;
  assign aw_last = unit_aw ? (a_left == 13'(burst_len)) : (a_left == 13'd1);

  logic [31:0] aw_base;
  logic [12:0] aw_vl;
  logic [1:0]  aw_end_word;

  assign aw_base = t_base[aw_ptr];
  assign aw_vl = t_vl[aw_ptr];
  assign aw_end_word = aw_vl[1:0] + aw_base[3:2] - 2'd1;

  // Strobes of a unit-stride store are full but for its first and last memory beats
  logic       a_first;
  logic [3:0] a_first_mask;
  logic [3:0] a_last_mask;

  // burst address, used by unit-stride stores only
  logic burst_clk;

  clock_gate u_burst_cg (
    .clk_in      (clk),
    .enable      (aw_start || unit_aw),
    .test_enable (test_enable),
    .reset       (!rst_n),
    .clk_out     (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    if (!rst_n) begin
      a_addr <= '0;
    end else if (aw_start) begin
      a_addr <= {aw_base[31:4], 4'b0};
    end else begin
      a_addr <= a_addr + {23'b0, burst_len, 4'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_first <= 1'b0;
      a_first_mask <= '0;
      a_last_mask <= '0;
    end else if (aw_start) begin
      a_first <= 1'b1;
      a_first_mask <= 4'b1111 << aw_base[3:2];
      a_last_mask <= 4'b1111 >> (2'd3 - aw_end_word);
    end else if (unit_aw) begin
      a_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_busy <= 1'b0;
      a_unit <= 1'b0;
      a_entry <= '0;
      a_left <= '0;
      aw_ptr <= '0;
      aw_covered <= '0;
    end else begin
      if (aw_skip) begin
        aw_ptr <= aw_ptr + 1'b1;
      end
      if (aw_start) begin
        aw_busy <= 1'b1;
        a_unit <= t_kind[aw_ptr] == KIND_UNIT;
        a_entry <= aw_ptr;
        a_left <= (t_kind[aw_ptr] == KIND_UNIT)
                  ? (aw_vl + 13'(aw_base[3:2]) + 13'd3) >> 2
                  : aw_vl;
      end
      if (unit_aw || element_aw) begin
        a_left <= a_left - (unit_aw ? 13'(burst_len) : 13'd1);
        aw_covered <= aw_covered + (unit_aw ? 8'(burst_len) : 8'd1);
        if (aw_last) begin
          aw_busy <= 1'b0;
          aw_ptr <= aw_ptr + 1'b1;
        end
      end
    end
  end

  // AW queue, every store on AWID 0
  logic [40:0] aw_push_data;
  logic [40:0] aw_out;
  logic        aw_out_valid;
  logic        aw_fire;

  logic [31:0] f_head;

  assign f_head = f_addr[f_read];
  assign aw_push_data = unit_aw ? {a_addr, 8'(burst_len - 5'd1), 1'b0}
                                : {f_head, 8'd0, 1'b1};
  // Internal handshakes use the registered port enable, and only the port
  // outputs see the enable that the reset clears without an edge
  assign aw_fire = aw_out_valid && axi_awready && port_enable;

  mem_request_queue #(
    .WIDTH (41)
  ) u_aw_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push      (unit_aw || element_aw),
    .push_data (aw_push_data),
    .full      (aw_full),
    .pop       (aw_fire),
    .out_valid (aw_out_valid),
    .out_data  (aw_out)
  );

  // The last bit marks a 4-byte element transfer
  assign axi_awvalid = aw_out_valid && axi_enable;
  assign axi_awid = 4'd0;
  assign axi_awaddr = aw_out[40:9];
  assign axi_awlen = aw_out[8:1];
  assign axi_awsize = aw_out[0] ? 3'd2 : 3'd4;
  assign axi_awburst = 2'b01;

  // burst lengths and edge strobes from AW to W
  logic [BURST_FIFO-1:0][4:0] b_len;
  logic [BURST_FIFO-1:0][3:0] b_first_mask;
  logic [BURST_FIFO-1:0][3:0] b_last_mask;
  logic [2:0]  b_write;
  logic [2:0]  b_read;
  logic        b_push;
  logic        b_pop;
  logic [4:0]  b_beat;
  logic [12:0] b_fields;

  assign b_push = unit_aw || element_aw;
  assign b_fields = unit_aw ? {burst_len, a_first ? a_first_mask : 4'b1111, aw_last ? a_last_mask : 4'b1111}
                            : {5'd1, 4'(4'b0001 << f_head[3:2]), 4'b1111};

  for (genvar i = 0; i < BURST_FIFO; i++) begin : g_burst
    logic        burst_entry_clk;
    logic [12:0] fields;

    clock_gate u_burst_entry_cg (
      .clk_in      (clk),
      .enable      (b_push && b_write == 3'(i)),
      .test_enable (test_enable),
      .reset       (!rst_n),
      .clk_out     (burst_entry_clk)
    );

    always_ff @(posedge burst_entry_clk) begin
      if (!rst_n) begin
        fields <= '0;
      end else begin
        fields <= b_fields;
      end
    end

    assign {b_len[i], b_first_mask[i], b_last_mask[i]} = fields;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_write <= '0;
      b_read <= '0;
      b_count <= '0;
    end else begin
      if (b_push) begin
        b_write <= b_write + 3'd1;
      end
      if (b_pop) begin
        b_read <= b_read + 3'd1;
      end
      b_count <= b_count + 4'(b_push) - 4'(b_pop);
    end
  end

  // W side
  logic [3:0]  w_mask;
  logic [5:0]  s_read_ptr;
  logic        w_read;
  logic        w_inflight;
  logic        w_inflight_last;
  logic [3:0]  w_inflight_mask;
  logic [1:0]  wq_count;
  logic        w_last_beat;

  // A burst's data is all staged before its AW is queued, so its W beats can go ahead of the AW
  assign w_read = b_count != '0 && (2'(wq_count) + 2'(w_inflight) <= 2'd2);
  assign w_last_beat = b_beat == b_len[b_read] - 5'd1;
  assign w_mask = (b_beat == '0 ? b_first_mask[b_read] : 4'b1111) & (w_last_beat ? b_last_mask[b_read] : 4'b1111);
  assign b_pop = w_read && w_last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_read_ptr <= '0;
      b_beat <= '0;
      w_inflight <= 1'b0;
      w_inflight_last <= 1'b0;
      w_inflight_mask <= '0;
      s_count <= '0;
    end else begin
      if (w_read) begin
        s_read_ptr <= s_read_ptr + 6'd1;
        b_beat <= w_last_beat ? '0 : b_beat + 5'd1;
      end
      w_inflight <= w_read;
      w_inflight_last <= w_last_beat;
      w_inflight_mask <= w_mask;
      s_count <= s_count + 7'(s_write) - 7'(w_read);
    end
  end

  // store staging, low and high halves of each beat
  logic [63:0] stage_low;
  logic [63:0] stage_high;

  mem_rf_64x64 u_stage_low (
    .clk     (clk),
    .rd_en   (w_read),
    .rd_addr (s_read_ptr),
    .rd_data (stage_low),
    .wr_en   (s_write),
    .wr_addr (s_write_ptr),
    .wr_data (s_write_data[63:0]),
    .wr_mask ('1)
  );

  mem_rf_64x64 u_stage_high (
    .clk     (clk),
    .rd_en   (w_read),
    .rd_addr (s_read_ptr),
    .rd_data (stage_high),
    .wr_en   (s_write),
    .wr_addr (s_write_ptr),
    .wr_data (s_write_data[127:64]),
    .wr_mask ('1)
  );

  // The W queue holds three beats, an output register and a two-beat buffer
  // behind it, so reads never wait on wready. The port's ready only opens
  // clock gates and moves pointers.
  logic [144:0]      landing;
  logic              w_fire;
  logic [15:0]       inflight_strb;
  logic              head_valid;
  logic [144:0]      head_beat;
  logic [1:0][144:0] buffer_beat;
  logic [1:0]        buffer_count;
  logic              buffer_write;
  logic              buffer_read;
  logic              head_free;
  logic              head_load;
  logic              head_direct;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      inflight_strb[4*w +: 4] = {4{w_inflight_mask[w]}};
    end
  end

  assign landing = {w_inflight_last, inflight_strb, stage_high, stage_low};
  assign w_fire = head_valid && axi_wready && port_enable;
  assign head_free = !head_valid || w_fire;
  assign head_direct = buffer_count == '0;
  assign head_load = head_free && (!head_direct || w_inflight);
  assign buffer_read = head_load && !head_direct;
  assign buffer_write = w_inflight && !(head_free && head_direct);
  assign wq_count = 2'(head_valid) + buffer_count;

  // track occupancy
  logic buffer_write_ptr;
  logic buffer_read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      buffer_count <= '0;
      buffer_write_ptr <= 1'b0;
      buffer_read_ptr <= 1'b0;
    end else begin
      head_valid <= head_load || !head_free;
      buffer_count <= buffer_count + 2'(buffer_write) - 2'(buffer_read);
      if (buffer_write) begin
        buffer_write_ptr <= !buffer_write_ptr;
      end
      if (buffer_read) begin
        buffer_read_ptr <= !buffer_read_ptr;
      end
    end
  end

  // buffer entries
  for (genvar i = 0; i < 2; i++) begin : g_wbuf
    logic [144:0] beat;

    // A data enable, not a clock gate: the enable comes from axi_wready through logic, and a clock gate takes
    // its clock ahead of its flip-flops, so its enable missed setup by 83.5 ps at sign-off (fifth full pass)
    // and 109.6 ps at the clock tree stage (sixth full pass)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat <= '0;
      end else if (buffer_write && buffer_write_ptr == 1'(i)) begin
        beat <= landing;
      end
    end

    assign buffer_beat[i] = beat;
  end

  // output register, with a data enable for the same reason as the buffer entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_beat <= '0;
    end else if (head_load) begin
      if (head_direct) begin
        head_beat <= landing;
      end else begin
        head_beat <= buffer_beat[buffer_read_ptr];
      end
    end
  end

  assign axi_wvalid = head_valid && axi_enable;
  assign {axi_wlast, axi_wstrb, axi_wdata} = head_beat;

  // write responses come back in AW order, so each belongs to the oldest open store
  logic                b_fire;
  logic [PTR_BITS-1:0] b_entry;
  logic [PTR_BITS-1:0] b_offset;

  assign b_fire = axi_bvalid && port_enable;
  assign axi_bready = axi_enable;

  always_comb begin
    b_offset = '0;
    for (int k = ORD_OPS - 1; k >= 0; k--) begin
      logic [PTR_BITS-1:0] e;
      e = retire_ptr + PTR_BITS'(k);
      if (t_valid[e] && t_kind[e] != KIND_FORWARD && (!t_aw_done[e] || t_bs[e] != t_aws[e])) begin
        b_offset = PTR_BITS'(k);
      end
    end
    b_entry = retire_ptr + b_offset;
  end

  // retire in order, stores after their last B
  logic retire_store;

  assign retire_store = t_kind[retire_ptr] != KIND_FORWARD;
  assign retire = t_valid[retire_ptr] && t_range_ok[retire_ptr]
                  && t_consumed[retire_ptr] && t_aw_done[retire_ptr]
                  && t_bs[retire_ptr] == t_aws[retire_ptr];

  // operation table updates
  for (genvar i = 0; i < ORD_OPS; i++) begin : g_entry
    logic        op_clk;
    logic        range_clk;
    logic [88:0] op_fields;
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
        op_fields <= {op_kind, op.base, op.stride, op.vl, op.seq, op.block};
      end
    end

    assign {t_kind[i], t_base[i], t_stride[i], t_vl[i], t_seq[i], t_block[i]} = op_fields;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= '0;
      t_range_ok <= '0;
      range_ptr <= '0;
      t_consumed <= '0;
      t_aw_done <= '0;
      t_aws <= '0;
      t_bs <= '0;
      t_err <= '0;
      alloc_ptr <= '0;
      retire_ptr <= '0;
      entries <= '0;
      room <= 1'b0;
    end else begin
      if (accept) begin
        t_valid[alloc_ptr] <= 1'b1;
        t_range_ok[alloc_ptr] <= 1'b0;
        t_consumed[alloc_ptr] <= 1'b0;
        t_aw_done[alloc_ptr] <= 1'b0;
        t_aws[alloc_ptr] <= '0;
        t_bs[alloc_ptr] <= '0;
        t_err[alloc_ptr] <= 1'b0;
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (range_valid) begin
        t_range_ok[range_ptr] <= 1'b1;
        range_ptr <= range_ptr + 1'b1;
      end
      if (c_finish) begin
        t_consumed[c_entry] <= 1'b1;
      end
      if (c_skip) begin
        t_consumed[con_ptr] <= 1'b1;
      end
      if (aw_skip) begin
        t_aw_done[aw_ptr] <= 1'b1;
      end
      if (unit_aw || element_aw) begin
        t_aws[a_entry] <= t_aws[a_entry] + 13'd1;
        if (aw_last) begin
          t_aw_done[a_entry] <= 1'b1;
        end
      end
      if (b_fire) begin
        t_bs[b_entry] <= t_bs[b_entry] + 13'd1;
        if (axi_bresp[1]) begin
          t_err[b_entry] <= 1'b1;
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

  // one completion per store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_block <= '0;
      done_error <= 1'b0;
    end else begin
      done_valid <= retire && retire_store;
      done_block <= t_block[retire_ptr];
      done_error <= t_err[retire_ptr];
    end
  end

  // Every store uses AWID 0, and OKAY and EXOKAY count alike
  logic unused_inputs;

  assign unused_inputs = ^{axi_bid, axi_bresp[0], element_addr[1:0], aw_base[1:0]};

endmodule
