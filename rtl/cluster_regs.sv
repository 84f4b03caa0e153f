// Cluster registers

module cluster_regs
  import vpu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        access_rst_n,

  // access from the ring clock domain
  input  logic                        access_req,
  input  logic                        access_write,
  input  logic [15:0]                 access_addr,
  input  logic [31:0]                 access_wdata,
  output logic                        access_ack,
  output logic                        access_done,
  output logic [31:0]                 access_rdata,

  // status
  input  logic                        block_in_flight,
  input  logic [NUM_LANES-1:0]        lane_busy,
  input  logic                        bus_error_set,
  input  logic                        illegal_set,

  // lane activity counters
  output logic                        cnt_en,
  output logic                        cnt_clr,
  output logic [2:0]                  cnt_sel,
  input  logic [NUM_LANES-1:0][15:0]  lane_cnt
);

  localparam logic [31:0] ID_VALUE = 32'h4E56_5055;

  // Lane counters pass the select through two flops and come back through
  // one, so wait a few cycles more than that before taking the value.
  localparam logic [3:0] COUNTER_WAIT = 4'd7;

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_LANE,
    REG_DONE
  } reg_state_t;

  logic req_sync;

  sync_bit u_req_sync (
    .clk      (clk),
    .rst_n    (access_rst_n),
    .data_in  (access_req),
    .data_out (req_sync)
  );

  // The ring side holds the request fields from before it raises the
  // request until the acknowledge, and changes them at the earliest one
  // ring_clk period later, so they are taken as the request arrives.
  reg_state_t  state;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        start;
  logic [3:0]  wait_count;

  assign start = state == REG_IDLE && req_sync && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else if (start) begin
      write_q <= access_write;
      addr_q <= access_addr;
      wdata_q <= access_wdata;
    end
  end

  // decode the address
  logic       hit_id;
  logic       hit_status;
  logic       hit_control;
  logic       hit_scratch;
  logic       hit_cycles;
  logic       hit_lane;
  logic [1:0] lane_index;

  assign hit_id = addr_q == 16'h0000;
  assign hit_status = addr_q == 16'h0004;
  assign hit_control = addr_q == 16'h0008;
  assign hit_scratch = addr_q == 16'h000C;
  assign hit_cycles = addr_q == 16'h0010;
  assign hit_lane = addr_q[15:7] == 9'd2 && addr_q[1:0] == 2'b00;
  assign lane_index = addr_q[6:5];

  // Sequence the access. The handshake runs on through a core reset, so that a request found while the top
  // logic is in reset, or one that a reset cuts short, is acknowledged as not done, and the acknowledge
  // and read data of one already done stay as they are until the ring drops its request.
  logic        write_strobe;
  logic        read_strobe;
  logic [31:0] rdata_q;
  logic        ack_q;
  logic        done_q;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      state <= REG_IDLE;
      wait_count <= '0;
      ack_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      unique case (state)
        REG_IDLE: begin
          wait_count <= '0;
          if (req_sync && rst_n) begin
            state <= REG_LANE;
          end else if (req_sync) begin
            ack_q <= 1'b1;
            done_q <= 1'b0;
            state <= REG_DONE;
          end
        end
        REG_LANE: begin
          // finish at once unless a lane counter is on its way
          if (!rst_n) begin
            ack_q <= 1'b1;
            done_q <= 1'b0;
            state <= REG_DONE;
          end else if (!hit_lane || write_q || wait_count == COUNTER_WAIT) begin
            ack_q <= 1'b1;
            done_q <= 1'b1;
            state <= REG_DONE;
          end
          wait_count <= wait_count + 1'b1;
        end
        REG_DONE: begin
          if (!req_sync) begin
            ack_q <= 1'b0;
            state <= REG_IDLE;
          end
        end
        default: begin
          state <= REG_IDLE;
        end
      endcase
    end
  end

  assign write_strobe = state == REG_LANE && wait_count == '0 && write_q;
  assign read_strobe = state == REG_LANE && !write_q
                       && (!hit_lane || wait_count == COUNTER_WAIT);

  // update status, control and scratch
  logic        status_bus_error;
  logic        status_illegal;
  logic        status_in_flight;
  logic        control_run;
  logic        clear_q;
  logic [31:0] scratch;
  logic [2:0]  select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_bus_error <= 1'b0;
      status_illegal <= 1'b0;
      status_in_flight <= 1'b0;
      control_run <= 1'b0;
      clear_q <= 1'b0;
      scratch <= '0;
      select_q <= '0;
    end else begin
      status_in_flight <= block_in_flight || lane_busy != '0;
      if (bus_error_set) begin
        status_bus_error <= 1'b1;
      end else if (write_strobe && hit_status && wdata_q[1]) begin
        status_bus_error <= 1'b0;
      end
      if (illegal_set) begin
        status_illegal <= 1'b1;
      end else if (write_strobe && hit_status && wdata_q[2]) begin
        status_illegal <= 1'b0;
      end
      if (write_strobe && hit_control) begin
        control_run <= wdata_q[0];
      end
      clear_q <= write_strobe && hit_control && wdata_q[1];
      if (write_strobe && hit_scratch) begin
        scratch <= wdata_q;
      end
      if (state == REG_LANE && wait_count == '0 && hit_lane) begin
        select_q <= {addr_q[4], addr_q[3:2]};
      end
    end
  end

  assign cnt_en = control_run;
  assign cnt_clr = clear_q;
  assign cnt_sel = select_q;

  // Count cycles with the run and clear bits delayed once more, as the
  // lanes see them after their boundary register.
  logic        run_delayed;
  logic        clear_delayed;
  logic [31:0] cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_delayed <= 1'b0;
      clear_delayed <= 1'b0;
      cycles <= '0;
    end else begin
      run_delayed <= control_run;
      clear_delayed <= clear_q;
      if (clear_delayed) begin
        cycles <= '0;
      end else if (run_delayed) begin
        cycles <= cycles + 1'b1;
      end
    end
  end

  // select the read data
  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_status) begin
      read_value = {29'd0, status_illegal, status_bus_error, status_in_flight};
    end
    if (hit_control) begin
      read_value = {31'd0, control_run};
    end
    if (hit_scratch) begin
      read_value = scratch;
    end
    if (hit_cycles) begin
      read_value = cycles;
    end
    if (hit_lane) begin
      read_value = {16'd0, lane_cnt[lane_index]};
    end
  end

  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      rdata_q <= '0;
    end else if (read_strobe && rst_n) begin
      rdata_q <= read_value;
    end
  end

  assign access_ack = ack_q;
  assign access_done = done_q;
  assign access_rdata = rdata_q;

endmodule
