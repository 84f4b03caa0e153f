// Cluster testbench

module vpu_cluster_tb;
  import vpu_pkg::*;

  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_STATUS = 16'h004;
  localparam logic [15:0] REG_CONTROL = 16'h008;
  localparam logic [15:0] REG_SCRATCH = 16'h00C;
  localparam logic [15:0] REG_CYCLES = 16'h010;
  localparam logic [31:0] CLUSTER_ID = 32'h4E565055;
  localparam logic [31:0] NODE_ID = 32'h54424E44;
  localparam int OUTCOME_RESPONSE = 0;
  localparam int OUTCOME_TIMEOUT = 1;
  localparam int OUTCOME_UNCLAIMED = 2;
  localparam int ANSWER_NOT_DONE = 0;
  localparam int ANSWER_DONE = 1;
  localparam int ANSWER_DONE_CLEARED = 2;
  localparam int ANSWER_WRONG = 3;

  // run settings
  string  test = "sustained";
  string  case_dir = "tests/cases";
  int     seed = 1;
  real    period_ns = 1.017253;
  longint cycle_budget = 100000;
  int     stall_limit = 4000;
  int     completion_limit = 30000;

  // clocks and resets
  logic   core_clk = 0;
  logic   ring_clk = 0;
  logic   core_rst_n = 1;
  logic   ring_rst_n = 1;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // the ring clock starts at an odd phase so its edges drift against core_clk
  initial begin
    #3.3337;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ports
  logic          cmd_valid;
  logic          cmd_ready;
  logic [127:0]  cmd_data;
  logic          cmp_valid;
  logic          cmp_ready;
  logic [31:0]   cmp_data;
  logic [7:0]    ring_in;
  logic          ring_in_valid;
  logic [7:0]    ring_out;
  logic          ring_out_valid;
  logic [19:0]   scan_out;
  logic [3:0]    axi_awid;
  logic [31:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [127:0]  axi_wdata;
  logic [15:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [3:0]    axi_bid;
  logic [1:0]    axi_bresp;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [3:0]    axi_arid;
  logic [31:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [3:0]    axi_rid;
  logic [127:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;
  logic          axi_rvalid;
  logic          axi_rready;

  vpu_cluster dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'h0),
    .scan_out       (scan_out),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmp_valid      (cmp_valid),
    .cmp_ready      (cmp_ready),
    .cmp_data       (cmp_data),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready)
  );

  // memory
  axi_memory u_mem (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .cycle   (cycle),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // command and completion ports
  int completions;

  cmd_driver u_cmd (
    .clk         (core_clk),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .completions (completions)
  );

  cmp_monitor u_cmp (
    .clk       (core_clk),
    .cmp_valid (cmp_valid),
    .cmp_ready (cmp_ready),
    .cmp_data  (cmp_data),
    .received  (completions)
  );

  // ring: master, then the bench node when it is switched in, then the cluster
  logic       via_node = 0;
  logic [7:0] master_out;
  logic       master_out_valid;
  logic [7:0] node_out;
  logic       node_out_valid;

  ring_master u_master (
    .clk       (ring_clk),
    .out_data  (master_out),
    .out_valid (master_out_valid),
    .in_data   (ring_out),
    .in_valid  (ring_out_valid)
  );

  ring_node_model #(.ID(NODE_ID)) u_node (
    .clk       (ring_clk),
    .in_data   (master_out),
    .in_valid  (master_out_valid && via_node),
    .out_data  (node_out),
    .out_valid (node_out_valid)
  );

  assign ring_in = via_node ? node_out : master_out;
  assign ring_in_valid = via_node ? node_out_valid : master_out_valid;

  // verdict
  bit finished = 0;

  function automatic void fail(string message);
    if (!finished) begin
      $display("ERROR %s (cycle %0d)", message, cycle);
      $display("BENCH FAIL");
      finished = 1;
      $finish;
    end
  endfunction

  function automatic void pass();
    if (!finished) begin
      $display("BENCH PASS");
      finished = 1;
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (!finished)
      $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void figure(string name, real value);
    if (!finished)
      $display("FIGURE %s %0.2f", name, value);
  endfunction

  always @(posedge core_clk) begin
    if (u_mem.errors != 0)
      fail("AXI check failed");
    if (u_cmp.errors != 0)
      fail("completion mismatch");
    if (u_master.errors != 0)
      fail("ring check failed");
  end

  // watchdog
  bit     watching = 0;
  longint watch_start = 0;
  int     expected_completions = 0;

  always @(posedge core_clk) begin
    longint progress;
    longint activity;
    if (cycle > cycle_budget)
      fail($sformatf("run exceeded its budget of %0d cycles", cycle_budget));
    progress = watch_start;
    if (u_cmp.last_arrival > progress)
      progress = u_cmp.last_arrival;
    if (u_cmd.last_accept > progress)
      progress = u_cmd.last_accept;
    activity = progress;
    if (longint'(u_mem.last_transfer) > activity)
      activity = longint'(u_mem.last_transfer);
    if (watching && completions < expected_completions
        && (cycle - activity > stall_limit || cycle - progress > completion_limit)) begin
      note($sformatf("memory: %s", u_mem.describe()));
      note($sformatf("commands: %0d of %0d accepted, cmd_valid %0d cmd_ready %0d, cmp_valid %0d",
                     u_cmd.next, u_cmd.count, cmd_valid, cmd_ready, cmp_valid));
      fail($sformatf("no completion for %0d cycles and no AXI transfer for %0d cycles, %0d of %0d completions seen",
                     cycle - progress, cycle - activity, completions, expected_completions));
    end
  end

  // core reset ports: quiet from the fall until the ninth edge after the rise
  int  fall_edges = 100;
  int  rise_edges = 100;
  bit  expect_first_command = 0;
  bit  quiet_checks = 0;

  function automatic bit axi_active();
    return axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready;
  endfunction

  always @(posedge core_clk) begin
    fall_edges++;
    if (core_rst_n)
      rise_edges++;
    if (quiet_checks && (!core_rst_n || rise_edges <= 8)) begin
      if (axi_active())
        fail($sformatf("AXI valid or ready high in reset (ar %0d aw %0d w %0d r %0d b %0d)",
                       axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
      if (fall_edges >= 2 && (cmd_ready || cmp_valid))
        fail($sformatf("cmd_ready %0d or cmp_valid %0d high in reset", cmd_ready, cmp_valid));
    end
    if (core_rst_n && rise_edges >= 9 && expect_first_command) begin
      if (cmd_valid && cmd_ready && rise_edges == 9) begin
        expect_first_command = 0;
        note("first command accepted at the ninth edge after reset");
      end else if (cmd_valid && cmd_ready) begin
        fail($sformatf("first command after reset accepted at core_clk edge %0d, expected the ninth", rise_edges));
      end else if (rise_edges >= 64) begin
        fail("first command after reset not accepted within 64 core_clk edges");
      end
    end
  end

  // cmd_ready and cmp_valid may move only at a core_clk edge, even when core_rst_n falls between edges
  bit   between_edges = 0;
  logic ready_at_edge;
  logic valid_at_edge;

  always @(posedge core_clk) begin
    between_edges = 0;
    #0.001;
    ready_at_edge = cmd_ready;
    valid_at_edge = cmp_valid;
    between_edges = 1;
  end

  always @(cmd_ready or cmp_valid) begin
    if (between_edges && (cmd_ready !== ready_at_edge || cmp_valid !== valid_at_edge))
      fail($sformatf("cmd_ready or cmp_valid changed between core_clk edges (cmd_ready %0d, cmp_valid %0d)",
                     cmd_ready, cmp_valid));
  end

  // ring reset: the node sends nothing while it is in reset
  int ring_reset_edges = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges >= 2 && ring_out_valid)
        fail("ring_out_valid high during a ring reset");
    end else begin
      ring_reset_edges = 0;
    end
  end

  // command words
  function automatic logic [127:0] cmd_fetch(int address, int length, logic [15:0] tag);
    logic [127:0] word;
    word = '0;
    word[127:124] = CMD_FETCH;
    word[111:96] = tag;
    word[87:80] = 8'(address);
    word[76:64] = 13'(length);
    return word;
  endfunction

  function automatic logic [127:0] cmd_areg(int number, logic [31:0] value);
    logic [127:0] word;
    word = '0;
    word[127:124] = CMD_WRITE_AREG;
    word[82:80] = 3'(number);
    word[31:0] = value;
    return word;
  endfunction

  function automatic logic [127:0] cmd_sreg(int number, logic [63:0] value);
    logic [127:0] word;
    word = '0;
    word[127:124] = CMD_WRITE_SREG;
    word[82:80] = 3'(number);
    word[63:0] = value;
    return word;
  endfunction

  function automatic logic [127:0] cmd_imem(int address, logic [63:0] instruction);
    logic [127:0] word;
    word = '0;
    word[127:124] = CMD_WRITE_IMEM;
    word[87:80] = 8'(address);
    word[63:0] = instruction;
    return word;
  endfunction

  function automatic logic [63:0] instr(logic [5:0] opcode, int vd, int va, int vb, int areg);
    logic [63:0] word;
    word = '0;
    word[63:58] = opcode;
    word[57:53] = 5'(vd);
    word[52:48] = 5'(va);
    word[47:43] = 5'(vb);
    word[38:36] = 3'(areg);
    return word;
  endfunction

  function automatic logic [63:0] instr_scalar(logic [5:0] opcode, int vd, int va, int vb, int sreg, int areg);
    logic [63:0] word;
    word = instr(opcode, vd, va, vb, areg);
    word[41:39] = 3'(sreg);
    return word;
  endfunction

  // case files
  int case_commands = 0;
  int case_completions = 0;

  function automatic bit exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic void load_case(string name);
    string folder;
    logic [31:0] meta [0:2];
    int lines;
    folder = {case_dir, "/", name};
    if (!exists({folder, "/meta.hex"}))
      fail($sformatf("case file %s/meta.hex not found", folder));
    meta[0] = '0;
    meta[1] = '0;
    meta[2] = '0;
    $readmemh({folder, "/meta.hex"}, meta);
    case_commands = int'(meta[0]);
    case_completions = int'(meta[1]);
    lines = u_cmd.load({folder, "/cmds.hex"});
    if (lines != case_commands)
      fail($sformatf("%s/cmds.hex holds %0d commands, meta.hex says %0d", folder, lines, case_commands));
    u_cmd.count = lines;
    lines = u_cmp.load({folder, "/cmp_expect.hex"});
    if (lines != case_completions)
      fail($sformatf("%s/cmp_expect.hex holds %0d words, meta.hex says %0d", folder, lines, case_completions));
    u_cmp.expected_count = lines;
    if (!u_mem.load_expected({folder, "/mem_expect.hex"}))
      fail($sformatf("case file %s/mem_expect.hex not found", folder));
    if (!exists({folder, "/mem_init.hex"}))
      fail($sformatf("case file %s/mem_init.hex not found", folder));
    note($sformatf("case %s: %0d commands, %0d completions", name, case_commands, case_completions));
  endfunction

  function automatic void reload_memory(string name);
    void'(u_mem.load_image({case_dir, "/", name, "/mem_init.hex"}));
  endfunction

  // start the command list from its first word
  function automatic void start_commands(bit checking);
    u_cmd.enable = 1;
    u_cmd.restart_pending = 1;
    u_cmp.restart_pending = 1;
    u_cmp.checking = checking;
    expected_completions = u_cmp.expected_count;
    watch_start = cycle;
    watching = 1;
  endfunction

  task automatic wait_case();
    while (completions < expected_completions || u_cmd.next < u_cmd.count || u_cmd.restart_pending)
      @(posedge core_clk);
    repeat (50)
      @(posedge core_clk);
    watching = 0;
  endtask

  task automatic check_case(string name);
    int mismatches;
    if (completions != expected_completions)
      fail($sformatf("%0d completions, expected %0d", completions, expected_completions));
    if (u_mem.stray_beats() != 0)
      fail($sformatf("case %s: %0d W beats never matched by an AW", name, u_mem.stray_beats()));
    mismatches = u_mem.compare();
    if (mismatches != 0)
      fail($sformatf("case %s: %0d memory words differ from mem_expect", name, mismatches));
    note($sformatf("case %s: %0d completions and all 4096 memory words match", name, completions));
  endtask

  task automatic mid_cycle();
    @(posedge core_clk);
    #(period_ns * 0.3);
  endtask

  // core reset, called between clock edges
  task automatic core_reset(real width_ns, string replay);
    core_rst_n = 0;
    fall_edges = 0;
    if (replay != "") begin
      reload_memory(replay);
      start_commands(1);
    end
    #(period_ns * 0.05);
    if (quiet_checks && axi_active())
      fail("AXI valid or ready still high after core_rst_n fell");
    #(width_ns - period_ns * 0.05);
    core_rst_n = 1;
    rise_edges = 0;
    expect_first_command = replay != "";
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  // reset both domains at the start of a run, with the case already offered
  task automatic power_up(string name);
    if (name != "") begin
      load_case(name);
      reload_memory(name);
    end
    #(period_ns * 0.2);
    core_rst_n = 0;
    ring_rst_n = 0;
    fall_edges = 0;
    if (name != "")
      start_commands(1);
    repeat (16)
      @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1;
    rise_edges = 0;
    quiet_checks = 1;
    expect_first_command = name != "";
    note("core reset released");
    @(negedge ring_clk);
    ring_rst_n = 1;
    wait_ring_cycles(4);
  endtask

  // ring accesses
  task automatic ring_access(int hop, bit write, logic [15:0] address, logic [31:0] data, int length,
                             output int outcome, output logic [1:0] status, output logic [31:0] value);
    u_master.access(hop, write, address, data, length, outcome, status, value);
  endtask

  task automatic ring_read(int hop, logic [15:0] address, output logic [31:0] value);
    int outcome;
    logic [1:0] status;
    ring_access(hop, 0, address, '0, -1, outcome, status, value);
    if (outcome == OUTCOME_TIMEOUT)
      fail($sformatf("ring read of 0x%03h at hop %0d: no response", address, hop));
    if (outcome == OUTCOME_UNCLAIMED)
      fail($sformatf("ring read of 0x%03h at hop %0d: came back unclaimed", address, hop));
    if (status != 0)
      fail($sformatf("ring read of 0x%03h at hop %0d: status %0d", address, hop, status));
  endtask

  task automatic ring_write(int hop, logic [15:0] address, logic [31:0] data);
    int outcome;
    logic [1:0] status;
    logic [31:0] value;
    ring_access(hop, 1, address, data, -1, outcome, status, value);
    if (outcome == OUTCOME_TIMEOUT)
      fail($sformatf("ring write of 0x%03h at hop %0d: no response", address, hop));
    if (outcome == OUTCOME_UNCLAIMED)
      fail($sformatf("ring write of 0x%03h at hop %0d: came back unclaimed", address, hop));
    if (status != 0)
      fail($sformatf("ring write of 0x%03h at hop %0d: status %0d", address, hop, status));
  endtask

  task automatic ring_expect(int hop, logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    ring_read(hop, address, value);
    if (value !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic ring_expect_silence(int hop, bit write, logic [31:0] data, int length, string what);
    int outcome;
    logic [1:0] status;
    logic [31:0] value;
    ring_access(hop, write, REG_SCRATCH, data, length, outcome, status, value);
    if (outcome != OUTCOME_TIMEOUT)
      fail($sformatf("%s was answered", what));
  endtask

  // plain case run
  task automatic run_plain(string name);
    wait_case();
    check_case(name);
  endtask

  // Hold cmp_ready low from a core reset on. The register fill and the first
  // three store blocks then fill the 4-entry completion queue, so the fifth
  // FETCH must wait and its store must not reach the AXI port.
  task automatic run_backlog();
    int aw_base;
    int b_base;
    longint held_from;
    load_case("backlog");
    u_cmp.hold = 1;
    mid_cycle();
    core_reset(period_ns * 12.0, "backlog");
    aw_base = u_mem.aw_count;
    b_base = u_mem.b_count;
    while (u_mem.b_count - b_base < 3) begin
      @(posedge core_clk);
      if (u_mem.aw_count - aw_base > 3)
        fail($sformatf("%0d stores sent with the completion queue full", u_mem.aw_count - aw_base));
    end
    held_from = cycle;
    repeat (600)
      @(posedge core_clk);
    if (u_mem.aw_count - aw_base != 3 || completions != 0 || !cmp_valid)
      fail($sformatf("with cmp_ready held low: %0d stores, %0d completions, cmp_valid %0d; expected 3, 0 and 1",
                     u_mem.aw_count - aw_base, completions, cmp_valid));
    note($sformatf("four completions queued, fifth FETCH held for %0d cycles", cycle - held_from));
    u_cmp.hold = 0;
    run_plain("backlog");
  endtask

  // read bursts delayed at random, so a store that overtakes an older load corrupts it
  task automatic run_stride();
    u_mem.random_timing = 1;
    u_mem.read_latency_max = 40;
    u_mem.seed = 32'h51ED270B ^ 32'(seed);
    power_up("stride");
    run_plain("stride");
  endtask

  // throughput from completion times, each part run alone
  task automatic run_sustained();
    longint took [0:5];
    real vmac_cycles;
    real load_bits;
    real store_bits;
    u_cmd.serial = 1;
    power_up("sustained");
    wait_case();
    check_case("sustained");
    for (int part = 0; part < 6; part++) begin
      took[part] = u_cmp.arrival[part] - u_cmd.fetch_cycle[part];
      note($sformatf("part %c: %0d cycles from FETCH to completion", 8'h61 + 8'(part), took[part]));
    end
    if (took[1] <= took[0] || took[2] <= took[3] || took[4] <= took[5])
      fail("a longer part did not take longer");
    vmac_cycles = real'(took[1] - took[0]) / 8.0;
    load_bits = 1024.0 * 32.0 / real'(took[2] - took[3]);
    store_bits = 1024.0 * 32.0 / real'(took[4] - took[5]);
    figure("vmac_cycles", vmac_cycles);
    figure("load_bits_per_cycle", load_bits);
    figure("store_bits_per_cycle", store_bits);

    // again with brief back-pressure on memory and completions
    note("sustained case again with lane stalls from back-pressure");
    u_cmd.serial = 0;
    u_mem.pulse_stalls = 1;
    u_cmp.pulse_stalls = 1;
    mid_cycle();
    core_reset(period_ns * 12.0, "sustained");
    wait_case();
    check_case("sustained");
  endtask

  // chaining latency at VL 32, where each lane holds a single element group.
  // The group occupies both MAC units for four cycles, so the second of two
  // independent VMACs issues four edges after the first, and a dependent one
  // issues at its chaining latency instead. Everything else in the blocks is
  // alike, so the latency is 4 plus the difference of their durations.
  task automatic run_chain();
    int found [0:2];
    int fetch;
    int count;
    longint took [0:2];
    int va_cycles;
    int vd_cycles;
    u_cmd.serial = 1;
    power_up("chain");
    fetch = 0;
    count = 0;
    for (int i = 0; i < u_cmd.count && count < 3; i++) begin
      if (u_cmd.cmds[i][127:124] == CMD_FETCH) begin
        if (u_cmd.cmds[i][76:64] == 13'd32) begin
          found[count] = fetch;
          count++;
        end
        fetch++;
      end
    end
    if (count != 3)
      fail("chain case has fewer than three FETCHes at VL 32");
    wait_case();
    check_case("chain");
    for (int n = 0; n < 3; n++) begin
      took[n] = u_cmp.arrival[found[n]] - u_cmd.fetch_cycle[found[n]];
      note($sformatf("VL 32 block %0d: %0d cycles from FETCH to completion", found[n], took[n]));
    end
    va_cycles = 4 + int'(took[1] - took[0]);
    vd_cycles = 4 + int'(took[2] - took[0]);
    figure("chain_va_cycles", real'(va_cycles));
    figure("chain_vd_cycles", real'(vd_cycles));
    if (va_cycles > 9 || vd_cycles > 9)
      fail("MAC to dependent MAC chaining above 9 cycles");
    if (va_cycles < 1 || vd_cycles < 1)
      fail("chaining latency below one cycle, so the blocks are not alike");
  endtask

  // Instructions in the last sequencer entries. The case is replayed from a
  // core reset, so the window starts empty and instruction n of each block
  // takes entry n. A VL 96 VMAC keeps the MAC units of every lane busy for 12
  // cycles, longer than the chaining latency of 8, so a VMAC that reads its
  // result as va must complete as early as an independent one.
  task automatic run_window();
    int found [0:1];
    int fetch;
    int count;
    longint took [0:1];
    load_case("window");

    // find the VL 96 pair
    fetch = 0;
    count = 0;
    for (int i = 0; i < u_cmd.count && count < 2; i++) begin
      if (u_cmd.cmds[i][127:124] == CMD_FETCH) begin
        if (u_cmd.cmds[i][76:64] == 13'd96) begin
          found[count] = fetch;
          count++;
        end
        fetch++;
      end
    end
    if (count != 2)
      fail("window case has fewer than two FETCHes at VL 96");

    // replay from a core reset, one command at a time
    u_cmd.serial = 1;
    mid_cycle();
    core_reset(period_ns * 12.0, "window");
    wait_case();
    check_case("window");

    // compare the pair
    for (int n = 0; n < 2; n++) begin
      took[n] = u_cmp.arrival[found[n]] - u_cmd.fetch_cycle[found[n]];
      note($sformatf("VL 96 block %0d: %0d cycles from FETCH to completion", found[n], took[n]));
    end
    if (took[1] > took[0])
      fail($sformatf("VL 96 VMAC reading the previous result as va took %0d cycles more than an independent one",
                     took[1] - took[0]));
  endtask

  // power virus with the activity counters over the ring
  task automatic run_virus();
    int total;
    int lowest;
    logic [31:0] cycles;
    logic [31:0] reads;
    logic [31:0] writes;
    real on_ns;
    real off_ns;
    power_up("virus");
    total = u_cmp.expected_count;
    fork
      wait_case();
      begin
        while (completions < 3)
          @(posedge core_clk);
        ring_write(0, REG_CONTROL, 32'h2);
        ring_write(0, REG_CONTROL, 32'h1);
        on_ns = $realtime;
        note("activity counters running");
        while (completions < total - 8)
          @(posedge core_clk);
        ring_write(0, REG_CONTROL, 32'h0);
        off_ns = $realtime;
        note("activity counters stopped");
        if (completions >= total - 1)
          fail("activity counters stopped after the virus traffic ended");
      end
    join
    check_case("virus");
    figure("virus_window_start_ns", on_ns);
    figure("virus_window_end_ns", off_ns);

    ring_read(0, REG_CYCLES, cycles);
    note($sformatf("CYCLES %0d", cycles));
    if (cycles == 0 || cycles > 32'hFFFF)
      fail($sformatf("CYCLES %0d outside 1 to 65535", cycles));
    lowest = 100;
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        ring_read(0, 16'(32'h100 + 32'h20 * lane + 4 * bank), reads);
        ring_read(0, 16'(32'h110 + 32'h20 * lane + 4 * bank), writes);
        $display("lane %0d bank %0d: reads %0.2f%%, writes %0.2f%%", lane, bank,
                 100.0 * real'(reads) / real'(cycles), 100.0 * real'(writes) / real'(cycles));
        if (reads < cycles || writes < cycles) begin
          $display("ERROR lane %0d bank %0d below 100%% duty (%0d reads, %0d writes in %0d cycles)",
                   lane, bank, reads, writes, cycles);
          lowest = 0;
        end
        if (reads > cycles || writes > cycles)
          fail($sformatf("lane %0d bank %0d counted %0d reads and %0d writes in %0d cycles, so it counted while stopped",
                         lane, bank, reads, writes, cycles));
      end
    end
    if (lowest < 100)
      fail("a bank was idle while the virus ran");
  endtask

  // random latency, back-pressure, reordering and interleaving from the seed
  task automatic run_random(string name, int run_seed);
    u_mem.random_timing = 1;
    u_mem.interleave = 1;
    u_mem.read_latency_max = 16;
    u_mem.write_delay_max = 8;
    u_mem.ready_percent = 80;
    u_mem.seed = 32'h9E3779B9 ^ 32'(run_seed);
    u_cmd.gap_max = 3;
    u_cmd.seed = 32'h85EBCA6B ^ 32'(run_seed);
    u_cmp.ready_percent = 75;
    u_cmp.seed = 32'hC2B2AE35 ^ 32'(run_seed);
    note($sformatf("case %s with random AXI timing from seed %0d", name, run_seed));
    power_up(name);
    run_plain(name);
  endtask

  // core reset alone in mid-traffic, then the whole case again
  task automatic run_reset_core();
    logic [31:0] value;
    int outcome;
    logic [1:0] status;
    int seen;
    string trigger;
    u_mem.write_delay = 6;
    power_up("reset");
    fork
      run_plain("reset");
      begin
        ring_write(0, REG_SCRATCH, 32'h13579BDF);
        ring_write(0, REG_CONTROL, 32'h1);
        ring_expect(0, REG_SCRATCH, 32'h13579BDF, "SCRATCH");
        ring_expect(0, REG_CONTROL, 32'h1, "CONTROL");
      end
    join

    for (int episode = 0; episode < 7; episode++) begin
      case (episode)
        0: trigger = "mid-burst on AR and R";
        1: trigger = "after AW and some W beats";
        2: trigger = "with a write response pending";
        3: trigger = "with a command offered";
        4: trigger = "as a pulse shorter than one core_clk cycle";
        5: trigger = "between edges while cmd_valid and cmd_ready are high";
        default: trigger = "between edges while cmp_valid is high";
      endcase
      reload_memory("reset");
      mid_cycle();
      start_commands(0);

      // wait for the traffic the reset has to hit
      seen = 0;
      case (episode)
        0: seen = u_mem.r_mid_beats;
        1: seen = u_mem.w_mid_beats;
        default: ;
      endcase
      forever begin
        mid_cycle();
        if (completions >= expected_completions && u_cmd.next >= u_cmd.count)
          fail($sformatf("case ended before a reset %s could be applied", trigger));
        if (episode == 0 && u_mem.r_mid_beats != seen)
          break;
        if (episode == 1 && u_mem.w_mid_beats != seen)
          break;
        if (episode == 2 && u_mem.pending_responses() != 0)
          break;
        if (episode == 3 && u_cmd.accepted >= 3 && cmd_valid && !cmd_ready)
          break;
        if (episode == 4 && completions >= 2)
          break;
        if (episode == 5 && u_cmd.accepted >= 3 && cmd_valid && cmd_ready)
          break;
        if (episode == 6 && completions >= 1 && cmp_valid)
          break;
      end
      note($sformatf("core reset %s", trigger));

      if (episode == 0) begin
        // hold the reset through a ring read and a ring write, which must both report it
        fork
          core_reset(period_ns * 1000.0, "reset");
          begin
            #(period_ns * 1.0);
            ring_access(0, 0, REG_SCRATCH, '0, -1, outcome, status, value);
            if (outcome != OUTCOME_RESPONSE || status != 2'd1)
              fail($sformatf("ring read during a core reset: outcome %0d status %0d, expected status 1", outcome, status));
            else
              note("ring read during the core reset answered with status 1");
            ring_access(0, 1, REG_SCRATCH, 32'h6A09E667, -1, outcome, status, value);
            if (outcome != OUTCOME_RESPONSE || status != 2'd1)
              fail($sformatf("ring write during a core reset: outcome %0d status %0d, expected status 1", outcome, status));
            else
              note("ring write during the core reset answered with status 1 and its own data");
            if (core_rst_n)
              fail("core reset ended before the ring write was answered");
          end
        join
      end else if (episode == 4) begin
        core_reset(period_ns * 0.4, "reset");
      end else begin
        core_reset(period_ns * 5.0, "reset");
      end
      run_plain("reset");

      if (episode == 0) begin
        // the write answered with status 1 must not land after the release
        ring_expect(0, REG_SCRATCH, 32'h0, "SCRATCH after a core reset");
        ring_expect(0, REG_CONTROL, 32'h0, "CONTROL after a core reset");
        note("SCRATCH and CONTROL back at reset values");
      end
    end

    sweep_ring_access_over_pulse(0, 20.0, 100.0, 0.5);

    // a write request is four bytes longer, so its window comes 40 ns later
    sweep_ring_access_over_pulse(1, 60.0, 140.0, 1.0);
  endtask

  // Slide a core reset pulse shorter than a cycle across a ring access. The
  // top's logic sees at least six reset edges, so for any instant at which the
  // node samples the core's state, the pulse positions that give status 1 must
  // form a run at least five core_clk periods long.
  task automatic sweep_ring_access_over_pulse(bit write, real first_ns, real last_ns, real step_ns);
    string kind;
    int outcome;
    logic [1:0] status;
    logic [31:0] value;
    int positions;
    int run_length;
    int longest;
    string pattern;
    positions = int'((last_ns - first_ns) / step_ns) + 1;
    run_length = 0;
    longest = 0;
    pattern = "";
    kind = write ? "write" : "read";
    for (int position = 0; position < positions; position++) begin
      fork
        ring_access(0, write, REG_SCRATCH, 32'hC0DE0000 | 32'(position), -1, outcome, status, value);
        begin
          wait (u_master.position == 0);
          #(first_ns + step_ns * position);
          core_reset(period_ns * 0.4, "");
        end
      join
      if (outcome != OUTCOME_RESPONSE)
        fail($sformatf("ring %s with a core reset pulse %0.2f ns after its first byte: outcome %0d",
                       kind, first_ns + step_ns * position, outcome));
      if (status == 2'd1) begin
        run_length++;
        pattern = {pattern, "1"};
      end else begin
        run_length = 0;
        pattern = {pattern, "0"};
      end
      if (run_length > longest)
        longest = run_length;
      repeat (16)
        @(posedge core_clk);
    end
    note($sformatf("ring %s: status 1 for pulses at %0.2f ns steps from %0.2f ns: %s", kind, step_ns, first_ns, pattern));
    note($sformatf("ring %s: longest run of status 1: %0.2f ns", kind, step_ns * longest));
    if (step_ns * longest < period_ns * 5.0)
      fail($sformatf("a ring %s sees the core in reset for only %0.2f ns of pulse positions, expected at least five core_clk periods",
                     kind, step_ns * longest));
  endtask

  // ring reset alone, with core traffic running
  task automatic run_reset_ring();
    logic [31:0] kept;
    kept = 32'h2468ACE1;
    power_up("reset");
    ring_write(0, REG_SCRATCH, kept);
    fork
      run_plain("reset");
      begin
        for (int position = 0; position < 8; position++) begin
          fork
            ring_expect_silence(0, 1, 32'hBAD00000 | position, 8, $sformatf("write hit by a ring reset at byte %0d", position));
            begin
              wait (u_master.position == position);
              #3.0;
              ring_rst_n = 0;
              wait (u_master.position == -1);
              wait_ring_cycles(2);
              #4.0;
              ring_rst_n = 1;
            end
          join
          ring_expect(0, REG_SCRATCH, kept, $sformatf("SCRATCH after a ring reset at byte %0d", position));
        end
        note("ring reset at each byte of a request: request lost, next one answered");

        // release in the middle of a packet
        @(posedge ring_clk);
        #3.0;
        ring_rst_n = 0;
        wait_ring_cycles(3);
        fork
          ring_expect_silence(0, 1, 32'hBAD10000, 8, "write released in mid-packet");
          begin
            wait (u_master.position == 3);
            #3.0;
            ring_rst_n = 1;
          end
        join
        ring_expect(0, REG_SCRATCH, kept, "SCRATCH after a release in mid-packet");
        note("release in mid-packet: packet ignored, next one answered");

        // a packet in the first ring cycle after release
        @(posedge ring_clk);
        #3.0;
        ring_rst_n = 0;
        wait_ring_cycles(3);
        #4.0;
        ring_rst_n = 1;
        ring_expect_silence(0, 1, 32'hBAD20000, 8, "write in the first ring cycle after release");
        ring_expect(0, REG_SCRATCH, kept, "SCRATCH after a packet at release");
        note("packet in the first cycle after release ignored, next one answered");

        // short packets
        ring_expect_silence(0, 1, 32'hBAD30000, 6, "write of 6 bytes");
        ring_expect_silence(0, 0, 32'h0, 3, "read of 3 bytes");
        ring_expect(0, REG_SCRATCH, kept, "SCRATCH after short packets");
        note("short packets discarded");
      end
    join
    ring_expect(0, REG_SCRATCH, kept, "SCRATCH after the ring resets");
  endtask

  // register ring through a bench node ahead of the cluster
  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    int outcome;
    logic [1:0] status;
    longint first_cycle;
    int count;
    int tag;
    logic [31:0] patterns [0:4];

    via_node = 1;
    power_up("");

    // hop count
    ring_expect(0, REG_ID, NODE_ID, "bench node ID at hop 0");
    ring_expect(1, REG_ID, CLUSTER_ID, "cluster ID at hop 1");
    ring_access(2, 0, REG_ID, '0, -1, outcome, status, value);
    if (outcome != OUTCOME_UNCLAIMED || value != 0)
      fail($sformatf("hop 2 request: outcome %0d hop %0d, expected to come back unclaimed with hop 0", outcome, value));
    ring_access(3, 1, REG_SCRATCH, 32'h0F0F0F0F, -1, outcome, status, value);
    if (outcome != OUTCOME_UNCLAIMED || value != 1)
      fail($sformatf("hop 3 request: outcome %0d hop %0d, expected to come back unclaimed with hop 1", outcome, value));
    note("hop 0 answered by the bench node, hop 1 by the cluster, hops 2 and 3 unclaimed");

    // SCRATCH and unlisted addresses
    patterns = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A, 32'h12345678};
    foreach (patterns[i]) begin
      ring_write(1, REG_SCRATCH, patterns[i]);
      ring_expect(1, REG_SCRATCH, patterns[i], "SCRATCH");
    end
    ring_write(0, REG_SCRATCH, 32'h31415926);
    ring_expect(0, REG_SCRATCH, 32'h31415926, "bench node SCRATCH");
    ring_expect(1, REG_SCRATCH, 32'h12345678, "SCRATCH after a write to hop 0");
    ring_expect(1, REG_ID, CLUSTER_ID, "ID");
    ring_write(1, REG_ID, 32'h0);
    ring_expect(1, REG_ID, CLUSTER_ID, "ID after a write");
    ring_write(1, 16'h014, 32'hFFFFFFFF);
    ring_expect(1, 16'h014, 32'h0, "unlisted address 0x014");
    ring_expect(1, 16'h0FC, 32'h0, "unlisted address 0x0FC");
    ring_expect(1, 16'h180, 32'h0, "unlisted address 0x180");
    note("SCRATCH, ID and unlisted addresses");

    // bytes past a request's length are ignored, and a long run is forwarded whole
    ring_access(1, 1, REG_SCRATCH, 32'h0BADF00D, 20, outcome, status, value);
    if (outcome != OUTCOME_RESPONSE || status != 0)
      fail($sformatf("write of 20 bytes: outcome %0d status %0d", outcome, status));
    ring_access(1, 0, REG_SCRATCH, '0, 17, outcome, status, value);
    if (outcome != OUTCOME_RESPONSE || status != 0 || value != 32'h0BADF00D)
      fail($sformatf("read of 17 bytes: outcome %0d status %0d value 0x%08h, expected 0x0BADF00D", outcome, status, value));
    ring_access(3, 1, REG_SCRATCH, 32'h0F0F0F0F, 24, outcome, status, value);
    if (outcome != OUTCOME_UNCLAIMED || value != 1)
      fail($sformatf("hop 3 request of 24 bytes: outcome %0d hop %0d, expected to come back unclaimed with hop 1", outcome, value));
    ring_expect(1, REG_SCRATCH, 32'h0BADF00D, "SCRATCH after long requests");
    note("requests of 17 to 24 bytes: bytes past the length ignored, unclaimed run returned whole");

    // CONTROL and CYCLES
    ring_expect(1, REG_CONTROL, 32'h0, "CONTROL after reset");
    ring_write(1, REG_CONTROL, 32'h2);
    ring_expect(1, REG_CONTROL, 32'h0, "CONTROL after a clear");
    ring_expect(1, REG_CYCLES, 32'h0, "CYCLES after a clear");
    ring_write(1, REG_CONTROL, 32'h3);
    ring_expect(1, REG_CONTROL, 32'h1, "CONTROL with the counters running");
    ring_read(1, REG_CYCLES, first);
    first_cycle = cycle;
    ring_read(1, REG_CYCLES, second);
    if (second <= first)
      fail($sformatf("CYCLES did not advance: 0x%08h then 0x%08h", first, second));
    if (second - first + 48 < 32'(cycle - first_cycle) || second - first > 32'(cycle - first_cycle) + 48)
      fail($sformatf("CYCLES advanced by %0d in about %0d cycles", second - first, cycle - first_cycle));
    ring_write(1, REG_CONTROL, 32'h0);
    ring_read(1, REG_CYCLES, first);
    ring_read(1, REG_CYCLES, second);
    if (second != first)
      fail("CYCLES advanced with the counters stopped");
    note($sformatf("CONTROL and CYCLES (%0d cycles counted)", first));

    // STATUS from a few blocks: slow loads and stores, a bus error, an illegal instruction
    ring_expect(1, REG_STATUS, 32'h0, "STATUS after reset");
    for (int i = 0; i < 256; i++)
      u_mem.mem[12'hC00 + i] = {32'(i * 4 + 3), 32'(i * 4 + 2), 32'(i * 4 + 1), 32'(i * 4)} ^ {4{32'h9E3779B9}};
    u_mem.keep_as_expected();
    count = 0;
    u_cmd.cmds[count++] = cmd_imem(0, instr(OP_VLD, 1, 0, 0, 1));
    u_cmd.cmds[count++] = cmd_imem(1, instr(OP_VST, 1, 0, 0, 1));
    u_cmd.cmds[count++] = cmd_imem(2, instr(OP_STOP, 0, 0, 0, 0));
    u_cmd.cmds[count++] = cmd_imem(3, instr(OP_VLD, 2, 0, 0, 2));
    u_cmd.cmds[count++] = cmd_imem(4, instr(OP_STOP, 0, 0, 0, 0));
    u_cmd.cmds[count++] = cmd_imem(5, instr(6'h3F, 0, 0, 0, 0));
    u_cmd.cmds[count++] = cmd_imem(6, instr(OP_STOP, 0, 0, 0, 0));
    u_cmd.cmds[count++] = cmd_areg(1, 32'h0000C000);
    u_cmd.cmds[count++] = cmd_areg(2, 32'h0000F000);
    tag = 0;
    for (int block = 0; block < 6; block++) begin
      u_cmd.cmds[count++] = cmd_fetch(0, 128, 16'(tag + 1));
      u_cmp.expected[tag] = 32'(tag + 1);
      tag++;
    end
    u_cmd.cmds[count++] = cmd_fetch(3, 128, 16'(tag + 1));
    u_cmp.expected[tag] = 32'(tag + 1) | (32'd1 << CMP_BUS_ERROR);
    tag++;
    u_cmd.cmds[count++] = cmd_fetch(5, 128, 16'(tag + 1));
    u_cmp.expected[tag] = 32'(tag + 1) | (32'd1 << CMP_ILLEGAL);
    tag++;
    u_cmd.count = count;
    u_cmp.expected_count = tag;
    start_commands(1);
    while (u_cmd.fetches == 0)
      @(posedge core_clk);
    ring_read(1, REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h while a block is in flight", value));
    wait_case();
    check_case("ring");
    ring_expect(1, REG_STATUS, 32'h6, "STATUS after a bus error and an illegal instruction");
    ring_write(1, REG_STATUS, 32'h2);
    ring_expect(1, REG_STATUS, 32'h4, "STATUS after clearing bit 1");
    ring_write(1, REG_STATUS, 32'h4);
    ring_expect(1, REG_STATUS, 32'h0, "STATUS after clearing bit 2");
    note("STATUS bits set by blocks and cleared by writes");

    // Elements 8 to 15 of a VL 16 load belong to lane 1 alone, so holding
    // their first beat in memory must hold the completion too
    count = 0;
    u_cmd.cmds[count++] = cmd_imem(7, instr(OP_VLD, 3, 0, 0, 1));
    u_cmd.cmds[count++] = cmd_imem(8, instr(OP_STOP, 0, 0, 0, 0));
    u_cmd.cmds[count++] = cmd_fetch(7, 16, 16'h0777);
    u_cmp.expected[0] = 32'h0777;
    u_cmd.count = count;
    u_cmp.expected_count = 1;
    u_mem.hold_beat = 2;
    u_mem.hold_cycles = 400;
    start_commands(1);
    wait_case();
    check_case("ring");
    note($sformatf("load beat 2 held until cycle %0d, completion at cycle %0d", u_mem.hold_release, u_cmp.arrival[0]));
    if (u_cmp.arrival[0] <= u_mem.hold_release)
      fail("block completed while lane 1 still waited for its load data");
  endtask

  // Directed programs. Each command is queued with its effect on a model of
  // the vector registers and of u_mem.expected that runs loads and stores one
  // at a time in program order, as they behave at the ports (Nottoway-VPU
  // interface, Memory ordering).
  logic [31:0] model_vreg [0:31][0:127];
  logic [31:0] model_areg [0:7];
  logic [63:0] model_sreg [0:7];
  logic [63:0] model_imem [0:255];
  int          program_commands = 0;
  int          program_fetches = 0;
  int          program_tag = 0;
  int          dump_slot = 0;

  function automatic logic [31:0] model_load(logic [31:0] address);
    return u_mem.expected[address[15:4]][32*address[3:2] +: 32];
  endfunction

  function automatic void model_store(logic [31:0] address, logic [31:0] value);
    u_mem.expected[address[15:4]][32*address[3:2] +: 32] = value;
  endfunction

  function automatic void model_execute(logic [63:0] instruction, int length);
    logic [5:0] opcode;
    int vd;
    int vb;
    logic [31:0] base;
    logic [31:0] stride;
    opcode = instruction[63:58];
    vd = int'(instruction[57:53]);
    vb = int'(instruction[47:43]);
    base = model_areg[instruction[38:36]];
    stride = model_sreg[instruction[41:39]][31:0];
    for (int e = 0; e < length; e++) begin
      case (opcode)
        OP_VLD: model_vreg[vd][e] = model_load(base + 32'(4 * e));
        OP_VLDS: model_vreg[vd][e] = model_load(base + stride * 32'(e));
        OP_VLDX: model_vreg[vd][e] = model_load(base + model_vreg[vb][e]);
        OP_VST: model_store(base + 32'(4 * e), model_vreg[vd][e]);
        OP_VSTS: model_store(base + stride * 32'(e), model_vreg[vd][e]);
        OP_VSTX: model_store(base + model_vreg[vb][e], model_vreg[vd][e]);
        default: fail($sformatf("directed program runs opcode 0x%02h at length %0d, which the model does not cover",
                                opcode, length));
      endcase
    end
  endfunction

  function automatic void queue_command(logic [127:0] word);
    u_cmd.cmds[program_commands] = word;
    program_commands++;
  endfunction

  function automatic void queue_areg(int number, logic [31:0] value);
    queue_command(cmd_areg(number, value));
    model_areg[number] = value;
  endfunction

  function automatic void queue_sreg(int number, logic [63:0] value);
    queue_command(cmd_sreg(number, value));
    model_sreg[number] = value;
  endfunction

  function automatic void queue_imem(int address, logic [63:0] instruction);
    queue_command(cmd_imem(address, instruction));
    model_imem[address] = instruction;
  endfunction

  // run the block in the model as the command is queued
  function automatic void queue_fetch(int address, int length);
    int word;
    program_tag++;
    queue_command(cmd_fetch(address, length, 16'(program_tag)));
    u_cmp.expected[program_fetches] = 32'(program_tag);
    program_fetches++;
    word = address;
    for (int n = 0; n < 256 && model_imem[word][63:58] != OP_STOP; n++) begin
      model_execute(model_imem[word], length);
      word = (word + 1) % 256;
    end
  endfunction

  // store a whole register to its own slot at 0x8000, through a0
  function automatic void queue_dump(int register);
    queue_imem(250, instr(OP_VST, register, 0, 0, 0));
    queue_imem(251, instr(OP_STOP, 0, 0, 0, 0));
    queue_areg(0, 32'h8000 + 32'h200 * 32'(dump_slot % 32));
    queue_fetch(250, 128);
    dump_slot++;
  endfunction

  task automatic run_program(string what);
    u_cmd.count = program_commands;
    u_cmp.expected_count = program_fetches;
    note($sformatf("%s: %0d commands, %0d blocks", what, program_commands, program_fetches));
    start_commands(1);
    wait_case();
    check_case(what);
    program_commands = 0;
    program_fetches = 0;
  endtask

  function automatic void clear_model_registers();
    foreach (model_areg[i])
      model_areg[i] = '0;
    foreach (model_sreg[i])
      model_sreg[i] = '0;
  endfunction

  // power-up for a directed program, with nothing known in the models of the registers and instruction memory
  task automatic power_up_directed();
    power_up("");
    clear_model_registers();
    foreach (model_imem[i])
      model_imem[i] = '0;
  endtask

  // a pattern in the bench memory's first words, from each element's index
  function automatic void fill_pattern(int words);
    for (int word = 0; word < words; word++)
      for (int q = 0; q < 4; q++)
        u_mem.mem[word][32*q +: 32] = 32'h9E3779B1 * 32'(4 * word + q) ^ 32'h5BD1E995;
  endfunction

  // a program of one block that loads register vd through address register areg
  task automatic load_register(int vd, int areg, logic [31:0] address, int length, string what);
    queue_areg(areg, address);
    queue_imem(0, instr(OP_VLD, vd, 0, 0, areg));
    queue_imem(1, instr(OP_STOP, 0, 0, 0, 0));
    queue_fetch(0, length);
    run_program(what);
  endtask

  // reset the core between programs, which keeps the vector registers and instruction memory
  task automatic restart_core();
    mid_cycle();
    core_reset(period_ns * 12.0, "");
    clear_model_registers();
  endtask

  // Subordinate that takes write data ahead of its AW and holds AWREADY
  // until it has seen it. A manager that waits for AWREADY before WVALID
  // never completes the store, and the watchdog ends the run.
  task automatic run_axi_write_first();
    u_mem.write_first = 1;
    power_up_directed();

    // load v1 from a known pattern
    for (int word = 0; word < 4; word++)
      u_mem.mem[12'h200 + word] = {32'h9E3779B1 * 32'(4 * word + 3), 32'h9E3779B1 * 32'(4 * word + 2),
                                   32'h9E3779B1 * 32'(4 * word + 1), 32'h9E3779B1 * 32'(4 * word)};
    u_mem.keep_as_expected();
    load_register(1, 2, 32'h0000_2000, 16, "load of v1");

    // store v1 from a fresh core reset
    restart_core();
    queue_areg(1, 32'h1000_0000);
    queue_imem(0, instr(OP_VST, 1, 0, 0, 1));
    queue_imem(1, instr(OP_STOP, 0, 0, 0, 0));
    queue_fetch(0, 16);
    run_program("store of v1 with AWREADY held for its data");
    note($sformatf("%0d AW taken, %0d W beats ahead of their AW", u_mem.aw_count, u_mem.w_early_beats));

    // run the random mix in the same mode
    run_random("random_1", seed + 10);
    note($sformatf("%0d AW taken in all, %0d W beats ahead of their AW", u_mem.aw_count, u_mem.w_early_beats));
  endtask

  // queue later accesses of every kind, at lengths 8 and 20
  function automatic void queue_later_accesses(int part);
    queue_areg(1, 32'h0000_1000);
    queue_areg(4, 32'h0000_E000 + 32'h100 * 32'(part));
    queue_areg(5, 32'h0000_2000 + 32'h200 * 32'(part));
    queue_areg(6, 32'h0000_E800 + 32'h100 * 32'(part));
    queue_sreg(4, 64'd8);
    queue_imem(56, instr(OP_VLD, 13, 0, 0, 1));
    queue_imem(57, instr(OP_VLDX, 14, 0, 9, 1));
    queue_imem(58, instr_scalar(OP_VLDS, 15, 0, 0, 4, 1));
    queue_imem(59, instr(OP_VST, 13, 0, 0, 4));
    queue_imem(60, instr(OP_VSTX, 14, 0, 9, 5));
    queue_imem(61, instr_scalar(OP_VSTS, 15, 0, 0, 4, 6));
    queue_imem(62, instr(OP_STOP, 0, 0, 0, 0));
    queue_fetch(56, 8);
    queue_areg(1, 32'h0000_1400);
    queue_fetch(56, 20);
  endfunction

  // Blocks of length 0 execute every instruction with no element and complete
  // once. Each part starts from a core reset and ends with later accesses
  // whose data is checked.
  task automatic run_zero_length();
    int registers [$];
    power_up_directed();

    // write a pattern below 0x3800 and the index table at 0x3800
    fill_pattern(12'h380);
    for (int e = 0; e < 128; e++)
      u_mem.mem[12'h380 + e / 4][32*(e % 4) +: 32] = 32'((e * 37) % 128 * 4);
    u_mem.keep_as_expected();

    // fill v1 to v15, v9 with byte offsets for the indexed accesses
    registers = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    foreach (registers[i]) begin
      queue_imem(200 + 2 * i, instr(OP_VLD, registers[i], 0, 0, 1));
      queue_imem(201 + 2 * i, instr(OP_STOP, 0, 0, 0, 0));
      queue_areg(1, registers[i] == 9 ? 32'h3800 : 32'h200 * 32'(registers[i]));
      queue_fetch(200 + 2 * i, 128);
    end
    run_program("register fill");

    // follow two loads of length 0 with a load through a7
    restart_core();
    queue_areg(2, 32'h1000_0000);
    queue_sreg(4, 64'd8);
    queue_imem(0, instr(OP_VLD, 1, 0, 0, 2));
    queue_imem(1, instr(OP_VLD, 1, 0, 0, 2));
    queue_imem(2, instr(OP_STOP, 0, 0, 0, 0));
    queue_fetch(0, 0);
    queue_areg(7, 32'h1001_0000);
    queue_imem(8, instr(OP_VLD, 3, 0, 0, 7));
    queue_imem(9, instr(OP_STOP, 0, 0, 0, 0));
    queue_fetch(8, 8);
    queue_dump(1);
    queue_dump(3);
    run_program("two VLD of length 0, then VLD at length 8");

    // follow two stores of length 0 with n stores
    for (int n = 1; n <= 7; n++) begin
      restart_core();
      queue_areg(3, 32'h0000_D000);
      queue_imem(16, instr(OP_VST, 2, 0, 0, 3));
      queue_imem(17, instr(OP_VST, 2, 0, 0, 3));
      queue_imem(18, instr(OP_STOP, 0, 0, 0, 0));
      queue_fetch(16, 0);
      for (int k = 0; k < n; k++) begin
        queue_areg(5, 32'h0000_4000 + 32'h800 * 32'(n - 1) + 32'h100 * 32'(k));
        queue_imem(20, instr(OP_VST, 1 + k, 0, 0, 5));
        queue_imem(21, instr(OP_STOP, 0, 0, 0, 0));
        queue_fetch(20, 8 + 4 * k);
      end
      run_program($sformatf("two VST of length 0, then %0d VST", n));
    end

    // follow each pair of length 0 with later accesses
    for (int part = 0; part < 4; part++) begin
      restart_core();
      queue_areg(1, 32'h0000_1000);
      queue_areg(3, 32'h0000_D000);
      queue_sreg(4, 64'd8);
      case (part)
        0: begin
          queue_imem(24, instr_scalar(OP_VSTS, 2, 0, 0, 4, 3));
          queue_imem(25, instr_scalar(OP_VSTS, 2, 0, 0, 4, 3));
        end
        1: begin
          queue_imem(24, instr(OP_VSTX, 2, 0, 9, 3));
          queue_imem(25, instr(OP_VSTX, 2, 0, 9, 3));
        end
        2: begin
          queue_imem(24, instr(OP_VLDX, 6, 0, 9, 1));
          queue_imem(25, instr(OP_VLDX, 6, 0, 9, 1));
        end
        default: begin
          queue_imem(24, instr(OP_VST, 2, 0, 0, 3));
          queue_imem(25, instr(OP_VLDX, 7, 0, 9, 1));
        end
      endcase
      queue_imem(26, instr(OP_STOP, 0, 0, 0, 0));
      queue_fetch(24, 0);
      queue_later_accesses(part);
      if (part == 2)
        queue_dump(6);
      if (part == 3)
        queue_dump(7);
      case (part)
        0: run_program("two VSTS of length 0, then later accesses");
        1: run_program("two VSTX of length 0, then later accesses");
        2: run_program("two VLDX of length 0, then later accesses");
        default: run_program("VST and VLDX of length 0, then later accesses");
      endcase
    end

    // mix blocks of length 0, their accesses kept apart by other instructions, with indexed blocks
    restart_core();
    queue_areg(1, 32'h0000_1000);
    queue_areg(3, 32'h0000_D000);
    queue_sreg(4, 64'd8);
    queue_imem(40, instr(OP_VLDX, 13, 0, 9, 1));
    queue_imem(41, instr(OP_VSTX, 13, 0, 9, 4));
    queue_imem(42, instr(OP_STOP, 0, 0, 0, 0));
    queue_imem(44, instr(OP_VLDX, 8, 0, 9, 1));
    queue_imem(45, instr(OP_VADD, 10, 1, 2, 0));
    queue_imem(46, instr(OP_VST, 2, 0, 0, 3));
    queue_imem(47, instr_scalar(OP_VSPLAT, 11, 0, 0, 4, 0));
    queue_imem(48, instr(OP_VSTX, 2, 0, 9, 3));
    queue_imem(49, instr(OP_VMAC, 12, 1, 2, 0));
    queue_imem(50, instr(OP_VLD, 8, 0, 0, 1));
    queue_imem(51, instr(OP_VLDX, 8, 0, 9, 1));
    queue_imem(52, instr_scalar(OP_VSTS, 2, 0, 0, 4, 3));
    queue_imem(53, instr_scalar(OP_VLDS, 8, 0, 0, 4, 1));
    queue_imem(54, instr(OP_STOP, 0, 0, 0, 0));
    queue_areg(4, 32'h0000_3000);
    queue_fetch(40, 16);
    queue_fetch(44, 0);
    queue_areg(4, 32'h0000_3200);
    queue_fetch(40, 24);
    queue_fetch(44, 0);
    queue_fetch(44, 0);
    queue_areg(4, 32'h0000_3400);
    queue_fetch(40, 40);
    queue_later_accesses(4);
    queue_dump(8);
    queue_dump(10);
    queue_dump(11);
    queue_dump(12);
    run_program("length 0 between other instructions and indexed blocks");
  endtask

  // Sequence numbers are 8 bits and wrap, so neither memory unit may accept an
  // operation 64 or more ahead of the other unit's oldest (Memory ordering,
  // Ranges and ages). Each part holds one
  // unit's oldest operation at the port for FAR_HELD_CYCLES while the other
  // unit has FAR_OPS independent operations of one burst each, then one that
  // overlaps the held operation FAR_OPS + 1 sequence numbers after it, where a
  // compare without the limit reads the held operation as the younger. The
  // other unit may issue at most FAR_LIMIT bursts while the held operation is
  // in its table, and the overlapping access must keep program order.
  localparam int FAR_OPS = 140;
  localparam int FAR_LIMIT = 63;
  localparam int FAR_HELD_CYCLES = 2500;

  function automatic void check_far_ahead(int bursts, string what);
    note($sformatf("%0d %s", bursts, what));
    if (bursts > FAR_LIMIT)
      fail($sformatf("%0d %s, at most %0d allowed", bursts, what, FAR_LIMIT));
  endfunction

  // one block at VL 8 from word 0: the held operation, FAR_OPS of another, then the rest
  function automatic void queue_far_block(logic [63:0] held, logic [63:0] repeated, logic [63:0] rest [$]);
    queue_imem(0, held);
    for (int n = 1; n <= FAR_OPS; n++)
      queue_imem(n, repeated);
    foreach (rest[i])
      queue_imem(FAR_OPS + 1 + i, rest[i]);
    queue_imem(FAR_OPS + 1 + rest.size(), instr(OP_STOP, 0, 0, 0, 0));
    queue_fetch(0, 8);
  endfunction

  task automatic run_far_ahead();
    int ar_base;
    int aw_base;
    int b_base;
    u_mem.random_timing = 0;
    u_mem.interleave = 0;
    u_mem.write_delay = 0;
    u_mem.hold_beat = -1;
    power_up_directed();

    // a pattern below 0x4000, and v1 from 0x2000
    fill_pattern(12'h400);
    u_mem.keep_as_expected();
    load_register(1, 1, 32'h0000_2000, 8, "far ahead: load of v1");

    // loads past a store whose write response comes FAR_HELD_CYCLES late:
    // v1 to 0x4000, FAR_OPS loads from 0x1000, a load of 0x4000 into v3 and
    // its store to 0x6000
    u_mem.write_delay = FAR_HELD_CYCLES;
    queue_areg(2, 32'h0000_4000);
    queue_areg(3, 32'h0000_1000);
    queue_areg(4, 32'h0000_6000);
    queue_far_block(instr(OP_VST, 1, 0, 0, 2), instr(OP_VLD, 2, 0, 0, 3),
                    '{instr(OP_VLD, 3, 0, 0, 2), instr(OP_VST, 3, 0, 0, 4)});
    ar_base = u_mem.ar_count;
    b_base = u_mem.b_count;
    fork
      run_program($sformatf("far ahead: %0d loads past a store with its write response late", FAR_OPS));
      begin
        while (u_mem.b_count == b_base) begin
          @(posedge core_clk);
          #(period_ns * 0.3);
        end
        check_far_ahead(u_mem.ar_count - ar_base, "load bursts issued before the store's write response");
      end
    join

    // stores past a load whose first read beat comes FAR_HELD_CYCLES late:
    // a load of 0x3000 into v5, FAR_OPS stores of v1 to 0x5000, a store of v1
    // over 0x3000, a second load of it into v6, and both loads stored
    u_mem.write_delay = 0;
    queue_areg(5, 32'h0000_3000);
    queue_areg(6, 32'h0000_5000);
    queue_areg(7, 32'h0000_6100);
    queue_areg(0, 32'h0000_6200);
    queue_far_block(instr(OP_VLD, 5, 0, 0, 5), instr(OP_VST, 1, 0, 0, 6),
                    '{instr(OP_VST, 1, 0, 0, 5), instr(OP_VLD, 6, 0, 0, 5), instr(OP_VST, 5, 0, 0, 7),
                      instr(OP_VST, 6, 0, 0, 0)});
    u_mem.hold_beat = 0;
    u_mem.hold_cycles = FAR_HELD_CYCLES;
    aw_base = u_mem.aw_count;
    fork
      run_program($sformatf("far ahead: %0d stores past a load with its read data late", FAR_OPS));
      begin
        while (u_mem.hold_beat >= 0 || u_mem.now < 64'(u_mem.hold_release)) begin
          @(posedge core_clk);
          #(period_ns * 0.3);
        end
        check_far_ahead(u_mem.aw_count - aw_base, "store bursts issued before the load's first read beat");
      end
    join
  endtask

  // Core reset pulses against a ring access in flight. A status 1 answer
  // means that the access was not performed, and a read then carries zero.
  // Each pulse starts a whole number of core_clk edges plus a fraction of a
  // period after the end of the request's last byte, so it never falls at a
  // clock edge, and the ring and core clocks take another phase at every
  // access.
  task automatic pulse_after_request(int last_byte, int edges, real phase, real width_ns);
    wait (u_master.position == last_byte);
    wait (u_master.position == -1);
    repeat (edges)
      @(posedge core_clk);
    #(period_ns * phase);
    core_reset(width_ns, "");
  endtask

  task automatic ring_race_read(int edges, real phase, real width_ns, output int kind, output string answer);
    int outcome;
    logic [1:0] status;
    logic [31:0] value;
    fork
      ring_access(0, 0, REG_ID, '0, -1, outcome, status, value);
      pulse_after_request(3, edges, phase, width_ns);
    join
    answer = $sformatf("outcome %0d status %0d data 0x%08h", outcome, status, value);
    if (outcome == OUTCOME_RESPONSE && status == 2'd1 && value == 32'h0)
      kind = ANSWER_NOT_DONE;
    else if (outcome == OUTCOME_RESPONSE && status == 2'd0 && value == CLUSTER_ID)
      kind = ANSWER_DONE;
    else
      kind = ANSWER_WRONG;
    repeat (16)
      @(posedge core_clk);
  endtask

  // SCRATCH holds a third value before each write, so a write that was
  // not performed and a reset that did not clear SCRATCH are told apart. A
  // write done ahead of the pulse is then cleared by it, so status 0 may
  // leave either the written value or the reset value.
  task automatic ring_race_write(int edges, real phase, real width_ns, output int kind, output string answer);
    int outcome;
    logic [1:0] status;
    logic [31:0] value;
    logic [31:0] scratch;
    ring_write(0, REG_SCRATCH, 32'h5A5A5A5A);
    fork
      ring_access(0, 1, REG_SCRATCH, 32'hA500000C, -1, outcome, status, value);
      pulse_after_request(7, edges, phase, width_ns);
    join
    repeat (16)
      @(posedge core_clk);
    ring_read(0, REG_SCRATCH, scratch);
    answer = $sformatf("outcome %0d status %0d, SCRATCH then 0x%08h", outcome, status, scratch);
    if (outcome == OUTCOME_RESPONSE && status == 2'd1 && scratch == 32'h0)
      kind = ANSWER_NOT_DONE;
    else if (outcome == OUTCOME_RESPONSE && status == 2'd0 && scratch == 32'hA500000C)
      kind = ANSWER_DONE;
    else if (outcome == OUTCOME_RESPONSE && status == 2'd0 && scratch == 32'h0)
      kind = ANSWER_DONE_CLEARED;
    else
      kind = ANSWER_WRONG;
  endtask

  task automatic run_ring_reset_race();
    real phases [0:3];
    real widths [$];
    int kinds [0:3];
    int kind;
    int wrong;
    string answer;
    power_up("");
    phases = '{0.125, 0.375, 0.625, 0.875};
    wrong = 0;

    // pulse against a read of ID, 44 to 52 edges after its last byte
    widths = '{period_ns * 0.4, period_ns * 1.0, period_ns * 3.5};
    foreach (widths[w]) begin
      kinds = '{0, 0, 0, 0};
      for (int edges = 44; edges <= 52; edges++) begin
        foreach (phases[p]) begin
          ring_race_read(edges, phases[p], widths[w], kind, answer);
          if (kind == ANSWER_WRONG && kinds[ANSWER_WRONG] < 4)
            $display("ERROR ring read of ID with a %0.2f ns core reset %0.3f periods after the last byte: %s",
                     widths[w], real'(edges) + phases[p], answer);
          kinds[kind]++;
        end
      end
      note($sformatf("ring read of ID, core reset pulses of %0.2f ns: %0d status 1, %0d done with the ID, %0d wrong",
                     widths[w], kinds[ANSWER_NOT_DONE], kinds[ANSWER_DONE], kinds[ANSWER_WRONG]));
      wrong += kinds[ANSWER_WRONG];
    end

    // pulse against a write of SCRATCH, 12 to 36 edges after its last byte
    widths = '{period_ns * 0.4, period_ns * 0.9};
    foreach (widths[w]) begin
      kinds = '{0, 0, 0, 0};
      for (int edges = 12; edges <= 36; edges++) begin
        foreach (phases[p]) begin
          ring_race_write(edges, phases[p], widths[w], kind, answer);
          if (kind == ANSWER_WRONG && kinds[ANSWER_WRONG] < 4)
            $display("ERROR ring write of SCRATCH with a %0.2f ns core reset %0.3f periods after the last byte: %s",
                     widths[w], real'(edges) + phases[p], answer);
          kinds[kind]++;
        end
      end
      note({$sformatf("ring write of SCRATCH, core reset pulses of %0.2f ns: %0d status 1 and not done, ",
                      widths[w], kinds[ANSWER_NOT_DONE]),
            $sformatf("%0d done after the reset, %0d done and cleared by it, %0d wrong",
                      kinds[ANSWER_DONE], kinds[ANSWER_DONE_CLEARED], kinds[ANSWER_WRONG])});
      wrong += kinds[ANSWER_WRONG];
    end

    if (wrong != 0)
      fail($sformatf("%0d ring answers disagree with what the core then held", wrong));
  endtask

  // One test, with its cycles added to the run's budget
  task automatic run_test(string name);
    case (name)
      "sustained": begin
        cycle_budget += 60000;
        run_sustained();
      end
      "virus": begin
        cycle_budget += 60000;
        run_virus();
      end
      "random": begin
        cycle_budget += 150000;
        run_random($sformatf("random_%0d", seed), seed);
      end
      "stride": begin
        cycle_budget += 60000;
        run_stride();
      end
      "barrier": begin
        cycle_budget += 60000;
        power_up("barrier");
        run_plain("barrier");
        run_backlog();
      end
      "tail": begin
        cycle_budget += 60000;
        power_up("tail");
        run_plain("tail");
      end
      "chain": begin
        cycle_budget += 60000;
        run_chain();
        run_window();
      end
      "axi": begin
        cycle_budget += 100000;
        run_random("axi", seed + 100);
      end
      "reset_core": begin
        cycle_budget += 300000;
        run_reset_core();
      end
      "reset_ring": begin
        cycle_budget += 100000;
        run_reset_ring();
      end
      "ring": begin
        cycle_budget += 60000;
        run_ring();
      end
      "axi_wfirst": begin
        cycle_budget += 150000;
        run_axi_write_first();
      end
      "zero_length": begin
        cycle_budget += 60000;
        run_zero_length();
      end
      "far_ahead": begin
        cycle_budget += 60000;
        run_far_ahead();
      end
      "ring_reset_race": begin
        cycle_budget += 300000;
        run_ring_reset_race();
      end
      default:
        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // run selection: +test takes one name or several separated by commas, run in turn
  initial begin
    string names[$];
    int    from;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    note($sformatf("test %s, core_clk period %0.6f ns", test, period_ns));

    // split the list
    from = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        names.push_back(test.substr(from, i - 1));
        from = i + 1;
      end
    end

    cycle_budget = 0;
    foreach (names[i])
      run_test(names[i]);
    pass();
  end

endmodule
