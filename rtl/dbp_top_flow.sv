module dbp_top_flow
  import dbp_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic occupied,
  input  logic hold,
  output logic read,
  output logic en_q,
  output logic read_q,
  output logic deliver_q
);

  localparam int FLUSH_COUNT_BITS = $clog2(FLUSH_CYCLES + 1);

  logic [FLUSH_COUNT_BITS-1:0] flush_count_q;
  logic                        flushing_q;
  logic                        feeder_valid_q;
  logic [TILE_LATENCY-1:0]     valid_q;

  // post-reset flush, FLUSH_CYCLES steps
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_count_q <= FLUSH_COUNT_BITS'(FLUSH_CYCLES);
      flushing_q <= 1'b1;
    end else if (flushing_q) begin
      flush_count_q <= flush_count_q - 1'b1;
      flushing_q <= flush_count_q != FLUSH_COUNT_BITS'(1);
    end
  end

  // buffer read
  assign read = occupied & ~hold & ~flushing_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  // The enable is held high through a core reset, with read_q low, so that the feeder holds zeros when
  // the flush starts. Only wires and buffers lie between en_q and the clock gates of the tiles.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      en_q <= 1'b1;
    end else begin
      en_q <= read | flushing_q;
    end
  end

  // valid pipeline, valid_q[0] beside the tile input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      feeder_valid_q <= 1'b0;
    end else if (en_q) begin
      feeder_valid_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else if (en_q) begin
      valid_q <= {valid_q[TILE_LATENCY-2:0], feeder_valid_q};
    end
  end

  // a valid vector entered the tile result registers at this edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      deliver_q <= 1'b0;
    end else begin
      deliver_q <= en_q & valid_q[TILE_LATENCY-1];
    end
  end

endmodule
