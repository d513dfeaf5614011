module dbp_profile_change_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import dbp_pkg::*;
  import dbp_bench_pkg::*;

  // register map of the interface specification
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_PROFILE_DATA0 = 8'h10;
  localparam logic [7:0] ADDRESS_PROFILE_WRITE = 8'h1C;
  localparam logic [7:0] ADDRESS_PROFILE_SELECT = 8'h24;
  localparam int STATUS_OVERFLOW = 1;
  localparam int DEPTH_LIMIT = 24;

  // run
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real WATCHDOG_NS = 400_000.0;
  localparam int ACCESS_TIMEOUT_CYCLES = 400;
  localparam int BASE_INDEX = 0;
  localparam int CHANGED_INDEX = 1;
  localparam int MINIMUM_CHECKED = 4;
  localparam int BURST_LIMIT = 400;
  localparam int TRAIL_VECTORS = 40;
  localparam int REPORT_LIMIT = 20;

  // The next select may take the vectors that wait ahead of the filter when traffic stops, so the last vectors of
  // a burst are not checked against either profile.
  localparam int TAIL_VECTORS = 12;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [VECTOR_BITS-1:0] in_data = '0;
  logic out_valid;
  logic [VECTOR_BITS-1:0] out_data;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [CFG_ADDRESS_BITS-1:0] cfg_addr = '0;
  logic [CFG_DATA_BITS-1:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [CFG_DATA_BITS-1:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  dbp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 0.7407;
  int seed = 1;

  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 5000.0 + 0.5) / 10000.0;
    low_ns = $floor(period_ns * 10000.0 + 0.5) / 10000.0 - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(3.3);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // failures
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // every vector sent, the profile that it is checked under, and every result
  vector_t sent[$];
  profile_t profile_of[$];
  bit checked[$];
  vector_t results[$];
  int changes = 0;
  int accesses = 0;
  int longest_burst = 0;

  // results, sampled at the falling edge once the core reset has acted
  bit watching = 1'b0;
  logic [VECTOR_BITS-1:0] last_out_data;

  always @(negedge clk) begin
    if (watching) begin
      if (out_valid === 1'b1) begin
        results.push_back(out_data);
      end else if (out_valid !== 1'b0) begin
        fail($sformatf("out_valid is %b", out_valid));
      end else if (out_data !== last_out_data) begin
        fail("out_data changed while out_valid was low");
      end
      last_out_data = out_data;
    end
  end

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  task automatic finish_run();
    $display("SUMMARY seed %0d: %0d profile changes, %0d vectors sent, %0d results, %0d checked, longest burst %0d,",
             seed, changes, sent.size(), results.size(), checked_count(), longest_burst);
    $display("%0d accesses, failures %0d", accesses, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int checked_count();
    int count;
    count = 0;
    foreach (checked[v])
      count += checked[v];
    return count;
  endfunction

  // four-phase access on the register port
  task automatic access(logic [7:0] address, bit write, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    read_data = 'x;
    @(negedge cfg_clk);
    while (cfg_ack !== 1'b0)
      @(negedge cfg_clk);
    #(DRIVE_DELAY_NS);
    cfg_addr = address;
    cfg_write = write;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (++waited > ACCESS_TIMEOUT_CYCLES) begin
        fail($sformatf("no cfg_ack for the access to %h", address));
        finish_run();
      end
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    #(DRIVE_DELAY_NS);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (++waited > ACCESS_TIMEOUT_CYCLES) begin
        fail($sformatf("cfg_ack stays high after the access to %h", address));
        finish_run();
      end
    end while (cfg_ack !== 1'b0);
    accesses++;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access(address, 1'b1, data, ignored);
  endtask

  // profiles go to the store through the staging registers, and only the staging words that differ are written
  logic [2:0][31:0] staging;
  bit staging_known[3] = '{default: 1'b0};

  task automatic store_profile(int index, profile_t profile);
    logic [2:0][31:0] words;
    words = 96'(profile);
    for (int word = 0; word < 3; word++) begin
      if (!staging_known[word] || words[word] != staging[word]) begin
        write_register(ADDRESS_PROFILE_DATA0 + 8'(4 * word), words[word]);
        staging[word] = words[word];
        staging_known[word] = 1'b1;
      end
    end
    write_register(ADDRESS_PROFILE_WRITE, 32'(index));
  endtask

  // expected result of vector v, with the vectors beside it under the same profile
  function automatic vector_t expected(int v, profile_t profile);
    vector_t window[3];
    profile_t profiles[3];
    events_t events;
    events = '{default: 0};
    window = '{sent[v-1], sent[v], sent[v+1]};
    profiles = '{profile, profile, profile};
    return reference::result(window, profiles, events);
  endfunction

  task automatic send(vector_t data, profile_t profile);
    @(negedge clk);
    in_valid = 1'b1;
    in_data = data;
    sent.push_back(data);
    profile_of.push_back(profile);
    checked.push_back(1'b0);
  endtask

  task automatic stop();
    @(negedge clk);
    in_valid = 1'b0;
    in_data = stimulus::garbage();
  endtask

  // A burst under a new profile runs until the change shows in the expected results of every position and
  // polarization, so that a profile copy in any lane that kept the old value would give a wrong result.
  task automatic burst(profile_t profile, profile_t previous, bit must_show, string what);
    bit shown[POSITIONS][POLARIZATIONS];
    bit all_shown;
    int first;
    int count;
    vector_t under_profile;
    vector_t under_previous;
    for (int p = 0; p < POSITIONS; p++)
      for (int q = 0; q < POLARIZATIONS; q++)
        shown[p][q] = 1'b0;
    first = sent.size();
    count = 0;
    send(stimulus::vector(STYLE_FULL), profile);
    do begin
      send(stimulus::vector(STYLE_FULL), profile);
      checked[sent.size() - 2] = sent.size() - 2 > first;
      if (checked[sent.size() - 2]) begin
        count++;
        under_profile = expected(sent.size() - 2, profile);
        under_previous = expected(sent.size() - 2, previous);
        all_shown = 1'b1;
        for (int p = 0; p < POSITIONS; p++)
          for (int q = 0; q < POLARIZATIONS; q++) begin
            if (under_profile[POSITION_BITS*p + COMPLEX_BITS*q +: COMPLEX_BITS]
                != under_previous[POSITION_BITS*p + COMPLEX_BITS*q +: COMPLEX_BITS])
              shown[p][q] = 1'b1;
            all_shown &= shown[p][q];
          end
      end
    end while (count < MINIMUM_CHECKED || (must_show && !all_shown && count < BURST_LIMIT));
    if (must_show && !all_shown)
      fail($sformatf("%s: the change does not show at every position within %0d vectors", what, BURST_LIMIT));
    if (count > longest_burst)
      longest_burst = count;
    repeat (TAIL_VECTORS)
      send(stimulus::vector(STYLE_FULL), profile);
    stop();
  endtask

  task automatic select(int index);
    write_register(ADDRESS_PROFILE_SELECT, 32'(index));
  endtask

  // A base profile whose phase is a few tenths of a radian, so that a change of any one bit of the smoothing taps
  // or of the weight moves some results by a unit.
  function automatic profile_t base_profile();
    int taps_real[4];
    int taps_imaginary[4];
    int smooth[3];
    int weight;
    taps_real[0] = stimulus::range(20, 31);
    taps_imaginary[0] = stimulus::range(-6, 6);
    for (int k = 1; k < FILTER_TAPS; k++) begin
      taps_real[k] = stimulus::range(-8, 8);
      taps_imaginary[k] = stimulus::range(-8, 8);
    end
    for (int m = 0; m < SMOOTH_TAPS; m++)
      smooth[m] = stimulus::range(16, 47);
    weight = stimulus::range(40, 60) * (stimulus::range(0, 1) == 0 ? 1 : -1);
    return reference::make_profile(taps_real, taps_imaginary, smooth, weight);
  endfunction

  initial begin
    profile_t base;
    profile_t changed;
    logic [31:0] status;
    int held;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stimulus::seed(seed);
    base = base_profile();

    // both resets, then the base profile active before the first vector
    repeat (4) @(posedge cfg_clk);
    #(CFG_PERIOD_NS / 8.0);
    cfg_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    last_out_data = out_data;
    watching = 1'b1;
    store_profile(BASE_INDEX, base);
    select(BASE_INDEX);
    burst(base, base, 1'b0, "base");

    // every bit of the profile changed alone, and changed back
    for (int bit_index = 0; bit_index < PROFILE_BITS; bit_index++) begin
      changed = base;
      changed[bit_index] = ~changed[bit_index];
      store_profile(CHANGED_INDEX, changed);
      select(CHANGED_INDEX);
      burst(changed, base, 1'b1, $sformatf("profile bit %0d changed", bit_index));
      select(BASE_INDEX);
      burst(base, changed, 1'b1, $sformatf("profile bit %0d changed back", bit_index));
      changes += 2;
    end

    // trailing vectors push the last checked results out
    repeat (TRAIL_VECTORS)
      send(stimulus::vector(STYLE_FULL), base);
    stop();
    repeat (200) @(negedge clk);

    // no vector lost, repeated or dropped
    held = sent.size() - results.size();
    if (held < 1 || held > DEPTH_LIMIT)
      fail($sformatf("%0d vectors sent and %0d results delivered", sent.size(), results.size()));
    access(ADDRESS_STATUS, 1'b0, '0, status);
    if (status[STATUS_OVERFLOW] !== 1'b0)
      fail($sformatf("STATUS reads %h, with overflow set", status));

    // every checked result against the model
    foreach (checked[v]) begin
      if (checked[v]) begin
        if (v >= results.size()) begin
          fail($sformatf("vector %0d has no result", v));
        end else if (results[v] !== expected(v, profile_of[v])) begin
          fail($sformatf("vector %0d: %s", v, reference::describe(expected(v, profile_of[v]), results[v])));
        end
      end
    end
    finish_run();
  end

endmodule
