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
  output logic ring_sync_rst_n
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
  // read channels (in vlu) and the write channels (in vsu) stand at opposite ends of the south edge, some 450 um
  // apart and far from the core reset's synchronizer, so each group has its own copy of the synchronizer and an
  // enable register cleared by that copy, both placed by their loads beside the group's ports, and the copy's
  // output gates the enable register's. A copy releases within one edge of u_core_sync, and the enable's input
  // (the count's release point) stays 0 for at least four edges after that, so each copy's enable rises on the
  // same edge as port_enable and falls with the reset itself: the same waveform as the synchronizer's output
  // gating port_enable. The eighth full pass gated the
  // ports with u_core_sync's output through 600 um of buffered wire, -56.7 ps at global routing.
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

  always_ff @(posedge core_clk or negedge axi_read_sync_rst_n) begin
    if (!axi_read_sync_rst_n) begin
      axi_read_enable_q <= 1'b0;
    end else begin
      axi_read_enable_q <= core_sync_rst_n && hold_count >= PORT_RELEASE;
    end
  end

  always_ff @(posedge core_clk or negedge axi_write_sync_rst_n) begin
    if (!axi_write_sync_rst_n) begin
      axi_write_enable_q <= 1'b0;
    end else begin
      axi_write_enable_q <= core_sync_rst_n && hold_count >= PORT_RELEASE;
    end
  end

  // The copy's output gates its enable as well, so the handshakes are low from the reset's first instant
  // whatever state the enable register starts in: its clear acts on the copy's falling edge, which a copy that
  // starts low never makes (the lane's gate-level runs of the ninth pass, from random starts, saw arvalid at 1
  // in cycle 0 without this gate).
  assign axi_read_enable = axi_read_sync_rst_n && axi_read_enable_q;
  assign axi_write_enable = axi_write_sync_rst_n && axi_write_enable_q;

endmodule
