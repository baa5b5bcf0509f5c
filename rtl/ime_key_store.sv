// Key memories and key-valid bits.
// Pipeline reads go straight to the macro and return its output in the next cycle. A register
// write of one 32-bit word is a read-modify-write of the whole entry, and each of its two macro
// accesses waits for a cycle in which the pipeline does not read that macro. The register port
// holds the word, key ID and data from cfg_key_wr until cfg_key_done.
module ime_key_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         k0_rd,
  input  logic [5:0]   k0_id,
  output logic [127:0] k0_enc,
  output logic [127:0] k0_mac,
  input  logic         k1_rd,
  input  logic [5:0]   k1_id,
  output logic [255:0] k1_hpow,
  output logic [63:0]  key_valid,
  input  logic         cfg_key_wr,
  input  logic [3:0]   cfg_key_word,
  input  logic [5:0]   cfg_key_id,
  input  logic [31:0]  cfg_key_data,
  output logic         cfg_key_done,
  input  logic         cfg_key_set,
  input  logic         cfg_key_clr
);

  typedef enum logic [1:0] {
    RMW_IDLE,
    RMW_READ,
    RMW_MERGE,
    RMW_WRITE
  } rmw_state_t;

  rmw_state_t state_q;
  logic       done_q;

  // Words 0-7 go to key0 (encryption and MAC keys), words 8-15 to key1 (hash powers)
  logic       target_hpow;
  logic       macro_free;
  logic       read_issue;
  logic       write_issue;

  assign target_hpow = cfg_key_word[3];
  assign macro_free = target_hpow ? ~k1_rd : ~k0_rd;
  assign read_issue = (state_q == RMW_READ) & macro_free;
  assign write_issue = (state_q == RMW_WRITE) & macro_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= RMW_IDLE;
      done_q <= 1'b0;
    end else begin
      done_q <= write_issue;
      case (state_q)
        RMW_IDLE: begin
          if (cfg_key_wr) begin
            state_q <= RMW_READ;
          end
        end
        RMW_READ: begin
          if (read_issue) begin
            state_q <= RMW_MERGE;
          end
        end
        RMW_MERGE: begin
          state_q <= RMW_WRITE;
        end
        default: begin
          if (write_issue) begin
            state_q <= RMW_IDLE;
          end
        end
      endcase
    end
  end

  assign cfg_key_done = done_q;

  // Macros
  logic         rmw_access;
  logic [255:0] merge_q;
  logic [255:0] key0_rdata;
  logic [255:0] key1_rdata;

  assign rmw_access = read_issue | write_issue;

  ime_sram_64x256 key0 (
    .clk   (clk),
    .ce    (k0_rd | (rmw_access & ~target_hpow)),
    .we    (write_issue & ~target_hpow),
    .addr  (k0_rd ? k0_id : cfg_key_id),
    .wdata (merge_q),
    .rdata (key0_rdata)
  );

  ime_sram_64x256 key1 (
    .clk   (clk),
    .ce    (k1_rd | (rmw_access & target_hpow)),
    .we    (write_issue & target_hpow),
    .addr  (k1_rd ? k1_id : cfg_key_id),
    .wdata (merge_q),
    .rdata (key1_rdata)
  );

  assign k0_enc = key0_rdata[255:128];
  assign k0_mac = key0_rdata[127:0];
  assign k1_hpow = key1_rdata;

  // Merge the new word into the entry read back. key0 holds Kenc word 0 at the top of its entry,
  // key1 holds H^1 at the bottom.
  logic [2:0]   entry_word;
  logic [255:0] old_entry;
  logic [255:0] new_entry;
  logic         merge_load;
  logic [3:0]   merge_clk;

  assign entry_word = target_hpow ? cfg_key_word[2:0] : ~cfg_key_word[2:0];
  assign old_entry = target_hpow ? key1_rdata : key0_rdata;
  assign merge_load = (state_q == RMW_MERGE);

  for (genvar w = 0; w < 8; w++) begin : g_word
    assign new_entry[32*w +: 32] = (entry_word == 3'(w)) ? cfg_key_data : old_entry[32*w +: 32];
  end

  for (genvar g = 0; g < 4; g++) begin : g_merge
    logic [63:0] part_q;

    ime_clock_gate u_gate (
      .clk     (clk),
      .en      (merge_load),
      .test_en (test_en),
      .gclk    (merge_clk[g])
    );

    always_ff @(posedge merge_clk[g]) begin
      part_q <= new_entry[64*g +: 64];
    end

    assign merge_q[64*g +: 64] = part_q;
  end

  // Key-valid bits. A key write clears its bit so that a half-written key is never used. The gate
  // opens only for a key write, a set or a clear, which never come together, so the bit takes cfg_key_set.
  logic        valid_load;
  logic        valid_clk;
  logic [63:0] valid_q;

  assign valid_load = ~rst_n | cfg_key_wr | cfg_key_set | cfg_key_clr;

  ime_clock_gate u_valid_gate (
    .clk     (clk),
    .en      (valid_load),
    .test_en (test_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q[cfg_key_id] <= cfg_key_set;
    end
  end

  assign key_valid = valid_q;

endmodule
