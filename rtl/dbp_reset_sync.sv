module dbp_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n
);

  logic [1:0] sync_q;
  logic [1:0] delay_q;

  // assertion is asynchronous, release follows clk
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // Two plain stages follow, and every other register takes delay_q[1] as a synchronous reset. A register
  // of the domain therefore never sees the raw reset, and the fifth rising edge after release is the
  // first one out of reset.
  always_ff @(posedge clk) begin
    delay_q <= {delay_q[0], sync_q[1]};
  end

  assign reset_n = delay_q[1];

endmodule
