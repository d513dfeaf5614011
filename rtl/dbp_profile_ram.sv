module dbp_profile_ram
  import dbp_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          enable,
  input  logic                          write,
  input  logic [PROFILE_INDEX_BITS-1:0] address,
  input  logic [PROFILE_BITS-1:0]       write_data,
  output logic [PROFILE_BITS-1:0]       read_data
);

  localparam int MACRO_BITS = 64;
  localparam int WORD_BITS = 2 * MACRO_BITS;

  logic                 macro0_clock;
  logic                 macro1_clock;
  logic [WORD_BITS-1:0] word_write;
  logic [WORD_BITS-1:0] word_read;

  // bits above the profile are stored as zero
  assign word_write = WORD_BITS'(write_data);

  // macro clock gates
  dbp_clock_gate u_gate0 (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro0_clock)
  );

  dbp_clock_gate u_gate1 (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro1_clock)
  );

  fakeram7_128x64 u_macro0 (
    .clk     (macro0_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (word_write[MACRO_BITS-1:0]),
    .rd_out  (word_read[MACRO_BITS-1:0])
  );

  fakeram7_128x64 u_macro1 (
    .clk     (macro1_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (word_write[WORD_BITS-1:MACRO_BITS]),
    .rd_out  (word_read[WORD_BITS-1:MACRO_BITS])
  );

  assign read_data = word_read[PROFILE_BITS-1:0];

endmodule
