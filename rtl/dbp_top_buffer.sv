module dbp_top_buffer
  import dbp_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         reset_n,
  input  logic                         write_valid,
  input  logic [VECTOR_BITS-1:0]       write_data,
  input  logic                         read,
  output logic [VECTOR_BITS-1:0]       read_data,
  output logic [BUFFER_LEVEL_BITS-1:0] level,
  output logic                         occupied,
  output logic                         dropped
);

  logic [BUFFER_ADDRESS_BITS-1:0] write_pointer_q;
  logic [BUFFER_ADDRESS_BITS-1:0] read_pointer_q;
  logic [BUFFER_LEVEL_BITS-1:0]   level_q;
  logic [BUFFER_LEVEL_BITS-1:0]   level_next;
  logic                           occupied_q;
  logic                           full_q;
  logic                           write;

  // the level is the one before this cycle's read, so a full buffer drops the vector
  assign write = write_valid & ~full_q;
  assign dropped = write_valid & full_q;
  assign occupied = occupied_q;
  assign level = level_q;

  // pointers and level
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
    end else if (write) begin
      write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer_q <= '0;
    end else if (read) begin
      read_pointer_q <= read_pointer_q + 1'b1;
    end
  end

  always_comb begin
    if (write && !read) begin
      level_next = level_q + 1'b1;
    end else if (read && !write) begin
      level_next = level_q - 1'b1;
    end else begin
      level_next = level_q;
    end
  end

  // Empty and full are kept as registers, so the read and write enables that cross the spine to
  // every slice start from shallow logic.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      level_q <= '0;
      occupied_q <= 1'b0;
      full_q <= 1'b0;
    end else begin
      level_q <= level_next;
      occupied_q <= level_next != '0;
      full_q <= level_next == BUFFER_LEVEL_BITS'(BUFFER_DEPTH);
    end
  end

`ifdef DBP_ONE_POSITION
  // Macro c holds the positions of tiles c and TILES-1-c, the two tiles of spine column c.
  for (genvar c = 0; c < BUFFER_MACROS; c++) begin : g_slice
    localparam int UPPER = c * TILE_SAMPLE_BITS;
    localparam int LOWER = (TILES - 1 - c) * TILE_SAMPLE_BITS;

    dbp_buffer_ram u_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (write),
      .write_address (write_pointer_q),
      .write_data    ({write_data[LOWER +: TILE_SAMPLE_BITS], write_data[UPPER +: TILE_SAMPLE_BITS]}),
      .read_enable   (read),
      .read_address  (read_pointer_q),
      .read_data     ({read_data[LOWER +: TILE_SAMPLE_BITS], read_data[UPPER +: TILE_SAMPLE_BITS]})
    );
  end
`else
  // one slice per tile
  for (genvar r = 0; r < TILES; r++) begin : g_slice
    dbp_buffer_ram u_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (write),
      .write_address (write_pointer_q),
      .write_data    (write_data[r*TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS]),
      .read_enable   (read),
      .read_address  (read_pointer_q),
      .read_data     (read_data[r*TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS])
    );
  end

`endif

endmodule
