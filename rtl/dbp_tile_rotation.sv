module dbp_tile_rotation
  import dbp_pkg::*;
(
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     scan_en,
  input  logic [SMOOTH_BITS-1:0]   smoothed,
  input  logic [WEIGHT_BITS-1:0]   weight,
  input  logic [POSITION_BITS-1:0] samples,
  output logic [POSITION_BITS-1:0] result
);

  localparam int WEIGHT_LOW_BITS = WEIGHT_BITS / 2;
  localparam int WEIGHT_HIGH_BITS = WEIGHT_BITS - WEIGHT_LOW_BITS;
  localparam int PHASE_PART_BITS = SMOOTH_BITS + WEIGHT_HIGH_BITS;
  localparam int SAMPLE_LOW_BITS = SAMPLE_BITS / 2;
  localparam int SAMPLE_HIGH_BITS = SAMPLE_BITS - SAMPLE_LOW_BITS;
  localparam int DIGIT_BITS = SAMPLE_HIGH_BITS + 1;
  localparam int LOW_PRODUCT_BITS = PHASE_BITS + SAMPLE_LOW_BITS;
  localparam int HIGH_PRODUCT_BITS = PHASE_BITS + SAMPLE_HIGH_BITS;
  localparam int SUM_BITS = PHASE_BITS + SAMPLE_BITS + 1 - SAMPLE_LOW_BITS;

  logic partial_clk;
  logic phase_clk;
  logic product_clk;
  logic result_clk;

  dbp_clock_gate u_partial_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(partial_clk)
  );

  dbp_clock_gate u_phase_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(phase_clk)
  );

  dbp_clock_gate u_product_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(product_clk)
  );

  dbp_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  // phase partial products, split at the middle of the weight
  logic [WEIGHT_LOW_BITS-1:0]          weight_low;
  logic signed [WEIGHT_HIGH_BITS-1:0]  weight_high;
  logic [PHASE_PART_BITS-1:0]          phase_low;
  logic signed [PHASE_PART_BITS-1:0]   phase_high;
  logic [POSITION_BITS-1:0]            partial_samples;

  assign weight_low = weight[WEIGHT_LOW_BITS-1:0];
  assign weight_high = weight[WEIGHT_BITS-1:WEIGHT_LOW_BITS];

  always_ff @(posedge partial_clk) begin
    phase_low <= smoothed * weight_low;
    phase_high <= $signed({1'b0, smoothed}) * weight_high;
    partial_samples <= samples;
  end

  // phase
  logic signed [PHASE_BITS-1:0] phase;
  logic [POSITION_BITS-1:0]     phase_samples;

  always_ff @(posedge phase_clk) begin
    phase <= (PHASE_BITS'(phase_high) <<< WEIGHT_LOW_BITS) + $signed({1'b0, phase_low});
    phase_samples <= partial_samples;
  end

  // rotation partial products, split at the middle of each sample component
  // The real part takes the negated imaginary sample, so that both parts are plain sums. The low bits of a low
  // partial product lie below every other term and below the rounding bit, so they are not kept. The negated
  // high digit lies in -7..8, which saves one bit of its product.
  logic signed [DIGIT_BITS-1:0]        real_low          [POLARIZATIONS];
  logic signed [DIGIT_BITS-1:0]        real_high         [POLARIZATIONS];
  logic signed [DIGIT_BITS-1:0]        minus_imag_low    [POLARIZATIONS];
  logic signed [DIGIT_BITS-1:0]        minus_imag_high   [POLARIZATIONS];
  logic signed [LOW_PRODUCT_BITS-1:0]  real_low_full     [POLARIZATIONS];
  logic signed [LOW_PRODUCT_BITS-1:0]  imag_low_full     [POLARIZATIONS];
  logic signed [PHASE_BITS-1:0]        real_low_product  [POLARIZATIONS];
  logic signed [HIGH_PRODUCT_BITS-1:0] real_high_product [POLARIZATIONS];
  logic signed [PHASE_BITS-1:0]        imag_low_product  [POLARIZATIONS];
  logic signed [HIGH_PRODUCT_BITS-2:0] imag_high_product [POLARIZATIONS];
  logic [POSITION_BITS-1:0]            product_samples;

  for (genvar q = 0; q < POLARIZATIONS; q++) begin : g_operand
    logic [SAMPLE_LOW_BITS-1:0]         imag_low;
    logic signed [SAMPLE_HIGH_BITS-1:0] imag_high;

    assign real_low[q] = {1'b0, phase_samples[COMPLEX_BITS*q +: SAMPLE_LOW_BITS]};
    assign real_high[q] = $signed(phase_samples[COMPLEX_BITS*q+SAMPLE_LOW_BITS +: SAMPLE_HIGH_BITS]);
    assign imag_low = phase_samples[COMPLEX_BITS*q+SAMPLE_BITS +: SAMPLE_LOW_BITS];
    assign imag_high = phase_samples[COMPLEX_BITS*q+SAMPLE_BITS+SAMPLE_LOW_BITS +: SAMPLE_HIGH_BITS];
    assign minus_imag_low[q] = -$signed({1'b0, imag_low});
    assign minus_imag_high[q] = -DIGIT_BITS'(imag_high);
    assign real_low_full[q] = phase * real_low[q];
    assign imag_low_full[q] = phase * minus_imag_low[q];
  end

  always_ff @(posedge product_clk) begin
    for (int q = 0; q < POLARIZATIONS; q++) begin
      real_low_product[q] <= real_low_full[q][LOW_PRODUCT_BITS-1:SAMPLE_LOW_BITS];
      real_high_product[q] <= phase * real_high[q];
      imag_low_product[q] <= imag_low_full[q][LOW_PRODUCT_BITS-1:SAMPLE_LOW_BITS];
      imag_high_product[q] <= phase * minus_imag_high[q];
    end
    product_samples <= phase_samples;
  end

  // add the sample at the phase scale, requantize
  // Without the dropped low bits every term counts in units of 2^SAMPLE_LOW_BITS, so the shift is that much smaller.
  logic signed [SAMPLE_BITS-1:0] rotated_real [POLARIZATIONS];
  logic signed [SAMPLE_BITS-1:0] rotated_imag [POLARIZATIONS];

  for (genvar q = 0; q < POLARIZATIONS; q++) begin : g_sum
    logic signed [SAMPLE_BITS-1:0] sample_real;
    logic signed [SAMPLE_BITS-1:0] sample_imag;
    logic signed [SUM_BITS-1:0]    sum_real;
    logic signed [SUM_BITS-1:0]    sum_imag;

    assign sample_real = product_samples[COMPLEX_BITS*q +: SAMPLE_BITS];
    assign sample_imag = product_samples[COMPLEX_BITS*q+SAMPLE_BITS +: SAMPLE_BITS];
    assign sum_real = (SUM_BITS'(sample_real) <<< (PHASE_SHIFT - SAMPLE_LOW_BITS))
                    + SUM_BITS'(imag_high_product[q]) + SUM_BITS'(imag_low_product[q]);
    assign sum_imag = (SUM_BITS'(sample_imag) <<< (PHASE_SHIFT - SAMPLE_LOW_BITS))
                    + SUM_BITS'(real_high_product[q]) + SUM_BITS'(real_low_product[q]);

    dbp_tile_requantize #(
      .WIDTH(SUM_BITS),
      .SHIFT(PHASE_SHIFT - SAMPLE_LOW_BITS)
    ) u_requantize_real (
      .value (sum_real),
      .result(rotated_real[q])
    );

    dbp_tile_requantize #(
      .WIDTH(SUM_BITS),
      .SHIFT(PHASE_SHIFT - SAMPLE_LOW_BITS)
    ) u_requantize_imag (
      .value (sum_imag),
      .result(rotated_imag[q])
    );
  end

  always_ff @(posedge result_clk) begin
    for (int q = 0; q < POLARIZATIONS; q++) begin
      result[COMPLEX_BITS*q +: COMPLEX_BITS] <= {rotated_imag[q], rotated_real[q]};
    end
  end

endmodule
