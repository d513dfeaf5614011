module dbp_tile_mirror_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dbp_pkg::*;

  // run
  localparam int FLUSH_EXTRA_CYCLES = 8;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int WATCHDOG_CYCLES = 20_000;
  localparam int REPORT_LIMIT = 20;
  localparam int LARGEST_POWER = 4 * (1 << (SAMPLE_BITS - 1)) ** 2;

  // A stimulus that moves the results in fewer cycles than this shows too little to compare.
  localparam int MINIMUM_CHANGES = TRAFFIC_CYCLES / 4;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic [PROFILE_BITS-1:0] profile = '0;
  logic [TILE_SAMPLE_BITS-1:0] samples_in = '0;
  logic [EXCHANGE_SAMPLE_BITS-1:0] lower_sample_in = '0;
  logic [EXCHANGE_SAMPLE_BITS-1:0] upper_sample_in = '0;
  logic [EXCHANGE_POWER_BITS-1:0] lower_power_in = '0;
  logic [EXCHANGE_POWER_BITS-1:0] upper_power_in = '0;
  logic [SEAM_BITS-1:0] seam = SEAM_NONE;
  logic scan_en = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;

  logic [TILE_SAMPLE_BITS-1:0] results_a;
  logic [TILE_SAMPLE_BITS-1:0] results_b;
  logic [EXCHANGE_SAMPLE_BITS-1:0] west_sample_out_a;
  logic [EXCHANGE_SAMPLE_BITS-1:0] east_sample_out_a;
  logic [EXCHANGE_SAMPLE_BITS-1:0] west_sample_out_b;
  logic [EXCHANGE_SAMPLE_BITS-1:0] east_sample_out_b;
  logic [EXCHANGE_POWER_BITS-1:0] west_power_out_a;
  logic [EXCHANGE_POWER_BITS-1:0] east_power_out_a;
  logic [EXCHANGE_POWER_BITS-1:0] west_power_out_b;
  logic [EXCHANGE_POWER_BITS-1:0] east_power_out_b;
  logic [TILE_SCAN_CHAINS-1:0] scan_out_a;
  logic [TILE_SCAN_CHAINS-1:0] scan_out_b;

  // tile a has the seam on its west edge
  dbp_tile u_tile_a (
    .clk(clk),
    .enable(enable),
    .profile(profile),
    .samples_in(samples_in),
    .results_out(results_a),
    .west_sample_in(lower_sample_in),
    .west_sample_out(west_sample_out_a),
    .east_sample_in(upper_sample_in),
    .east_sample_out(east_sample_out_a),
    .west_power_in(lower_power_in),
    .west_power_out(west_power_out_a),
    .east_power_in(upper_power_in),
    .east_power_out(east_power_out_a),
    .west_seam(seam),
    .east_seam(SEAM_NONE),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out_a)
  );

  // tile b is its mirror image, with every edge swapped
  dbp_tile u_tile_b (
    .clk(clk),
    .enable(enable),
    .profile(profile),
    .samples_in(samples_in),
    .results_out(results_b),
    .west_sample_in(upper_sample_in),
    .west_sample_out(west_sample_out_b),
    .east_sample_in(lower_sample_in),
    .east_sample_out(east_sample_out_b),
    .west_power_in(upper_power_in),
    .west_power_out(west_power_out_b),
    .east_power_in(lower_power_in),
    .east_power_out(east_power_out_b),
    .west_seam(SEAM_NONE),
    .east_seam(seam),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out_b)
  );

  // clock
  real period_ns = 0.7407;
  int seed = 1;

  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // failures
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // pseudo-random stimulus, seeded per run
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // profile in the format of the plan's Profiles section
  function automatic logic [PROFILE_BITS-1:0] random_profile();
    logic [PROFILE_BITS-1:0] value;
    int weight_limit;
    value = '0;
    weight_limit = random_range(0, 1) == 1 ? 60 : 511;
    for (int k = 0; k < FILTER_TAPS; k++) begin
      value[2*FILTER_TAP_BITS*k +: FILTER_TAP_BITS] = FILTER_TAP_BITS'(random_range(-32, 31));
      value[2*FILTER_TAP_BITS*k + FILTER_TAP_BITS +: FILTER_TAP_BITS] = FILTER_TAP_BITS'(random_range(-32, 31));
    end
    for (int m = 0; m < SMOOTH_TAPS; m++)
      value[FILTER_FIELD_BITS + SMOOTH_TAP_BITS*m +: SMOOTH_TAP_BITS] = SMOOTH_TAP_BITS'(random_range(1, 63));
    value[PROFILE_BITS-1 -: WEIGHT_BITS] = WEIGHT_BITS'(random_range(-weight_limit - 1, weight_limit));
    return value;
  endfunction

  function automatic logic [EXCHANGE_SAMPLE_BITS-1:0] random_samples();
    logic [EXCHANGE_SAMPLE_BITS-1:0] value;
    for (int word = 0; word < EXCHANGE_SAMPLE_BITS / 32; word++)
      value[32*word +: 32] = random_word();
    return value;
  endfunction

  // powers stay within what a neighbour can compute, so the smoothing sum keeps its width
  function automatic logic [EXCHANGE_POWER_BITS-1:0] random_powers();
    logic [EXCHANGE_POWER_BITS-1:0] value;
    for (int slot = 0; slot < EXCHANGE_POWERS; slot++)
      value[POWER_BITS*slot +: POWER_BITS] = POWER_BITS'(random_range(0, LARGEST_POWER));
    return value;
  endfunction

  // stimulus
  int enable_low_run = 0;
  int profile_changes = 0;

  // Inputs change a quarter period after the rising edge, away from the checks at the falling edge.
  task automatic drive(bit random_traffic);
    bit low_run_start;
    int low_run_length;
    bit enable_draw;
    bit profile_change;
    bit profile_zero;
    logic [PROFILE_BITS-1:0] profile_draw;
    @(posedge clk);
    #(period_ns / 4.0);
    if (!random_traffic) begin
      enable = 1'b1;
      profile = '0;
      samples_in = '0;
      lower_sample_in = '0;
      upper_sample_in = '0;
      lower_power_in = '0;
      upper_power_in = '0;
      return;
    end

    // Every value is drawn in every cycle, because Verilator can run a call with a side effect in a branch that is
    // not taken, and the stream would then differ from other simulators.
    low_run_start = random_range(0, 15) == 0;
    low_run_length = random_range(1, 6);
    enable_draw = random_range(0, 4) != 0;
    profile_change = random_range(0, 11) == 0;
    profile_zero = random_range(0, 7) == 0;
    profile_draw = random_profile();

    if (low_run_start)
      enable_low_run = low_run_length;
    if (enable_low_run > 0) begin
      enable = 1'b0;
      enable_low_run--;
    end else begin
      enable = enable_draw;
    end

    if (profile_change) begin
      profile = profile_zero ? '0 : profile_draw;
      profile_changes++;
    end

    for (int word = 0; word < TILE_SAMPLE_BITS / 32; word++)
      samples_in[32*word +: 32] = random_word();
    lower_sample_in = random_samples();
    upper_sample_in = random_samples();
    lower_power_in = random_powers();
    upper_power_in = random_powers();
  endtask

  // mirror check
  // An east output feeds an east input on the links that cross the spine, so the slots of an exchange bus are in
  // the same order on both edges, and the mirrored buses compare bit for bit.
  bit comparing = 1'b0;
  int compared_cycles = 0;
  int enabled_cycles = 0;
  int mismatched_cycles = 0;
  int result_changes = 0;
  int link_changes = 0;
  logic [TILE_SAMPLE_BITS-1:0] last_results = '0;
  logic [EXCHANGE_SAMPLE_BITS-1:0] last_sample_out = '0;
  logic [EXCHANGE_POWER_BITS-1:0] last_power_out = '0;

  always @(negedge clk) begin
    int failures_before;
    failures_before = failures;
    if (comparing) begin
      compared_cycles++;
      if ($isunknown({results_a, results_b, west_sample_out_a, east_sample_out_a, west_sample_out_b,
                      east_sample_out_b, west_power_out_a, east_power_out_a, west_power_out_b, east_power_out_b}))
        fail($sformatf("seam code %0d: an output is unknown", seam));
      if (results_a !== results_b)
        fail($sformatf("seam code %0d: results_out %h on the west seam, %h on the mirrored east seam", seam,
                       results_a, results_b));
      if (west_sample_out_a !== east_sample_out_b)
        fail($sformatf("seam code %0d: west_sample_out %h, mirrored east_sample_out %h", seam, west_sample_out_a,
                       east_sample_out_b));
      if (east_sample_out_a !== west_sample_out_b)
        fail($sformatf("seam code %0d: east_sample_out %h, mirrored west_sample_out %h", seam, east_sample_out_a,
                       west_sample_out_b));
      if (west_power_out_a !== east_power_out_b)
        fail($sformatf("seam code %0d: west_power_out %h, mirrored east_power_out %h", seam, west_power_out_a,
                       east_power_out_b));
      if (east_power_out_a !== west_power_out_b)
        fail($sformatf("seam code %0d: east_power_out %h, mirrored west_power_out %h", seam, east_power_out_a,
                       west_power_out_b));
      result_changes += results_a !== last_results;
      link_changes += {west_sample_out_a, east_power_out_a} !== {last_sample_out, last_power_out};
      enabled_cycles += enable;
      mismatched_cycles += failures != failures_before;
    end
    last_results = results_a;
    last_sample_out = west_sample_out_a;
    last_power_out = east_power_out_a;
  end

  // watchdog
  int cycles = 0;

  always @(posedge clk) begin
    cycles++;
    if (cycles > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: the run did not finish within %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
  end

  task automatic finish_run();
    $display("SUMMARY seed %0d: compared cycles %0d, mismatched %0d, enabled %0d, profile changes %0d, failures %0d",
             seed, compared_cycles, mismatched_cycles, enabled_cycles, profile_changes, failures);
    if (failures == 0 && compared_cycles > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // every strap code of the package, from no seam to the sample forwarded twice
  logic [SEAM_BITS-1:0] codes[7] = '{SEAM_NONE, SEAM_EDGE_TO_FIRST, SEAM_EDGE_TO_LAST, SEAM_BEYOND_TO_FIRST,
                                     SEAM_BEYOND_TO_LAST, SEAM_TWO_AWAY_TO_FIRST, SEAM_TWO_AWAY_TO_LAST};

  initial begin
    int code_compared;
    int code_results;
    int code_links;
    int code_mismatched;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state ^= (64'(seed) + 64'h1) * 64'hBF58_476D_1CE4_E5B9;
    if (random_state == 0)
      random_state = 64'h1;

    // At two positions the mirrored tile also takes its lanes the other way round, which this bench does not do.
    if (POSITIONS_PER_TILE != 1) begin
      fail($sformatf("this bench is for one position per tile, and POSITIONS_PER_TILE is %0d", POSITIONS_PER_TILE));
      finish_run();
    end

    foreach (codes[c]) begin
      // Straps are static, so each code starts with the flush that the top gives after a core reset, and the tiles
      // are compared only once it has cleared every register.
      comparing = 1'b0;
      @(posedge clk);
      #(period_ns / 4.0);
      seam = codes[c];
      repeat (FLUSH_CYCLES + FLUSH_EXTRA_CYCLES)
        drive(1'b0);

      code_compared = compared_cycles;
      code_results = result_changes;
      code_links = link_changes;
      code_mismatched = mismatched_cycles;
      comparing = 1'b1;
      repeat (TRAFFIC_CYCLES)
        drive(1'b1);
      @(posedge clk);
      #(period_ns / 4.0);
      comparing = 1'b0;
      code_compared = compared_cycles - code_compared;
      code_results = result_changes - code_results;
      code_links = link_changes - code_links;
      code_mismatched = mismatched_cycles - code_mismatched;
      $display("seam code %0d: compared cycles %0d, mismatched %0d, results changed in %0d, links in %0d", seam,
               code_compared, code_mismatched, code_results, code_links);
      if (code_results < MINIMUM_CHANGES || code_links < MINIMUM_CHANGES)
        fail($sformatf("seam code %0d: the outputs changed in too few cycles to show a difference", seam));
    end
    finish_run();
  end

endmodule
