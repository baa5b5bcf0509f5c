// Register port: configuration, status, error counters and key writes behind a four-phase
// handshake from reg_clk. The reg_clk side carries the handshake and holds the address and data
// from the request's first edge. The core side takes them once the synchronized request rises,
// does the access, loads the read data into a register that stays put until the next request, and
// then raises done. After its own reset the core side first waits for the request to be low, and
// rejects one that is still up, since the reg_clk side is completing that one as aborted.
module ime_reg_port #(
  parameter int LANES = 2
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        test_mode,
  input  logic        test_en,
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        core_rst_n_port,
  output logic [39:0] cfg_ctr_base,
  output logic [39:0] cfg_mac_base,
  output logic [5:0]  cfg_key_select,
  output logic        cfg_flush_start,
  input  logic        sts_idle,
  input  logic        sts_flush_busy,
  input  logic        sts_key_busy,
  input  logic        sts_ctr_warn_set,
  input  logic        evt_sat,
  input  logic        evt_mac,
  input  logic        evt_merge,
  input  logic        evt_key,
  output logic        cfg_key_wr,
  output logic [3:0]  cfg_key_word,
  output logic [5:0]  cfg_key_id,
  output logic [31:0] cfg_key_data,
  input  logic        cfg_key_done,
  output logic        cfg_key_set,
  output logic        cfg_key_clr,
  input  logic [63:0] key_valid
);

  // Register map
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CTRL_ADDR = 16'h0004;
  localparam logic [15:0] STATUS_ADDR = 16'h0008;
  localparam logic [15:0] ERR_SATURATED_ADDR = 16'h000C;
  localparam logic [15:0] ERR_MAC_ADDR = 16'h0010;
  localparam logic [15:0] ERR_MERGE_ADDR = 16'h0014;
  localparam logic [15:0] ERR_KEY_ADDR = 16'h0018;
  localparam logic [15:0] ERR_REG_ADDR = 16'h001C;
  localparam logic [15:0] CTR_BASE_LO_ADDR = 16'h0020;
  localparam logic [15:0] CTR_BASE_HI_ADDR = 16'h0024;
  localparam logic [15:0] MAC_BASE_LO_ADDR = 16'h0028;
  localparam logic [15:0] MAC_BASE_HI_ADDR = 16'h002C;
  localparam logic [15:0] KEY_SELECT_ADDR = 16'h0030;
  localparam logic [15:0] KEY_VALID_LO_ADDR = 16'h0034;
  localparam logic [15:0] KEY_VALID_HI_ADDR = 16'h0038;
  localparam logic [15:0] KEY_CMD_ADDR = 16'h003C;
  localparam logic [31:0] ID_VALUE = {28'h494D_450, 4'(LANES)};

  // reg_clk side
  logic        reg_reset_n;
  logic        request;
  logic        done_q;
  logic        reject_q;
  logic [31:0] rdata_q;

  // The reset state crosses to reg_clk from the outputs' copy of the synchronized reset
  ime_reg_handshake u_handshake (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reset_n         (reg_reset_n),
    .request         (request),
    .core_rst_n_sync (core_rst_n_port),
    .core_done       (done_q),
    .core_reject     (reject_q),
    .core_rdata      (rdata_q)
  );

  // Transfer held on the reg_clk side from the first edge of the request, so that the core side
  // takes registers of one domain behind the request synchronizer and never the ports themselves
  logic        held_clk;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  ime_clock_gate u_held_gate (
    .clk     (reg_clk),
    .en      (reg_req & ~request),
    .test_en (test_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= reg_write;
    held_addr <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // Request and reg_clk reset state into the core domain
  logic request_sync;
  logic reg_up_sync;

  ime_sync #(
    .W (2)
  ) u_reg_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .d     ({request, reg_reset_n}),
    .q     ({request_sync, reg_up_sync})
  );

  // Access sequence
  typedef enum logic [2:0] {
    SETTLE,
    WAIT_LOW,
    IDLE,
    ACCESS,
    KEY_WAIT,
    DONE,
    CLOSE
  } access_state_t;

  access_state_t state_q;
  logic [1:0]    settle_q;
  logic          aborted_q;
  logic          dropped_q;
  logic          write_q;
  logic [15:0]   addr_q;
  logic [31:0]   wdata_q;
  logic          accept;
  logic          access;
  logic          key_word_hit;
  logic          in_flight;
  logic          reg_lost;

  assign accept = (state_q == IDLE) & request_sync;
  assign access = (state_q == ACCESS);
  assign key_word_hit = (addr_q[15:6] == 10'h004) & (addr_q[1:0] == 2'd0);

  // SETTLE lets the request synchronizer, cleared by the same reset, show the real level before
  // WAIT_LOW looks at it. A request that drops before done can only have been cut by the reg_clk
  // reset. CLOSE gives the reset state one more cycle, since it crosses in a separate
  // synchronizer from the request and may resolve a cycle later. A cut access that ends before
  // its request has been seen low goes to WAIT_LOW, or the core would take the old request again.
  assign in_flight = (state_q == ACCESS) | (state_q == KEY_WAIT) | (state_q == DONE) | (state_q == CLOSE);
  assign reg_lost = ~reg_up_sync | (~request_sync & (access | (state_q == KEY_WAIT)));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      state_q <= SETTLE;
      settle_q <= 2'd0;
      aborted_q <= 1'b0;
      dropped_q <= 1'b0;
      done_q <= 1'b0;
      reject_q <= 1'b0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      aborted_q <= ~accept & (aborted_q | (in_flight & reg_lost));
      dropped_q <= ~accept & (dropped_q | ~request_sync);
      done_q <= 1'b0;
      reject_q <= 1'b0;
      case (state_q)
        SETTLE: begin
          if (settle_q[1]) begin
            state_q <= WAIT_LOW;
          end
        end
        WAIT_LOW: begin
          reject_q <= request_sync;
          if (!request_sync) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (request_sync) begin
            state_q <= ACCESS;
          end
        end
        ACCESS: begin
          if (write_q && key_word_hit) begin
            state_q <= KEY_WAIT;
          end else if (reg_lost) begin
            state_q <= request_sync ? WAIT_LOW : IDLE;
          end else begin
            state_q <= DONE;
            done_q <= 1'b1;
          end
        end
        KEY_WAIT: begin
          if (cfg_key_done && (aborted_q || reg_lost)) begin
            state_q <= (dropped_q || !request_sync) ? IDLE : WAIT_LOW;
          end else if (cfg_key_done) begin
            state_q <= DONE;
            done_q <= 1'b1;
          end
        end
        DONE: begin
          if (!request_sync) begin
            state_q <= CLOSE;
          end else begin
            done_q <= 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Transfer capture
  logic capture_clk;

  ime_clock_gate u_capture_gate (
    .clk     (core_clk),
    .en      (accept),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_q <= held_write;
    addr_q <= held_addr;
    wdata_q <= held_wdata;
  end

  // Write strobes
  logic write_access;
  logic ctr_lo_write;
  logic ctr_hi_write;
  logic mac_lo_write;
  logic mac_hi_write;

  assign write_access = access & write_q;
  assign ctr_lo_write = write_access & (addr_q == CTR_BASE_LO_ADDR);
  assign ctr_hi_write = write_access & (addr_q == CTR_BASE_HI_ADDR);
  assign mac_lo_write = write_access & (addr_q == MAC_BASE_LO_ADDR);
  assign mac_hi_write = write_access & (addr_q == MAC_BASE_HI_ADDR);

  // Metadata base addresses
  logic        ctr_clk;
  logic        mac_clk;
  logic [39:0] ctr_base_q;
  logic [39:0] mac_base_q;

  ime_clock_gate u_ctr_gate (
    .clk     (core_clk),
    .en      (~core_rst_n_sync | ctr_lo_write | ctr_hi_write),
    .test_en (test_en),
    .gclk    (ctr_clk)
  );

  ime_clock_gate u_mac_gate (
    .clk     (core_clk),
    .en      (~core_rst_n_sync | mac_lo_write | mac_hi_write),
    .test_en (test_en),
    .gclk    (mac_clk)
  );

  always_ff @(posedge ctr_clk) begin
    if (!core_rst_n_sync) begin
      ctr_base_q <= '0;
    end else if (ctr_lo_write) begin
      ctr_base_q[31:0] <= wdata_q;
    end else if (ctr_hi_write) begin
      ctr_base_q[39:32] <= wdata_q[7:0];
    end
  end

  always_ff @(posedge mac_clk) begin
    if (!core_rst_n_sync) begin
      mac_base_q <= '0;
    end else if (mac_lo_write) begin
      mac_base_q[31:0] <= wdata_q;
    end else if (mac_hi_write) begin
      mac_base_q[39:32] <= wdata_q[7:0];
    end
  end

  // Key select, counter warning and command pulses
  logic [5:0] key_select_q;
  logic       ctr_warn_q;
  logic       flush_q;
  logic       key_wr_q;
  logic       key_set_q;
  logic       key_clr_q;
  logic       warn_clear;

  assign warn_clear = write_access & (addr_q == STATUS_ADDR) & wdata_q[3];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      key_select_q <= '0;
      ctr_warn_q <= 1'b0;
      flush_q <= 1'b0;
      key_wr_q <= 1'b0;
      key_set_q <= 1'b0;
      key_clr_q <= 1'b0;
    end else begin
      if (write_access && addr_q == KEY_SELECT_ADDR) begin
        key_select_q <= wdata_q[5:0];
      end
      ctr_warn_q <= sts_ctr_warn_set | (ctr_warn_q & ~warn_clear);
      flush_q <= write_access & (addr_q == CTRL_ADDR) & wdata_q[0];
      key_wr_q <= write_access & key_word_hit;
      key_set_q <= write_access & (addr_q == KEY_CMD_ADDR) & (wdata_q == 32'd1);
      key_clr_q <= write_access & (addr_q == KEY_CMD_ADDR) & (wdata_q == 32'd2);
    end
  end

  // Error counters
  logic [15:0] err_saturated;
  logic [15:0] err_mac;
  logic [15:0] err_merge;
  logic [15:0] err_key;
  logic [15:0] err_reg;

  ime_reg_counter u_err_saturated (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .test_en   (test_en),
    .increment (evt_sat),
    .clear     (write_access & (addr_q == ERR_SATURATED_ADDR)),
    .count     (err_saturated)
  );

  ime_reg_counter u_err_mac (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .test_en   (test_en),
    .increment (evt_mac),
    .clear     (write_access & (addr_q == ERR_MAC_ADDR)),
    .count     (err_mac)
  );

  ime_reg_counter u_err_merge (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .test_en   (test_en),
    .increment (evt_merge),
    .clear     (write_access & (addr_q == ERR_MERGE_ADDR)),
    .count     (err_merge)
  );

  ime_reg_counter u_err_key (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .test_en   (test_en),
    .increment (evt_key),
    .clear     (write_access & (addr_q == ERR_KEY_ADDR)),
    .count     (err_key)
  );

  // A transfer cut by the reg_clk reset counts once
  ime_reg_counter u_err_reg (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .test_en   (test_en),
    .increment (in_flight & reg_lost & ~aborted_q),
    .clear     (write_access & (addr_q == ERR_REG_ADDR)),
    .count     (err_reg)
  );

  // Read data
  logic [31:0] read_value;
  logic        rdata_clk;

  always_comb begin
    case (addr_q)
      ID_ADDR: read_value = ID_VALUE;
      CTRL_ADDR: read_value = {31'd0, sts_flush_busy};
      STATUS_ADDR: read_value = {28'd0, ctr_warn_q, sts_key_busy, sts_flush_busy, sts_idle};
      ERR_SATURATED_ADDR: read_value = {16'd0, err_saturated};
      ERR_MAC_ADDR: read_value = {16'd0, err_mac};
      ERR_MERGE_ADDR: read_value = {16'd0, err_merge};
      ERR_KEY_ADDR: read_value = {16'd0, err_key};
      ERR_REG_ADDR: read_value = {16'd0, err_reg};
      CTR_BASE_LO_ADDR: read_value = ctr_base_q[31:0];
      CTR_BASE_HI_ADDR: read_value = {24'd0, ctr_base_q[39:32]};
      MAC_BASE_LO_ADDR: read_value = mac_base_q[31:0];
      MAC_BASE_HI_ADDR: read_value = {24'd0, mac_base_q[39:32]};
      KEY_SELECT_ADDR: read_value = {26'd0, key_select_q};
      KEY_VALID_LO_ADDR: read_value = key_valid[31:0];
      KEY_VALID_HI_ADDR: read_value = key_valid[63:32];
      default: read_value = 32'd0;
    endcase
  end

  ime_clock_gate u_rdata_gate (
    .clk     (core_clk),
    .en      (access),
    .test_en (test_en),
    .gclk    (rdata_clk)
  );

  // No reset: the value must survive a core reset that lands while reg_ack is on its way
  always_ff @(posedge rdata_clk) begin
    rdata_q <= write_q ? 32'd0 : read_value;
  end

  // Outputs
  assign cfg_ctr_base = ctr_base_q;
  assign cfg_mac_base = mac_base_q;
  assign cfg_key_select = key_select_q;
  assign cfg_flush_start = flush_q;
  assign cfg_key_wr = key_wr_q;
  assign cfg_key_word = addr_q[5:2];
  assign cfg_key_id = key_select_q;
  assign cfg_key_data = wdata_q;
  assign cfg_key_set = key_set_q;
  assign cfg_key_clr = key_clr_q;

endmodule
