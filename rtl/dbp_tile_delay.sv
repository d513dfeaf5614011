module dbp_tile_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit CHANGE_ONLY = 1'b0
) (
  input  logic                        clk,
  input  logic                        enable,
  input  logic                        refresh,
  input  logic                        scan_en,
  input  logic [WIDTH-1:0]            data_in,
  output logic [DEPTH-1:0][WIDTH-1:0] stages
);

  if (CHANGE_ONLY) begin : g_copy
    logic [DEPTH-1:0][WIDTH-1:0] stage_in;
    logic [DEPTH-1:0]            stage_load;
    logic [DEPTH-1:0]            stage_clk;

    assign stage_in[0] = data_in;

    for (genvar i = 1; i < DEPTH; i++) begin : g_link
      assign stage_in[i] = stages[i-1];
    end

    // Each stage is clocked only when its input differs from what it holds, or on refresh, so it takes the same
    // value as an enabled load in every cycle and stays quiet while the profile stands.
    for (genvar i = 0; i < DEPTH; i++) begin : g_stage
      assign stage_load[i] = enable & (refresh | (stage_in[i] != stages[i]));

      dbp_clock_gate u_clock_gate (
        .clk      (clk),
        .enable   (stage_load[i]),
        .scan_en  (scan_en),
        .gated_clk(stage_clk[i])
      );

      always_ff @(posedge stage_clk[i]) begin
        stages[i] <= stage_in[i];
      end
    end
  end else begin : g_line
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
  end

endmodule
