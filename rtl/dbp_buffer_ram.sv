module dbp_buffer_ram
  import dbp_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           write_enable,
  input  logic [BUFFER_ADDRESS_BITS-1:0] write_address,
  input  logic [BUFFER_MACRO_BITS-1:0]   write_data,
  input  logic                           read_enable,
  input  logic [BUFFER_ADDRESS_BITS-1:0] read_address,
  output logic [BUFFER_MACRO_BITS-1:0]   read_data
);

  localparam int MACRO_BITS = 64;

  logic                  write_clock;
  logic                  read_clock;
  logic [MACRO_BITS-1:0] macro_write_data;
  logic [MACRO_BITS-1:0] macro_read_data;

  assign macro_write_data = MACRO_BITS'(write_data);

  // port clock gates
  dbp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  dbp_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({MACRO_BITS{1'b1}}),
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data)
  );

  assign read_data = macro_read_data[BUFFER_MACRO_BITS-1:0];

endmodule
