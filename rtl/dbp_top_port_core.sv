module dbp_top_port_core
  import dbp_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  // from the configuration side, held while request is high
  input  logic                          request,
  input  logic [CFG_ADDRESS_BITS-1:0]   held_address,
  input  logic                          held_write,
  input  logic [CFG_DATA_BITS-1:0]      held_data,
  output logic                          acknowledge_q,
  output logic                          ready_q,
  output logic [CFG_DATA_BITS-1:0]      read_data_q,
  // core control and status
  input  logic [BUFFER_LEVEL_BITS-1:0]  level,
  input  logic                          dropped,
  output logic                          hold_q,
  // profile store
  output logic                          store_enable_q,
  output logic                          store_write_q,
  output logic [PROFILE_INDEX_BITS-1:0] store_address_q,
  output logic [PROFILE_BITS-1:0]       staging_q,
  input  logic [PROFILE_BITS-1:0]       store_read_data,
  output logic                          select,
  input  logic [PROFILE_BITS-1:0]       profile_q
);

  // The wait after a core reset covers more than four cfg_clk periods, so an acknowledge from before the
  // reset has left the configuration side's synchronizer.
  localparam int READY_DELAY = 64;
  localparam int READY_COUNT_BITS = $clog2(READY_DELAY);

  // register map
  localparam logic [CFG_ADDRESS_BITS-1:0] ADDRESS_ID = 8'h00;
  localparam logic [CFG_ADDRESS_BITS-1:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [CFG_ADDRESS_BITS-1:0] ADDRESS_STATUS = 8'h08;
  localparam logic [CFG_ADDRESS_BITS-1:0] ADDRESS_STATUS_CLEAR = 8'h0C;
  localparam logic [CFG_ADDRESS_BITS-1:0] ADDRESS_PROFILE_DATA0 = 8'h10;
  localparam logic [CFG_ADDRESS_BITS-1:0] ADDRESS_PROFILE_DATA1 = 8'h14;
  localparam logic [CFG_ADDRESS_BITS-1:0] ADDRESS_PROFILE_DATA2 = 8'h18;
  localparam logic [CFG_ADDRESS_BITS-1:0] ADDRESS_PROFILE_WRITE = 8'h1C;
  localparam logic [CFG_ADDRESS_BITS-1:0] ADDRESS_PROFILE_READ = 8'h20;
  localparam logic [CFG_ADDRESS_BITS-1:0] ADDRESS_PROFILE_SELECT = 8'h24;
  localparam logic [CFG_ADDRESS_BITS-1:0] ADDRESS_ACTIVE_DATA0 = 8'h28;
  localparam logic [CFG_ADDRESS_BITS-1:0] ADDRESS_ACTIVE_DATA1 = 8'h2C;
  localparam logic [CFG_ADDRESS_BITS-1:0] ADDRESS_ACTIVE_DATA2 = 8'h30;
  localparam logic [CFG_DATA_BITS-1:0] ID_VALUE = {8'h44, 8'h42, 8'h50, 4'(POSITIONS_PER_TILE), 4'h1};
  localparam int PROFILE_HIGH_BITS = PROFILE_BITS - 2 * CFG_DATA_BITS;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_STORE,
    ACCESS_CAPTURE
  } access_state_t;

  logic                          request_sync;
  access_state_t                 state_q;
  logic                          serve;
  logic                          store_access;
  logic                          select_q;
  logic [READY_COUNT_BITS-1:0]   ready_count_q;
  logic                          overflow_q;
  logic                          profile_valid_q;
  logic [PROFILE_INDEX_BITS-1:0] selected_q;
  logic [CFG_DATA_BITS-1:0]      status;
  logic [CFG_DATA_BITS-1:0]      read_value;

  dbp_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // ready after a core reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_count_q <= '0;
    end else if (!ready_q) begin
      ready_count_q <= ready_count_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else if (ready_count_q == READY_COUNT_BITS'(READY_DELAY - 1)) begin
      ready_q <= 1'b1;
    end
  end

  // one access at a time, held_* are read only while the synchronized request is high
  assign serve = state_q == ACCESS_IDLE && !acknowledge_q && request_sync && ready_q;
  assign store_access = held_write && (held_address == ADDRESS_PROFILE_WRITE
                                    || held_address == ADDRESS_PROFILE_READ
                                    || held_address == ADDRESS_PROFILE_SELECT);
  assign select = state_q == ACCESS_CAPTURE && select_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= ACCESS_IDLE;
    end else begin
      case (state_q)
        ACCESS_IDLE: begin
          if (serve && store_access) begin
            state_q <= ACCESS_STORE;
          end
        end
        ACCESS_STORE: begin
          if (store_write_q) begin
            state_q <= ACCESS_IDLE;
          end else begin
            state_q <= ACCESS_CAPTURE;
          end
        end
        default: begin
          state_q <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge_q <= 1'b0;
    end else if (serve && !store_access) begin
      acknowledge_q <= 1'b1;
    end else if (state_q == ACCESS_STORE && store_write_q) begin
      acknowledge_q <= 1'b1;
    end else if (state_q == ACCESS_CAPTURE) begin
      acknowledge_q <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  // store access, the store's inputs come from registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_enable_q <= 1'b0;
    end else begin
      store_enable_q <= serve && store_access;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_write_q <= 1'b0;
      select_q <= 1'b0;
      store_address_q <= '0;
    end else if (serve && store_access) begin
      store_write_q <= held_address == ADDRESS_PROFILE_WRITE;
      select_q <= held_address == ADDRESS_PROFILE_SELECT;
      store_address_q <= held_data[PROFILE_INDEX_BITS-1:0];
    end
  end

  // staging profile
  // The staging registers have no reset, so a profile write that is served again after a core reset writes the
  // staged profile and not zeros.
  always_ff @(posedge clk) begin
    if (serve && held_write && held_address == ADDRESS_PROFILE_DATA0) begin
      staging_q[CFG_DATA_BITS-1:0] <= held_data;
    end else if (serve && held_write && held_address == ADDRESS_PROFILE_DATA1) begin
      staging_q[2*CFG_DATA_BITS-1:CFG_DATA_BITS] <= held_data;
    end else if (serve && held_write && held_address == ADDRESS_PROFILE_DATA2) begin
      staging_q[PROFILE_BITS-1:2*CFG_DATA_BITS] <= held_data[PROFILE_HIGH_BITS-1:0];
    end else if (state_q == ACCESS_CAPTURE && !select_q) begin
      staging_q <= store_read_data;
    end
  end

  // control and status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_q <= 1'b0;
    end else if (serve && held_write && held_address == ADDRESS_CONTROL) begin
      hold_q <= held_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overflow_q <= 1'b0;
    end else if (dropped) begin
      overflow_q <= 1'b1;
    end else if (serve && held_write && held_address == ADDRESS_STATUS_CLEAR && held_data[1]) begin
      overflow_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      profile_valid_q <= 1'b0;
      selected_q <= '0;
    end else if (select) begin
      profile_valid_q <= 1'b1;
      selected_q <= store_address_q;
    end
  end

  assign status = CFG_DATA_BITS'({selected_q, level, 6'b000000, overflow_q, profile_valid_q});

  // read data
  always_comb begin
    case (held_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = CFG_DATA_BITS'(hold_q);
      ADDRESS_STATUS: read_value = status;
      ADDRESS_PROFILE_DATA0: read_value = staging_q[CFG_DATA_BITS-1:0];
      ADDRESS_PROFILE_DATA1: read_value = staging_q[2*CFG_DATA_BITS-1:CFG_DATA_BITS];
      ADDRESS_PROFILE_DATA2: read_value = CFG_DATA_BITS'(staging_q[PROFILE_BITS-1:2*CFG_DATA_BITS]);
      ADDRESS_PROFILE_SELECT: read_value = CFG_DATA_BITS'(selected_q);
      ADDRESS_ACTIVE_DATA0: read_value = profile_q[CFG_DATA_BITS-1:0];
      ADDRESS_ACTIVE_DATA1: read_value = profile_q[2*CFG_DATA_BITS-1:CFG_DATA_BITS];
      ADDRESS_ACTIVE_DATA2: read_value = CFG_DATA_BITS'(profile_q[PROFILE_BITS-1:2*CFG_DATA_BITS]);
      default: read_value = '0;
    endcase
  end

  // The read data register has no reset. A core reset keeps the last read value, so an acknowledge still
  // crossing to the configuration side returns the right data.
  always_ff @(posedge clk) begin
    if (serve && !held_write) begin
      read_data_q <= read_value;
    end
  end

endmodule
