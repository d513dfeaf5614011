module dbp_tile_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic                        clk,
  input  logic                        enable,
  input  logic                        scan_en,
  input  logic [WIDTH-1:0]            data_in,
  output logic [DEPTH-1:0][WIDTH-1:0] stages
);

  logic gated_clk;

  dbp_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    stages[0] <= data_in;
    for (int i = 1; i < DEPTH; i++) begin
      stages[i] <= stages[i-1];
    end
  end

endmodule
