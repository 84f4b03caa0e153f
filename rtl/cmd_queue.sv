// Command queue

module cmd_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,
  input  logic         test_enable,

  // command port
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // to vfu
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready
);

  localparam int DEPTH = 4;

  logic         ready_q;
  logic         accept;
  logic [DEPTH-1:0][127:0] entries;
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [2:0]   count;
  logic         pop;
  logic [2:0]   count_next;

  assign cmd_ready = ready_q & port_enable;
  assign accept = cmd_valid & cmd_ready;

  // No clock gate is left in the queue, so the test enable has no load here
  logic unused_test_enable;
  assign unused_test_enable = test_enable;

  // Each entry takes the port directly, with a data enable: the enable comes from cmd_valid, and a clock
  // gate takes its clock ahead of its flip-flops, so the entries' gates missed setup at their enables by up
  // to 66.3 ps at global route (sixth full pass)
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [127:0] entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else if (accept && write_ptr == 2'(i)) begin
        entry <= cmd_data;
      end
    end

    assign entries[i] = entry;
  end

  assign out_valid = count != '0;
  assign out_data = entries[read_ptr];
  assign pop = out_valid & out_ready;
  assign count_next = count + {2'b00, accept} - {2'b00, pop};

  // track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      ready_q <= 1'b1;
    end else begin
      if (accept) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
      ready_q <= count_next != 3'(DEPTH);
    end
  end

endmodule
