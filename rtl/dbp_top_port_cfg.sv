module dbp_top_port_cfg
  import dbp_pkg::*;
(
  input  logic                        cfg_clk,
  input  logic                        reset_n,
  input  logic                        cfg_req,
  input  logic                        cfg_write,
  input  logic [CFG_ADDRESS_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]    cfg_wdata,
  output logic                        cfg_ack,
  output logic [CFG_DATA_BITS-1:0]    cfg_rdata,
  // to and from the core
  output logic                        request_q,
  output logic [CFG_ADDRESS_BITS-1:0] held_address_q,
  output logic                        held_write_q,
  output logic [CFG_DATA_BITS-1:0]    held_data_q,
  input  logic                        core_acknowledge,
  input  logic                        core_ready,
  input  logic [CFG_DATA_BITS-1:0]    core_read_data
);

  logic acknowledge_sync;
  logic ready_sync;
  logic ack_q;
  logic [CFG_DATA_BITS-1:0] rdata_q;
  logic accept;
  logic finish;

  dbp_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_sync)
  );

  dbp_sync u_ready_sync (
    .clk      (cfg_clk),
    .data_in  (core_ready),
    .data_out (ready_sync)
  );

  // A new request waits for the core's acknowledge of the last one to fall. An acknowledge counts only
  // while the core is ready, so one left over from a core reset is never taken.
  assign accept = cfg_req && !request_q && !ack_q && !acknowledge_sync;
  assign finish = request_q && acknowledge_sync && ready_sync;

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
    end else if (accept) begin
      request_q <= 1'b1;
    end else if (finish) begin
      request_q <= 1'b0;
    end
  end

  // The held registers have no reset, so that a configuration reset never changes what the core may be sampling.
  always_ff @(posedge cfg_clk) begin
    if (accept) begin
      held_address_q <= cfg_addr;
      held_write_q <= cfg_write;
      held_data_q <= cfg_wdata;
    end
  end

  // host handshake
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      ack_q <= 1'b0;
    end else if (finish) begin
      ack_q <= 1'b1;
    end else if (!cfg_req) begin
      ack_q <= 1'b0;
    end
  end

  // read data, taken from the core's register while its acknowledge is high
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      rdata_q <= '0;
    end else if (finish && !held_write_q) begin
      rdata_q <= core_read_data;
    end
  end

  assign cfg_ack = ack_q;
  assign cfg_rdata = rdata_q;

endmodule
