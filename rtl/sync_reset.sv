// Reset synchronizer wrapper

module sync_reset (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // Assert at once, release after two edges. Kept, so that synthesis does not merge copies that take the
  // same reset on the same clock (reset_ctrl places one beside each AXI port group).
  (* keep *)
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign rst_out_n = stage2_n;

endmodule
