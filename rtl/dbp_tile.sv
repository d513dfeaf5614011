module dbp_tile
  import dbp_pkg::*;
(
  input  logic                            clk,
  input  logic                            enable,
  input  logic [PROFILE_BITS-1:0]         profile,
  input  logic [TILE_SAMPLE_BITS-1:0]     samples_in,
  output logic [TILE_SAMPLE_BITS-1:0]     results_out,
  input  logic [EXCHANGE_SAMPLE_BITS-1:0] west_sample_in,
  output logic [EXCHANGE_SAMPLE_BITS-1:0] west_sample_out,
  input  logic [EXCHANGE_SAMPLE_BITS-1:0] east_sample_in,
  output logic [EXCHANGE_SAMPLE_BITS-1:0] east_sample_out,
  input  logic [EXCHANGE_POWER_BITS-1:0]  west_power_in,
  output logic [EXCHANGE_POWER_BITS-1:0]  west_power_out,
  input  logic [EXCHANGE_POWER_BITS-1:0]  east_power_in,
  output logic [EXCHANGE_POWER_BITS-1:0]  east_power_out,
  input  logic [SEAM_BITS-1:0]            west_seam,
  input  logic [SEAM_BITS-1:0]            east_seam,
  input  logic                            scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]     scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]     scan_out
);

  localparam int SAMPLE_WINDOW = 2 * EXCHANGE_SAMPLES + 1;
  localparam int POWER_WINDOW = 2 * EXCHANGE_POWERS + 1;

  // register stages of the units
  localparam int FILTER_STAGES = 4;
  localparam int POWER_STAGES = 2;
  localparam int SMOOTH_STAGES = 3;

  // the filtered sample waits for its smoothed power, and the smoothing taps for the power window
  localparam int SAMPLE_HOLD = POWER_STAGES + POWER_LAG + SMOOTH_STAGES;
  localparam int PROFILE_HOLD = FILTER_STAGES + POWER_STAGES + POWER_LAG;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // zero profile flag
  // The profile copies load only a changed value, so copies that power up unknown would stay unknown in a
  // four-state simulation. While the broadcast profile is zero, as it is from a core reset until the first select,
  // the flag opens every copy gate and the copies clear during the flush.
  logic zero_profile_q;

  always_ff @(posedge clk) begin
    zero_profile_q <= profile == '0;
  end

  // input register and own sample delay
  // The last stage holds the vector SAMPLE_LAG behind the input register.
  logic [POSITIONS_PER_TILE-1:0][SAMPLE_LAG:0][POSITION_BITS-1:0] own_samples;

  for (genvar i = 0; i < POSITIONS_PER_TILE; i++) begin : g_input
    dbp_tile_delay #(
      .WIDTH(POSITION_BITS),
      .DEPTH(SAMPLE_LAG + 1)
    ) u_sample_delay (
      .clk    (clk),
      .enable (enable),
      .refresh(1'b0),
      .scan_en(scan_en),
      .data_in(samples_in[POSITION_BITS*i +: POSITION_BITS]),
      .stages (own_samples[i])
    );
  end

  // neighbor edges
  logic [EXCHANGE_SAMPLES-1:0][POSITION_BITS-1:0] west_send_samples;
  logic [EXCHANGE_SAMPLES-1:0][POSITION_BITS-1:0] east_send_samples;
  logic [EXCHANGE_SAMPLES-1:0][POSITION_BITS-1:0] west_aligned_samples;
  logic [EXCHANGE_SAMPLES-1:0][POSITION_BITS-1:0] east_aligned_samples;
  logic [EXCHANGE_POWERS-1:0][POWER_BITS-1:0]     west_send_powers;
  logic [EXCHANGE_POWERS-1:0][POWER_BITS-1:0]     east_send_powers;
  logic [EXCHANGE_POWERS-1:0][POWER_BITS-1:0]     west_aligned_powers;
  logic [EXCHANGE_POWERS-1:0][POWER_BITS-1:0]     east_aligned_powers;

  dbp_tile_edge u_west_edge (
    .clk             (clk),
    .enable          (enable),
    .scan_en         (scan_en),
    .seam            (west_seam),
    .sample_in       (west_sample_in),
    .power_in        (west_power_in),
    .send_samples    (west_send_samples),
    .send_powers     (west_send_powers),
    .sample_out      (west_sample_out),
    .power_out       (west_power_out),
    .aligned_samples (west_aligned_samples),
    .aligned_powers  (west_aligned_powers)
  );

  dbp_tile_edge u_east_edge (
    .clk             (clk),
    .enable          (enable),
    .scan_en         (scan_en),
    .seam            (east_seam),
    .sample_in       (east_sample_in),
    .power_in        (east_power_in),
    .send_samples    (east_send_samples),
    .send_powers     (east_send_powers),
    .sample_out      (east_sample_out),
    .power_out       (east_power_out),
    .aligned_samples (east_aligned_samples),
    .aligned_powers  (east_aligned_powers)
  );

  // sample windows
  // Window entry j of position i is the sample at offset j - EXCHANGE_SAMPLES. Offsets past the west lane come from
  // the west edge and those past the east lane from the east edge, nearest slot first.
  logic [POSITIONS_PER_TILE-1:0][SAMPLE_WINDOW-1:0][POSITION_BITS-1:0] sample_window;

  for (genvar i = 0; i < POSITIONS_PER_TILE; i++) begin : g_sample_window
    for (genvar j = 0; j < SAMPLE_WINDOW; j++) begin : g_entry
      localparam int PLACE = i + j - EXCHANGE_SAMPLES;

      if (PLACE < 0) begin : g_west
        assign sample_window[i][j] = west_aligned_samples[-1-PLACE];
      end else if (PLACE >= POSITIONS_PER_TILE) begin : g_east
        assign sample_window[i][j] = east_aligned_samples[PLACE-POSITIONS_PER_TILE];
      end else begin : g_own
        assign sample_window[i][j] = own_samples[PLACE][SAMPLE_LAG];
      end
    end
  end

  // dispersion filters, one lane per position and polarization
  logic [POSITIONS_PER_TILE-1:0][POSITION_BITS-1:0] filtered;

  for (genvar i = 0; i < POSITIONS_PER_TILE; i++) begin : g_position_filter
    for (genvar q = 0; q < POLARIZATIONS; q++) begin : g_lane
      logic [SAMPLE_WINDOW-1:0][COMPLEX_BITS-1:0] lane_window;

      for (genvar j = 0; j < SAMPLE_WINDOW; j++) begin : g_entry
        assign lane_window[j] = sample_window[i][j][COMPLEX_BITS*q +: COMPLEX_BITS];
      end

      dbp_tile_filter u_filter (
        .clk    (clk),
        .enable (enable),
        .refresh(zero_profile_q),
        .scan_en(scan_en),
        .samples(lane_window),
        .taps   (profile[FILTER_FIELD_BITS-1:0]),
        .result (filtered[i][COMPLEX_BITS*q +: COMPLEX_BITS])
      );
    end
  end

  // power and own power delay
  logic [POSITIONS_PER_TILE-1:0][POWER_BITS-1:0]                power;
  logic [POSITIONS_PER_TILE-1:0][POWER_BITS-1:0]                next_power;
  logic [POSITIONS_PER_TILE-1:0][POWER_LAG-1:0][POWER_BITS-1:0] own_powers;

  for (genvar i = 0; i < POSITIONS_PER_TILE; i++) begin : g_power
    dbp_tile_power u_power (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .samples   (filtered[i]),
      .power     (power[i]),
      .next_power(next_power[i])
    );

    dbp_tile_delay #(
      .WIDTH(POWER_BITS),
      .DEPTH(POWER_LAG)
    ) u_power_delay (
      .clk    (clk),
      .enable (enable),
      .refresh(1'b0),
      .scan_en(scan_en),
      .data_in(power[i]),
      .stages (own_powers[i])
    );
  end

  // power windows
  logic [POSITIONS_PER_TILE-1:0][POWER_WINDOW-1:0][POWER_BITS-1:0] power_window;

  for (genvar i = 0; i < POSITIONS_PER_TILE; i++) begin : g_power_window
    for (genvar j = 0; j < POWER_WINDOW; j++) begin : g_entry
      localparam int PLACE = i + j - EXCHANGE_POWERS;

      if (PLACE < 0) begin : g_west
        assign power_window[i][j] = west_aligned_powers[-1-PLACE];
      end else if (PLACE >= POSITIONS_PER_TILE) begin : g_east
        assign power_window[i][j] = east_aligned_powers[PLACE-POSITIONS_PER_TILE];
      end else begin : g_own
        assign power_window[i][j] = own_powers[PLACE][POWER_LAG-1];
      end
    end
  end

  // profile copies that travel with the vector
  // A profile that profile_q loads at an enabled edge first applies to the vector that the tile input register loaded
  // SAMPLE_LAG enabled edges earlier. That vector sits in the filter window during the next enabled cycle, when the
  // filter lanes and the first register here copy the broadcast profile, and the smoothing taps and the weight then
  // travel with it to their multipliers.
  logic [PROFILE_HOLD-1:0][SMOOTH_FIELD_BITS+WEIGHT_BITS-1:0] profile_copies;
  logic [SMOOTH_STAGES-1:0][WEIGHT_BITS-1:0]                  weight_copies;
  logic [SMOOTH_FIELD_BITS-1:0]                              smooth_taps;
  logic [WEIGHT_BITS-1:0]                                    weight;

  dbp_tile_delay #(
    .WIDTH(SMOOTH_FIELD_BITS + WEIGHT_BITS),
    .DEPTH(PROFILE_HOLD),
    .CHANGE_ONLY(1'b1)
  ) u_profile_delay (
    .clk    (clk),
    .enable (enable),
    .refresh(zero_profile_q),
    .scan_en(scan_en),
    .data_in(profile[PROFILE_BITS-1:FILTER_FIELD_BITS]),
    .stages (profile_copies)
  );

  assign smooth_taps = profile_copies[PROFILE_HOLD-1][SMOOTH_FIELD_BITS-1:0];

  dbp_tile_delay #(
    .WIDTH(WEIGHT_BITS),
    .DEPTH(SMOOTH_STAGES),
    .CHANGE_ONLY(1'b1)
  ) u_weight_delay (
    .clk    (clk),
    .enable (enable),
    .refresh(zero_profile_q),
    .scan_en(scan_en),
    .data_in(profile_copies[PROFILE_HOLD-1][SMOOTH_FIELD_BITS +: WEIGHT_BITS]),
    .stages (weight_copies)
  );

  assign weight = weight_copies[SMOOTH_STAGES-1];

  // smoothing, phase and rotation
  for (genvar i = 0; i < POSITIONS_PER_TILE; i++) begin : g_rotation
    logic [SMOOTH_BITS-1:0]                    smoothed;
    logic [SAMPLE_HOLD-1:0][POSITION_BITS-1:0] held_samples;

    dbp_tile_smooth u_smooth (
      .clk     (clk),
      .enable  (enable),
      .refresh (zero_profile_q),
      .scan_en (scan_en),
      .powers  (power_window[i]),
      .taps    (smooth_taps),
      .smoothed(smoothed)
    );

    dbp_tile_delay #(
      .WIDTH(POSITION_BITS),
      .DEPTH(SAMPLE_HOLD)
    ) u_sample_hold (
      .clk    (clk),
      .enable (enable),
      .refresh(1'b0),
      .scan_en(scan_en),
      .data_in(filtered[i]),
      .stages (held_samples)
    );

    dbp_tile_rotation u_rotation (
      .clk     (clk),
      .enable  (enable),
      .scan_en (scan_en),
      .smoothed(smoothed),
      .weight  (weight),
      .samples (held_samples[SAMPLE_HOLD-1]),
      .result  (results_out[POSITION_BITS*i +: POSITION_BITS])
    );
  end

  // neighbor send values
  // Each edge sends the tile's own samples and powers nearest first, then forwards what the opposite edge receives.
  // Forwarded values load straight from the opposite pins, in step with the receive register there.
  for (genvar s = 0; s < EXCHANGE_SAMPLES; s++) begin : g_sample_link
    if (s < POSITIONS_PER_TILE) begin : g_own
      assign west_send_samples[s] = samples_in[POSITION_BITS*s +: POSITION_BITS];
      assign east_send_samples[s] = samples_in[POSITION_BITS*(POSITIONS_PER_TILE-1-s) +: POSITION_BITS];
    end else begin : g_forward
      assign west_send_samples[s] = east_sample_in[POSITION_BITS*(s-POSITIONS_PER_TILE) +: POSITION_BITS];
      assign east_send_samples[s] = west_sample_in[POSITION_BITS*(s-POSITIONS_PER_TILE) +: POSITION_BITS];
    end
  end

  for (genvar s = 0; s < EXCHANGE_POWERS; s++) begin : g_power_link
    if (s < POSITIONS_PER_TILE) begin : g_own
      assign west_send_powers[s] = next_power[s];
      assign east_send_powers[s] = next_power[POSITIONS_PER_TILE-1-s];
    end else begin : g_forward
      assign west_send_powers[s] = east_power_in[POWER_BITS*(s-POSITIONS_PER_TILE) +: POWER_BITS];
      assign east_send_powers[s] = west_power_in[POWER_BITS*(s-POSITIONS_PER_TILE) +: POWER_BITS];
    end
  end

endmodule
