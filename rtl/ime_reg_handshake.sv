// Register port, reg_clk side: the four-phase handshake and the reg_abort bit.
// The request level goes to the core domain, which does the access and answers with done, or
// with reject when it left reset to find a request already up. reg_ack rises on done, or is
// raised here with zero data and reg_abort set when the core domain is in reset or rejects. It
// falls once the request is down and the core domain has let go of done and reject.
module ime_reg_handshake (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reset_n,
  output logic        request,
  input  logic        core_rst_n_sync,
  input  logic        core_done,
  input  logic        core_reject,
  input  logic [31:0] core_rdata
);

  localparam logic [15:0] STATUS_ADDR = 16'h0008;

  ime_reset_sync u_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n),
    .rst_n_port ()
  );

  // Core domain state
  logic done_sync;
  logic reject_sync;
  logic core_up_sync;

  ime_sync #(
    .W (3)
  ) u_core_sync (
    .clk   (reg_clk),
    .rst_n (reset_n),
    .d     ({core_done, core_reject, core_rst_n_sync}),
    .q     ({done_sync, reject_sync, core_up_sync})
  );

  // Handshake
  logic       request_q;
  logic       ack_q;
  logic       data_shown_q;
  logic [1:0] wait_q;
  logic       abort_q;
  logic       status_abort_q;
  logic       pending;
  logic       complete;
  logic       abandon;
  logic       release_ack;
  logic       status_read;

  // Abort on the core reset only after two cycles of waiting, by which time the synchronizer
  // shows the core state from after the request rose. A reset that ended just before the
  // request therefore does not abort it.
  assign pending = request_q & ~ack_q;
  assign complete = pending & done_sync;
  assign abandon = pending & ~done_sync & (reject_sync | (~core_up_sync & wait_q[1]));
  assign release_ack = ack_q & ~request_q & ~done_sync & ~reject_sync;
  assign status_read = ~reg_write & (reg_addr == STATUS_ADDR);

  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
      data_shown_q <= 1'b0;
      wait_q <= 2'd0;
      abort_q <= 1'b0;
      status_abort_q <= 1'b0;
    end else begin
      request_q <= reg_req;
      ack_q <= (ack_q & ~release_ack) | complete | abandon;
      data_shown_q <= (data_shown_q & ~release_ack) | complete;
      wait_q <= pending ? (wait_q + {1'b0, ~wait_q[1]}) : 2'd0;
      abort_q <= (abort_q & ~(complete & status_read)) | abandon;
      if (complete) begin
        status_abort_q <= status_read & abort_q;
      end
    end
  end

  assign request = request_q;

  // reg_ack drops with the reset itself, not a cycle later
  assign reg_ack = ack_q & reset_n;

  // Read data is held in the core domain; here it is only masked outside a good acknowledge
  assign reg_rdata = {core_rdata[31] | status_abort_q, core_rdata[30:0]} & {32{data_shown_q}};

endmodule
