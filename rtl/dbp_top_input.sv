module dbp_top_input
  import dbp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   in_valid,
  input  logic [VECTOR_BITS-1:0] in_data,
  output logic                   valid_q,
  output logic [VECTOR_BITS-1:0] data_q
);

  // runs every cycle, whatever the enable
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= in_data;
  end

endmodule
