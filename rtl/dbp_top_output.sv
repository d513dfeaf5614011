module dbp_top_output
  import dbp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   deliver,
  input  logic [VECTOR_BITS-1:0] results,
  output logic                   out_valid,
  output logic [VECTOR_BITS-1:0] out_data
);

  logic load;

  // out_data holds between vectors and clears in a core reset
  assign load = deliver | ~reset_n;

  for (genvar t = 0; t < TILES; t++) begin : g_slice
    logic                        gated_clock;
    logic [TILE_SAMPLE_BITS-1:0] slice_q;

    dbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .scan_en     (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (!reset_n) begin
        slice_q <= '0;
      end else begin
        slice_q <= results[t*TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS];
      end
    end

    assign out_data[t*TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS] = slice_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= deliver;
    end
  end

endmodule
