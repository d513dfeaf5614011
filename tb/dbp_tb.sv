module dbp_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import dbp_pkg::*;
  import dbp_bench_pkg::*;

  // figures of the interface contract
  localparam int DROPPED_EDGES = 4;
  localparam int READY_DELAY = 64;
  localparam int RESET_SETTLE_EDGES = 4;
  localparam int DEPTH_LIMIT = 24;
  localparam int ACCESS_CYCLES_LIMIT = 10;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real DRIVE_DELAY_NS = 1.0;

  // bench limits
  localparam int CFG_TIMEOUT_CYCLES = 400;
  localparam int TRAIL_VECTORS = 40;
  localparam int CASE_LIMIT = 1024;

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS_CLEAR = 8'h0C;
  localparam logic [7:0] ADDRESS_PROFILE_DATA0 = 8'h10;
  localparam logic [7:0] ADDRESS_PROFILE_DATA1 = 8'h14;
  localparam logic [7:0] ADDRESS_PROFILE_DATA2 = 8'h18;
  localparam logic [7:0] ADDRESS_PROFILE_WRITE = 8'h1C;
  localparam logic [7:0] ADDRESS_PROFILE_READ = 8'h20;
  localparam logic [7:0] ADDRESS_PROFILE_SELECT = 8'h24;
  localparam logic [7:0] ADDRESS_ACTIVE_DATA0 = 8'h28;
  localparam logic [7:0] ADDRESS_ACTIVE_DATA1 = 8'h2C;
  localparam logic [7:0] ADDRESS_ACTIVE_DATA2 = 8'h30;
  localparam logic [31:0] ID_VALUE = {8'h44, 8'h42, 8'h50, 4'(POSITIONS_PER_TILE), 4'h1};

  // STATUS fields
  localparam int STATUS_PROFILE_VALID = 0;
  localparam int STATUS_OVERFLOW = 1;
  localparam int STATUS_RESERVED = 2;

  // input patterns
  localparam int PATTERN_EVERY = 0;
  localparam int PATTERN_RATE = 1;
  localparam int PATTERN_GAPS = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [VECTOR_BITS-1:0] in_data = '0;
  logic out_valid;
  logic [VECTOR_BITS-1:0] out_data;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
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

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.7407;
  int minimum_vectors = 100;
  bit trace = 1'b0;

  // results
  int errors = 0;
  int vectors_checked = 0;
  int accesses_done = 0;
  int read_checks = 0;
  int acks_seen = 0;
  int file_checks = 0;
  int pipeline_depth = -1;
  int access_cycles_max = 0;
  longint request_cfg_edge = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR %s at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  task automatic finish_run();
    if (vectors_checked < minimum_vectors)
      fail($sformatf("only %0d vectors were checked, the run needs %0d", vectors_checked, minimum_vectors));
    $display("SUMMARY %s seed %0d: %0d vectors checked, %0d against model files, %0d accesses, %0d acknowledges, %0d reads checked, pipeline depth %0d, longest access %0d cycles, errors %0d",
             test_name, seed, vectors_checked, file_checks, accesses_done, acks_seen, read_checks, pipeline_depth,
             access_cycles_max, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // clocks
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
    int phase_ps;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    phase_ps = 1 + (seed * 7919) % 9973;
    #(phase_ps * 1ps);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // watchdog, about four times each run's own length
  real watchdog_ns = 0.0;

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_ns));
    finish_run();
  end

  // edge counts and reset tracking
  longint clk_edge = 0;
  longint cfg_edge = 0;
  int edges_since_release = 0;
  int cfg_edges_since_release = 0;
  longint core_fall_edge = 0;
  longint core_rise_edge = 0;
  real core_fall_time = 0.0;
  real core_rise_time = 0.0;
  longint cfg_fall_edge = 0;
  longint cfg_rise_edge = 0;
  bit scoreboard_clear_pending = 1'b1;

  always @(negedge rst_n) begin
    core_fall_edge = clk_edge;
    core_fall_time = $realtime;
    scoreboard_clear_pending = 1'b1;
  end

  always @(posedge rst_n) begin
    core_rise_edge = clk_edge;
    core_rise_time = $realtime;
  end

  always @(negedge cfg_rst_n)
    cfg_fall_edge = cfg_edge;

  always @(posedge cfg_rst_n)
    cfg_rise_edge = cfg_edge;

  always @(posedge cfg_clk) begin
    cfg_edge++;
    if (cfg_rst_n !== 1'b1)
      cfg_edges_since_release = 0;
    else if (cfg_edges_since_release < OPEN)
      cfg_edges_since_release++;
  end

  // scoreboard and the bench's own view of the buffer
  scoreboard board = new();
  longint last_input_edge = 0;
  longint last_output_edge = 0;
  bit hold_model = 1'b0;
  int hold_level = 0;
  int dropped_vectors = 0;

  // model file expectations
  int file_mode = 0;
  vector_t file_expected[$];
  vector_t file_other[$];
  vector_t file_switch[$];
  bit file_switched = 1'b0;

  // workload figures
  bit measuring = 1'b0;
  int measure_first = 0;
  int measure_last = 0;
  int latency_max = 0;
  int latency_min = OPEN;
  int measured_first_vector = -1;
  int measured_last_vector = -1;
  real measured_first_time = 0.0;
  real measured_last_time = 0.0;

  // select bookkeeping shared with the register-port driver
  bit select_in_flight = 1'b0;
  profile_t select_in_flight_profile;
  int select_event_index = -1;
  int select_event_generation = -1;
  bit select_tied_next = 1'b0;

  function automatic void scoreboard_reset();
    board.reset();
    hold_model = 1'b0;
    hold_level = 0;
    file_switched = 1'b0;

    // a select still in flight may be served after the reset
    if (select_in_flight) begin
      select_event_index = board.event_open(select_in_flight_profile, 1'b1, 1'b0);
      select_event_generation = board.generation;
    end
  endfunction

  function automatic void check_output(vector_t got);
    int v;
    int latency;
    string message;

    v = board.out_count;
    last_output_edge = clk_edge;
    message = board.check(got);
    if (message != "")
      fail(message);
    vectors_checked++;
    if (v + 1 >= board.accepted())
      return;

    // cross-check against the model's files
    if (file_mode == 1 && v < file_expected.size()) begin
      file_checks++;
      if (got != file_expected[v])
        fail($sformatf("vector %0d differs from the model file: %s", v, reference::describe(file_expected[v], got)));
    end
    if (file_mode == 2 && v < file_expected.size()) begin
      file_checks++;
      if (!file_switched && got == file_expected[v]) begin
      end else if (v + 1 < file_expected.size() && !file_switched && got == file_switch[2*v]) begin
        file_switched = 1'b1;
      end else if (v >= 1 && got == file_switch[2*v - 1]) begin
        file_switched = 1'b1;
      end else if (got == file_other[v]) begin
        file_switched = 1'b1;
      end else begin
        fail($sformatf("vector %0d matches neither profile nor a switch of the model files", v));
      end
    end

    // latency and throughput of the workload
    latency = int'(clk_edge - board.stream_edge[v]);
    if (measuring && v >= measure_first && v <= measure_last) begin
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      if (measured_first_vector < 0) begin
        measured_first_vector = v;
        measured_first_time = $realtime;
      end
      measured_last_vector = v;
      measured_last_time = $realtime;
    end
  endfunction

  // a release of a full buffer among arrivals
  bit release_window = 1'b0;
  int release_offset = 0;
  vector_t undecided_data[$];
  longint undecided_edge[$];

  function automatic void resolve_release(longint first_output_edge);
    longint read_edge;
    int dropped;
    read_edge = first_output_edge - release_offset;
    dropped = 0;
    for (int i = 0; i < undecided_data.size(); i++) begin
      if (undecided_edge[i] + 1 <= read_edge) begin
        dropped++;
        dropped_vectors++;
      end else begin
        board.accept(undecided_data[i], undecided_edge[i]);
      end
    end
    $display("INFO first read after the release at edge %0d: %0d of %0d arrivals at the full buffer dropped",
             read_edge, dropped, undecided_data.size());
    if (undecided_data.size() == 0 || dropped == undecided_data.size() || undecided_edge[0] + 1 > read_edge)
      fail("the release among arrivals did not bracket the first read");
    undecided_data.delete();
    undecided_edge.delete();
    hold_model = 1'b0;
    hold_level = 0;
    release_window = 1'b0;
  endfunction

  // input monitor: what the core accepts
  always @(posedge clk) begin
    clk_edge++;
    if (rst_n !== 1'b1)
      edges_since_release = 0;
    else if (edges_since_release < OPEN)
      edges_since_release++;
    if (in_valid === 1'b1) begin
      last_input_edge = clk_edge;
      if (rst_n === 1'b1 && edges_since_release > DROPPED_EDGES) begin
        if (hold_model && hold_level >= BUFFER_DEPTH && release_window) begin
          undecided_data.push_back(in_data);
          undecided_edge.push_back(clk_edge);
        end else if (hold_model && hold_level >= BUFFER_DEPTH) begin
          dropped_vectors++;
        end else begin
          board.accept(in_data, clk_edge);
          if (hold_model)
            hold_level++;
        end
      end
    end
  end

  // output monitor
  logic [VECTOR_BITS-1:0] last_out_data = '0;

  // nothing is judged at the outputs before the first reset has acted
  bit before_first_reset = 1'b1;

  always @(negedge clk) begin
    longint after_fall;
    bit in_reset;
    after_fall = clk_edge - core_fall_edge;
    in_reset = rst_n !== 1'b1 || clk_edge <= core_rise_edge + DROPPED_EDGES;
    if (scoreboard_clear_pending && after_fall >= RESET_SETTLE_EDGES) begin
      scoreboard_reset();
      scoreboard_clear_pending = 1'b0;
      before_first_reset = 1'b0;
    end
    if (out_valid === 1'b1 && release_window)
      resolve_release(clk_edge);
    if (out_valid === 1'b1) begin
      if (in_reset && !scoreboard_clear_pending)
        fail("out_valid is high while the core is in reset");
      else if (!before_first_reset)
        check_output(out_data);
    end else if (!in_reset && out_data !== last_out_data) begin
      fail("out_data changed while out_valid was low");
    end
    if (in_reset && after_fall >= RESET_SETTLE_EDGES && (out_valid !== 1'b0 || out_data !== '0))
      fail("out_valid and out_data are not at their reset values during the core reset");
    last_out_data = out_data;
  end

  // register port monitor: four-phase rules, sampled where the driver does not move
  real last_request_time = 0.0;
  bit ack_previous = 1'b0;
  bit request_previous = 1'b0;
  logic [CFG_DATA_BITS-1:0] rdata_previous = '0;
  int acks_in_request = 0;
  real request_time = 0.0;
  real ack_seen_time = 0.0;
  bit dropped_early = 1'b0;

  always @(negedge cfg_clk) begin
    bit cfg_in_reset;
    cfg_in_reset = cfg_rst_n !== 1'b1 || cfg_edge <= cfg_rise_edge + DROPPED_EDGES;
    if (cfg_req !== 1'b1 && request_previous && acks_in_request == 0 && !ack_previous)
      dropped_early = 1'b1;
    if (cfg_req === 1'b1 && !request_previous) begin
      acks_in_request = 0;
      dropped_early = 1'b0;
      request_time = last_request_time;
    end
    if (trace && (cfg_ack !== ack_previous || cfg_req !== request_previous))
      $display("TRACE %0.3f ns cfg edge %0d since release %0d: req %b ack %b rst %b addr %h rdata %h", $realtime,
               cfg_edge, cfg_edges_since_release, cfg_req, cfg_ack, cfg_rst_n, cfg_addr, cfg_rdata);
    if (cfg_ack === 1'b1 && !ack_previous) begin
      acks_seen++;
      ack_seen_time = $realtime;

      // A configuration reset acts a few edges after its pin falls, and the host drops its request at once. A
      // request dropped before its acknowledge is still completed, with cfg_req low.
      if (cfg_req !== 1'b1 && !dropped_early && cfg_edge - cfg_fall_edge >= RESET_SETTLE_EDGES)
        fail("cfg_ack rose with no request");
      else if (acks_in_request > 0)
        fail("a second cfg_ack for one request");
      acks_in_request++;
      dropped_early = 1'b0;

      // with the core ready an access takes at most ten cycles from the edge that first samples the request
      if (rst_n === 1'b1 && core_fall_time < core_rise_time
          && last_request_time > core_rise_time + READY_DELAY * period_ns + 3.0 * CFG_PERIOD_NS
          && request_cfg_edge >= cfg_rise_edge + DROPPED_EDGES && cfg_fall_edge < request_cfg_edge) begin
        if (cfg_edge - (request_cfg_edge + 1) > access_cycles_max)
          access_cycles_max = int'(cfg_edge - (request_cfg_edge + 1));
        if (cfg_edge - (request_cfg_edge + 1) > ACCESS_CYCLES_LIMIT)
          fail($sformatf("an access took %0d cfg_clk cycles with the core ready", cfg_edge - (request_cfg_edge + 1)));
      end

      // the core serves nothing until it is ready again after its reset
      if (request_time > core_fall_time + 4.0 * period_ns)
        if (rst_n !== 1'b1 || core_rise_time < core_fall_time || $realtime < core_rise_time + READY_DELAY * period_ns)
          fail($sformatf("cfg_ack %0.1f ns after the core reset ended, sooner than the ready delay of %0d cycles",
                         $realtime - core_rise_time, READY_DELAY));
    end
    if (cfg_ack === 1'b0 && ack_previous && cfg_req === 1'b1 && !cfg_in_reset)
      fail("cfg_ack fell while cfg_req was still high");
    if (cfg_ack === 1'b1 && ack_previous && cfg_write === 1'b0 && cfg_rdata !== rdata_previous)
      fail("cfg_rdata changed while cfg_ack was high");
    if (cfg_ack !== 1'b0 && cfg_in_reset && cfg_edge - cfg_fall_edge >= RESET_SETTLE_EDGES)
      fail("cfg_ack is not low during the configuration reset");
    ack_previous = cfg_ack === 1'b1;
    request_previous = cfg_req === 1'b1;
    rdata_previous = cfg_rdata;
  end

  // register port driver, one process that serves the scenario's accesses in turn
  profile_t store_shadow[PROFILE_COUNT];
  bit store_known[PROFILE_COUNT];
  real last_ack_fall_time = 0.0;
  bit access_pending = 1'b0;
  logic [7:0] access_address;
  bit access_write;
  logic [31:0] access_data;
  logic [31:0] access_read_data;
  bit access_completed;
  bit access_early = 1'b0;

  // returns completed = 0 when a configuration reset cuts the access
  task automatic cfg_access(input logic [7:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    wait (!access_pending);
    access_address = address;
    access_write = write;
    access_data = data;
    access_pending = 1'b1;
    wait (!access_pending);
    read_data = access_read_data;
    completed = access_completed;
  endtask

  initial begin : register_port_driver
    int waited;
    bit is_select;
    int index;
    forever begin
      wait (access_pending);
      access_completed = 1'b0;
      access_read_data = 'x;
      is_select = access_write && access_address == ADDRESS_PROFILE_SELECT;
      index = int'(access_data[PROFILE_INDEX_BITS-1:0]);

      // the host waits for the port to leave reset and for the last acknowledge to fall
      @(negedge cfg_clk);
      while (cfg_rst_n !== 1'b1 || (!access_early && cfg_edges_since_release < DROPPED_EDGES) || cfg_ack !== 1'b0)
        @(negedge cfg_clk);

      // inputs move a little after the falling edge, where the monitor samples
      request_cfg_edge = cfg_edge;
      #(DRIVE_DELAY_NS);
      cfg_addr = access_address;
      cfg_write = access_write;
      cfg_wdata = access_data;
      cfg_req = 1'b1;
      last_request_time = $realtime;
      if (is_select) begin
        if (!store_known[index])
          fail($sformatf("bench selects profile %0d, which it never wrote", index));
        select_in_flight = 1'b1;
        select_in_flight_profile = store_shadow[index];
        select_event_index = board.event_open(store_shadow[index], 1'b0, select_tied_next);
        select_event_generation = board.generation;
        select_tied_next = 1'b0;
      end

      // the host is reset with its port, so a configuration reset drops the request at once
      waited = 0;
      while (access_pending) begin
        @(negedge cfg_clk or negedge cfg_rst_n);
        if (cfg_rst_n !== 1'b1) begin
          cfg_req = 1'b0;
          if (is_select && select_event_generation == board.generation)
            board.event_make_optional(select_event_index);
          select_in_flight = 1'b0;
          access_pending = 1'b0;
        end else if (cfg_ack === 1'b1) begin
          break;
        end else if (++waited > CFG_TIMEOUT_CYCLES) begin
          fail($sformatf("no cfg_ack for the access to %h within %0d cycles", access_address, CFG_TIMEOUT_CYCLES));
          #(DRIVE_DELAY_NS);
          cfg_req = 1'b0;
          select_in_flight = 1'b0;
          access_pending = 1'b0;
        end
      end

      if (access_pending) begin
        access_read_data = cfg_rdata;
        #(DRIVE_DELAY_NS);
        cfg_req = 1'b0;
        if (is_select && select_event_generation == board.generation)
          board.event_close(select_event_index);
        select_in_flight = 1'b0;
        waited = 0;
        forever begin
          @(negedge cfg_clk);
          if (cfg_rst_n !== 1'b1 || cfg_ack === 1'b0)
            break;
          if (++waited > CFG_TIMEOUT_CYCLES) begin
            fail($sformatf("cfg_ack for the access to %h stays high", access_address));
            break;
          end
        end
        last_ack_fall_time = $realtime;
        accesses_done++;
        access_completed = 1'b1;
        access_pending = 1'b0;
      end
    end
  end

  task automatic cfg_write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit completed;
    cfg_access(address, 1'b1, data, read_data, completed);
    if (!completed)
      fail($sformatf("write to %h was not completed", address));
  endtask

  task automatic cfg_read_register(logic [7:0] address, output logic [31:0] data);
    bit completed;
    cfg_access(address, 1'b0, '0, data, completed);
    if (!completed)
      fail($sformatf("read of %h was not completed", address));
  endtask

  task automatic cfg_read_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    cfg_read_register(address, data);
    read_checks++;
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %s (%h) gave %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  // The register port at its pins, edge by edge. The edge at which an access completes is taken from the block
  // and only its bound is checked. Only the registers below are modelled, so a run that turns the model on keeps
  // to them.
  localparam logic [7:0] ADDRESS_UNMAPPED = 8'h40;
  localparam int PORT_FREE_EDGES = 3;

  bit port_model_on = 1'b0;
  bit port_in_flight = 1'b0;
  bit port_ack = 1'b0;
  longint port_taken_edge = 0;
  longint port_completed_edge = 0;
  logic [7:0] port_address;
  bit port_write;
  logic [31:0] port_data;
  logic [31:0] port_rdata;
  int port_takes = 0;
  int port_completions = 0;
  profile_t staging_shadow;

  function automatic logic [31:0] port_register(logic [7:0] address);
    case (address)
      ADDRESS_ID: return ID_VALUE;
      ADDRESS_PROFILE_DATA0: return staging_shadow[31:0];
      ADDRESS_PROFILE_DATA1: return staging_shadow[63:32];
      ADDRESS_PROFILE_DATA2: return 32'(staging_shadow[PROFILE_BITS-1:64]);
      ADDRESS_PROFILE_WRITE, ADDRESS_PROFILE_READ, ADDRESS_UNMAPPED: return '0;
      default: begin
        fail($sformatf("the port model holds no register at %h", address));
        return 'x;
      end
    endcase
  endfunction

  function automatic void port_register_write(logic [7:0] address, logic [31:0] data);
    int index;
    index = int'(data[PROFILE_INDEX_BITS-1:0]);
    case (address)
      ADDRESS_PROFILE_DATA0: staging_shadow[31:0] = data;
      ADDRESS_PROFILE_DATA1: staging_shadow[63:32] = data;
      ADDRESS_PROFILE_DATA2: staging_shadow[PROFILE_BITS-1:64] = data[PROFILE_BITS-65:0];
      ADDRESS_PROFILE_WRITE: begin
        store_shadow[index] = staging_shadow;
        store_known[index] = 1'b1;
      end
      ADDRESS_PROFILE_READ: begin
        if (!store_known[index])
          fail($sformatf("the port model reads profile %0d, which was never written", index));
        staging_shadow = store_shadow[index];
      end
      ADDRESS_ID, ADDRESS_UNMAPPED: begin
      end
      default: fail($sformatf("the port model holds no register at %h", address));
    endcase
  endfunction

  // sampled where the inputs are still those of the last rising edge
  always @(negedge cfg_clk) begin
    bit request;
    bit acknowledged;
    bit completion;
    bit take;
    if (port_model_on) begin
      request = cfg_req === 1'b1;
      acknowledged = cfg_ack === 1'b1;

      // a request is taken when no access is in flight, cfg_ack is low and the core has dropped its acknowledge
      take = request && !port_in_flight && !port_ack && cfg_edge >= port_completed_edge + PORT_FREE_EDGES;
      completion = port_in_flight && acknowledged;
      if (cfg_ack !== (completion || (port_ack && request)))
        fail($sformatf("cfg_ack is %b after cfg_clk edge %0d, where the port's rules give %b", cfg_ack, cfg_edge,
                       completion || (port_ack && request)));
      if (port_in_flight && !completion && cfg_edge - port_taken_edge >= ACCESS_CYCLES_LIMIT) begin
        fail($sformatf("the access to %h taken at cfg_clk edge %0d did not complete within %0d cycles", port_address,
                       port_taken_edge, ACCESS_CYCLES_LIMIT));
        port_in_flight = 1'b0;
      end

      if (completion) begin
        port_in_flight = 1'b0;
        port_completed_edge = cfg_edge;
        port_completions++;
        if (port_write)
          port_register_write(port_address, port_data);
        else
          port_rdata = port_register(port_address);
      end
      if (cfg_rdata !== port_rdata)
        fail($sformatf("cfg_rdata is %h after cfg_clk edge %0d, where the port's rules give %h", cfg_rdata, cfg_edge,
                       port_rdata));

      if (take) begin
        port_in_flight = 1'b1;
        port_taken_edge = cfg_edge;
        port_address = cfg_addr;
        port_write = cfg_write === 1'b1;
        port_data = cfg_wdata;
        port_takes++;
      end
      port_ack = acknowledged;
    end
  end

  task automatic write_profile(int index, profile_t profile);
    cfg_write_register(ADDRESS_PROFILE_DATA0, profile[31:0]);
    cfg_write_register(ADDRESS_PROFILE_DATA1, profile[63:32]);
    cfg_write_register(ADDRESS_PROFILE_DATA2, 32'(profile[PROFILE_BITS-1:64]));
    cfg_write_register(ADDRESS_PROFILE_WRITE, 32'(index));
    store_shadow[index] = profile;
    store_known[index] = 1'b1;
  endtask

  task automatic select_profile(int index);
    cfg_write_register(ADDRESS_PROFILE_SELECT, 32'(index));
  endtask

  task automatic check_active(profile_t profile, string what);
    cfg_read_expect(ADDRESS_ACTIVE_DATA0, profile[31:0], '1, {what, ", ACTIVE_DATA0"});
    cfg_read_expect(ADDRESS_ACTIVE_DATA1, profile[63:32], '1, {what, ", ACTIVE_DATA1"});
    cfg_read_expect(ADDRESS_ACTIVE_DATA2, 32'(profile[PROFILE_BITS-1:64]), '1, {what, ", ACTIVE_DATA2"});
  endtask

  task automatic check_status(int profile_valid, int overflow, int reserved, int level, int selected, string what);
    logic [31:0] expected;
    logic [31:0] mask;
    expected = '0;
    mask = '0;
    if (profile_valid >= 0) begin
      expected[STATUS_PROFILE_VALID] = profile_valid[0];
      mask[STATUS_PROFILE_VALID] = 1'b1;
    end
    if (overflow >= 0) begin
      expected[STATUS_OVERFLOW] = overflow[0];
      mask[STATUS_OVERFLOW] = 1'b1;
    end
    if (reserved >= 0) begin
      expected[STATUS_RESERVED] = reserved[0];
      mask[STATUS_RESERVED] = 1'b1;
    end
    if (level >= 0) begin
      expected[15:8] = 8'(level);
      mask[15:8] = '1;
    end
    if (selected >= 0) begin
      expected[22:16] = 7'(selected);
      mask[22:16] = '1;
    end
    cfg_read_expect(ADDRESS_STATUS, expected, mask, {"STATUS, ", what});
  endtask

  task automatic set_hold(bit value);
    if (!value && !release_window)
      hold_model = 1'b0;
    cfg_write_register(ADDRESS_CONTROL, 32'(value));
    if (value) begin
      hold_model = 1'b1;
      hold_level = 0;
    end
  endtask

  // sample driver
  task automatic send(vector_t data);
    @(negedge clk);
    in_valid = 1'b1;
    in_data = data;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_data = stimulus::garbage();
    end
  endtask

  // a count of zero sends until the scenario sets traffic_stop
  bit traffic_stop = 1'b0;

  task automatic send_stream(int count, int style, int pattern);
    int accumulator;
    int burst;
    accumulator = stimulus::range(0, 2159);
    burst = 0;
    for (int i = 0; count == 0 ? !traffic_stop : i < count; ) begin
      case (pattern)
        PATTERN_RATE: begin
          accumulator += 2125;
          if (accumulator >= 2160) begin
            accumulator -= 2160;
            send(stimulus::vector(style));
            i++;
          end else begin
            idle(1);
          end
        end
        PATTERN_GAPS: begin
          if (burst == 0) begin
            case (stimulus::range(0, 9))
              0: idle(stimulus::range(20, 60));
              1, 2: idle(stimulus::range(4, 12));
              default: idle(stimulus::range(0, 3));
            endcase
            burst = stimulus::range(1, 12);
          end
          send(stimulus::vector(style));
          burst--;
          i++;
        end
        default: begin
          send(stimulus::vector(style));
          i++;
        end
      endcase
    end
    idle(1);
    traffic_stop = 1'b0;
  endtask

  // waits until nothing moves, then every accepted vector but the pipeline's last few has left
  task automatic checkpoint(string where);
    int depth;
    idle(1);
    while (clk_edge - last_input_edge < 120 || clk_edge - last_output_edge < 60)
      @(negedge clk);
    if (board.accepted() < 2 * DEPTH_LIMIT)
      return;
    depth = board.accepted() - board.out_count;
    if (pipeline_depth < 0) begin
      pipeline_depth = depth;
      if (depth < 1 || depth > DEPTH_LIMIT)
        fail($sformatf("%s: %0d of %0d accepted vectors are still inside the block", where, depth, board.accepted()));
    end else if (depth != pipeline_depth) begin
      fail($sformatf("%s: %0d vectors accepted and %0d delivered, so %0d are missing or repeated", where,
                     board.accepted(), board.out_count, depth - pipeline_depth));
    end
  endtask

  task automatic trail(int style);
    send_stream(TRAIL_VECTORS, style, PATTERN_EVERY);
    checkpoint("drain");
  endtask

  // resets
  task automatic core_reset(int cycles);
    @(negedge clk);
    #(period_ns * stimulus::range(5, 45) / 100.0);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset(int cycles);
    @(negedge cfg_clk);
    #(CFG_PERIOD_NS * stimulus::range(5, 45) / 100.0);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #(CFG_PERIOD_NS / 8.0);
    cfg_rst_n = 1'b1;
  endtask

  task automatic start_run();
    int core_cycles;
    int cfg_cycles;
    core_cycles = stimulus::range(6, 20);
    cfg_cycles = stimulus::range(3, 6);
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #(period_ns / 8.0);
        rst_n = 1'b1;
      end
      begin
        repeat (cfg_cycles) @(posedge cfg_clk);
        #(CFG_PERIOD_NS / 8.0);
        cfg_rst_n = 1'b1;
      end
    join
    cfg_read_expect(ADDRESS_ID, ID_VALUE, '1, "ID after reset");
  endtask

  task automatic wait_ready_after_reset();
    cfg_read_expect(ADDRESS_ID, ID_VALUE, '1, "ID after a core reset");
  endtask

  // runs
  task automatic run_workload();
    profile_t profile;
    int index;
    int count;
    real throughput;
    count = 3000;
    minimum_vectors = count - 100;
    start_run();
    profile = stimulus::profile(1'b0);
    index = stimulus::range(1, 126);
    write_profile(index, profile);
    select_profile(index);
    check_status(1, 0, 0, 0, index, "after the select");

    // the last vectors wait for the trailing ones, which follow a gap
    measure_first = 64;
    measure_last = count - DEPTH_LIMIT - 2;
    measuring = 1'b1;
    send_stream(count, STYLE_REALISTIC, PATTERN_EVERY);
    trail(STYLE_REALISTIC);
    measuring = 1'b0;
    check_active(profile, "workload");
    if (measured_last_vector <= measured_first_vector) begin
      fail("the workload measured no outputs");
    end else begin
      throughput = (measured_last_vector - measured_first_vector) * POSITIONS * 1000.0
                   / (measured_last_time - measured_first_time);
      $display("INFO latency from %0d to %0d cycles over vectors %0d to %0d", latency_min, latency_max,
               measured_first_vector, measured_last_vector);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE throughput_msps %0d", int'(throughput));
    end
  endtask

  task automatic run_subcarrier_rate();
    int first;
    int second;
    minimum_vectors = 2000;
    start_run();
    first = stimulus::range(0, 63);
    second = stimulus::range(64, 127);
    write_profile(first, stimulus::profile(1'b0));
    write_profile(second, stimulus::profile(1'b0));
    select_profile(first);
    fork
      send_stream(2200, STYLE_REALISTIC, PATTERN_RATE);
      begin
        repeat (stimulus::range(600, 900)) @(posedge clk);
        select_profile(second);
        repeat (stimulus::range(300, 600)) @(posedge clk);
        check_status(1, 0, 0, -1, second, "at the subcarrier rate");
        select_profile(first);
      end
    join
    trail(STYLE_REALISTIC);
  endtask

  task automatic run_random_gaps();
    int indices[4];
    minimum_vectors = 1500;
    start_run();
    for (int i = 0; i < 4; i++) begin
      indices[i] = 32 * i + stimulus::range(0, 31);
      write_profile(indices[i], stimulus::profile(i == 3));
    end
    select_profile(indices[0]);
    fork
      begin
        send_stream(600, STYLE_REALISTIC, PATTERN_GAPS);
        send_stream(300, STYLE_FULL, PATTERN_GAPS);
        send_stream(700, STYLE_REALISTIC, PATTERN_GAPS);
      end
      begin
        for (int i = 0; i < 6; i++) begin
          repeat (stimulus::range(100, 500)) @(posedge clk);
          select_profile(indices[stimulus::range(0, 3)]);
          check_status(1, 0, -1, -1, -1, "between gaps");
        end
      end
    join
    checkpoint("after the gaps");
    check_status(1, 0, 0, 0, -1, "idle after the gaps");
    trail(STYLE_REALISTIC);
  endtask

  // a vector in each cycle around the one in which the buffer runs empty
  task automatic run_empty_edge();
    int index;
    minimum_vectors = 500;
    start_run();
    index = stimulus::range(0, 127);
    write_profile(index, stimulus::profile(1'b0));
    select_profile(index);
    send_stream(30, STYLE_REALISTIC, PATTERN_EVERY);
    for (int repeat_count = 0; repeat_count < 2; repeat_count++)
      for (int burst = 1; burst <= 4; burst++)
        for (int gap = 0; gap <= 6; gap++)
          for (int round = 0; round < 2; round++) begin
            for (int i = 0; i < burst; i++)
              send(stimulus::vector(STYLE_REALISTIC));
            idle(gap + 1);
          end
    checkpoint("burst and gap sweep");

    // after a hold the buffer drains; one vector lands at every offset around the last read
    for (int offset = 0; offset < 56; offset++) begin
      set_hold(1'b1);
      for (int i = 0; i < 3; i++)
        send(stimulus::vector(STYLE_REALISTIC));
      idle(1);
      fork
        set_hold(1'b0);
        begin
          wait (cfg_req === 1'b1);
          repeat (offset) @(posedge clk);
          send(stimulus::vector(STYLE_REALISTIC));
          idle(1);
        end
      join
      idle(stimulus::range(0, 2));
      send_stream(stimulus::range(1, 3), STYLE_REALISTIC, PATTERN_EVERY);
      idle(6);
    end
    trail(STYLE_REALISTIC);
  endtask

  task automatic run_overflow();
    int first;
    int second;
    int extra;
    minimum_vectors = 300;
    start_run();
    first = stimulus::range(0, 63);
    second = stimulus::range(64, 127);
    write_profile(first, stimulus::profile(1'b0));
    write_profile(second, stimulus::profile(1'b0));
    select_profile(first);
    measure_first = 10;
    measure_last = 60 - DEPTH_LIMIT - 2;
    measuring = 1'b1;
    send_stream(60, STYLE_REALISTIC, PATTERN_EVERY);
    checkpoint("before the hold");
    measuring = 1'b0;

    // fill past the depth while held
    extra = stimulus::range(3, 9);
    set_hold(1'b1);
    send_stream(BUFFER_DEPTH + extra, STYLE_REALISTIC, PATTERN_EVERY);
    idle(4);
    if (dropped_vectors != extra)
      fail($sformatf("bench dropped %0d vectors, expected %0d", dropped_vectors, extra));
    check_status(1, 1, 0, BUFFER_DEPTH, first, "full and held");
    cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h1);
    check_status(1, 1, 0, BUFFER_DEPTH, -1, "after a clear write without bit 1");
    cfg_read_expect(ADDRESS_STATUS_CLEAR, 32'h0, '1, "STATUS_CLEAR");
    cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h2);
    check_status(1, 0, 0, BUFFER_DEPTH, -1, "after clearing the overflow");
    send_stream(2, STYLE_REALISTIC, PATTERN_EVERY);
    idle(4);
    check_status(1, 1, 0, BUFFER_DEPTH, -1, "after two more vectors");
    cfg_write_register(ADDRESS_STATUS_CLEAR, 32'hFFFF_FFFF);
    check_status(1, 0, 0, BUFFER_DEPTH, -1, "after the second clear");

    // a clear while vectors are still dropped leaves the bit set
    fork
      send_stream(0, STYLE_REALISTIC, PATTERN_EVERY);
      begin
        cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h2);
        traffic_stop = 1'b1;
      end
    join
    idle(4);
    check_status(1, 1, 0, BUFFER_DEPTH, -1, "after a clear among drops");
    cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h2);
    check_status(1, 0, 0, BUFFER_DEPTH, -1, "after the third clear");
    select_profile(second);
    set_hold(1'b0);
    idle(BUFFER_DEPTH + 40);
    check_status(1, 0, 0, 0, second, "drained");
    checkpoint("after the overflow");

    // exactly full is no overflow
    set_hold(1'b1);
    send_stream(BUFFER_DEPTH, STYLE_FULL, PATTERN_EVERY);
    idle(4);
    check_status(1, 0, 0, BUFFER_DEPTH, -1, "exactly full");

    // Released while vectors keep arriving, the full buffer drops every vector written up to and in the
    // cycle of the first read. That read is found from the first result, which leaves a fixed number of
    // cycles after it, and the vectors in question wait undecided until then.
    if (latency_min != latency_max)
      fail($sformatf("latency of steady traffic varies from %0d to %0d cycles", latency_min, latency_max));
    release_offset = latency_min - 2 - pipeline_depth;
    release_window = 1'b1;
    fork
      send_stream(0, STYLE_REALISTIC, PATTERN_EVERY);
      begin
        set_hold(1'b0);
        wait (!release_window);
        repeat (20) @(posedge clk);
        traffic_stop = 1'b1;
      end
    join
    checkpoint("after the release among arrivals");
    check_status(1, 1, 0, 0, -1, "after the release among arrivals");
    cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h2);
    check_status(1, 0, 0, 0, -1, "drained again");
    trail(STYLE_REALISTIC);
    if (dropped_vectors <= extra + 2)
      fail($sformatf("bench dropped only %0d vectors in all", dropped_vectors));
  endtask

  task automatic run_profile_switch();
    int indices[6];
    profile_t profiles[6];
    profile_t active;
    logic [7:0] unmapped[5] = '{8'h34, 8'h40, 8'h80, 8'hFC, 8'h02};
    int chosen;
    minimum_vectors = 1200;
    start_run();

    // register access
    cfg_read_expect(ADDRESS_CONTROL, 32'h0, '1, "CONTROL after reset");
    check_status(0, 0, 0, 0, -1, "after reset");
    check_active('0, "after reset");
    cfg_write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    cfg_read_expect(ADDRESS_CONTROL, 32'h0, '1, "CONTROL with hold clear");
    cfg_write_register(ADDRESS_PROFILE_DATA0, 32'hA5C3_0F69);
    cfg_write_register(ADDRESS_PROFILE_DATA1, 32'h5A3C_F096);
    cfg_write_register(ADDRESS_PROFILE_DATA2, 32'hFFFF_FFFF);
    cfg_read_expect(ADDRESS_PROFILE_DATA0, 32'hA5C3_0F69, '1, "PROFILE_DATA0");
    cfg_read_expect(ADDRESS_PROFILE_DATA1, 32'h5A3C_F096, '1, "PROFILE_DATA1");
    cfg_read_expect(ADDRESS_PROFILE_DATA2, 32'h0000_0FFF, '1, "PROFILE_DATA2 and its zero bits");
    foreach (unmapped[i]) begin
      cfg_write_register(unmapped[i], stimulus::word());
      cfg_read_expect(unmapped[i], 32'h0, '1, "an unmapped address");
    end
    cfg_read_expect(ADDRESS_PROFILE_DATA0, 32'hA5C3_0F69, '1, "PROFILE_DATA0 after unmapped writes");
    cfg_read_expect(ADDRESS_CONTROL, 32'h0, '1, "CONTROL after unmapped writes");
    cfg_read_expect(ADDRESS_PROFILE_WRITE, 32'h0, '1, "PROFILE_WRITE");
    cfg_read_expect(ADDRESS_PROFILE_READ, 32'h0, '1, "PROFILE_READ");

    // store and read back
    indices = '{0, 127, 0, 0, 0, 0};
    for (int i = 2; i < 6; i++)
      indices[i] = 25 * (i - 1) + stimulus::range(0, 20);
    for (int i = 0; i < 6; i++) begin
      profiles[i] = stimulus::profile(i >= 4);
      write_profile(indices[i], profiles[i]);
    end
    for (int i = 5; i >= 0; i--) begin
      cfg_write_register(ADDRESS_PROFILE_READ, 32'(indices[i]));
      cfg_read_expect(ADDRESS_PROFILE_DATA0, profiles[i][31:0], '1, "PROFILE_DATA0 after PROFILE_READ");
      cfg_read_expect(ADDRESS_PROFILE_DATA1, profiles[i][63:32], '1, "PROFILE_DATA1 after PROFILE_READ");
      cfg_read_expect(ADDRESS_PROFILE_DATA2, 32'(profiles[i][PROFILE_BITS-1:64]), '1, "PROFILE_DATA2 after PROFILE_READ");
    end

    // the selected index moves with a select only, not with the other store accesses
    cfg_write_register(ADDRESS_PROFILE_READ, 32'(indices[1]));
    check_status(0, 0, 0, 0, 0, "after store writes and reads, before any select");
    cfg_read_expect(ADDRESS_PROFILE_SELECT, 32'h0, '1, "PROFILE_SELECT before any select");
    select_profile(indices[0]);
    active = profiles[0];
    cfg_read_expect(ADDRESS_PROFILE_SELECT, 32'(indices[0]), 32'h7F, "PROFILE_SELECT");
    cfg_write_register(ADDRESS_PROFILE_READ, 32'(indices[1]));
    check_status(1, 0, 0, 0, indices[0], "after a PROFILE_READ of another entry");
    cfg_read_expect(ADDRESS_PROFILE_SELECT, 32'(indices[0]), '1, "PROFILE_SELECT after a PROFILE_READ of another entry");

    // selects at random times in steady traffic
    fork
      send_stream(0, STYLE_REALISTIC, PATTERN_EVERY);
      begin
        for (int i = 0; i < 12; i++) begin
          repeat (stimulus::range(0, 60)) @(posedge clk);
          chosen = stimulus::range(0, 5);
          select_profile(indices[chosen]);
          active = profiles[chosen];
        end
        repeat (40) @(posedge clk);
        traffic_stop = 1'b1;
      end
    join
    checkpoint("selects in steady traffic");
    check_active(active, "after steady traffic");

    // a select in a stall loads only at the next enabled cycle
    chosen = 2;
    if (profiles[chosen] == active)
      chosen = 3;
    select_profile(indices[chosen]);
    check_active(active, "select during a stall, before traffic resumes");
    check_status(1, 0, 0, 0, indices[chosen], "select during a stall");
    cfg_read_expect(ADDRESS_PROFILE_SELECT, 32'(indices[chosen]), 32'h7F, "PROFILE_SELECT during a stall");
    send_stream(60, STYLE_REALISTIC, PATTERN_EVERY);
    checkpoint("after the stall select");
    active = profiles[chosen];
    check_active(active, "after the stall select");

    // two selects in one stall: the later wins
    select_profile(indices[4]);
    select_tied_next = 1'b1;
    select_profile(indices[5]);
    check_active(active, "two selects during a stall");
    active = profiles[5];
    send_stream(60, STYLE_FULL, PATTERN_EVERY);
    checkpoint("after two stall selects");
    check_active(active, "after two stall selects");

    // selects while held
    set_hold(1'b1);
    send_stream(20, STYLE_REALISTIC, PATTERN_EVERY);
    select_profile(indices[1]);
    check_active(active, "select during hold");
    send_stream(10, STYLE_REALISTIC, PATTERN_GAPS);
    set_hold(1'b0);
    active = profiles[1];
    idle(80);
    check_active(active, "after the hold");
    checkpoint("after the hold");

    // a select in the stall after bursts of every length, so the boundary falls at every pipeline depth
    for (int burst = 1; burst <= DEPTH_LIMIT + 2; burst++) begin
      send_stream(burst, STYLE_REALISTIC, PATTERN_EVERY);
      idle(stimulus::range(2, 8));
      chosen = (chosen + 1 + stimulus::range(0, 4)) % 6;
      select_profile(indices[chosen]);
      active = profiles[chosen];
    end
    send_stream(DEPTH_LIMIT + 2, STYLE_REALISTIC, PATTERN_EVERY);
    checkpoint("selects after bursts");
    check_active(active, "after selects after bursts");

    // selects among stalls at random phases
    fork
      send_stream(0, STYLE_REALISTIC, PATTERN_GAPS);
      begin
        for (int i = 0; i < 10; i++) begin
          repeat (stimulus::range(0, 120)) @(posedge clk);
          chosen = stimulus::range(0, 5);
          select_profile(indices[chosen]);
          active = profiles[chosen];
        end
        traffic_stop = 1'b1;
      end
    join
    send_stream(20, STYLE_REALISTIC, PATTERN_EVERY);
    checkpoint("selects among stalls");
    check_active(active, "after selects among stalls");

    // rewriting the active entry leaves profile_q alone until it is selected again
    chosen = find_chosen(profiles, active);
    profiles[chosen] = stimulus::profile(1'b0);
    fork
      send_stream(0, STYLE_REALISTIC, PATTERN_EVERY);
      begin
        write_profile(indices[chosen], profiles[chosen]);
        check_active(active, "after rewriting the active entry");
        select_profile(indices[chosen]);
        active = profiles[chosen];
        repeat (60) @(posedge clk);
        traffic_stop = 1'b1;
      end
    join
    checkpoint("after rewriting the active entry");
    check_active(active, "after selecting the rewritten entry");
    trail(STYLE_REALISTIC);
  endtask

  function automatic int find_chosen(profile_t profiles[6], profile_t active);
    for (int i = 0; i < 6; i++)
      if (profiles[i] == active)
        return i;
    return 0;
  endfunction

  task automatic send_impulses(int amplitude_seed);
    int amplitudes[4] = '{100, -128, 127, -77};
    int count;
    vector_t vector;
    count = amplitude_seed;
    for (int polarization = 0; polarization < POLARIZATIONS; polarization++)
      for (int component = 0; component < 2; component++)
        for (int p = 0; p < POSITIONS; p++) begin
          vector = '0;
          vector = reference::set_sample(vector, p, polarization, component, amplitudes[count % 4]);
          count++;
          send(vector);
          send('0);
          send('0);
        end
    idle(1);
  endtask

  task automatic run_impulse();
    int taps_real[4] = '{23, -11, 7, -5};
    int taps_imaginary[4] = '{-9, 13, -6, 4};
    int smooth[3] = '{29, 17, 9};
    int taps_real_second[4] = '{-27, 14, -10, 3};
    int taps_imaginary_second[4] = '{5, -12, 15, -8};
    int smooth_second[3] = '{40, 6, 21};
    profile_t first;
    profile_t second;
    minimum_vectors = 2 * 3 * 4 * POSITIONS;
    start_run();
    first = reference::make_profile(taps_real, taps_imaginary, smooth, 480);
    second = reference::make_profile(taps_real_second, taps_imaginary_second, smooth_second, -300);
    write_profile(11, first);
    write_profile(96, second);
    select_profile(11);
    send('0);
    send_impulses(0);
    trail(STYLE_ZERO);
    select_profile(96);
    send_impulses(1);
    trail(STYLE_ZERO);

    // the model's own case files, each from a core reset
    core_reset(5);
    wait_ready_after_reset();
    replay_model_cases();
  endtask

  task automatic run_core_reset();
    int first;
    int second;
    profile_t profile_first;
    profile_t profile_second;
    logic [31:0] data;
    bit completed;
    minimum_vectors = 600;
    start_run();
    first = stimulus::range(0, 63);
    second = stimulus::range(64, 127);
    profile_first = stimulus::profile(1'b0);
    profile_second = stimulus::profile(1'b0);
    write_profile(first, profile_first);
    write_profile(second, profile_second);
    cfg_write_register(ADDRESS_PROFILE_DATA0, 32'h1234_5678);
    select_profile(first);

    for (int trial = 0; trial < 3; trial++) begin
      if (trial == 1) begin
        set_hold(1'b1);
        send_stream(30, STYLE_REALISTIC, PATTERN_EVERY);
      end
      fork
        // traffic runs on through the reset, including the dropped edges after it
        send_stream(0, STYLE_REALISTIC, trial == 2 ? PATTERN_GAPS : PATTERN_EVERY);
        begin
          repeat (stimulus::range(100, 200)) @(posedge clk);
          // an access raised during the reset, in the first cycle after it, and just before it
          fork
            begin
              if (trial == 2)
                repeat (stimulus::range(0, 30)) @(posedge clk);
              core_reset(stimulus::range(16, 40));
            end
            begin
              if (trial == 0)
                wait (rst_n === 1'b0);
              if (trial == 1) begin
                wait (rst_n === 1'b0);
                wait (rst_n === 1'b1);
              end
              cfg_access(trial == 2 ? ADDRESS_PROFILE_DATA0 : ADDRESS_ID, 1'b0, '0, data, completed);
              read_checks++;
              if (!completed || data !== (trial == 2 ? 32'h1234_5678 : ID_VALUE))
                fail($sformatf("read across the core reset gave %h", data));
            end
          join
          check_status(0, 0, 0, -1, 0, "after the core reset");
          cfg_read_expect(ADDRESS_PROFILE_SELECT, 32'h0, '1, "PROFILE_SELECT after the core reset");
          check_active('0, "after the core reset");
          cfg_read_expect(ADDRESS_PROFILE_DATA0, 32'h1234_5678, '1, "staging, which a core reset keeps");
          cfg_read_expect(ADDRESS_CONTROL, 32'h0, '1, "CONTROL after the core reset");
          cfg_write_register(ADDRESS_PROFILE_READ, 32'(second));
          check_status(0, 0, 0, -1, 0, "after a PROFILE_READ that follows the core reset");
          cfg_write_register(ADDRESS_PROFILE_DATA0, 32'h1234_5678);
          select_profile(trial == 1 ? first : second);
          check_status(1, 0, -1, -1, trial == 1 ? first : second, "after the select that follows the reset");
          repeat (100) @(posedge clk);
          traffic_stop = 1'b1;
        end
      join
      checkpoint("after the core reset");
      check_status(1, 0, 0, 0, -1, "idle after the core reset");
      check_active(trial == 1 ? profile_first : profile_second, "after the core reset and select");
    end

    // a vector at the last dropped edge and one at the first accepted edge
    core_reset(4);
    while (edges_since_release < DROPPED_EDGES - 2)
      @(negedge clk);
    send(stimulus::vector(STYLE_FULL));
    send(stimulus::vector(STYLE_FULL));
    idle(1);
    if (board.accepted() != 1)
      fail($sformatf("the bench's edge count is off: %0d vectors accepted around the release", board.accepted()));
    select_profile(first);
    send_stream(100, STYLE_REALISTIC, PATTERN_EVERY);
    trail(STYLE_REALISTIC);

    // the flush must clear what full-scale traffic left in the tiles before a profile is selected
    send_stream(60, STYLE_FULL, PATTERN_EVERY);
    idle(stimulus::range(0, 10));
    core_reset(stimulus::range(3, 10));
    wait_ready_after_reset();
    select_profile(second);
    send_stream(100, STYLE_FULL, PATTERN_GAPS);
    trail(STYLE_REALISTIC);
  endtask

  task automatic run_cfg_reset();
    int first;
    int second;
    profile_t profile_first;
    profile_t profile_second;
    profile_t active;
    logic [31:0] data;
    logic [31:0] marker;
    bit completed;
    bit early;
    int kind;
    minimum_vectors = 2000;
    start_run();
    first = stimulus::range(0, 63);
    second = stimulus::range(64, 127);
    profile_first = stimulus::profile(1'b0);
    profile_second = stimulus::profile(1'b0);
    write_profile(first, profile_first);
    write_profile(second, profile_second);
    select_profile(first);
    active = profile_first;
    fork
      send_stream(0, STYLE_REALISTIC, PATTERN_RATE);
      begin
        // a configuration reset with no access in flight
        repeat (200) @(posedge clk);
        cfg_reset(stimulus::range(1, 4));
        cfg_read_expect(ADDRESS_ID, ID_VALUE, '1, "ID in the first accepted cycle");
        if (request_cfg_edge != cfg_rise_edge + DROPPED_EDGES)
          fail($sformatf("bench raised the request after edge %0d, not edge %0d after the configuration reset",
                         request_cfg_edge - cfg_rise_edge, DROPPED_EDGES));

        // cut accesses of every kind at several offsets
        for (int trial = 0; trial < 10; trial++) begin
          kind = trial % 5;
          marker = stimulus::word();
          cfg_write_register(ADDRESS_PROFILE_DATA1, marker);
          fork
            case (kind)
              0: cfg_access(ADDRESS_ID, 1'b0, '0, data, completed);
              1: cfg_access(ADDRESS_PROFILE_DATA0, 1'b1, stimulus::word(), data, completed);
              2: cfg_access(ADDRESS_STATUS, 1'b0, '0, data, completed);
              3: cfg_access(ADDRESS_PROFILE_SELECT, 1'b1, 32'(active == profile_first ? first : second), data, completed);
              default: cfg_access(ADDRESS_PROFILE_SELECT, 1'b1, 32'(active == profile_first ? second : first), data, completed);
            endcase
            begin
              wait (cfg_req === 1'b1);
              repeat (trial) @(posedge cfg_clk);
              cfg_reset(stimulus::range(1, 4));
            end
          join

          // the next request rises in the first cycle after the reset, or just before the first accepted edge
          early = (trial % 2) == 1;
          access_early = early;
          cfg_read_expect(ADDRESS_PROFILE_DATA1, marker, '1, "staging after a configuration reset");
          access_early = 1'b0;

          // an early request waits only for the cut access's acknowledge to fall
          if (early ? request_cfg_edge >= cfg_rise_edge + DROPPED_EDGES : request_cfg_edge != cfg_rise_edge + DROPPED_EDGES)
            fail($sformatf("bench raised the request after edge %0d after the configuration reset",
                           request_cfg_edge - cfg_rise_edge));
          if (kind == 4) begin
            // the host repeats an access that a reset cut
            active = active == profile_first ? profile_second : profile_first;
            select_profile(active == profile_first ? first : second);
          end
          repeat (stimulus::range(20, 120)) @(posedge clk);
        end
        repeat (100) @(posedge clk);
        traffic_stop = 1'b1;
      end
    join
    checkpoint("after the configuration resets");
    check_active(active, "after the configuration resets");
    trail(STYLE_REALISTIC);
  endtask

  // a core reset at every cycle offset across a read and across a write
  task automatic run_reset_offsets();
    int index;
    real duration_ns;
    int duration;
    int offset;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] marker;
    bit completed;
    int served_after_count;
    minimum_vectors = 100;
    start_run();
    index = stimulus::range(1, 61);
    write_profile(index, stimulus::profile(1'b0));

    cfg_read_register(ADDRESS_ID, data);
    duration_ns = last_ack_fall_time - last_request_time;
    duration = int'(duration_ns / period_ns) + 1;
    $display("INFO a read takes %0d core cycles from request to acknowledge low", duration);
    served_after_count = 0;

    marker = stimulus::word() | 32'h1;
    cfg_write_register(ADDRESS_PROFILE_DATA1, marker);

    // kinds: ID read, staging read, staging write, CONTROL write that the reset clears
    for (int kind = 0; kind < 4; kind++)
      for (offset = -8; offset <= duration + 4; offset++) begin
        value = stimulus::word() | 32'h1;
        fork
          begin
            if (offset < 0)
              repeat (-offset) @(posedge clk);
            case (kind)
              0: cfg_access(ADDRESS_ID, 1'b0, '0, data, completed);
              1: cfg_access(ADDRESS_PROFILE_DATA1, 1'b0, '0, data, completed);
              2: cfg_access(ADDRESS_PROFILE_DATA0, 1'b1, value, data, completed);
              default: cfg_access(ADDRESS_CONTROL, 1'b1, 32'h1, data, completed);
            endcase
          end
          begin
            if (offset >= 0) begin
              wait (cfg_req === 1'b1);
              repeat (offset) @(posedge clk);
            end
            core_reset(3);
          end
        join
        if (!completed)
          fail($sformatf("access of kind %0d at offset %0d did not complete", kind, offset));
        read_checks++;
        case (kind)
          0: if (data !== ID_VALUE)
               fail($sformatf("core reset at offset %0d: ID read gave %h", offset, data));
          1: if (data !== marker)
               fail($sformatf("core reset at offset %0d: staging read gave %h, expected %h", offset, data, marker));
          2: cfg_read_expect(ADDRESS_PROFILE_DATA0, value, '1, $sformatf("staging written across a core reset at offset %0d", offset));
          default: begin
            cfg_read_register(ADDRESS_CONTROL, data);
            served_after_count += data === 32'h1;
            if (data !== 32'h1 && data !== 32'h0)
              fail($sformatf("core reset at offset %0d: CONTROL reads %h after writing 1", offset, data));
            cfg_write_register(ADDRESS_CONTROL, 32'h0);
          end
        endcase
      end
    $display("INFO %0d of the CONTROL writes took effect after the core reset", served_after_count);
    check_status(0, 0, 0, 0, 0, "after the offset sweep");

    sweep_select_resets(index, index + 1, duration);
    sweep_store_write_resets();
    for (int entry = 0; entry < PROFILE_COUNT; entry++)
      if (store_known[entry])
        check_entry(entry, store_shadow[entry], "after the reset sweeps");

    select_profile(index);
    send_stream(150, STYLE_REALISTIC, PATTERN_EVERY);
    trail(STYLE_REALISTIC);
  endtask

  task automatic check_entry(int index, profile_t expected, string what);
    cfg_write_register(ADDRESS_PROFILE_READ, 32'(index));
    cfg_read_expect(ADDRESS_PROFILE_DATA0, expected[31:0], '1, $sformatf("entry %0d %s, PROFILE_DATA0", index, what));
    cfg_read_expect(ADDRESS_PROFILE_DATA1, expected[63:32], '1, $sformatf("entry %0d %s, PROFILE_DATA1", index, what));
    cfg_read_expect(ADDRESS_PROFILE_DATA2, 32'(expected[PROFILE_BITS-1:64]), '1,
                    $sformatf("entry %0d %s, PROFILE_DATA2", index, what));
  endtask

  // A PROFILE_SELECT cut by a core reset at every cycle offset. A select whose request rises after the reset
  // pin falls is served after the reset and takes effect, one acknowledged before the reset is cleared by it,
  // and in between either may happen, but STATUS, the selected index and profile_q must agree.
  task automatic sweep_select_resets(int first, int second, int duration);
    int chosen;
    logic [31:0] data;
    bit completed;
    bit taken;
    int taken_count;
    real request_rise_time;
    real ack_rise_time;
    write_profile(second, stimulus::profile(1'b0));
    taken_count = 0;
    for (int offset = -8; offset <= duration + 4; offset++) begin
      chosen = offset % 2 == 0 ? first : second;
      fork
        begin
          if (offset < 0)
            repeat (-offset) @(posedge clk);
          cfg_access(ADDRESS_PROFILE_SELECT, 1'b1, 32'(chosen), data, completed);
        end
        begin
          if (offset >= 0) begin
            wait (cfg_req === 1'b1);
            repeat (offset) @(posedge clk);
          end
          core_reset(3);
        end
      join
      if (!completed)
        fail($sformatf("select at reset offset %0d did not complete", offset));
      request_rise_time = last_request_time;
      ack_rise_time = ack_seen_time;
      cfg_read_register(ADDRESS_STATUS, data);
      read_checks++;
      taken = data[STATUS_PROFILE_VALID];
      taken_count += taken;
      if (!taken && core_fall_time < request_rise_time)
        fail($sformatf("select at reset offset %0d: requested after the reset pin fell, yet STATUS is %h", offset, data));
      if (taken && ack_rise_time > request_rise_time && ack_rise_time < core_fall_time)
        fail($sformatf("select at reset offset %0d: acknowledged before the reset, yet STATUS is %h", offset, data));
      if (data[22:16] !== (taken ? 7'(chosen) : 7'd0))
        fail($sformatf("select of %0d at reset offset %0d: STATUS is %h", chosen, offset, data));

      // profile_q loads at the first enabled cycle
      send(stimulus::vector(STYLE_REALISTIC));
      send(stimulus::vector(STYLE_REALISTIC));
      idle(4);
      check_active(taken ? store_shadow[chosen] : '0, $sformatf("select at reset offset %0d", offset));
    end
    $display("INFO %0d of the selects cut by a core reset took effect", taken_count);
  endtask

  // Second review case 1. A core reset asserted at phases that step through the clock cycle, across a
  // PROFILE_WRITE to entry 127. Its steps are shorter than a cycle, so the sweep also holds a write cut at every
  // cycle offset. The write is acknowledged once and entry 127 then holds the staged profile, while the entries
  // whose index differs from 127 in one bit, entry 112 and entry 0 (where the store address resets) keep theirs.
  task automatic sweep_store_write_resets();
    int guards[9] = '{112, 0, 126, 125, 123, 119, 111, 95, 63};
    real duration_ns;
    real step_ns;
    real offset_ns;
    int trials;
    logic [31:0] data;
    bit completed;
    profile_t staged;
    profile_t previous;
    foreach (guards[i])
      write_profile(guards[i], stimulus::profile(1'b1));
    staged = stimulus::profile(1'b1);
    write_profile(127, staged);
    duration_ns = last_ack_fall_time - last_request_time;
    step_ns = 0.83 * period_ns;
    trials = 0;
    offset_ns = -8.0 * period_ns;
    while (offset_ns <= duration_ns + 4.0 * period_ns) begin
      previous = staged;
      staged[31:0] = stimulus::word();
      cfg_write_register(ADDRESS_PROFILE_DATA0, staged[31:0]);
      fork
        begin
          if (offset_ns < 0.0)
            #(-offset_ns);
          cfg_access(ADDRESS_PROFILE_WRITE, 1'b1, 32'd127, data, completed);
        end
        begin
          if (offset_ns >= 0.0) begin
            wait (cfg_req === 1'b1);
            #(offset_ns);
          end
          rst_n = 1'b0;
          repeat (3) @(posedge clk);
          #(period_ns / 8.0);
          rst_n = 1'b1;
        end
      join
      trials++;
      if (!completed)
        fail($sformatf("PROFILE_WRITE with a core reset %0.3f ns after its request did not complete", offset_ns));

      // entry 112 first, so that the staging registers end with entry 127
      cfg_write_register(ADDRESS_PROFILE_READ, 32'd112);
      cfg_read_expect(ADDRESS_PROFILE_DATA0, store_shadow[112][31:0], '1,
                      $sformatf("entry 112, reset %0.3f ns after the request to write entry 127", offset_ns));
      cfg_write_register(ADDRESS_PROFILE_READ, 32'd127);
      cfg_read_register(ADDRESS_PROFILE_DATA0, data);
      read_checks++;
      if (data === previous[31:0])
        fail($sformatf("entry 127 kept its old profile after an acknowledged write, reset %0.3f ns after the request", offset_ns));
      else if (data !== staged[31:0])
        fail($sformatf("entry 127 reads %h where %h was staged, reset %0.3f ns after the request", data, staged[31:0], offset_ns));
      cfg_read_expect(ADDRESS_PROFILE_DATA1, staged[63:32], '1,
                      $sformatf("entry 127, reset %0.3f ns after the request to write it", offset_ns));
      cfg_read_expect(ADDRESS_PROFILE_DATA2, 32'(staged[PROFILE_BITS-1:64]), '1,
                      $sformatf("entry 127, reset %0.3f ns after the request to write it", offset_ns));
      store_shadow[127] = staged;
      check_status(0, 0, 0, 0, 0, "after store accesses that follow a core reset");
      offset_ns += step_ns;
    end
    $display("INFO %0d core resets across a PROFILE_WRITE, %0.3f ns apart", trials, step_ns);
  endtask

  // the host out of the four-phase order, checked edge by edge by the port model
  localparam int HOST_QUIET_CYCLES = 12;
  localparam int HOST_AFTER_ACK = -1;
  localparam int HOST_NONE = -1;
  localparam int HOST_ENTRY = 100;

  typedef struct {
    logic [7:0] address;
    bit write;
    logic [31:0] data;
  } access_t;

  int host_cases = 0;

  task automatic host_edge(output bit acknowledged);
    @(negedge cfg_clk);
    acknowledged = cfg_ack === 1'b1;
  endtask

  task automatic host_drive(bit request, access_t access);
    #(DRIVE_DELAY_NS);
    if (request && cfg_req !== 1'b1) begin
      request_cfg_edge = cfg_edge;
      last_request_time = $realtime;
    end
    cfg_req = request;
    cfg_addr = access.address;
    cfg_write = access.write;
    cfg_wdata = access.data;
  endtask

  // cfg_req as it is, until the host sees cfg_ack high
  task automatic host_wait_ack(access_t access);
    bit acknowledged;
    int waited;
    waited = 0;
    do begin
      host_edge(acknowledged);
      if (++waited > CFG_TIMEOUT_CYCLES) begin
        fail($sformatf("no cfg_ack for the request to %h", access.address));
        break;
      end
    end while (!acknowledged);
  endtask

  // a request held until cfg_ack and extra edges more, then dropped until cfg_ack is seen low
  task automatic host_legal(access_t access, int extra);
    bit acknowledged;
    host_drive(1'b1, access);
    host_wait_ack(access);
    repeat (extra)
      host_edge(acknowledged);
    host_drive(1'b0, access);
    do
      host_edge(acknowledged);
    while (acknowledged);
  endtask

  function automatic access_t host_access(int kind);
    access_t access;
    access.data = stimulus::word();
    case (kind)
      0: begin
        access.address = ADDRESS_PROFILE_DATA0;
        access.write = 1'b0;
      end
      1: begin
        access.address = ADDRESS_ID;
        access.write = 1'b0;
      end
      2: begin
        access.address = ADDRESS_PROFILE_DATA0;
        access.write = 1'b1;
      end
      3: begin
        access.address = ADDRESS_PROFILE_WRITE;
        access.write = 1'b1;
        access.data = 32'(HOST_ENTRY + stimulus::range(0, 2));
      end
      4: begin
        access.address = ADDRESS_PROFILE_READ;
        access.write = 1'b1;
        access.data = 32'(HOST_ENTRY + stimulus::range(0, 2));
      end
      5: begin
        access.address = ADDRESS_PROFILE_DATA1;
        access.write = 1'b1;
      end
      default: begin
        access.address = ADDRESS_PROFILE_DATA2;
        access.write = 1'b0;
      end
    endcase
    return access;
  endfunction

  function automatic string host_describe(access_t access);
    return $sformatf("%s %h", access.write ? "write of" : "read of", access.address);
  endfunction

  // Leaves cfg_rdata holding a value that the first access cannot read, so a read that is lost or not loaded
  // shows, and waits until the port is free.
  task automatic host_prime(access_t first);
    logic [31:0] data;
    bit acknowledged;
    cfg_write_register(ADDRESS_PROFILE_DATA0, stimulus::word() | 32'h8000_0000);
    cfg_read_register(first.address == ADDRESS_ID ? ADDRESS_PROFILE_DATA0 : ADDRESS_ID, data);
    repeat (PORT_FREE_EDGES)
      host_edge(acknowledged);
  endtask

  task automatic host_read_back(access_t access, string what);
    if (access.address == ADDRESS_PROFILE_WRITE) begin
      check_entry(int'(access.data[PROFILE_INDEX_BITS-1:0]), store_shadow[access.data[PROFILE_INDEX_BITS-1:0]], what);
    end else if (access.write || access.address == ADDRESS_PROFILE_READ) begin
      cfg_read_expect(ADDRESS_PROFILE_DATA0, port_register(ADDRESS_PROFILE_DATA0), '1, {what, ", PROFILE_DATA0"});
      cfg_read_expect(ADDRESS_PROFILE_DATA1, port_register(ADDRESS_PROFILE_DATA1), '1, {what, ", PROFILE_DATA1"});
      cfg_read_expect(ADDRESS_PROFILE_DATA2, port_register(ADDRESS_PROFILE_DATA2), '1, {what, ", PROFILE_DATA2"});
    end
  endtask

  task automatic host_expect(int takes_before, int completions_before, int takes, string what);
    bit acknowledged;
    repeat (HOST_QUIET_CYCLES)
      host_edge(acknowledged);
    host_cases++;
    if (port_takes - takes_before != takes || port_completions - completions_before != takes)
      fail($sformatf("%s: %0d accesses taken and %0d completed, where %0d of each were expected", what,
                     port_takes - takes_before, port_completions - completions_before, takes));
  endtask

  // The first access is dropped after high edges, before its cfg_ack. A second request, if any, rises after gap low
  // edges, or as soon as the host sees cfg_ack, and is held until the host sees cfg_ack.
  task automatic host_drop_early(int first_kind, int high, int second_kind, int gap);
    access_t first;
    access_t second;
    bit acknowledged;
    bit seen_high;
    bit seen_fall;
    int takes;
    int completions;
    string what;
    first = host_access(first_kind);
    second = host_access(second_kind == HOST_NONE ? 5 : second_kind);
    what = second_kind == HOST_NONE
           ? $sformatf("%s dropped after %0d edges", host_describe(first), high)
           : $sformatf("%s dropped after %0d edges, then %s after %0d low edges", host_describe(first), high,
                       host_describe(second), gap);
    host_prime(first);
    takes = port_takes;
    completions = port_completions;

    host_drive(1'b1, first);
    for (int i = 0; i < high; i++) begin
      host_edge(acknowledged);
      if (acknowledged)
        fail({what, ": cfg_ack rose before the host dropped cfg_req, so the case was not run"});
      if (i + 1 < high)
        host_drive(1'b1, first);
    end
    host_drive(1'b0, first);
    if (second_kind == HOST_NONE) begin
      host_expect(takes, completions, 1, what);
      host_read_back(first, what);
      return;
    end

    // the second request is a new access only if the host saw cfg_ack rise and fall before raising it
    seen_high = 1'b0;
    seen_fall = 1'b0;
    if (gap == HOST_AFTER_ACK) begin
      host_wait_ack(first);
      seen_high = 1'b1;
    end else begin
      repeat (gap) begin
        host_edge(acknowledged);
        seen_fall |= seen_high && !acknowledged;
        seen_high |= acknowledged;
      end
    end
    host_drive(1'b1, second);
    host_wait_ack(second);
    repeat (stimulus::range(0, 3))
      host_edge(acknowledged);
    host_drive(1'b0, second);
    host_expect(takes, completions, seen_fall ? 2 : 1, what);
    host_read_back(first, what);
    host_read_back(second, what);
  endtask

  // cfg_req held after cfg_ack rises, and then dropped for a single edge before a second request
  task automatic host_late_drop(int first_kind, int second_kind);
    access_t first;
    access_t second;
    bit acknowledged;
    int takes;
    int completions;
    string what;
    first = host_access(first_kind);
    second = host_access(second_kind);
    host_prime(first);
    takes = port_takes;
    completions = port_completions;
    what = $sformatf("%s held after cfg_ack", host_describe(first));
    host_legal(first, stimulus::range(1, 8));
    host_expect(takes, completions, 1, what);

    host_prime(first);
    takes = port_takes;
    completions = port_completions;
    what = $sformatf("%s dropped for one edge after cfg_ack, then %s", host_describe(first), host_describe(second));
    host_drive(1'b1, first);
    host_wait_ack(first);
    host_drive(1'b0, first);
    host_edge(acknowledged);
    host_drive(1'b1, second);
    host_wait_ack(second);
    host_drive(1'b0, second);
    host_expect(takes, completions, 2, what);
    host_read_back(first, what);
    host_read_back(second, what);
  endtask

  // address, write flag and data changed while the request is high
  task automatic host_change_inputs(int first_kind, int second_kind);
    access_t first;
    access_t second;
    bit acknowledged;
    int takes;
    int completions;
    string what;
    first = host_access(first_kind);
    second = host_access(second_kind);
    what = $sformatf("%s changed to a %s while requested", host_describe(first), host_describe(second));
    host_prime(first);
    takes = port_takes;
    completions = port_completions;
    host_drive(1'b1, first);
    host_edge(acknowledged);
    host_drive(1'b1, second);
    host_wait_ack(second);
    host_drive(1'b0, second);
    host_expect(takes, completions, 1, what);
    host_read_back(first, what);
    host_read_back(second, what);
  endtask

  // a request of one edge right after an access, before the port is free or just as it is
  task automatic host_one_edge(int first_kind, int low_edges);
    access_t previous;
    access_t first;
    bit acknowledged;
    int takes;
    int completions;
    string what;
    previous = host_access(6);
    first = host_access(first_kind);
    what = $sformatf("%s for one edge, %0d edges after cfg_ack rose", host_describe(first), low_edges + 1);
    host_prime(first);
    takes = port_takes;
    completions = port_completions;
    host_legal(previous, 0);
    repeat (low_edges - 1)
      host_edge(acknowledged);
    host_drive(1'b1, first);
    host_edge(acknowledged);
    host_drive(1'b0, first);
    host_expect(takes, completions, low_edges + 1 >= PORT_FREE_EDGES ? 2 : 1, what);
    host_read_back(first, what);
  endtask

  task automatic run_host_order();
    int gaps[4] = '{1, 2, HOST_AFTER_ACK, 12};
    minimum_vectors = 150;
    start_run();
    repeat (PORT_FREE_EDGES + 1)
      @(negedge cfg_clk);
    #(DRIVE_DELAY_NS);
    port_rdata = cfg_rdata;
    port_ack = 1'b0;
    port_in_flight = 1'b0;
    port_completed_edge = cfg_edge - PORT_FREE_EDGES;
    port_model_on = 1'b1;
    for (int i = 0; i < 3; i++)
      write_profile(HOST_ENTRY + i, stimulus::profile(1'b0));

    for (int first_kind = 0; first_kind < 5; first_kind++) begin
      for (int high = 1; high <= 2; high++)
        host_drop_early(first_kind, high, HOST_NONE, 0);
      for (int second_kind = 5; second_kind <= 6; second_kind++) begin
        foreach (gaps[i])
          host_drop_early(first_kind, i == 1 ? 2 : 1, second_kind, gaps[i]);
        host_late_drop(first_kind, second_kind);
      end
      host_change_inputs(first_kind, first_kind == 0 ? 5 : 0);
    end
    for (int low_edges = 1; low_edges <= PORT_FREE_EDGES; low_edges++) begin
      host_one_edge(2, low_edges);
      host_one_edge(3, low_edges);
    end
    port_model_on = 1'b0;
    $display("INFO %0d host orders, %0d accesses taken by the port model", host_cases, port_takes);

    // the entries written out of order carry traffic
    select_profile(HOST_ENTRY);
    send_stream(120, STYLE_REALISTIC, PATTERN_EVERY);
    select_profile(HOST_ENTRY + 1);
    send_stream(60, STYLE_REALISTIC, PATTERN_EVERY);
    trail(STYLE_REALISTIC);
  endtask

  // rotation sums beside a rounding boundary, each case at every position in either polarization
  task automatic send_boundary_cases(int first_entry);
    int searched;
    int per_kind[BOUNDARY_KINDS];
    int profile_weights[$];
    bit known;
    int value;
    int sample_value;
    vector_t vector;
    searched = boundary::search(2);
    per_kind = '{default: 0};
    foreach (boundary::kinds[i])
      per_kind[boundary::kinds[i]]++;
    foreach (per_kind[kind])
      if (per_kind[kind] < 2)
        fail($sformatf("the boundary search found %0d cases of kind %0d", per_kind[kind], kind));
    foreach (boundary::weights[i]) begin
      known = 1'b0;
      foreach (profile_weights[j])
        known |= profile_weights[j] == boundary::weights[i];
      if (!known)
        profile_weights.push_back(boundary::weights[i]);
    end
    $display("INFO boundary search: %0d weights tried, %0d cases under %0d profiles", searched, boundary::weights.size(),
             profile_weights.size());
    foreach (profile_weights[j])
      write_profile(first_entry + j, boundary::profile(profile_weights[j]));

    foreach (profile_weights[j]) begin
      select_profile(first_entry + j);
      send_stream(2, STYLE_REALISTIC, PATTERN_EVERY);
      foreach (boundary::weights[i])
        if (boundary::weights[i] == profile_weights[j])
          for (int swap = 0; swap < POLARIZATIONS; swap++) begin
            vector = '0;
            for (int p = 0; p < POSITIONS; p++)
              for (int polarization = 0; polarization < POLARIZATIONS; polarization++)
                for (int component = 0; component < 2; component++) begin
                  value = boundary::values[4*i + 2*(polarization ^ swap) + component];
                  sample_value = boundary::input_for(value);
                  if (sample_value == OPEN)
                    fail($sformatf("no input sample filters to %0d", value));
                  vector = reference::set_sample(vector, p, polarization, component, sample_value);
                end
            send(vector);
          end
      idle(1);
    end
    trail(STYLE_REALISTIC);
  endtask

  // large amplitudes, rails and rounding ties
  task automatic run_saturation();
    int taps_real[4] = '{16, 0, 0, 0};
    int taps_imaginary[4] = '{0, 0, 0, 0};
    int smooth[3] = '{32, 0, 0};
    profile_t tie;
    vector_t vector;
    int filtered[2][2];
    longint steady_phase;
    longint sums[2];
    bit positive;
    bit negative;
    int found_positive;
    int found_negative;
    minimum_vectors = 350;
    start_run();
    tie = reference::make_profile(taps_real, taps_imaginary, smooth, -512);
    write_profile(7, stimulus::profile(1'b1));
    write_profile(8, tie);
    for (int i = 0; i < 3; i++)
      write_profile(9 + i, stimulus::profile(1'b1));

    // full scale under large profiles
    select_profile(7);
    send_stream(120, STYLE_FULL, PATTERN_EVERY);
    send_stream(60, STYLE_RAILS, PATTERN_GAPS);
    for (int i = 0; i < 3; i++) begin
      select_profile(9 + i);
      send_stream(60, i == 1 ? STYLE_RAILS : STYLE_FULL, PATTERN_EVERY);
    end
    checkpoint("full scale");

    // constant vectors whose rotation lands on a tie of both signs
    select_profile(8);
    found_positive = 0;
    found_negative = 0;
    for (int attempt = 0; attempt < 200000 && (found_positive < 4 || found_negative < 4); attempt++) begin
      for (int polarization = 0; polarization < POLARIZATIONS; polarization++)
        for (int component = 0; component < 2; component++)
          filtered[polarization][component] = 8 * stimulus::range(-8, 7);
      steady_phase = reference::power(filtered) * 32 * -512;
      positive = 1'b0;
      negative = 1'b0;
      for (int polarization = 0; polarization < POLARIZATIONS; polarization++) begin
        reference::rotation(steady_phase, filtered[polarization][0], filtered[polarization][1], sums[0], sums[1]);
        for (int part = 0; part < 2; part++)
          if ((sums[part] & ((longint'(1) <<< PHASE_SHIFT) - 1)) == longint'(1) <<< (PHASE_SHIFT - 1)
              && reference::requantize(sums[part], PHASE_SHIFT) >= -128 && reference::requantize(sums[part], PHASE_SHIFT) <= 127) begin
            positive |= sums[part] > 0;
            negative |= sums[part] < 0;
          end
      end
      if ((positive && found_positive < 4) || (negative && found_negative < 4)) begin
        found_positive += positive;
        found_negative += negative;

        // a tap of one half maps 2y back to y
        vector = '0;
        for (int p = 0; p < POSITIONS; p++)
          for (int polarization = 0; polarization < POLARIZATIONS; polarization++)
            for (int component = 0; component < 2; component++)
              vector = reference::set_sample(vector, p, polarization, component, 2 * filtered[polarization][component]);
        send(vector);
        send(vector);
        send(vector);
        send('0);
      end
    end
    if (found_positive < 4 || found_negative < 4)
      fail("the search found too few samples that round a tie in the rotation");
    idle(1);
    trail(STYLE_FULL);
    send_boundary_cases(12);

    if (board.events_seen.filter_tie_positive == 0 || board.events_seen.filter_tie_negative == 0
        || board.events_seen.filter_saturation_high == 0 || board.events_seen.filter_saturation_low == 0
        || board.events_seen.rotation_tie_positive == 0 || board.events_seen.rotation_tie_negative == 0
        || board.events_seen.rotation_saturation_high == 0 || board.events_seen.rotation_saturation_low == 0)
      fail("the checked vectors missed a tie or a saturation of some sign");
    $display("INFO filter ties %0d/%0d, saturations %0d/%0d; rotation ties %0d/%0d, saturations %0d/%0d (positive/negative)",
             board.events_seen.filter_tie_positive, board.events_seen.filter_tie_negative,
             board.events_seen.filter_saturation_high, board.events_seen.filter_saturation_low,
             board.events_seen.rotation_tie_positive, board.events_seen.rotation_tie_negative,
             board.events_seen.rotation_saturation_high, board.events_seen.rotation_saturation_low);
  endtask

  // the model's case files
  string case_folder = POSITIONS_PER_TILE == 1 ? "tests/cases/one_position" : "tests/cases";
  logic [31:0] case_lengths[0:4];
  profile_t case_workload_profiles[0:1];
  profile_t case_impulse_profile[0:0];
  profile_t case_saturation_profile[0:0];
  vector_t case_workload_in[0:CASE_LIMIT-1];
  vector_t case_workload_out[0:CASE_LIMIT-1];
  vector_t case_workload_b_out[0:CASE_LIMIT-1];
  vector_t case_workload_switch_out[0:2*CASE_LIMIT-1];
  vector_t case_overflow_out[0:CASE_LIMIT-1];
  vector_t case_impulse_in[0:CASE_LIMIT-1];
  vector_t case_impulse_out[0:CASE_LIMIT-1];
  vector_t case_saturation_in[0:CASE_LIMIT-1];
  vector_t case_saturation_out[0:CASE_LIMIT-1];

  function automatic bit read_case(string name);
    int handle;
    string path;
    path = {case_folder, "/", name};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"model file ", path, " is missing"});
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_cases();
    bit present;
    present = 1'b1;
    present &= read_case("lengths.hex");
    present &= read_case("workload_profile.hex");
    present &= read_case("workload_in.hex");
    present &= read_case("workload_out.hex");
    present &= read_case("workload_b_out.hex");
    present &= read_case("workload_switch_out.hex");
    present &= read_case("overflow_out.hex");
    present &= read_case("impulse_profile.hex");
    present &= read_case("impulse_in.hex");
    present &= read_case("impulse_out.hex");
    present &= read_case("saturation_profile.hex");
    present &= read_case("saturation_in.hex");
    present &= read_case("saturation_out.hex");
    if (!present)
      return 1'b0;
    $readmemh({case_folder, "/lengths.hex"}, case_lengths);
    $readmemh({case_folder, "/workload_profile.hex"}, case_workload_profiles);
    $readmemh({case_folder, "/workload_in.hex"}, case_workload_in);
    $readmemh({case_folder, "/workload_out.hex"}, case_workload_out);
    $readmemh({case_folder, "/workload_b_out.hex"}, case_workload_b_out);
    $readmemh({case_folder, "/workload_switch_out.hex"}, case_workload_switch_out);
    $readmemh({case_folder, "/overflow_out.hex"}, case_overflow_out);
    $readmemh({case_folder, "/impulse_profile.hex"}, case_impulse_profile);
    $readmemh({case_folder, "/impulse_in.hex"}, case_impulse_in);
    $readmemh({case_folder, "/impulse_out.hex"}, case_impulse_out);
    $readmemh({case_folder, "/saturation_profile.hex"}, case_saturation_profile);
    $readmemh({case_folder, "/saturation_in.hex"}, case_saturation_in);
    $readmemh({case_folder, "/saturation_out.hex"}, case_saturation_out);
    for (int i = 0; i < 3; i++)
      if (case_lengths[i] < 2 || case_lengths[i] > CASE_LIMIT) begin
        fail($sformatf("model file lengths.hex gives an unusable length %0d", case_lengths[i]));
        return 1'b0;
      end
    return 1'b1;
  endfunction

  // the bench's own arithmetic against the model's expected results, before any simulation
  function automatic void compare_reference(string name, vector_t inputs[$], profile_t profile_of[$], vector_t expected[$]);
    vector_t vectors[3];
    profile_t profiles[3];
    events_t events;
    vector_t value;
    int differences;
    differences = 0;
    for (int v = 0; v < inputs.size(); v++) begin
      vectors[0] = v == 0 ? vector_t'('0) : inputs[v-1];
      vectors[1] = inputs[v];
      vectors[2] = v + 1 < inputs.size() ? inputs[v+1] : vector_t'('0);
      profiles[0] = v == 0 ? profile_of[0] : profile_of[v-1];
      profiles[1] = profile_of[v];
      profiles[2] = v + 1 < inputs.size() ? profile_of[v+1] : profile_of[v];
      value = reference::result(vectors, profiles, events);
      file_checks++;
      if (value != expected[v]) begin
        differences++;
        if (differences <= 3)
          fail($sformatf("bench arithmetic and model file %s differ at vector %0d: %s", name, v, reference::describe(expected[v], value)));
      end
    end
  endfunction

  function automatic void compare_all_references();
    vector_t inputs[$];
    profile_t profile_of[$];
    vector_t expected[$];
    int count;
    int first_dropped;
    int dropped;

    count = case_lengths[0];
    for (int v = 0; v < count; v++) begin
      inputs.push_back(case_workload_in[v]);
      profile_of.push_back(case_workload_profiles[0]);
      expected.push_back(case_workload_out[v]);
    end
    compare_reference("workload_out.hex", inputs, profile_of, expected);
    for (int v = 0; v < count; v++) begin
      profile_of[v] = case_workload_profiles[1];
      expected[v] = case_workload_b_out[v];
    end
    compare_reference("workload_b_out.hex", inputs, profile_of, expected);

    // each switch boundary changes the results of two vectors
    for (int boundary = 1; boundary < count; boundary += 7) begin
      for (int v = 0; v < count; v++) begin
        profile_of[v] = case_workload_profiles[v < boundary ? 0 : 1];
        expected[v] = v < boundary - 1 ? case_workload_out[v] : v > boundary ? case_workload_b_out[v]
                    : case_workload_switch_out[2*(boundary - 1) + v - (boundary - 1)];
      end
      compare_reference("workload_switch_out.hex", inputs, profile_of, expected);
    end

    first_dropped = case_lengths[3];
    dropped = case_lengths[4];
    inputs.delete();
    profile_of.delete();
    expected.delete();
    for (int v = 0; v < count; v++)
      if (v < first_dropped || v >= first_dropped + dropped) begin
        inputs.push_back(case_workload_in[v]);
        profile_of.push_back(case_workload_profiles[0]);
        expected.push_back(case_overflow_out[inputs.size() - 1]);
      end
    compare_reference("overflow_out.hex", inputs, profile_of, expected);

    inputs.delete();
    profile_of.delete();
    expected.delete();
    for (int v = 0; v < case_lengths[1]; v++) begin
      inputs.push_back(case_impulse_in[v]);
      profile_of.push_back(case_impulse_profile[0]);
      expected.push_back(case_impulse_out[v]);
    end
    compare_reference("impulse_out.hex", inputs, profile_of, expected);

    inputs.delete();
    profile_of.delete();
    expected.delete();
    for (int v = 0; v < case_lengths[2]; v++) begin
      inputs.push_back(case_saturation_in[v]);
      profile_of.push_back(case_saturation_profile[0]);
      expected.push_back(case_saturation_out[v]);
    end
    compare_reference("saturation_out.hex", inputs, profile_of, expected);
  endfunction

  task automatic replay_case(vector_t inputs[$], vector_t expected[$], int pattern);
    file_expected = expected;
    file_mode = 1;
    for (int v = 0; v < inputs.size(); v++) begin
      send(inputs[v]);
      if (pattern == PATTERN_GAPS && stimulus::range(0, 5) == 0)
        idle(stimulus::range(1, 30));
    end
    trail(STYLE_ZERO);
    if (board.out_count < expected.size())
      fail($sformatf("only %0d of %0d case results were delivered", board.out_count, expected.size()));
    file_mode = 0;
  endtask

  task automatic run_model_cases();
    minimum_vectors = 0;
    start_run();
    replay_model_cases();
  endtask

  task automatic replay_model_cases();
    vector_t inputs[$];
    vector_t expected[$];
    int count;
    int first_dropped;
    int dropped;
    if (!load_cases()) begin
      finish_run();
      return;
    end
    compare_all_references();
    count = case_lengths[0];
    first_dropped = case_lengths[3];
    dropped = case_lengths[4];
    minimum_vectors += 3 * count - dropped + case_lengths[1] + case_lengths[2];
    write_profile(10, case_workload_profiles[0]);
    write_profile(20, case_workload_profiles[1]);
    write_profile(30, case_impulse_profile[0]);
    write_profile(40, case_saturation_profile[0]);

    // workload under profile A, with stalls
    select_profile(10);
    for (int v = 0; v < count; v++) begin
      inputs.push_back(case_workload_in[v]);
      expected.push_back(case_workload_out[v]);
    end
    replay_case(inputs, expected, PATTERN_GAPS);

    // one switch to profile B somewhere in the stream
    core_reset(5);
    wait_ready_after_reset();
    select_profile(10);
    file_other.delete();
    file_switch.delete();
    for (int v = 0; v < count; v++)
      file_other.push_back(case_workload_b_out[v]);
    for (int i = 0; i < 2 * (count - 1); i++)
      file_switch.push_back(case_workload_switch_out[i]);
    file_expected = expected;
    file_mode = 2;
    fork
      for (int v = 0; v < count; v++)
        send(case_workload_in[v]);
      begin
        repeat (stimulus::range(count / 4, count / 2)) @(posedge clk);
        select_profile(20);
      end
    join
    idle(1);
    trail(STYLE_ZERO);
    if (!file_switched)
      fail("the switch case never reached profile B");
    file_mode = 0;

    // overflow drops the named vectors while held
    core_reset(5);
    wait_ready_after_reset();
    select_profile(10);
    set_hold(1'b1);
    expected.delete();
    for (int v = 0; v < count - dropped; v++)
      expected.push_back(case_overflow_out[v]);
    file_expected = expected;
    file_mode = 1;
    for (int v = 0; v < first_dropped + dropped; v++)
      send(case_workload_in[v]);
    idle(4);
    check_status(1, 1, 0, BUFFER_DEPTH, 10, "model overflow case");
    set_hold(1'b0);
    for (int v = first_dropped + dropped; v < count; v++)
      send(case_workload_in[v]);
    idle(1);
    trail(STYLE_ZERO);
    file_mode = 0;

    // impulses
    core_reset(5);
    wait_ready_after_reset();
    select_profile(30);
    inputs.delete();
    expected.delete();
    for (int v = 0; v < case_lengths[1]; v++) begin
      inputs.push_back(case_impulse_in[v]);
      expected.push_back(case_impulse_out[v]);
    end
    replay_case(inputs, expected, PATTERN_EVERY);

    // saturation
    core_reset(5);
    wait_ready_after_reset();
    select_profile(40);
    inputs.delete();
    expected.delete();
    for (int v = 0; v < case_lengths[2]; v++) begin
      inputs.push_back(case_saturation_in[v]);
      expected.push_back(case_saturation_out[v]);
    end
    replay_case(inputs, expected, PATTERN_GAPS);
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stimulus::seed(seed);
    for (int i = 0; i < PROFILE_COUNT; i++)
      store_known[i] = 1'b0;
    $display("INFO run %s, seed %0d, clk period %0.4f ns, %0d positions", test_name, seed, period_ns, POSITIONS);

    case (test_name)
      "reset_offsets": watchdog_ns = 500000.0;
      "host_order": watchdog_ns = 200000.0;
      "empty_edge", "profile_switch", "cfg_reset", "core_reset": watchdog_ns = 50000.0;
      default: watchdog_ns = 30000.0;
    endcase

    case (test_name)
      "workload": run_workload();
      "subcarrier_rate": run_subcarrier_rate();
      "random_gaps": run_random_gaps();
      "empty_edge": run_empty_edge();
      "overflow": run_overflow();
      "profile_switch": run_profile_switch();
      "impulse": run_impulse();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "reset_offsets": run_reset_offsets();
      "saturation": run_saturation();
      "model_cases": run_model_cases();
      "host_order": run_host_order();
      default: fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule
