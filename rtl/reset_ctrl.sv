// Reset control

module reset_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  output logic lane_rst_n,
  output logic top_rst_n,
  output logic port_enable,
  output logic axi_read_enable,
  output logic axi_write_enable,
  output logic core_ready,
  output logic ring_sync_rst_n,
  output logic access_rst_n
);

  // Release points in edges after the synchronizer output rises. The lanes
  // leave reset two edges ahead of the top logic, so a boundary register on
  // the lane reset still keeps them first. The first command is then taken at
  // the ninth edge after core_rst_n rises, which is at least eight cycles
  // after the assertion however short the pulse.
  localparam logic [2:0] LANE_RELEASE = 3'd2;
  localparam logic [2:0] TOP_RELEASE = 3'd4;
  localparam logic [2:0] PORT_RELEASE = 3'd5;

  logic       core_sync_rst_n;
  logic [2:0] hold_count;
  logic       lane_rst_q;
  logic       top_rst_q;
  logic       port_enable_q;
  logic       core_ready_q;

  sync_reset u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_sync_rst_n)
  );

  sync_reset u_ring_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_sync_rst_n)
  );

  // The core side of the ring handshake is reset with the ring, not the core, so that an access under way
  // gets its answer across a core reset
  sync_reset u_access_sync (
    .clk       (core_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (access_rst_n)
  );

  // count edges since the synchronizer released
  always_ff @(posedge core_clk) begin
    if (!core_sync_rst_n) begin
      hold_count <= '0;
    end else if (hold_count != PORT_RELEASE) begin
      hold_count <= hold_count + 1'b1;
    end
  end

  // release lanes, top logic and ports in turn
  always_ff @(posedge core_clk) begin
    if (!core_sync_rst_n) begin
      lane_rst_q <= 1'b0;
      top_rst_q <= 1'b0;
      port_enable_q <= 1'b0;
    end else begin
      lane_rst_q <= hold_count >= LANE_RELEASE;
      top_rst_q <= hold_count >= TOP_RELEASE;
      port_enable_q <= hold_count >= PORT_RELEASE;
    end
  end

  // The ring engine sees the core as ready through a flip-flop of its own, so
  // its synchronizer is not fed from the fanout tree of the top reset
  always_ff @(posedge core_clk) begin
    if (!core_sync_rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= top_rst_q;
    end
  end

  assign core_ready = core_ready_q;
  assign lane_rst_n = lane_rst_q;
  assign top_rst_n = top_rst_q;
  assign port_enable = port_enable_q;

  // The AXI handshakes fall with the reset itself, before any clock edge, and rise with the port enable. The
  // read channels (in vlu) and the write channels (in vsu) stand at opposite ends of the south edge, far from
  // u_core_sync, so each group has its own copy of the synchronizer beside its ports. A copy releases within one
  // edge of u_core_sync, and the release point stays 0 for at least four edges after that, so each enable rises
  // on the same edge as port_enable.
  logic axi_read_sync_rst_n;
  logic axi_write_sync_rst_n;
  logic axi_read_enable_q;
  logic axi_write_enable_q;

  sync_reset u_axi_read_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (axi_read_sync_rst_n)
  );

  sync_reset u_axi_write_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (axi_write_sync_rst_n)
  );

  always_ff @(posedge core_clk) begin
    if (!axi_read_sync_rst_n) begin
      axi_read_enable_q <= 1'b0;
    end else begin
      axi_read_enable_q <= core_sync_rst_n && hold_count >= PORT_RELEASE;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!axi_write_sync_rst_n) begin
      axi_write_enable_q <= 1'b0;
    end else begin
      axi_write_enable_q <= core_sync_rst_n && hold_count >= PORT_RELEASE;
    end
  end

  // Gate each enable with its copy's output, so that the handshakes fall with the reset itself
  assign axi_read_enable = axi_read_sync_rst_n && axi_read_enable_q;
  assign axi_write_enable = axi_write_sync_rst_n && axi_write_enable_q;

endmodule
