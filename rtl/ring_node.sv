// Register ring node

module ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,

  // ring
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,

  // register access, held stable while the request is up
  output logic        access_req,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    RUN_FORWARD,
    RUN_TAKE,
    RUN_DROP
  } run_mode_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_START,
    ACCESS_WAIT,
    ACCESS_RESPOND
  } access_state_t;

  logic ack_sync;
  logic core_ready_sync;

  sync_bit u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (rst_n),
    .data_in  (access_ack),
    .data_out (ack_sync)
  );

  sync_bit u_ready_sync (
    .clk      (ring_clk),
    .rst_n    (rst_n),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  // register the input and count bytes in the run
  logic       in_valid_q;
  logic [7:0] in_data_q;
  logic [3:0] position_q;
  logic       armed_q;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q <= '0;
      position_q <= '0;
      armed_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
      in_data_q <= ring_in;
      if (ring_in_valid && in_valid_q) begin
        if (position_q != 4'd15) begin
          position_q <= position_q + 1'b1;
        end
      end else begin
        position_q <= '0;
      end
      // ignore a run already under way when the reset ends
      if (!ring_in_valid) begin
        armed_q <= 1'b1;
      end
    end
  end

  // Classify the run at its first byte. A zero hop count is either a
  // response passing through or a request for this node, and bit 7 of the
  // second byte, still on the input, tells which.
  access_state_t access_state;
  logic          sending_q;
  run_mode_t     mode_q;
  run_mode_t     first_mode;
  run_mode_t     mode;
  logic          first_byte;

  assign first_byte = in_valid_q && position_q == '0;

  always_comb begin
    if (!armed_q || sending_q) begin
      first_mode = RUN_DROP;
    end else if (in_data_q != '0) begin
      first_mode = RUN_FORWARD;
    end else if (ring_in_valid && ring_in[7]) begin
      first_mode = RUN_FORWARD;
    end else if (ring_in_valid && access_state == ACCESS_IDLE) begin
      first_mode = RUN_TAKE;
    end else begin
      first_mode = RUN_DROP;
    end
  end

  always_comb begin
    if (first_byte) begin
      mode = first_mode;
    end else begin
      mode = mode_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      mode_q <= RUN_DROP;
    end else if (first_byte) begin
      mode_q <= first_mode;
    end
  end

  // collect a request for this node
  logic        taking_q;
  logic [3:0]  taken_bytes_q;
  logic        request_write_q;
  logic [15:0] request_addr_q;
  logic [31:0] request_data_q;
  logic        request_complete;
  logic        request_end;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      taking_q <= 1'b0;
      taken_bytes_q <= '0;
      request_write_q <= 1'b0;
      request_addr_q <= '0;
      request_data_q <= '0;
    end else if (in_valid_q && mode == RUN_TAKE) begin
      taking_q <= 1'b1;
      if (taken_bytes_q != 4'd8) begin
        taken_bytes_q <= position_q + 1'b1;
      end
      unique case (position_q)
        4'd1: request_write_q <= in_data_q[6];
        4'd2: request_addr_q[15:8] <= in_data_q;
        4'd3: request_addr_q[7:0] <= in_data_q;
        4'd4: request_data_q[31:24] <= in_data_q;
        4'd5: request_data_q[23:16] <= in_data_q;
        4'd6: request_data_q[15:8] <= in_data_q;
        4'd7: request_data_q[7:0] <= in_data_q;
        default: ;
      endcase
    end else if (!in_valid_q) begin
      taking_q <= 1'b0;
      taken_bytes_q <= '0;
    end
  end

  // a short request is dropped here without an answer
  assign request_end = taking_q && !in_valid_q;
  assign request_complete = request_end && taken_bytes_q >= (request_write_q ? 4'd8 : 4'd4);

  // run the access across the clock crossing
  logic        req_q;
  logic [1:0]  status_q;
  logic [31:0] response_data_q;
  logic [2:0]  send_count_q;
  logic        out_valid_q;
  logic [7:0]  out_data_q;
  logic        out_idle;

  assign out_idle = !in_valid_q && !out_valid_q;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      req_q <= 1'b0;
      status_q <= '0;
      response_data_q <= '0;
      sending_q <= 1'b0;
      send_count_q <= '0;
    end else begin
      unique case (access_state)
        ACCESS_IDLE: begin
          if (request_complete) begin
            access_state <= ACCESS_START;
          end
        end
        // Answer status 1 here only for a request not yet raised. Once raised, the core side decides, and
        // access_done comes with the acknowledge.
        ACCESS_START: begin
          if (!core_ready_sync) begin
            status_q <= 2'd1;
            response_data_q <= request_write_q ? request_data_q : '0;
            access_state <= ACCESS_RESPOND;
          end else if (!ack_sync) begin
            req_q <= 1'b1;
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (ack_sync) begin
            req_q <= 1'b0;
            status_q <= access_done ? 2'd0 : 2'd1;
            if (request_write_q) begin
              response_data_q <= request_data_q;
            end else if (access_done) begin
              response_data_q <= access_rdata;
            end else begin
              response_data_q <= '0;
            end
            access_state <= ACCESS_RESPOND;
          end
        end
        ACCESS_RESPOND: begin
          if (!sending_q && out_idle) begin
            sending_q <= 1'b1;
            send_count_q <= '0;
          end else if (sending_q) begin
            send_count_q <= send_count_q + 1'b1;
            if (send_count_q == 3'd7) begin
              sending_q <= 1'b0;
              access_state <= ACCESS_IDLE;
            end
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  assign access_req = req_q;
  assign access_write = request_write_q;
  assign access_addr = request_addr_q;
  assign access_wdata = request_data_q;

  // drive forwarded bytes or the response
  logic [7:0] response_byte;

  always_comb begin
    unique case (send_count_q)
      3'd0: response_byte = 8'h00;
      3'd1: response_byte = {1'b1, request_write_q, 4'b0000, status_q};
      3'd2: response_byte = request_addr_q[15:8];
      3'd3: response_byte = request_addr_q[7:0];
      3'd4: response_byte = response_data_q[31:24];
      3'd5: response_byte = response_data_q[23:16];
      3'd6: response_byte = response_data_q[15:8];
      default: response_byte = response_data_q[7:0];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else if (sending_q) begin
      out_valid_q <= 1'b1;
      out_data_q <= response_byte;
    end else if (in_valid_q && mode == RUN_FORWARD) begin
      out_valid_q <= 1'b1;
      out_data_q <= (first_byte && in_data_q != '0) ? in_data_q - 1'b1 : in_data_q;
    end else begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end
  end

  assign ring_out = out_data_q;
  assign ring_out_valid = out_valid_q;

endmodule
