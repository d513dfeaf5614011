module dbp_tile_power
  import dbp_pkg::*;
(
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     scan_en,
  input  logic [POSITION_BITS-1:0] samples,
  output logic [POWER_BITS-1:0]    power,
  output logic [POWER_BITS-1:0]    next_power
);

  localparam int ENERGY_BITS = POWER_BITS - 1;

  logic energy_clk;
  logic power_clk;

  dbp_clock_gate u_energy_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(energy_clk)
  );

  dbp_clock_gate u_power_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(power_clk)
  );

  // energy of each polarization
  logic signed [SAMPLE_BITS-1:0] sample_real [POLARIZATIONS];
  logic signed [SAMPLE_BITS-1:0] sample_imag [POLARIZATIONS];
  logic signed [ENERGY_BITS:0]   sum        [POLARIZATIONS];
  logic        [ENERGY_BITS-1:0] energy     [POLARIZATIONS];

  for (genvar q = 0; q < POLARIZATIONS; q++) begin : g_polarization
    assign sample_real[q] = samples[COMPLEX_BITS*q +: SAMPLE_BITS];
    assign sample_imag[q] = samples[COMPLEX_BITS*q+SAMPLE_BITS +: SAMPLE_BITS];
    assign sum[q] = sample_real[q] * sample_real[q] + sample_imag[q] * sample_imag[q];
  end

  // The energy of one polarization is at most 2^15, so the sign bit of the sum is always clear.
  always_ff @(posedge energy_clk) begin
    for (int q = 0; q < POLARIZATIONS; q++) begin
      energy[q] <= sum[q][ENERGY_BITS-1:0];
    end
  end

  // sum of both polarizations
  // The send registers at both edges load the same sum as the power register.
  assign next_power = energy[0] + energy[1];

  always_ff @(posedge power_clk) begin
    power <= next_power;
  end

endmodule
