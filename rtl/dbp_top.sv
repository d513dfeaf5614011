module dbp_top
  import dbp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic [VECTOR_BITS-1:0]      in_data,
  output logic                        out_valid,
  output logic [VECTOR_BITS-1:0]      out_data,
  input  logic                        cfg_clk,
  input  logic                        cfg_rst_n,
  input  logic                        cfg_req,
  input  logic                        cfg_write,
  input  logic [CFG_ADDRESS_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]    cfg_wdata,
  output logic                        cfg_ack,
  output logic [CFG_DATA_BITS-1:0]    cfg_rdata,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // west seam straps, every east edge is ordinary
  function automatic logic [SEAM_BITS-1:0] west_seam_code(int tile);
    if (tile == 0) begin
      return SEAM_EDGE_TO_FIRST;
    end
    if (tile == TILES - 1) begin
      return SEAM_EDGE_TO_LAST;
    end
    if (tile == 1) begin
      return SEAM_BEYOND_TO_FIRST;
    end
    if (tile == TILES - 2) begin
      return SEAM_BEYOND_TO_LAST;
    end
    if (POSITIONS_PER_TILE == 1 && tile == 2) begin
      return SEAM_TWO_AWAY_TO_FIRST;
    end
    if (POSITIONS_PER_TILE == 1 && tile == TILES - 3) begin
      return SEAM_TWO_AWAY_TO_LAST;
    end
    return SEAM_NONE;
  endfunction

  logic                          reset_n;
  logic                          cfg_reset_n;
  logic                          input_valid;
  logic [VECTOR_BITS-1:0]        input_data;
  logic [VECTOR_BITS-1:0]        buffer_data;
  logic [BUFFER_LEVEL_BITS-1:0]  level;
  logic                          occupied;
  logic                          dropped;
  logic                          read;
  logic                          en_q;
  logic                          read_q;
  logic                          deliver;
  logic                          hold;
  logic [VECTOR_BITS-1:0]        feeder_data;
  logic [VECTOR_BITS-1:0]        results;
  logic [PROFILE_BITS-1:0]       profile_q;
  logic                          store_enable;
  logic                          store_write;
  logic [PROFILE_INDEX_BITS-1:0] store_address;
  logic [PROFILE_BITS-1:0]       staging;
  logic [PROFILE_BITS-1:0]       store_read_data;
  logic                          select;
  logic                          request;
  logic [CFG_ADDRESS_BITS-1:0]   held_address;
  logic                          held_write;
  logic [CFG_DATA_BITS-1:0]      held_data;
  logic                          core_acknowledge;
  logic                          core_ready;
  logic [CFG_DATA_BITS-1:0]      core_read_data;

  logic [EXCHANGE_SAMPLE_BITS-1:0] west_sample_in [TILES];
  logic [EXCHANGE_SAMPLE_BITS-1:0] west_sample_out [TILES];
  logic [EXCHANGE_SAMPLE_BITS-1:0] east_sample_in [TILES];
  logic [EXCHANGE_SAMPLE_BITS-1:0] east_sample_out [TILES];
  logic [EXCHANGE_POWER_BITS-1:0]  west_power_in [TILES];
  logic [EXCHANGE_POWER_BITS-1:0]  west_power_out [TILES];
  logic [EXCHANGE_POWER_BITS-1:0]  east_power_in [TILES];
  logic [EXCHANGE_POWER_BITS-1:0]  east_power_out [TILES];

  // resets
  dbp_reset_sync u_core_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset_n       (reset_n)
  );

  dbp_reset_sync u_cfg_reset (
    .clk           (cfg_clk),
    .async_reset_n (cfg_rst_n),
    .reset_n       (cfg_reset_n)
  );

  // west edge and elastic buffer
  dbp_top_input u_input (
    .clk      (clk),
    .reset_n  (reset_n),
    .in_valid (in_valid),
    .in_data  (in_data),
    .valid_q  (input_valid),
    .data_q   (input_data)
  );

  dbp_top_buffer u_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_n     (reset_n),
    .write_valid (input_valid),
    .write_data  (input_data),
    .read        (read),
    .read_data   (buffer_data),
    .level       (level),
    .occupied    (occupied),
    .dropped     (dropped)
  );

  // flow control, enable and valid pipeline
  dbp_top_flow u_flow (
    .clk       (clk),
    .reset_n   (reset_n),
    .occupied  (occupied),
    .hold      (hold),
    .read      (read),
    .en_q      (en_q),
    .read_q    (read_q),
    .deliver_q (deliver)
  );

  dbp_top_feeder u_feeder (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (en_q),
    .read_valid  (read_q),
    .read_data   (buffer_data),
    .feeder_data (feeder_data)
  );

  // profile store and broadcast register
  dbp_top_profile u_profile (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset_n          (reset_n),
    .en_q             (en_q),
    .store_enable     (store_enable),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_write_data (staging),
    .store_read_data  (store_read_data),
    .select           (select),
    .profile_q        (profile_q)
  );

  // register port
  dbp_top_port_cfg u_port_cfg (
    .cfg_clk          (cfg_clk),
    .reset_n          (cfg_reset_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .request_q        (request),
    .held_address_q   (held_address),
    .held_write_q     (held_write),
    .held_data_q      (held_data),
    .core_acknowledge (core_acknowledge),
    .core_ready       (core_ready),
    .core_read_data   (core_read_data)
  );

  dbp_top_port_core u_port_core (
    .clk             (clk),
    .reset_n         (reset_n),
    .request         (request),
    .held_address    (held_address),
    .held_write      (held_write),
    .held_data       (held_data),
    .acknowledge_q   (core_acknowledge),
    .ready_q         (core_ready),
    .read_data_q     (core_read_data),
    .level           (level),
    .dropped         (dropped),
    .hold_q          (hold),
    .store_enable_q  (store_enable),
    .store_write_q   (store_write),
    .store_address_q (store_address),
    .staging_q       (staging),
    .store_read_data (store_read_data),
    .select          (select),
    .profile_q       (profile_q)
  );

  // tiles 0 to 3 run west to east in the upper row, tiles 4 to 7 east to west in the mirrored lower row
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam bit LOWER_ROW = t >= TILES / 2;

    logic [TILE_SAMPLE_BITS-1:0] feeder_slice;
    logic [TILE_SAMPLE_BITS-1:0] samples;
    logic [TILE_SAMPLE_BITS-1:0] tile_results;

    assign feeder_slice = feeder_data[t*TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS];

    // the lower row takes the higher position in its west lane
    if (LOWER_ROW && POSITIONS_PER_TILE == 2) begin : g_swap
      assign samples = {feeder_slice[POSITION_BITS-1:0], feeder_slice[TILE_SAMPLE_BITS-1:POSITION_BITS]};
      assign results[t*TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS] = {tile_results[POSITION_BITS-1:0],
                                                                tile_results[TILE_SAMPLE_BITS-1:POSITION_BITS]};
    end else begin : g_straight
      assign samples = feeder_slice;
      assign results[t*TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS] = tile_results;
    end

    // neighbor links 0E-1W, 1E-2W, 2E-3W, 3E-4E, 4W-5E, 5W-6E, 6W-7E and the seam link 7W-0W
    if (t == 0) begin : g_west_seam_first
      assign west_sample_in[t] = west_sample_out[TILES-1];
      assign west_power_in[t] = west_power_out[TILES-1];
    end else if (t == TILES - 1) begin : g_west_seam_last
      assign west_sample_in[t] = west_sample_out[0];
      assign west_power_in[t] = west_power_out[0];
    end else if (LOWER_ROW) begin : g_west_lower
      assign west_sample_in[t] = east_sample_out[t+1];
      assign west_power_in[t] = east_power_out[t+1];
    end else begin : g_west_upper
      assign west_sample_in[t] = east_sample_out[t-1];
      assign west_power_in[t] = east_power_out[t-1];
    end

    if (t == TILES / 2 - 1) begin : g_east_turn_upper
      assign east_sample_in[t] = east_sample_out[t+1];
      assign east_power_in[t] = east_power_out[t+1];
    end else if (t == TILES / 2) begin : g_east_turn_lower
      assign east_sample_in[t] = east_sample_out[t-1];
      assign east_power_in[t] = east_power_out[t-1];
    end else if (LOWER_ROW) begin : g_east_lower
      assign east_sample_in[t] = west_sample_out[t-1];
      assign east_power_in[t] = west_power_out[t-1];
    end else begin : g_east_upper
      assign east_sample_in[t] = west_sample_out[t+1];
      assign east_power_in[t] = west_power_out[t+1];
    end

    dbp_tile u_tile (
      .clk             (clk),
      .enable          (en_q),
      .profile         (profile_q),
      .samples_in      (samples),
      .results_out     (tile_results),
      .west_sample_in  (west_sample_in[t]),
      .west_sample_out (west_sample_out[t]),
      .east_sample_in  (east_sample_in[t]),
      .east_sample_out (east_sample_out[t]),
      .west_power_in   (west_power_in[t]),
      .west_power_out  (west_power_out[t]),
      .east_power_in   (east_power_in[t]),
      .east_power_out  (east_power_out[t]),
      .west_seam       (west_seam_code(t)),
      .east_seam       (SEAM_NONE),
      .scan_en         (scan_en),
      .scan_in         (scan_in[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      .scan_out        (scan_out[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS])
    );
  end

  // east edge
  dbp_top_output u_output (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .deliver   (deliver),
    .results   (results),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // chain 16 is stitched into the cfg_clk registers after the floorplan
  assign scan_out[SCAN_CHAINS-1] = 1'b0;

endmodule
