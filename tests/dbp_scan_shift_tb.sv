module dbp_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CHAINS, PATTERN_BITS, CYCLES, CHAIN_LENGTH and CHAIN_INVERTS, traced from the netlists
  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int MARKER_BITS = 16;
  localparam logic [MARKER_BITS-1:0] MARKER = 16'hff01;
  localparam int SEARCH_WINDOW = 64;
  localparam int REPORT_LIMIT = 4;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs stay unknown, since a shift must not depend on them. Resets are held inactive.
`ifdef SCAN_TOP
  dbp_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'bx),
    .in_data('x),
    .out_valid(),
    .out_data(),
    .cfg_clk(clk),
    .cfg_rst_n(1'b1),
    .cfg_req(1'bx),
    .cfg_write(1'bx),
    .cfg_addr('x),
    .cfg_wdata('x),
    .cfg_ack(),
    .cfg_rdata(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  dbp_tile dut (
    .clk(clk),
    .enable(1'bx),
    .profile('x),
    .samples_in('x),
    .results_out(),
    .west_sample_in('x),
    .west_sample_out(),
    .east_sample_in('x),
    .east_sample_out(),
    .west_power_in('x),
    .west_power_out(),
    .east_power_in('x),
    .east_power_out(),
    .west_seam('x),
    .east_seam('x),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // marker, then a 15-bit pseudo-random sequence seeded by the chain
  bit pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [14:0] state;
      state = 15'(chain * 1237 + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < MARKER_BITS) begin
          pattern[chain][cycle] = MARKER[MARKER_BITS-1-cycle];
        end else begin
          pattern[chain][cycle] = state[14];
          state = {state[13:0], state[14] ^ state[13]};
        end
      end
    end
  end

  // the delay and polarity at which a chain's output follows its pattern, searched when the check fails
  function automatic string found_at(int chain);
    for (int delay = 0; delay + SEARCH_WINDOW <= CYCLES; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit agrees = 1'b1;
        for (int cycle = delay; cycle < CYCLES && agrees; cycle++) begin
          agrees = observed[chain][cycle] === (pattern[chain][cycle-delay] ^ polarity[0]);
        end
        if (agrees) begin
          return $sformatf("the pattern leaves after %0d cycles%s", delay, polarity ? ", inverted" : "");
        end
      end
    end
    return "the pattern never leaves";
  endfunction

  int failed_chains = 0;

  // shift, with scan_in driven and scan_out sampled while clk is low
  initial begin
    #(PERIOD_NS / 2);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 2);
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      int unknown;
      int compared;
      int known_from;
      length = CHAIN_LENGTH[chain];
      mismatches = 0;
      unknown = 0;
      compared = 0;
      known_from = CYCLES;
      for (int cycle = CYCLES - 1; cycle >= 0 && !$isunknown(observed[chain][cycle]); cycle--) begin
        known_from = cycle;
      end
      if (length >= 0 && length < CYCLES) begin
        for (int cycle = length; cycle < CYCLES; cycle++) begin
          logic expected;
          expected = pattern[chain][cycle-length] ^ CHAIN_INVERTS[chain];
          compared++;
          if ($isunknown(observed[chain][cycle])) begin
            unknown++;
          end
          if (observed[chain][cycle] !== expected) begin
            if (mismatches < REPORT_LIMIT) begin
              $display("chain %0d: cycle %0d gives %b, expected %b", chain, cycle, observed[chain][cycle], expected);
            end
            mismatches++;
          end
        end
      end
      if (length >= 0 && compared >= PATTERN_BITS && mismatches == 0) begin
        $display("chain %2d: length %5d, %s, %0d bits compared, output known from cycle %0d, pass", chain, length,
                 CHAIN_INVERTS[chain] ? "inverting" : "not inverting", compared, known_from);
      end else begin
        failed_chains++;
        $error("chain %2d: length %0d, %0d of %0d bits wrong, %0d unknown, %s", chain, length, mismatches, compared,
               unknown, found_at(chain));
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d of %0d chains)", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
