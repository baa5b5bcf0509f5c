// AES-128 keystream unit: LANES lanes behind one entry stage and one output register
//
// A free-running phase bit shares the entry cycles between the lanes: lane 0 takes blocks on
// even cycles and lane 1 on odd ones. The entry stage adds the cipher key to the block and
// moves both into the tower basis, and the lane that takes the block registers the result. A
// result leaves every lane exactly 22 cycles after it was accepted, so at most one lane
// finishes in a cycle and the phase picks it for the output.
module ime_keystream
  import ime_aes_pkg::*;
#(
  parameter int LANES = 2,
  parameter int TAG_W = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic [6*LANES-1:0] scan_in,
  output logic [6*LANES-1:0] scan_out,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [127:0]       in_block,
  input  logic [127:0]       in_key,
  input  logic [TAG_W-1:0]   in_tag,
  output logic               out_valid,
  output logic [127:0]       out_block,
  output logic [TAG_W-1:0]   out_tag
);

  localparam int OUT_W = 128 + TAG_W;

  // Each copy of the output select drives at most 64 multiplexers
  localparam int SELECT_COPIES = (OUT_W + 63) / 64;

  // Lane phase
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Entry stage with the initial AddRoundKey; each lane holds its own entry register
  logic               accept;
  logic [LANES-1:0]   lane_load;
  logic [127:0]       entry_state;
  logic [127:0]       entry_key;

  assign in_ready = (LANES == 2) | ~phase;
  assign accept = in_valid & in_ready;
  assign entry_state = state_to_tower(in_block ^ in_key);
  assign entry_key = state_to_tower(in_key);

  for (genvar l = 0; l < LANES; l++) begin : load
    assign lane_load[l] = accept & (phase == l[0]);
  end

  // Lanes
  logic [LANES-1:0]       done_valid;
  logic [LANES*128-1:0]   done_state;
  logic [LANES*TAG_W-1:0] done_tag;

  ime_aes_lane u_lane [LANES-1:0] (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (test_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_load    (lane_load),
    .in_state   (entry_state),
    .in_key     (entry_key),
    .in_tag     (in_tag),
    .done_valid (done_valid),
    .done_state (done_state),
    .done_tag   (done_tag)
  );

  // Output register, back in the standard basis
  logic [OUT_W-1:0] done_data;
  logic             done_any;

  assign done_any = |done_valid;

  if (LANES == 2) begin : two_lanes
    logic [SELECT_COPIES-1:0] phase_select;
    logic [OUT_W-1:0]         lane_data [2];

    // A block accepted in phase p finishes in phase p, so the phase names the finishing lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase_select <= '0;
      end else begin
        phase_select <= {SELECT_COPIES{~phase}};
      end
    end

    assign lane_data[0] = {done_tag[TAG_W-1:0], done_state[127:0]};
    assign lane_data[1] = {done_tag[2*TAG_W-1:TAG_W], done_state[255:128]};

    always_comb begin
      for (int i = 0; i < OUT_W; i++) begin
        done_data[i] = phase_select[i / 64] ? lane_data[1][i] : lane_data[0][i];
      end
    end

    // Two lanes never finish in one cycle
    one_result : assert property (@(posedge clk) disable iff (!rst_n) !(done_valid[0] && done_valid[1]));
  end else begin : one_lane
    assign done_data = {done_tag, done_state};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= done_any;
    end
  end

  ime_aes_stage #(
    .W (OUT_W)
  ) u_stage_out (
    .clk     (clk),
    .en      (done_any),
    .test_en (test_en),
    .d       ({done_data[OUT_W-1:128], state_from_tower(done_data[127:0])}),
    .q       ({out_tag, out_block})
  );

endmodule
