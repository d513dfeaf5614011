module dbp_top_feeder
  import dbp_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic                   read_valid,
  input  logic [VECTOR_BITS-1:0] read_data,
  output logic [VECTOR_BITS-1:0] feeder_data
);

  // one register per tile, in the spine across from it
  for (genvar t = 0; t < TILES; t++) begin : g_slice
    logic                        gated_clock;
    logic [TILE_SAMPLE_BITS-1:0] slice_q;

    dbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .scan_en     (scan_en),
      .gated_clk   (gated_clock)
    );

    // flush steps load zeros
    always_ff @(posedge gated_clock) begin
      if (read_valid) begin
        slice_q <= read_data[t*TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS];
      end else begin
        slice_q <= '0;
      end
    end

    assign feeder_data[t*TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS] = slice_q;
  end

endmodule
