// Block completion

module cmp_unit
  import vpu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_enable,
  input  logic                 test_enable,

  // blocks from vfu
  input  logic                 blk_start,
  input  logic [15:0]          blk_tag,
  output logic [1:0]           blk_slot,
  output logic                 blk_can_start,
  output logic                 blocks_idle,
  input  logic                 blk_issue,
  input  logic                 blk_store,
  input  logic                 blk_close,
  input  logic                 blk_illegal,

  // retirements from the lanes
  input  logic [NUM_LANES-1:0] lane_retire,

  // memory events
  input  logic                 load_error_valid,
  input  logic [1:0]           load_error_block,
  input  logic                 store_done_valid,
  input  logic [1:0]           store_done_block,
  input  logic                 store_done_error,

  // completion port
  output logic                 cmp_valid,
  input  logic                 cmp_ready,
  output logic [31:0]          cmp_data,

  // status
  output logic                 block_in_flight,
  output logic                 bus_error_set,
  output logic                 illegal_set
);

  localparam int SLOTS = 4;
  localparam int BACKLOG = 3;

  // register the inputs from the lanes and the memory units
  logic [NUM_LANES-1:0] retire_q;
  logic                 load_error_q;
  logic [1:0]           load_error_block_q;
  logic                 store_done_q;
  logic [1:0]           store_done_block_q;
  logic                 store_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_q <= '0;
      load_error_q <= 1'b0;
      load_error_block_q <= '0;
      store_done_q <= 1'b0;
      store_done_block_q <= '0;
      store_error_q <= 1'b0;
    end else begin
      retire_q <= lane_retire;
      load_error_q <= load_error_valid;
      load_error_block_q <= load_error_block;
      store_done_q <= store_done_valid;
      store_done_block_q <= store_done_block;
      store_error_q <= store_done_error;
    end
  end

  // track slots, with a wrap bit
  logic [2:0]  alloc_ptr;
  logic [2:0]  head_ptr;
  logic [2:0]  in_flight;
  logic [1:0]  open_slot;
  logic [1:0]  head;
  logic        head_done;

  assign in_flight = alloc_ptr - head_ptr;
  assign blk_slot = alloc_ptr[1:0];
  assign open_slot = alloc_ptr[1:0] - 2'd1;
  assign head = head_ptr[1:0];
  assign blocks_idle = in_flight == '0;
  assign block_in_flight = !blocks_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      head_ptr <= '0;
    end else begin
      if (blk_start) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (head_done) begin
        head_ptr <= head_ptr + 1'b1;
      end
    end
  end

  // keep the state of each slot
  logic [SLOTS-1:0][15:0] slot_tag;
  logic [SLOTS-1:0][15:0] slot_end;
  logic [SLOTS-1:0][7:0]  slot_stores;
  logic [SLOTS-1:0]       slot_closed;
  logic [SLOTS-1:0]       slot_illegal;
  logic [SLOTS-1:0]       slot_error;
  logic [15:0]            issued_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_total <= '0;
    end else if (blk_issue) begin
      issued_total <= issued_total + 1'b1;
    end
  end

  // slot tags and end counts
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        tag_clk;
    logic        end_clk;
    logic [15:0] tag;
    logic [15:0] end_count;

    clock_gate u_tag_cg (
      .clk_in      (clk),
      .enable      (blk_start && blk_slot == 2'(slot)),
      .test_enable (test_enable),
      .reset       (!rst_n),
      .clk_out     (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (!rst_n) begin
        tag <= '0;
      end else begin
        tag <= blk_tag;
      end
    end

    clock_gate u_end_cg (
      .clk_in      (clk),
      .enable      (blk_close && open_slot == 2'(slot)),
      .test_enable (test_enable),
      .reset       (!rst_n),
      .clk_out     (end_clk)
    );

    always_ff @(posedge end_clk) begin
      if (!rst_n) begin
        end_count <= '0;
      end else begin
        end_count <= issued_total;
      end
    end

    assign slot_tag[slot] = tag;
    assign slot_end[slot] = end_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_stores <= '0;
      slot_closed <= '0;
      slot_illegal <= '0;
      slot_error <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (blk_start && blk_slot == 2'(slot)) begin
          slot_stores[slot] <= '0;
          slot_closed[slot] <= 1'b0;
          slot_illegal[slot] <= 1'b0;
          slot_error[slot] <= 1'b0;
        end else begin
          if (blk_close && open_slot == 2'(slot)) begin
            slot_closed[slot] <= 1'b1;
            slot_illegal[slot] <= blk_illegal;
          end
          if ((load_error_q && load_error_block_q == 2'(slot))
              || (store_done_q && store_error_q && store_done_block_q == 2'(slot))) begin
            slot_error[slot] <= 1'b1;
          end
          slot_stores[slot] <= slot_stores[slot]
                               + {7'd0, blk_store && open_slot == 2'(slot)}
                               - {7'd0, store_done_q && store_done_block_q == 2'(slot)};
        end
      end
    end
  end

  // Retirements are counted per lane since reset. A lane is through the head
  // block once its count has reached the head's end count. The two stay far
  // less than 2^15 apart because the lanes hold few instructions.
  logic [NUM_LANES-1:0][15:0] retired;
  logic [NUM_LANES-1:0]       lane_through;
  logic [NUM_LANES-1:0][15:0] lane_margin;
  logic [15:0]                head_end;

  assign head_end = slot_end[head];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_retired
    logic        count_clk;
    logic [15:0] count;

    clock_gate u_count_cg (
      .clk_in      (clk),
      .enable      (retire_q[lane]),
      .test_enable (test_enable),
      .reset       (!rst_n),
      .clk_out     (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign retired[lane] = count;
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_margin[lane] = retired[lane] - head_end;
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_through
    assign lane_through[lane] = !lane_margin[lane][15];
  end

  // Check the head one cycle ahead to keep the comparison off the queue
  // controls. Every term only turns true once the block is closed, so a
  // check made a cycle earlier for the same head still holds.
  logic       head_ready_q;
  logic [2:0] checked_head_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready_q <= 1'b0;
      checked_head_q <= '0;
    end else begin
      head_ready_q <= !blocks_idle && slot_closed[head] && slot_stores[head] == '0 && &lane_through;
      checked_head_q <= head_ptr;
    end
  end

  assign head_done = head_ready_q && checked_head_q == head_ptr;

  // queue completions behind the output register
  logic [17:0]              result;
  logic                     out_valid_q;
  logic [17:0]              out_data_q;
  logic [BACKLOG-1:0][17:0] backlog;
  logic [1:0]               backlog_read;
  logic [1:0]               backlog_write;
  logic [1:0]               backlog_count;
  logic                     pop;
  logic                     out_free;
  logic                     to_output;
  logic                     to_backlog;
  logic                     from_backlog;
  logic [2:0]               queued;

  assign result = {slot_illegal[head], slot_error[head], slot_tag[head]};
  assign pop = out_valid_q & port_enable & cmp_ready;
  assign out_free = !out_valid_q || pop;
  assign from_backlog = out_free && backlog_count != '0;
  assign to_output = out_free && backlog_count == '0 && head_done;
  assign to_backlog = head_done && !to_output;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (from_backlog || to_output) begin
      out_valid_q <= 1'b1;
    end else if (pop) begin
      out_valid_q <= 1'b0;
    end
  end

  // Only the enable sees cmp_ready, and the source follows the backlog

  // Data enables, not clock gates, on the output and backlog registers: their enables come from cmp_ready
  // through logic, and a clock gate takes its clock ahead of its flip-flops, so the gates' enables missed setup
  // by up to 65.7 ps at the clock tree stage (sixth full pass)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data_q <= '0;
    end else if (from_backlog || to_output) begin
      if (backlog_count != '0) begin
        out_data_q <= backlog[backlog_read];
      end else begin
        out_data_q <= result;
      end
    end
  end

  for (genvar i = 0; i < BACKLOG; i++) begin : g_backlog
    logic [17:0] entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else if (to_backlog && backlog_write == 2'(i)) begin
        entry <= result;
      end
    end

    assign backlog[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog_read <= '0;
      backlog_write <= '0;
      backlog_count <= '0;
    end else begin
      if (to_backlog) begin
        backlog_write <= (backlog_write == 2'(BACKLOG - 1)) ? 2'd0 : backlog_write + 1'b1;
      end
      if (from_backlog) begin
        backlog_read <= (backlog_read == 2'(BACKLOG - 1)) ? 2'd0 : backlog_read + 1'b1;
      end
      backlog_count <= backlog_count + {1'b0, to_backlog} - {1'b0, from_backlog};
    end
  end

  // A block may start only if its completion is sure of a place in the
  // queue. A completion moves a block from flight to the queue, so only a
  // start and a transfer on the port change the total.
  logic [3:0] held_total;
  logic       can_start_q;

  assign queued = {2'b00, out_valid_q} + {1'b0, backlog_count};
  assign held_total = {1'b0, in_flight} + {1'b0, queued};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      can_start_q <= 1'b1;
    end else begin
      can_start_q <= (held_total + {3'd0, blk_start} - {3'd0, pop}) < 4'd4;
    end
  end

  assign blk_can_start = can_start_q;

  assign cmp_valid = out_valid_q & port_enable;

  always_comb begin
    cmp_data = '0;
    cmp_data[15:0] = out_data_q[15:0];
    cmp_data[CMP_BUS_ERROR] = out_data_q[16];
    cmp_data[CMP_ILLEGAL] = out_data_q[17];
  end

  assign bus_error_set = head_done && slot_error[head];
  assign illegal_set = head_done && slot_illegal[head];

endmodule
