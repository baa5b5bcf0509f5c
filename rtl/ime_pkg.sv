// Shared sizes and fixed latencies of iowaite_ime
package ime_pkg;

  // Line and port widths
  localparam int ADDR_W = 40;
  localparam int KEY_ID_W = 6;
  localparam int FE_ID_W = 12;
  localparam int SCHED_ID_W = 8;
  localparam int BEAT_W = 256;
  localparam int STRB_W = 32;

  // Buffers
  localparam int WB_LINES = 128;
  localparam int SLOTS = 64;
  localparam int MERGE_SLOT = 63;
  localparam int CREDITS = 4;

  // Unit latencies in core_clk cycles
  localparam int KS_LATENCY = 23;
  localparam int MAC_LATENCY = 4;

  // GF(2^32) reduction: x^32 + x^7 + x^3 + x^2 + 1
  localparam logic [31:0] MAC_POLY = 32'h0000_008D;

endpackage
