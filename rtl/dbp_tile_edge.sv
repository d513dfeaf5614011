module dbp_tile_edge
  import dbp_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              enable,
  input  logic                                              scan_en,
  input  logic [SEAM_BITS-1:0]                              seam,
  input  logic [EXCHANGE_SAMPLE_BITS-1:0]                   sample_in,
  input  logic [EXCHANGE_POWER_BITS-1:0]                    power_in,
  input  logic [EXCHANGE_SAMPLES-1:0][POSITION_BITS-1:0]    send_samples,
  input  logic [EXCHANGE_POWERS-1:0][POWER_BITS-1:0]        send_powers,
  output logic [EXCHANGE_SAMPLE_BITS-1:0]                   sample_out,
  output logic [EXCHANGE_POWER_BITS-1:0]                    power_out,
  output logic [EXCHANGE_SAMPLES-1:0][POSITION_BITS-1:0]    aligned_samples,
  output logic [EXCHANGE_POWERS-1:0][POWER_BITS-1:0]        aligned_powers
);

  logic sample_clk;
  logic power_clk;

  dbp_clock_gate u_sample_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(sample_clk)
  );

  dbp_clock_gate u_power_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(power_clk)
  );

  // strap decode
  // The codes pair up by distance: code c marks a seam (c + 1) / 2 hops out, odd codes toward position 0 and even
  // codes toward the last position. Code 7 reaches past every value and acts as no seam.
  logic [SEAM_BITS-1:0] seam_reach;
  logic                 toward_first;

  assign seam_reach = SEAM_BITS'(({1'b0, seam} + 1'b1) >> 1);
  assign toward_first = seam[0];

  // samples
  // Slot s left its source tile s / POSITIONS_PER_TILE + 1 hops ago. Tap t of the chain lags the receive register by
  // t cycles, and the ordinary tap lines the value up with the tile's own window. A value across the seam belongs to
  // the previous vector (one tap later) or the next vector (one tap earlier).
  for (genvar s = 0; s < EXCHANGE_SAMPLES; s++) begin : g_sample
    localparam int HOPS = s / POSITIONS_PER_TILE + 1;
    localparam int ORDINARY = SAMPLE_LAG - HOPS;

    logic [ORDINARY+1:0][POSITION_BITS-1:0] taps;
    logic                                   crossing;

    always_ff @(posedge sample_clk) begin
      taps[0] <= sample_in[POSITION_BITS*s +: POSITION_BITS];
      for (int t = 1; t <= ORDINARY + 1; t++) begin
        taps[t] <= taps[t-1];
      end
    end

    assign crossing = seam_reach != '0 && seam_reach <= HOPS;
    assign aligned_samples[s] = !crossing ? taps[ORDINARY] : toward_first ? taps[ORDINARY+1] : taps[ORDINARY-1];
  end

  // powers
  for (genvar s = 0; s < EXCHANGE_POWERS; s++) begin : g_power
    localparam int HOPS = s / POSITIONS_PER_TILE + 1;
    localparam int ORDINARY = POWER_LAG - HOPS;

    logic [ORDINARY+1:0][POWER_BITS-1:0] taps;
    logic                                crossing;

    always_ff @(posedge power_clk) begin
      taps[0] <= power_in[POWER_BITS*s +: POWER_BITS];
      for (int t = 1; t <= ORDINARY + 1; t++) begin
        taps[t] <= taps[t-1];
      end
    end

    assign crossing = seam_reach != '0 && seam_reach <= HOPS;
    assign aligned_powers[s] = !crossing ? taps[ORDINARY] : toward_first ? taps[ORDINARY+1] : taps[ORDINARY-1];
  end

  // send registers
  // These copy the tile's input, power and receive registers instead of sharing them, so that every output leaves
  // from a register at its own edge within the link budget.
  always_ff @(posedge sample_clk) begin
    sample_out <= send_samples;
  end

  always_ff @(posedge power_clk) begin
    power_out <= send_powers;
  end

endmodule
