module dbp_tile_smooth
  import dbp_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   enable,
  input  logic                                   refresh,
  input  logic                                   scan_en,
  input  logic [2*EXCHANGE_POWERS:0][POWER_BITS-1:0] powers,
  input  logic [SMOOTH_FIELD_BITS-1:0]            taps,
  output logic [SMOOTH_BITS-1:0]                  smoothed
);

  localparam int CENTER = SMOOTH_TAPS - 1;
  localparam int PAIR_BITS = POWER_BITS + 1;
  localparam int CENTER_PRODUCT_BITS = POWER_BITS + SMOOTH_TAP_BITS;
  localparam int PAIR_PRODUCT_BITS = PAIR_BITS + SMOOTH_TAP_BITS;

  logic preadd_clk;
  logic product_clk;
  logic sum_clk;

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

  // tap copy, clocked only when the taps differ from it, or on refresh
  logic                         copy_load;
  logic                         copy_clk;
  logic [SMOOTH_FIELD_BITS-1:0] tap_copy;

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
  logic [POWER_BITS-1:0]      center;
  logic [PAIR_BITS-1:0]       pair [1:SMOOTH_TAPS-1];
  logic [SMOOTH_TAP_BITS-1:0] tap  [SMOOTH_TAPS];

  for (genvar m = 0; m < SMOOTH_TAPS; m++) begin : g_tap
    assign tap[m] = tap_copy[SMOOTH_TAP_BITS*m +: SMOOTH_TAP_BITS];
  end

  always_ff @(posedge preadd_clk) begin
    center <= powers[CENTER];
    for (int m = 1; m < SMOOTH_TAPS; m++) begin
      pair[m] <= powers[CENTER-m] + powers[CENTER+m];
    end
  end

  // products
  logic [CENTER_PRODUCT_BITS-1:0] center_product;
  logic [PAIR_PRODUCT_BITS-1:0]   pair_product [1:SMOOTH_TAPS-1];

  always_ff @(posedge product_clk) begin
    center_product <= center * tap[0];
    for (int m = 1; m < SMOOTH_TAPS; m++) begin
      pair_product[m] <= pair[m] * tap[m];
    end
  end

  // sum
  // The sum fits SMOOTH_BITS because no power exceeds 2^16.
  logic [PAIR_PRODUCT_BITS+1:0] total;

  always_comb begin
    total = (PAIR_PRODUCT_BITS+2)'(center_product);
    for (int m = 1; m < SMOOTH_TAPS; m++) begin
      total = total + pair_product[m];
    end
  end

  always_ff @(posedge sum_clk) begin
    smoothed <= total[SMOOTH_BITS-1:0];
  end

endmodule
