// Register ring master

module ring_master (
  input  logic        clk,
  output logic [7:0]  out_data,
  output logic        out_valid,
  input  logic [7:0]  in_data,
  input  logic        in_valid
);

  localparam int OUTCOME_RESPONSE = 0;
  localparam int OUTCOME_TIMEOUT = 1;
  localparam int OUTCOME_UNCLAIMED = 2;

  int timeout_cycles = 60;
  int errors = 0;

  // byte of the request on the wire, or -1 between requests
  int position = -1;


  // runs arriving at the master
  logic [127:0] run = '0;
  int           run_length = 0;
  logic [127:0] packet = '0;
  int           packet_length = 0;
  int           packets = 0;

  initial begin
    out_data = '0;
    out_valid = 0;
  end

  always @(posedge clk) begin
    if (in_valid) begin
      if (run_length < 16)
        run[8*run_length +: 8] = in_data;
      run_length++;
    end else if (run_length != 0) begin
      packet = run;
      packet_length = run_length;
      packets++;
      run = '0;
      run_length = 0;
    end
  end

  function automatic void fail(string message);
    $display("ERROR ring: %s", message);
    errors++;
  endfunction

  // bytes being sent, driven from the clocked block to avoid races with the nodes
  localparam int MAX_LENGTH = 24;

  logic [8*MAX_LENGTH-1:0] transmit = '0;
  int          transmit_length = 0;
  int          transmit_next = 0;

  always @(posedge clk) begin
    if (transmit_next < transmit_length) begin
      out_data <= transmit[8*transmit_next +: 8];
      out_valid <= 1;
      position <= transmit_next;
      transmit_next++;
    end else begin
      out_data <= '0;
      out_valid <= 0;
      position <= -1;
    end
  end

  // send length bytes of a request, then at least one idle cycle; bytes
  // past the eighth are filler
  task automatic send(input logic [63:0] request, input int length);
    if (length > MAX_LENGTH) begin
      fail($sformatf("request of %0d bytes, at most %0d", length, MAX_LENGTH));
      length = MAX_LENGTH;
    end
    transmit = '0;
    transmit[63:0] = request;
    for (int n = 8; n < MAX_LENGTH; n++)
      transmit[8*n +: 8] = 8'hA5 ^ 8'(n);
    transmit_next = 0;
    transmit_length = length;
    wait (transmit_next == transmit_length && !out_valid);
    transmit_length = 0;
    @(posedge clk);
  endtask

  // one request and its response
  task automatic access(input int hop, input bit write, input logic [15:0] address, input logic [31:0] data,
                        input int length, output int outcome, output logic [1:0] status, output logic [31:0] value);
    logic [63:0] request;
    int earlier;
    int waited;
    request = {data[7:0], data[15:8], data[23:16], data[31:24], address[7:0], address[15:8], 1'b0, write, 6'b0, 8'(hop)};
    if (length < 0)
      length = write ? 8 : 4;
    earlier = packets;
    send(request, length);
    waited = 0;
    while (packets == earlier && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    status = 2'b11;
    value = '0;
    if (packets == earlier) begin
      outcome = OUTCOME_TIMEOUT;
      return;
    end
    if (packets != earlier + 1)
      fail($sformatf("%0d packets came back for one request", packets - earlier));
    value = {packet[39:32], packet[47:40], packet[55:48], packet[63:56]};

    // a request that no node took
    if (!packet[15]) begin
      outcome = OUTCOME_UNCLAIMED;
      if (packet[55:8] != request[55:8] || (write && packet[63:56] != request[63:56]))
        fail($sformatf("unclaimed request came back changed: 0x%016h, sent 0x%016h", packet[63:0], request));
      if (packet_length != length)
        fail($sformatf("unclaimed request of %0d bytes came back with %0d", length, packet_length));
      value = {24'h0, packet[7:0]};
      return;
    end

    // response fields
    outcome = OUTCOME_RESPONSE;
    status = packet[9:8];
    if (packet_length != 8)
      fail($sformatf("response of %0d bytes, expected 8", packet_length));
    if (packet[7:0] != 8'h00)
      fail($sformatf("response byte 0 is 0x%02h", packet[7:0]));
    if (packet[14] != write)
      fail($sformatf("response write flag %0d for a %s", packet[14], write ? "write" : "read"));
    if (packet[13:10] != 4'h0)
      fail($sformatf("response byte 1 is 0x%02h", packet[15:8]));
    if (status > 2'd1)
      fail($sformatf("response status %0d", status));
    if ({packet[23:16], packet[31:24]} != address)
      fail($sformatf("response address 0x%04h for a request to 0x%04h", {packet[23:16], packet[31:24]}, address));
    if (write && value != data)
      fail($sformatf("write response data 0x%08h with status %0d, written 0x%08h", value, status, data));
  endtask

endmodule
