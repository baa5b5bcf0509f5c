// AES-128 lane: five round units in a ring that every block passes twice
//
// A block is loaded into the lane's own entry register, runs rounds 1 to 5, waits one cycle in
// the return stage and runs rounds 6 to 10 on the same units. The ring is 11 stages long, so
// entering and returning blocks reach the first unit on alternate cycles, and the lane takes a
// new block every second cycle. State and key arrive in the tower basis and stay in it.
// The lane is hardened on its own, so every input ends on the entry register and every output
// leaves the last round unit's register. Its scan chains are stitched in the layout.
module ime_aes_lane #(
  parameter int TAG_W = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [5:0]       scan_in,
  output logic [5:0]       scan_out,
  input  logic             in_load,
  input  logic [127:0]     in_state,
  input  logic [127:0]     in_key,
  input  logic [TAG_W-1:0] in_tag,
  output logic             done_valid,
  output logic [127:0]     done_state,
  output logic [TAG_W-1:0] done_tag
);

  localparam int UNITS = 5;
  localparam int RING_W = 128 + 128 + TAG_W;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Entry register
  logic              entry_valid;
  logic [127:0]      entry_state;
  logic [127:0]      entry_key;
  logic [TAG_W-1:0]  entry_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= in_load;
    end
  end

  ime_aes_stage #(
    .W (RING_W)
  ) u_stage_entry (
    .clk     (clk),
    .en      (in_load),
    .test_en (scan_en),
    .d       ({in_tag, in_key, in_state}),
    .q       ({entry_tag, entry_key, entry_state})
  );

  // Each copy of the return select drives at most 64 multiplexers
  localparam int SELECT_COPIES = (RING_W + 1 + 63) / 64;

  logic [UNITS:0]     unit_valid;
  logic [127:0]       unit_state [UNITS+1];
  logic [127:0]       unit_key [UNITS+1];
  logic [TAG_W-1:0]   unit_tag [UNITS+1];
  logic [UNITS:0]     unit_second;

  // Return stage
  logic                     return_valid;
  logic [SELECT_COPIES-1:0] return_select;
  logic [RING_W-1:0]        return_data;
  logic                     return_load;

  assign return_load = unit_valid[UNITS] & ~unit_second[UNITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_select <= '0;
    end else begin
      return_valid <= return_load;
      return_select <= {SELECT_COPIES{return_load}};
    end
  end

  ime_aes_stage #(
    .W (RING_W)
  ) u_stage_return (
    .clk     (clk),
    .en      (return_load),
    .test_en (scan_en),
    .d       ({unit_tag[UNITS], unit_key[UNITS], unit_state[UNITS]}),
    .q       (return_data)
  );

  // Ring input
  logic [RING_W-1:0] entry_data;
  logic [RING_W:0]   ring_input;

  assign entry_data = {entry_tag, entry_key, entry_state};

  always_comb begin
    for (int i = 0; i < RING_W; i++) begin
      ring_input[i] = return_select[i / 64] ? return_data[i] : entry_data[i];
    end
    ring_input[RING_W] = return_select[SELECT_COPIES - 1];
  end

  assign unit_valid[0] = entry_valid | return_valid;
  assign unit_state[0] = ring_input[127:0];
  assign unit_key[0] = ring_input[255:128];
  assign unit_tag[0] = ring_input[RING_W-1:256];
  assign unit_second[0] = ring_input[RING_W];

  // Round units
  for (genvar u = 1; u <= UNITS; u++) begin : unit
    ime_aes_round #(
      .UNIT  (u),
      .TAG_W (TAG_W)
    ) u_round (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_en    (scan_en),
      .in_valid   (unit_valid[u-1]),
      .in_state   (unit_state[u-1]),
      .in_key     (unit_key[u-1]),
      .in_tag     (unit_tag[u-1]),
      .in_second  (unit_second[u-1]),
      .out_valid  (unit_valid[u]),
      .out_state  (unit_state[u]),
      .out_key    (unit_key[u]),
      .out_tag    (unit_tag[u]),
      .out_second (unit_second[u])
    );
  end

  assign done_valid = unit_valid[UNITS] & unit_second[UNITS];
  assign done_state = unit_state[UNITS];
  assign done_tag = unit_tag[UNITS];

  // A new block and a returning one never meet at the first unit
  no_collision : assert property (@(posedge clk) disable iff (!rst_n) !(entry_valid && return_valid));

endmodule
