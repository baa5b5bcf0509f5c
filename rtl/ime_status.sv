// Status toward the register port: idle, flush sequencing and key use.
// A flush first waits until the write lines that were in use when it started have drained,
// then has both caches write back their dirty lines, and reports busy until both are done
// and the scheduler has taken every command and data beat of those write-backs. Lines
// allocated during the flush do not hold it.
module ime_status (
  input  logic clk,
  input  logic rst_n,

  input  logic cfg_flush_start,
  output logic flush_start,
  input  logic flush_lines_drained,
  output logic cache_flush_start,
  input  logic ctr_flush_busy,
  input  logic mac_flush_busy,
  input  logic flush_wbk_east,
  output logic sts_flush_busy,

  input  logic request_idle,
  input  logic lookup_idle,
  input  logic write_buffer_idle,
  input  logic reorder_idle,
  input  logic sched_idle,
  input  logic ctr_idle,
  input  logic mac_idle,
  output logic sts_idle,

  input  logic request_key_busy,
  input  logic write_buffer_key_busy,
  input  logic reorder_key_busy,
  output logic sts_key_busy
);

  typedef enum logic [1:0] {
    F_IDLE,
    F_DRAIN,
    F_CACHES,
    F_WAIT
  } flush_state_t;

  flush_state_t state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= F_IDLE;
    end else begin
      case (state)
        F_IDLE: begin
          if (cfg_flush_start) begin
            state <= F_DRAIN;
          end
        end
        F_DRAIN: begin
          if (flush_lines_drained) begin
            state <= F_CACHES;
          end
        end
        F_CACHES: begin
          state <= F_WAIT;
        end
        F_WAIT: begin
          if (!ctr_flush_busy && !mac_flush_busy && !flush_wbk_east) begin
            state <= F_IDLE;
          end
        end
        default: begin
          state <= F_IDLE;
        end
      endcase
    end
  end

  assign flush_start = (state == F_IDLE) && cfg_flush_start;
  assign cache_flush_start = (state == F_CACHES);
  assign sts_flush_busy = (state != F_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
      sts_key_busy <= 1'b0;
    end else begin
      sts_idle <= request_idle && lookup_idle && write_buffer_idle && reorder_idle && sched_idle && ctr_idle && mac_idle;
      sts_key_busy <= request_key_busy || write_buffer_key_busy || reorder_key_busy;
    end
  end

endmodule
