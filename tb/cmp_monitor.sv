// Completion port monitor

module cmp_monitor #(
  parameter int MAX_COMPLETIONS = 2048
) (
  input  logic          clk,
  input  logic          cmp_valid,
  output logic          cmp_ready,
  input  logic [31:0]   cmp_data,
  output int            received
);

  localparam logic [31:0] EMPTY = '1;

  // settings written by the testbench
  bit          checking = 1;
  bit          hold = 0;
  bit          pulse_stalls = 0;
  int          ready_percent = 100;
  logic [31:0] seed = 32'h3;
  bit          restart_pending = 0;

  // expected words and arrival cycles
  logic [31:0] expected [0:MAX_COMPLETIONS-1];
  int          expected_count = 0;
  longint      arrival [0:MAX_COMPLETIONS-1];

  int          count = 0;
  int          errors = 0;
  longint      now = 0;
  longint      last_arrival = 0;

  initial begin
    cmp_ready = 0;
    received = 0;
  end

  function automatic logic [31:0] next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  // read the expected words and return how many there are
  function automatic int load(string path);
    int fd;
    int lines;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    $fclose(fd);
    foreach (expected[i])
      expected[i] = EMPTY;
    $readmemh(path, expected);
    lines = 0;
    while (lines < MAX_COMPLETIONS && expected[lines] !== EMPTY)
      lines++;
    return lines;
  endfunction

  always @(posedge clk) begin
    now++;
    if (restart_pending) begin
      restart_pending = 0;
      count = 0;
      last_arrival = now;
    end else if (cmp_valid && cmp_ready) begin
      if (checking) begin
        if (count >= expected_count) begin
          $display("ERROR completion %0d is 0x%08h, beyond the %0d expected", count, cmp_data, expected_count);
          errors++;
        end else if (cmp_data !== expected[count]) begin
          $display("ERROR completion %0d is 0x%08h, expected 0x%08h", count, cmp_data, expected[count]);
          errors++;
        end
      end
      if (count < MAX_COMPLETIONS)
        arrival[count] = now;
      count++;
      last_arrival = now;
    end
    received <= count;

    // back-pressure when asked for
    if (hold)
      cmp_ready <= 0;
    else if (pulse_stalls)
      cmp_ready <= (now % 83) >= 9;
    else if (ready_percent < 100)
      cmp_ready <= (next_random() % 100) < ready_percent;
    else
      cmp_ready <= 1;
  end

endmodule
