module dbp_top_profile
  import dbp_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          reset_n,
  input  logic                          en_q,
  input  logic                          store_enable,
  input  logic                          store_write,
  input  logic [PROFILE_INDEX_BITS-1:0] store_address,
  input  logic [PROFILE_BITS-1:0]       store_write_data,
  output logic [PROFILE_BITS-1:0]       store_read_data,
  input  logic                          select,
  output logic [PROFILE_BITS-1:0]       profile_q
);

  logic [PROFILE_BITS-1:0] pending_q;
  logic                    pending_load_q;

  dbp_profile_ram u_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .read_data  (store_read_data)
  );

  // a select takes the word just read from the store
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q <= '0;
    end else if (select) begin
      pending_q <= store_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_load_q <= 1'b0;
    end else if (select) begin
      pending_load_q <= 1'b1;
    end else if (en_q) begin
      pending_load_q <= 1'b0;
    end
  end

  // Active profile, loaded at the first enabled edge after a select. profile_q drives the tiles through
  // wires and buffers alone.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      profile_q <= '0;
    end else if (en_q && pending_load_q) begin
      profile_q <= pending_q;
    end
  end

endmodule
