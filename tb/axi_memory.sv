// AXI4 subordinate memory model

module axi_memory (
  input  logic          clk,
  input  logic          rst_n,
  input  longint        cycle,

  // write address
  input  logic [3:0]    awid,
  input  logic [31:0]   awaddr,
  input  logic [7:0]    awlen,
  input  logic [2:0]    awsize,
  input  logic [1:0]    awburst,
  input  logic          awvalid,
  output logic          awready,

  // write data
  input  logic [127:0]  wdata,
  input  logic [15:0]   wstrb,
  input  logic          wlast,
  input  logic          wvalid,
  output logic          wready,

  // write response
  output logic [3:0]    bid,
  output logic [1:0]    bresp,
  output logic          bvalid,
  input  logic          bready,

  // read address
  input  logic [3:0]    arid,
  input  logic [31:0]   araddr,
  input  logic [7:0]    arlen,
  input  logic [2:0]    arsize,
  input  logic [1:0]    arburst,
  input  logic          arvalid,
  output logic          arready,

  // read data
  output logic [3:0]    rid,
  output logic [127:0]  rdata,
  output logic [1:0]    rresp,
  output logic          rlast,
  output logic          rvalid,
  input  logic          rready
);

  localparam int WORDS = 4096;
  localparam int SLOW_CYCLES = 200;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] BURST_INCR = 2'b01;

  typedef struct packed {
    logic [31:0] tag;
    logic [3:0]  id;
    logic [31:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [7:0]  beat;
    logic        error;
    logic [63:0] due;
  } burst_t;

  typedef struct packed {
    logic [31:0]  tag;
    logic [11:0]  word;
    logic [127:0] data;
    logic [15:0]  strb;
  } beat_t;

  // settings written by the testbench
  bit          random_timing = 0;
  bit          interleave = 0;
  bit          pulse_stalls = 0;
  bit          write_first = 0;
  int          read_latency_max = 0;
  int          write_delay_max = 0;
  int          write_delay = 0;
  int          ready_percent = 100;
  int          hold_beat = -1;
  int          hold_cycles = 0;
  logic [31:0] seed = 32'h1;

  // contents
  logic [127:0] mem [0:WORDS-1];
  logic [127:0] expected [0:WORDS-1];

  // transactions in flight
  burst_t reads [$];
  burst_t writes [$];
  burst_t responses [$];
  beat_t  beats [$];

  // W beats taken ahead of their AW, as data, strobes and last
  logic [144:0] early_beats [$];
  logic [31:0] next_tag = 0;
  logic [31:0] burst_tag_sent = '0;
  logic [63:0] now;

  // events the testbench waits for
  int errors = 0;
  int ar_count = 0;
  int aw_count = 0;
  int r_mid_beats = 0;
  longint hold_release = 0;
  int w_mid_beats = 0;
  int w_early_beats = 0;
  int b_count = 0;
  logic [63:0] last_transfer = '0;

  // payload held while valid waits for ready
  logic        ar_held = 0;
  logic [48:0] ar_payload = '0;
  logic        aw_held = 0;
  logic [48:0] aw_payload = '0;
  logic        w_held = 0;
  logic [144:0] w_payload = '0;

  initial begin
    foreach (mem[i])
      mem[i] = '0;
    foreach (expected[i])
      expected[i] = '0;
  end

  function automatic void fail(string message);
    $display("ERROR axi: %s (cycle %0d)", message, now);
    errors++;
  endfunction

  function automatic logic [31:0] next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int below(int limit);
    if (limit <= 0)
      return 0;
    return int'(next_random() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [31:0] beat_address(burst_t burst, int beat);
    logic [31:0] aligned;
    aligned = burst.addr & ~((32'd1 << burst.size) - 1);
    if (beat == 0)
      return burst.addr;
    return aligned + (32'(beat) << burst.size);
  endfunction

  function automatic bit in_error_region(logic [31:0] address);
    return address[15:12] == 4'hF;
  endfunction

  function automatic bit in_slow_region(logic [31:0] address);
    return address[15:12] == 4'hC;
  endfunction

  // image files
  function automatic bit load_image(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    foreach (mem[i])
      mem[i] = '0;
    $readmemh(path, mem);
    return 1;
  endfunction

  function automatic bit load_expected(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    foreach (expected[i])
      expected[i] = '0;
    $readmemh(path, expected);
    return 1;
  endfunction

  function automatic void keep_as_expected();
    foreach (mem[i])
      expected[i] = mem[i];
  endfunction

  function automatic int compare();
    int mismatches;
    mismatches = 0;
    foreach (mem[i]) begin
      if (mem[i] !== expected[i]) begin
        if (mismatches < 8)
          $display("ERROR memory mismatch at 0x%04h: 0x%032h, expected 0x%032h", i * 16, mem[i], expected[i]);
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  // protocol checks on an address channel
  function automatic void check_address(string channel, logic [3:0] id, logic [31:0] addr, logic [7:0] len,
                                        logic [2:0] size, logic [1:0] burst, bit is_write);
    logic [31:0] first;
    logic [31:0] last;
    if (burst != BURST_INCR)
      fail($sformatf("%s burst type %0d is not INCR", channel, burst));
    if (size != 3'd2 && size != 3'd4)
      fail($sformatf("%s size %0d", channel, size));
    if (size == 3'd2 && len != 0)
      fail($sformatf("%s 4-byte transfer with len %0d", channel, len));
    if (len > 15)
      fail($sformatf("%s len %0d above 15", channel, len));
    first = addr & ~((32'd1 << size) - 1);
    last = first + ((32'(len) + 1) << size) - 1;
    if (first[31:12] != last[31:12])
      fail($sformatf("%s burst at 0x%08h len %0d crosses a 4 KiB boundary", channel, addr, len));
    if (is_write && id != 0)
      fail($sformatf("AWID %0d is not 0", id));
    if (!is_write && len > 0 && id != 0)
      fail($sformatf("ARID %0d on a burst of len %0d", id, len));
  endfunction

  // index of the read beat to send next, or -1
  function automatic int pick_read();
    int choices [$];
    bit blocked;
    foreach (reads[i]) begin
      if (!interleave && reads[i].beat != 0)
        return i;
    end
    foreach (reads[i]) begin
      blocked = 0;
      for (int j = 0; j < i; j++) begin
        if (reads[j].id == reads[i].id)
          blocked = 1;
      end
      if (!blocked && reads[i].due <= now)
        choices.push_back(i);
    end
    if (choices.size() == 0)
      return -1;
    if (!interleave)
      return choices[0];
    return choices[below(choices.size())];
  endfunction

  function automatic void commit(logic [31:0] tag);
    while (beats.size() != 0 && beats[0].tag == tag) begin
      for (int b = 0; b < 16; b++) begin
        if (beats[0].strb[b])
          mem[beats[0].word][8*b +: 8] = beats[0].data[8*b +: 8];
      end
      void'(beats.pop_front());
    end
  endfunction

  function automatic string describe();
    string text;
    text = $sformatf("%0d read bursts, %0d write bursts awaiting data and %0d write responses outstanding, %0d AR and %0d AW so far",
                     reads.size(), writes.size(), responses.size(), ar_count, aw_count);
    if (reads.size() != 0)
      text = {text, $sformatf(", oldest read ID %0d at 0x%08h beat %0d of %0d, rvalid %0d rready %0d",
                              reads[0].id, reads[0].addr, reads[0].beat, reads[0].len + 1, rvalid, rready)};
    text = {text, $sformatf(", %0d W beats ahead of their AW, awvalid %0d awready %0d wvalid %0d wready %0d",
                            early_beats.size(), awvalid, awready, wvalid, wready)};
    return text;
  endfunction

  function automatic int pending_responses();
    return responses.size();
  endfunction

  function automatic int stray_beats();
    return early_beats.size();
  endfunction

  function automatic void drop_all();
    reads.delete();
    writes.delete();
    responses.delete();
    beats.delete();
    early_beats.delete();
    ar_held = 0;
    aw_held = 0;
    w_held = 0;
  endfunction

  function automatic bit stalled_read();
    return pulse_stalls && (now % 97) < 12;
  endfunction

  function automatic bit stalled_write();
    return pulse_stalls && (now % 89) < 10;
  endfunction

  // one W beat into the oldest burst that still wants beats
  function automatic void take_write_beat(logic [127:0] data, logic [15:0] strb, logic last);
    burst_t burst;
    beat_t beat;
    logic [31:0] address;
    address = beat_address(writes[0], int'(writes[0].beat));
    if (last != (writes[0].beat == writes[0].len))
      fail($sformatf("WLAST %0d on beat %0d of len %0d", last, writes[0].beat, writes[0].len));
    for (int n = 0; n < 4; n++) begin
      if (strb[4*n +: 4] != 4'h0 && strb[4*n +: 4] != 4'hF)
        fail($sformatf("WSTRB 0x%04h splits an element", strb));
    end
    if (writes[0].size == 3'd2 && (strb & ~(16'hF << (4 * address[3:2]))) != 0)
      fail($sformatf("WSTRB 0x%04h outside the lane of address 0x%08h", strb, address));
    if (writes[0].size == 3'd4 && writes[0].beat == 0 && (strb & ((16'd1 << address[3:0]) - 1)) != 0)
      fail($sformatf("WSTRB 0x%04h below start address 0x%08h", strb, address));
    if (in_error_region(address)) begin
      writes[0].error = 1;
    end else begin
      beat.tag = writes[0].tag;
      beat.word = address[15:4];
      beat.data = data;
      beat.strb = strb;
      beats.push_back(beat);
    end
    if (writes[0].beat != writes[0].len && writes[0].len != 0)
      w_mid_beats++;
    if (writes[0].beat == writes[0].len) begin
      burst = writes.pop_front();
      burst.due = now + 64'(random_timing ? below(write_delay_max + 1) : write_delay);
      responses.push_back(burst);
    end else begin
      writes[0].beat++;
    end
  endfunction

  // nothing is driven or accepted while the cluster is in reset
  always @(posedge clk) begin
    if (!rst_n) begin
      if (arvalid || awvalid || wvalid)
        fail($sformatf("valid driven in reset (ar %0d aw %0d w %0d)", arvalid, awvalid, wvalid));
      if (rready || bready)
        fail($sformatf("ready driven in reset (r %0d b %0d)", rready, bready));
    end
  end

  assign now = 64'(cycle);

  always @(posedge clk or negedge rst_n) begin
    burst_t burst;
    logic [144:0] early;
    int index;
    logic [31:0] address;
    if (!rst_n) begin
      drop_all();
      arready <= 0;
      awready <= 0;
      wready <= 0;
      rvalid <= 0;
      bvalid <= 0;
      rlast <= 0;
      rid <= '0;
      rresp <= '0;
      rdata <= '0;
      bid <= '0;
      bresp <= '0;
    end else begin
      // check held payloads
      if (ar_held && (!arvalid || {arid, araddr, arlen, arsize, arburst} != ar_payload))
        fail("AR changed or dropped before ARREADY");
      if (aw_held && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != aw_payload))
        fail("AW changed or dropped before AWREADY");
      if (w_held && (!wvalid || {wdata, wstrb, wlast} != w_payload))
        fail("W changed or dropped before WREADY");
      ar_held = arvalid && !arready;
      ar_payload = {arid, araddr, arlen, arsize, arburst};
      aw_held = awvalid && !awready;
      aw_payload = {awid, awaddr, awlen, awsize, awburst};
      w_held = wvalid && !wready;
      w_payload = {wdata, wstrb, wlast};

      // accept a read burst
      if (arvalid && arready) begin
        check_address("AR", arid, araddr, arlen, arsize, arburst, 0);
        burst = '0;
        burst.tag = next_tag++;
        burst.id = arid;
        burst.addr = araddr;
        burst.len = arlen;
        burst.size = arsize;
        burst.error = in_error_region(araddr);
        burst.due = now;
        if (random_timing)
          burst.due += 64'(below(read_latency_max + 1));
        if (in_slow_region(araddr))
          burst.due += SLOW_CYCLES;
        reads.push_back(burst);
        ar_count++;
      end

      // accept a write burst
      if (awvalid && awready) begin
        check_address("AW", awid, awaddr, awlen, awsize, awburst, 1);
        burst = '0;
        burst.tag = next_tag++;
        burst.id = awid;
        burst.addr = awaddr;
        burst.len = awlen;
        burst.size = awsize;
        writes.push_back(burst);
        aw_count++;

        // bind beats taken ahead of this AW
        while (early_beats.size() != 0 && writes.size() != 0) begin
          early = early_beats.pop_front();
          take_write_beat(early[144:17], early[16:1], early[0]);
        end
      end

      // write data goes to the oldest burst that still wants beats, or waits for its AW
      if (wvalid && wready) begin
        if (writes.size() != 0) begin
          take_write_beat(wdata, wstrb, wlast);
        end else begin
          early_beats.push_back({wdata, wstrb, wlast});
          w_early_beats++;
        end
      end

      // write response, which makes the data visible
      if (bvalid && bready) begin
        burst = responses.pop_front();
        commit(burst.tag);
        b_count++;
        last_transfer = now;
      end
      if (!bvalid || bready) begin
        if (responses.size() != 0 && responses[0].due <= now && (!random_timing || chance(ready_percent))) begin
          bvalid <= 1;
          bid <= responses[0].id;
          bresp <= responses[0].error ? RESP_SLVERR : RESP_OKAY;
        end else begin
          bvalid <= 0;
        end
      end

      // read data, taken from memory as the beat is sent
      if (rvalid && rready) begin
        index = -1;
        foreach (reads[i]) begin
          if (index < 0 && reads[i].tag == burst_tag_sent)
            index = i;
        end
        if (index >= 0) begin
          if (reads[index].beat != reads[index].len && reads[index].len != 0)
            r_mid_beats++;
          last_transfer = now;
          if (reads[index].beat == reads[index].len)
            reads.delete(index);
          else
            reads[index].beat++;
        end
      end
      if (!rvalid || rready) begin
        index = -1;
        if (!stalled_read() && (!random_timing || chance(ready_percent)) && now >= hold_release)
          index = pick_read();

        // hold one beat back once, when the bench asks for it
        if (index >= 0 && hold_beat >= 0 && int'(reads[index].beat) == hold_beat) begin
          hold_release = now + 64'(hold_cycles);
          hold_beat = -1;
          index = -1;
        end
        if (index >= 0) begin
          address = beat_address(reads[index], int'(reads[index].beat));
          burst_tag_sent = reads[index].tag;
          rvalid <= 1;
          rid <= reads[index].id;
          rlast <= reads[index].beat == reads[index].len;
          rresp <= reads[index].error ? RESP_SLVERR : RESP_OKAY;
          rdata <= reads[index].error ? '0 : mem[address[15:4]];
        end else begin
          rvalid <= 0;
        end
      end

      // ready for the next cycle
      arready <= !stalled_read() && (!random_timing || chance(ready_percent));
      if (write_first) begin
        // A subordinate may wait for WVALID before it asserts AWREADY (AMBA AXI
        // protocol specification, write transaction dependencies), so this
        // mode takes an AW only once some of its data has arrived.
        awready <= early_beats.size() != 0 && (!random_timing || chance(ready_percent));
        wready <= 1;
      end else begin
        awready <= !stalled_write() && (!random_timing || chance(ready_percent));
        wready <= !stalled_write() && (!random_timing || chance(ready_percent));
      end
    end
  end

endmodule
