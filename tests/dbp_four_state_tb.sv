module dbp_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dbp_pkg::*;

  // figures of the interface contract
  localparam int ACTING_EDGES = 3;
  localparam int IGNORED_EDGES = 4;
  localparam logic [31:0] ID_VALUE = {8'h44, 8'h42, 8'h50, 4'(POSITIONS_PER_TILE), 4'h1};

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_PROFILE_DATA0 = 8'h10;
  localparam logic [7:0] ADDRESS_PROFILE_DATA1 = 8'h14;
  localparam logic [7:0] ADDRESS_PROFILE_DATA2 = 8'h18;
  localparam logic [7:0] ADDRESS_PROFILE_WRITE = 8'h1C;
  localparam logic [7:0] ADDRESS_PROFILE_SELECT = 8'h24;
  localparam logic [7:0] ADDRESS_ACTIVE_DATA0 = 8'h28;

  // run
  localparam real CLK_PERIOD_NS = 2.0;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real CFG_PHASE_NS = 3.3;
  localparam int RESET_CLK_EDGES = 3;
  localparam int RESET_CFG_EDGES = 3;
  localparam int STREAM_CYCLES = 900;
  localparam int ACCESS_TIMEOUT_CYCLES = 200;
  localparam int PROFILE_INDEX = 5;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;
  logic in_valid = 1'b0;
  logic [VECTOR_BITS-1:0] in_data = 'x;
  logic out_valid;
  logic [VECTOR_BITS-1:0] out_data;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'bx;
  logic [CFG_ADDRESS_BITS-1:0] cfg_addr = 'x;
  logic [CFG_DATA_BITS-1:0] cfg_wdata = 'x;
  logic cfg_ack;
  logic [CFG_DATA_BITS-1:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;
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
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  // failures
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("%0.1f ns: %s", $realtime, message);
    end
  endfunction

  // windows of the checks
  bit core_acted = 1'b0;
  bit cfg_acted = 1'b0;
  bit core_released = 1'b0;
  bit cfg_released = 1'b0;
  realtime core_known_from;
  realtime cfg_known_from;

  // control outputs, at every change and every falling edge once the reset has acted
  always @(out_valid, core_acted) begin
    if (core_acted && $isunknown(out_valid)) begin
      fail($sformatf("out_valid is %b", out_valid));
    end
  end

  always @(negedge clk) begin
    if (core_acted && $isunknown(out_valid)) begin
      fail($sformatf("out_valid is %b at a falling clk edge", out_valid));
    end
  end

  always @(cfg_ack, cfg_acted) begin
    if (cfg_acted && $isunknown(cfg_ack)) begin
      fail($sformatf("cfg_ack is %b", cfg_ack));
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_acted && $isunknown(cfg_ack)) begin
      fail($sformatf("cfg_ack is %b at a falling cfg_clk edge", cfg_ack));
    end
  end

  // out_data from the first delivered vector on
  int delivered = 0;
  int nonzero = 0;

  always @(negedge clk) begin
    if (core_acted && out_valid === 1'b1) begin
      delivered++;
      if (out_data !== '0) begin
        nonzero++;
      end
    end
    if (delivered > 0 && $isunknown(out_data)) begin
      fail($sformatf("out_data has unknown bits after %0d delivered vectors", delivered));
    end
  end

  always @(out_data) begin
    if (delivered > 0 && $isunknown(out_data)) begin
      fail("out_data changed to a value with unknown bits");
    end
  end

  // register access, address and data unknown while cfg_req is low
  task automatic cfg_access(input logic [7:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;

    @(negedge cfg_clk);
    cfg_addr = address;
    cfg_write = write;
    cfg_wdata = write ? data : 'x;
    cfg_req = 1'b1;
    cycles = 0;
    while (cfg_ack !== 1'b1 && cycles < ACCESS_TIMEOUT_CYCLES) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for address %h in %0d cfg_clk cycles", address, cycles));
    end
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    cfg_addr = 'x;
    cfg_write = 1'bx;
    cfg_wdata = 'x;
    cycles = 0;
    while (cfg_ack !== 1'b0 && cycles < ACCESS_TIMEOUT_CYCLES) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack stays high after the access to %h", address));
    end
  endtask

  task automatic cfg_write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(address, 1'b1, data, ignored);
  endtask

  task automatic cfg_read_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    cfg_access(address, 1'b0, 'x, value);
    if ($isunknown(value) || (value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  // core reset, released right after a clk edge
  initial begin
    #(CLK_PERIOD_NS / 4);
    rst_n = 1'b0;
    repeat (ACTING_EDGES) @(posedge clk);
    #(CLK_PERIOD_NS / 4);
    core_acted = 1'b1;
    core_known_from = $realtime;
    repeat (RESET_CLK_EDGES - ACTING_EDGES) @(posedge clk);
    #(CLK_PERIOD_NS / 10);
    rst_n = 1'b1;
    repeat (IGNORED_EDGES) @(posedge clk);
    core_released = 1'b1;
  end

  // configuration reset, released right after a cfg_clk edge
  initial begin
    #(CLK_PERIOD_NS / 4);
    cfg_rst_n = 1'b0;
    repeat (ACTING_EDGES) @(posedge cfg_clk);
    #(CFG_PERIOD_NS / 4);
    cfg_acted = 1'b1;
    cfg_known_from = $realtime;
    repeat (RESET_CFG_EDGES - ACTING_EDGES) @(posedge cfg_clk);
    #(CFG_PERIOD_NS / 10);
    cfg_rst_n = 1'b1;
    repeat (IGNORED_EDGES) @(posedge cfg_clk);
    cfg_released = 1'b1;
  end

  // sample stream
  // The four edges after the release see in_valid high with known data, which the block ignores. From the fifth
  // edge on in_valid is random, and in_data is unknown whenever in_valid is low.
  int sent = 0;
  bit stream_done = 1'b0;

  function automatic logic [VECTOR_BITS-1:0] random_vector();
    logic [VECTOR_BITS-1:0] vector;
    for (int word = 0; word < VECTOR_BITS / 32; word++) begin
      vector[32*word +: 32] = $urandom();
    end
    return vector;
  endfunction

  initial begin
    wait (rst_n === 1'b1);
    @(negedge clk);
    repeat (IGNORED_EDGES) begin
      in_valid = 1'b1;
      in_data = random_vector();
      @(negedge clk);
    end
    repeat (STREAM_CYCLES) begin
      in_valid = $urandom_range(3) != 0;
      if (in_valid) begin
        in_data = random_vector();
        sent++;
      end else begin
        in_data = 'x;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_data = 'x;
    stream_done = 1'b1;
  end

  // register accesses and the end of the run
  logic [31:0] profile_words [3];

  initial begin
    profile_words[0] = $urandom();
    profile_words[1] = $urandom();
    profile_words[2] = $urandom() & 32'h0000_0fff;

    // The first request rises in the first cycle after the release and waits for the core to be ready.
    wait (cfg_rst_n === 1'b1);
    @(posedge cfg_clk);
    cfg_read_expect(ADDRESS_ID, ID_VALUE, '1);
    cfg_write_register(ADDRESS_PROFILE_DATA0, profile_words[0]);
    cfg_write_register(ADDRESS_PROFILE_DATA1, profile_words[1]);
    cfg_write_register(ADDRESS_PROFILE_DATA2, profile_words[2]);
    cfg_write_register(ADDRESS_PROFILE_WRITE, PROFILE_INDEX);
    cfg_write_register(ADDRESS_PROFILE_SELECT, PROFILE_INDEX);
    cfg_read_expect(ADDRESS_STATUS, 32'h0000_0001 | (PROFILE_INDEX << 16), 32'h007f_0007);
    cfg_read_expect(ADDRESS_ACTIVE_DATA0, profile_words[0], '1);

    wait (stream_done);
    repeat (50) @(posedge clk);

    if (!core_released || !cfg_released) begin
      fail("a reset was never released");
    end
    if (delivered == 0) begin
      fail("no vector was delivered, so out_data was never checked");
    end
    $display("out_valid known from %0.1f ns, cfg_ack known from %0.1f ns", core_known_from, cfg_known_from);
    $display("%0d vectors sent, %0d delivered, %0d of them nonzero", sent, delivered, nonzero);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL (%0d failures)", failures);
    end
    $finish;
  end

endmodule
