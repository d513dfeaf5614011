module dbp_tile_requantize
  import dbp_pkg::*;
#(
  parameter int WIDTH = 18,
  parameter int SHIFT = FILTER_SHIFT
) (
  input  logic signed [WIDTH-1:0]       value,
  output logic signed [SAMPLE_BITS-1:0] result
);

  localparam int SCALED_BITS = WIDTH + 1 - SHIFT;
  localparam logic signed [WIDTH:0] HALF = 1 << (SHIFT - 1);
  localparam logic signed [SCALED_BITS-1:0] HIGHEST = (1 << (SAMPLE_BITS - 1)) - 1;
  localparam logic signed [SCALED_BITS-1:0] LOWEST = -(1 << (SAMPLE_BITS - 1));

  logic signed [WIDTH:0]         biased;
  logic signed [WIDTH:0]         shifted;
  logic signed [SCALED_BITS-1:0] scaled;

  // round to nearest, ties toward plus infinity
  assign biased = value + HALF;
  assign shifted = biased >>> SHIFT;
  assign scaled = shifted[SCALED_BITS-1:0];

  // saturate to eight bits
  always_comb begin
    if (scaled > HIGHEST) begin
      result = HIGHEST[SAMPLE_BITS-1:0];
    end else if (scaled < LOWEST) begin
      result = LOWEST[SAMPLE_BITS-1:0];
    end else begin
      result = scaled[SAMPLE_BITS-1:0];
    end
  end

endmodule
