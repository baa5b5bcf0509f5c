// DRAM scheduler model on the east port, with out-of-order returns and credits
module ime_sched_model
  import ime_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checking,
  input  int           min_delay,
  input  int           max_delay,
  input  int           cmd_ready_pct,
  input  int           wdata_ready_pct,
  input  logic         cmd_hold,
  input  logic         in_order,
  input  logic [39:0]  hold_addr,
  input  int           hold_lines,
  input  logic         trace,
  input  logic         sched_cmd_valid,
  output logic         sched_cmd_ready,
  input  logic         sched_cmd_write,
  input  logic [39:0]  sched_cmd_addr,
  input  logic [7:0]   sched_cmd_id,
  input  logic         sched_wdata_valid,
  output logic         sched_wdata_ready,
  input  logic [255:0] sched_wdata,
  input  logic         sched_wdata_last,
  output logic         sched_rdata_valid,
  output logic [255:0] sched_rdata,
  output logic [7:0]   sched_rdata_id,
  output logic         sched_rdata_last,
  input  logic         sched_rdata_credit,
  output int           reads_pending,
  output int           writes_pending,
  output int           credits,
  output int           held_passed
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [7:0] id;
    logic [39:0] addr;
    longint due;
    int after_write;
    bit loaded;
    logic [511:0] data;
  } read_entry_t;

  read_entry_t reads [$];
  logic [39:0] write_addr [$];
  int write_seq [$];
  logic [255:0] beat_data [$];
  logic beat_last [$];
  int write_count;
  longint cycle;
  bit id_busy [128];
  bit sending;
  read_entry_t current;

  int since_reset;
  int lines_sent;
  bit cmd_waiting;
  logic [48:0] cmd_payload;
  bit wdata_waiting;
  logic [256:0] wdata_payload;

  initial begin
    sched_cmd_ready = 1'b0;
    sched_wdata_ready = 1'b0;
    sched_rdata_valid = 1'b0;
    sched_rdata = '0;
    sched_rdata_id = '0;
    sched_rdata_last = 1'b0;
    write_count = 0;
    cycle = 0;
    credits = 0;
    sending = 0;
    since_reset = 0;
    lines_sent = 0;
    cmd_waiting = 0;
    wdata_waiting = 0;
    cmd_payload = '0;
    wdata_payload = '0;
    reads_pending = 0;
    writes_pending = 0;
    held_passed = 0;
    for (int i = 0; i < 128; i++) id_busy[i] = 0;
  end

  function automatic int last_write_to(logic [39:0] addr);
    int seq;
    seq = -1;
    foreach (write_addr[i]) if (write_addr[i] == addr) seq = write_seq[i];
    return seq;
  endfunction

  function automatic int pick_read();
    int eligible [$];
    foreach (reads[i]) begin
      if (hold_lines > 0 && reads[i].addr == hold_addr && held_passed < hold_lines) continue;
      if (reads[i].loaded && reads[i].due <= cycle) eligible.push_back(i);
      if (in_order) break;
    end
    if (eligible.size() == 0) return -1;
    return eligible[$urandom_range(eligible.size() - 1)];
  endfunction

  always @(posedge clk) begin
    read_entry_t entry;
    int pick;
    int seq;
    cycle++;

    if (!rst_n) begin
      reads.delete();
      write_addr.delete();
      write_seq.delete();
      beat_data.delete();
      beat_last.delete();
      credits = 0;
      sending = 0;
      since_reset = 0;
      lines_sent = 0;
      cmd_waiting = 0;
      wdata_waiting = 0;
      for (int i = 0; i < 128; i++) id_busy[i] = 0;
      sched_rdata_valid <= 1'b0;
      sched_rdata_last <= 1'b0;
    end else begin

      // Handshake stability
      if (checking) begin
        if ($isunknown({sched_cmd_valid, sched_wdata_valid, sched_rdata_credit})) begin
          model.fail("east control output unknown");
        end
        if (cmd_waiting && !(sched_cmd_valid && {sched_cmd_write, sched_cmd_addr, sched_cmd_id} == cmd_payload)) begin
          model.fail("sched_cmd dropped or changed while waiting for ready");
        end
        if (wdata_waiting && !(sched_wdata_valid && {sched_wdata_last, sched_wdata} == wdata_payload)) begin
          model.fail("sched_wdata dropped or changed while waiting for ready");
        end
        model.protocol_checks++;
      end
      cmd_waiting = sched_cmd_valid && !sched_cmd_ready;
      cmd_payload = {sched_cmd_write, sched_cmd_addr, sched_cmd_id};
      wdata_waiting = sched_wdata_valid && !sched_wdata_ready;
      wdata_payload = {sched_wdata_last, sched_wdata};

      // Credits, all of them granted again after a reset
      since_reset++;
      if (sched_rdata_credit) begin
        credits++;
        if (credits > CREDITS) model.fail($sformatf("credit count %0d exceeds %0d", credits, CREDITS));
      end
      if (checking && since_reset == 200 && lines_sent == 0 && credits != CREDITS) begin
        model.fail($sformatf("%0d credits granted in the 200 cycles after reset, expected %0d", credits, CREDITS));
      end

      // Commands. A read that follows a write to its line takes its data once that write is complete.
      if (sched_cmd_valid && sched_cmd_ready) begin
        if (trace) begin
          $display("trace %0d: east %s %h id %0d", cycle, sched_cmd_write ? "write" : "read", sched_cmd_addr, sched_cmd_id);
        end
        if (sched_cmd_write) begin
          write_addr.push_back(sched_cmd_addr);
          write_seq.push_back(write_count);
          write_count++;
        end else begin
          if (sched_cmd_id >= 128) model.fail($sformatf("read id %0d out of range", sched_cmd_id));
          else if (id_busy[sched_cmd_id[6:0]]) model.fail($sformatf("read id %0d reused while outstanding", sched_cmd_id));
          id_busy[sched_cmd_id[6:0]] = 1;
          entry.id = sched_cmd_id;
          entry.addr = sched_cmd_addr;
          entry.due = cycle + longint'(min_delay) + longint'($urandom_range(max_delay - min_delay)) - 1;
          entry.after_write = last_write_to(sched_cmd_addr);
          entry.loaded = entry.after_write < 0;
          entry.data = entry.loaded ? model.east_read(sched_cmd_addr, sched_cmd_id) : '0;
          reads.push_back(entry);
        end
      end

      // Write data, paired with commands in order
      if (sched_wdata_valid && sched_wdata_ready) begin
        beat_data.push_back(sched_wdata);
        beat_last.push_back(sched_wdata_last);
      end
      while (write_addr.size() > 0 && beat_data.size() >= 2) begin
        if (beat_last[0] != 1'b0 || beat_last[1] != 1'b1) begin
          model.fail($sformatf("write to %h: last flags %0d %0d on its beats", write_addr[0], beat_last[0], beat_last[1]));
        end
        model.east_write(write_addr[0], {beat_data[1], beat_data[0]});
        seq = write_seq[0];
        void'(write_addr.pop_front());
        void'(write_seq.pop_front());
        void'(beat_data.pop_front());
        void'(beat_data.pop_front());
        void'(beat_last.pop_front());
        void'(beat_last.pop_front());
        foreach (reads[i]) begin
          if (!reads[i].loaded && reads[i].after_write == seq) begin
            reads[i].data = model.east_read(reads[i].addr, reads[i].id);
            reads[i].loaded = 1;
          end
        end
      end

      // Read data, beat 1 right after beat 0, and a new line only on a credit
      if (sending) begin
        sched_rdata_valid <= 1'b1;
        sched_rdata <= current.data[511:256];
        sched_rdata_id <= current.id;
        sched_rdata_last <= 1'b1;
        model.arrival[current.addr] = cycle + 1;
        id_busy[current.id[6:0]] = 0;
        sending = 0;
      end else begin
        pick = credits > 0 ? pick_read() : -1;
        if (pick >= 0) begin
          if (trace) $display("trace %0d: east return %h id %0d", cycle, reads[pick].addr, reads[pick].id);
          current = reads[pick];
          reads.delete(pick);
          if (hold_lines > 0 && current.addr != hold_addr && current.id < 64) held_passed++;
          credits--;
          lines_sent++;
          sending = 1;
          sched_rdata_valid <= 1'b1;
          sched_rdata <= current.data[255:0];
          sched_rdata_id <= current.id;
          sched_rdata_last <= 1'b0;
        end else begin
          sched_rdata_valid <= 1'b0;
          sched_rdata_last <= 1'b0;
        end
      end
    end

    if (hold_lines == 0) held_passed = 0;
    reads_pending = reads.size() + (sending ? 1 : 0);
    writes_pending = write_addr.size() + beat_data.size();
    sched_cmd_ready <= !cmd_hold && ($urandom_range(99) < cmd_ready_pct);
    sched_wdata_ready <= $urandom_range(99) < wdata_ready_pct;
  end

endmodule
