module dbp_tile_filter
  import dbp_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         enable,
  input  logic                                         refresh,
  input  logic                                         scan_en,
  input  logic [2*EXCHANGE_SAMPLES:0][COMPLEX_BITS-1:0] samples,
  input  logic [FILTER_FIELD_BITS-1:0]                 taps,
  output logic [COMPLEX_BITS-1:0]                      result
);

  localparam int CENTER = FILTER_TAPS - 1;
  localparam int PAIR_BITS = SAMPLE_BITS + 1;
  localparam int CENTER_PRODUCT_BITS = FILTER_TAP_BITS + SAMPLE_BITS;
  localparam int PAIR_PRODUCT_BITS = FILTER_TAP_BITS + PAIR_BITS;
  localparam int SUM_BITS = PAIR_PRODUCT_BITS + 2;
  localparam int KEPT_BITS = SUM_BITS - FILTER_SHIFT + 1;

  logic preadd_clk;
  logic product_clk;
  logic sum_clk;
  logic result_clk;

  dbp_clock_gate u_preadd_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(preadd_clk)
  );

  dbp_clock_gate u_product_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(product_clk)
  );

  dbp_clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(sum_clk)
  );

  dbp_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  // tap copy, clocked only when the broadcast taps differ from it, or on refresh
  logic                         copy_load;
  logic                         copy_clk;
  logic [FILTER_FIELD_BITS-1:0] tap_copy;

  assign copy_load = enable & (refresh | (taps != tap_copy));

  dbp_clock_gate u_copy_gate (
    .clk      (clk),
    .enable   (copy_load),
    .scan_en  (scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    tap_copy <= taps;
  end

  // pre-add symmetric pairs
  logic signed [SAMPLE_BITS-1:0]     center_real;
  logic signed [SAMPLE_BITS-1:0]     center_imag;
  logic signed [PAIR_BITS-1:0]       pair_real [1:FILTER_TAPS-1];
  logic signed [PAIR_BITS-1:0]       pair_imag [1:FILTER_TAPS-1];
  logic signed [FILTER_TAP_BITS-1:0] tap_real  [FILTER_TAPS];
  logic signed [FILTER_TAP_BITS-1:0] tap_imag  [FILTER_TAPS];

  for (genvar k = 0; k < FILTER_TAPS; k++) begin : g_tap
    assign tap_real[k] = tap_copy[2*FILTER_TAP_BITS*k +: FILTER_TAP_BITS];
    assign tap_imag[k] = tap_copy[2*FILTER_TAP_BITS*k+FILTER_TAP_BITS +: FILTER_TAP_BITS];
  end

  always_ff @(posedge preadd_clk) begin
    center_real <= samples[CENTER][SAMPLE_BITS-1:0];
    center_imag <= samples[CENTER][COMPLEX_BITS-1:SAMPLE_BITS];
    for (int k = 1; k < FILTER_TAPS; k++) begin
      pair_real[k] <= $signed(samples[CENTER-k][SAMPLE_BITS-1:0]) + $signed(samples[CENTER+k][SAMPLE_BITS-1:0]);
      pair_imag[k] <= $signed(samples[CENTER-k][COMPLEX_BITS-1:SAMPLE_BITS])
                    + $signed(samples[CENTER+k][COMPLEX_BITS-1:SAMPLE_BITS]);
    end
  end

  // real products
  logic signed [CENTER_PRODUCT_BITS-1:0] center_real_real;
  logic signed [CENTER_PRODUCT_BITS-1:0] center_imag_imag;
  logic signed [CENTER_PRODUCT_BITS-1:0] center_real_imag;
  logic signed [CENTER_PRODUCT_BITS-1:0] center_imag_real;
  logic signed [PAIR_PRODUCT_BITS-1:0]   pair_real_real [1:FILTER_TAPS-1];
  logic signed [PAIR_PRODUCT_BITS-1:0]   pair_imag_imag [1:FILTER_TAPS-1];
  logic signed [PAIR_PRODUCT_BITS-1:0]   pair_real_imag [1:FILTER_TAPS-1];
  logic signed [PAIR_PRODUCT_BITS-1:0]   pair_imag_real [1:FILTER_TAPS-1];

  always_ff @(posedge product_clk) begin
    center_real_real <= tap_real[0] * center_real;
    center_imag_imag <= tap_imag[0] * center_imag;
    center_real_imag <= tap_real[0] * center_imag;
    center_imag_real <= tap_imag[0] * center_real;
    for (int k = 1; k < FILTER_TAPS; k++) begin
      pair_real_real[k] <= tap_real[k] * pair_real[k];
      pair_imag_imag[k] <= tap_imag[k] * pair_imag[k];
      pair_real_imag[k] <= tap_real[k] * pair_imag[k];
      pair_imag_real[k] <= tap_imag[k] * pair_real[k];
    end
  end

  // complex sum
  // Bits below the rounding bit cannot reach the result, so the sum keeps only the bits from there up.
  logic signed [SUM_BITS-1:0]  total_real;
  logic signed [SUM_BITS-1:0]  total_imag;
  logic signed [KEPT_BITS-1:0] sum_real;
  logic signed [KEPT_BITS-1:0] sum_imag;

  always_comb begin
    total_real = SUM_BITS'(center_real_real) - SUM_BITS'(center_imag_imag);
    total_imag = SUM_BITS'(center_real_imag) + SUM_BITS'(center_imag_real);
    for (int k = 1; k < FILTER_TAPS; k++) begin
      total_real = total_real + SUM_BITS'(pair_real_real[k]) - SUM_BITS'(pair_imag_imag[k]);
      total_imag = total_imag + SUM_BITS'(pair_real_imag[k]) + SUM_BITS'(pair_imag_real[k]);
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_real <= total_real[SUM_BITS-1:FILTER_SHIFT-1];
    sum_imag <= total_imag[SUM_BITS-1:FILTER_SHIFT-1];
  end

  // requantize
  logic signed [SAMPLE_BITS-1:0] rounded_real;
  logic signed [SAMPLE_BITS-1:0] rounded_imag;

  dbp_tile_requantize #(
    .WIDTH(KEPT_BITS),
    .SHIFT(1)
  ) u_requantize_real (
    .value (sum_real),
    .result(rounded_real)
  );

  dbp_tile_requantize #(
    .WIDTH(KEPT_BITS),
    .SHIFT(1)
  ) u_requantize_imag (
    .value (sum_imag),
    .result(rounded_imag)
  );

  always_ff @(posedge result_clk) begin
    result <= {rounded_imag, rounded_real};
  end

endmodule
