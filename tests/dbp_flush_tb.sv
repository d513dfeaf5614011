// Flush after a core reset, on the top's RTL.
// The plan's Flow control section: after a core reset the feeder pushes FLUSH_CYCLES zero vectors with their valid
// bits low and en_q high, so that every history register, delay line and profile copy holds zeros afterwards. The
// buffer SRAM keeps its last read word through a core reset, so the feeder's read data is then stale and not zero.
// The bench sends traffic until the feeder has read vectors that are not zero, resets the core in the middle of
// the traffic, and checks at every edge at which the feeder was enabled without a read (en_q high, read_q low)
// that every feeder slice holds zero afterwards. It fails if no such edge saw read data that was not zero, since
// the check then shows nothing. It runs the reset three times, at different points of the traffic.
module dbp_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dbp_pkg::*;

  localparam real CLK_PERIOD_NS = 2.0;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam int RESETS = 3;
  localparam int REPORT_LIMIT = 10;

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

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("%0.1f ns: %s", $realtime, message);
    end
  endfunction

  function automatic logic [VECTOR_BITS-1:0] random_vector();
    logic [VECTOR_BITS-1:0] vector;
    for (int word = 0; word < (VECTOR_BITS + 31) / 32; word++) begin
      vector[word * 32 +: 32] = $urandom();
    end
    return vector;
  endfunction

  // the edges at which the feeder loads without a read, and what it must hold after them
  bit checking = 1'b0;
  bit zero_step = 1'b0;
  bit stale_step = 1'b0;
  int zero_steps = 0;
  int stale_steps = 0;

  always @(posedge clk) begin
    zero_step <= checking && dut.u_flow.en_q === 1'b1 && dut.u_flow.read_q === 1'b0;
    stale_step <= checking && dut.u_flow.en_q === 1'b1 && dut.u_flow.read_q === 1'b0 && dut.u_feeder.read_data !== '0
                  && !$isunknown(dut.u_feeder.read_data);
  end

  always @(negedge clk) begin
    if (zero_step) begin
      zero_steps++;
      if (stale_step) begin
        stale_steps++;
      end
      for (int t = 0; t < TILES; t++) begin
        if (dut.u_feeder.feeder_data[t * TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS] !== '0) begin
          fail($sformatf("feeder slice %0d holds %h after a step without a read", t,
                         dut.u_feeder.feeder_data[t * TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS]));
        end
      end
    end
  end

  // traffic, a vector in most cycles
  bit traffic = 1'b0;

  always @(negedge clk) begin
    in_valid <= traffic && $urandom_range(3) != 0;
    in_data <= random_vector();
  end

  initial begin
    repeat (4) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(CLK_PERIOD_NS / 4);
    rst_n = 1'b1;
    // the first flush, then traffic, and a core reset in its middle each time
    repeat (FLUSH_CYCLES + 20) @(posedge clk);
    checking = 1'b1;
    for (int reset = 0; reset < RESETS; reset++) begin
      traffic = 1'b1;
      repeat (40 + 23 * reset) @(posedge clk);
      if (dut.u_feeder.read_data === '0 || $isunknown(dut.u_feeder.read_data)) begin
        fail($sformatf("reset %0d: the feeder has read no vector that is not zero", reset));
      end
      #(CLK_PERIOD_NS / 4);
      rst_n = 1'b0;
      repeat (3 + reset) @(posedge clk);
      #(CLK_PERIOD_NS / 4);
      rst_n = 1'b1;
      repeat (FLUSH_CYCLES + 10) @(posedge clk);
    end
    traffic = 1'b0;
    repeat (FLUSH_CYCLES + 10) @(posedge clk);
    if (stale_steps == 0) begin
      fail("no step without a read saw read data that was not zero, so the check showed nothing");
    end
    $display("FLUSH steps checked %0d, with stale read data %0d, failures %0d", zero_steps, stale_steps, failures);
    if (failures == 0) begin
      $display("FLUSH PASS");
    end else begin
      $display("FLUSH FAIL");
    end
    $finish;
  end

endmodule
