// Lane slots over the workload run's rate windows, bound into the testbench for diagnosis only
module lane_slot_probe;

  // Windows: the mixed traffic, the reads alone, and the cold stream's 192 measured reads
  string window_name;
  int    cold_first;
  int    window_cycles;
  int    blocks_taken;
  int    slots_lost;
  bit    in_window;
  bit    was_in_window;
  bit    in_gap;

  // Intake outcome a cycle, and what held the write buffer's beat writer
  string intake_cause;
  string letter;
  string beat_letter;
  string history;
  string table_history;
  string beat_history;
  int    intake_count [string];
  int    port_use [string];
  int    mask_port_cycles;
  int    mask_wait_cycles;
  int    rob_port_cycles;
  int    port_cycles;
  int    fill_copy_wait;

  // Job table by state
  int table_ready;
  int table_busy;
  int table_line;
  int table_fill;
  int table_reads;

  // Lost slots by the cause seen where each gap starts
  string gap_cause;
  int    lost_by_cause [string];
  int    gap_length;

  // Read slot phases: intake to read command, command to arrival, arrival to release
  longint slot_alloc [64];
  longint slot_cmd [64];
  longint slot_arrive [64];
  longint phase_sum [3];
  int     phase_count;
  longint phase_max [3];

  // Cycles in which the head's line had arrived and was not released, by reason
  int    head_wait [string];

  initial begin
    cold_first = -1;
  end

  always @(posedge iowaite_ime_tb.core_clk) begin
    automatic int h = iowaite_ime_tb.dut.u_reorder_buffer.head;
    if (in_window && iowaite_ime_tb.dut.u_reorder_buffer.count != 0 && slot_arrive[h] > slot_alloc[h]
        && !iowaite_ime_tb.dut.u_reorder_buffer.rel_start && !iowaite_ime_tb.dut.u_reorder_buffer.rel_second) begin
      if (!iowaite_ime_tb.dut.u_reorder_buffer.head_mask) head_wait["mask not written"]++;
      else if (!iowaite_ime_tb.dut.u_reorder_buffer.head_ks) head_wait["keystream not in"]++;
      else if (!iowaite_ime_tb.dut.u_reorder_buffer.head_ready) head_wait["check not done"]++;
      else if (iowaite_ime_tb.dut.u_write_buffer.park_valid) head_wait["write-buffer port: park"]++;
      else if (iowaite_ime_tb.dut.u_write_buffer.park_next) head_wait["write-buffer port: park next cycle"]++;
      else if (iowaite_ime_tb.dut.u_write_buffer.data_reserved) head_wait["write-buffer port: second release beat or merge"]++;
      else if (iowaite_ime_tb.dut.u_write_buffer.amr_valid) head_wait["mask port: arrival read"]++;
      else if (iowaite_ime_tb.dut.u_write_buffer.pw_full) head_wait["mask port: pad write"]++;
      else if (!iowaite_ime_tb.dut.u_reorder_buffer.rel_wb_ok) head_wait["mask port: write beat"]++;
      else head_wait["keystream hold"]++;
    end
  end

  always @(posedge iowaite_ime_tb.core_clk) begin
    if (iowaite_ime_tb.dut.u_reorder_buffer.alloc_valid) begin
      slot_alloc[iowaite_ime_tb.dut.u_reorder_buffer.slot_next] = iowaite_ime_tb.core_cycle;
    end
    if (iowaite_ime_tb.dut.rcmd_valid && iowaite_ime_tb.dut.rcmd_ready) begin
      slot_cmd[iowaite_ime_tb.dut.rcmd_id[5:0]] = iowaite_ime_tb.core_cycle;
    end
    if (iowaite_ime_tb.dut.sched_rdata_valid && !iowaite_ime_tb.dut.sched_rdata_last
        && iowaite_ime_tb.dut.sched_rdata_id < 64) begin
      slot_arrive[iowaite_ime_tb.dut.sched_rdata_id[5:0]] = iowaite_ime_tb.core_cycle;
    end
    if (in_window && iowaite_ime_tb.dut.u_reorder_buffer.rel_start) begin
      automatic int h = iowaite_ime_tb.dut.u_reorder_buffer.head;
      automatic longint d [3];
      d[0] = slot_cmd[h] - slot_alloc[h];
      d[1] = slot_arrive[h] - slot_cmd[h];
      d[2] = iowaite_ime_tb.core_cycle - slot_arrive[h];
      if (d[0] >= 0 && d[1] >= 0 && d[2] >= 0) begin
        for (int k = 0; k < 3; k++) begin
          phase_sum[k] += d[k];
          if (d[k] > phase_max[k]) phase_max[k] = d[k];
        end
        phase_count++;
      end
    end
  end

  always @(posedge iowaite_ime_tb.core_clk) begin
    // Which window, if any
    in_window = 1'b0;
    if (iowaite_ime_tb.window_first >= 0 && iowaite_ime_tb.accepted_requests >= iowaite_ime_tb.window_first
        && iowaite_ime_tb.accepted_requests < iowaite_ime_tb.window_last) begin
      in_window = 1'b1;
      window_name = (iowaite_ime_tb.window_first == 300) ? "mixed" : "reads alone";
      if (window_name == "reads alone") begin
        cold_first = iowaite_ime_tb.window_last + 50;
      end
    end else if (cold_first > 0 && iowaite_ime_tb.accepted_requests >= cold_first + 32
                 && iowaite_ime_tb.accepted_requests < cold_first + 224) begin
      in_window = 1'b1;
      window_name = "cold stream";
    end

    // Intake
    if (!iowaite_ime_tb.dut.u_request.h_valid) begin
      intake_cause = "front end empty";
      letter = "e";
    end else if (!iowaite_ime_tb.dut.u_request.in_act) begin
      intake_cause = !iowaite_ime_tb.dut.u_write_buffer.cam_drain ? "query" : "query refused (drain match)";
      letter = !iowaite_ime_tb.dut.u_write_buffer.cam_drain ? "q" : "D";
    end else if (iowaite_ime_tb.dut.u_request.rq_pop) begin
      intake_cause = "taken";
      letter = iowaite_ime_tb.dut.u_request.h_write ? "W" : "R";
    end else if (!iowaite_ime_tb.dut.u_request.h_write && !iowaite_ime_tb.dut.u_request.slot_ok) begin
      intake_cause = "read: reorder slots full";
      letter = "S";
    end else if (!iowaite_ime_tb.dut.u_request.h_write && iowaite_ime_tb.dut.u_request.h_key_ok) begin
      intake_cause = "read: job table full";
      letter = "J";
    end else if (!iowaite_ime_tb.dut.u_request.bj_ready) begin
      intake_cause = "beat queue full";
      letter = "B";
    end else if (iowaite_ime_tb.dut.u_request.q_merge_hit) begin
      intake_cause = "write: merge refused";
      letter = "M";
    end else begin
      intake_cause = "write: no free line";
      letter = "L";
    end

    // Beat writer
    if (!iowaite_ime_tb.dut.u_write_buffer.bw_active) begin
      beat_letter = ".";
    end else if (iowaite_ime_tb.dut.u_write_buffer.bw_data_gnt) begin
      beat_letter = "g";
    end else if (iowaite_ime_tb.dut.u_write_buffer.bw_mask_gnt) begin
      beat_letter = "m";
    end else if (iowaite_ime_tb.dut.u_write_buffer.bw_mask_phase || iowaite_ime_tb.dut.u_write_buffer.bw_mask_rmw_pending) begin
      beat_letter = "x";
    end else if (iowaite_ime_tb.dut.u_write_buffer.bw_rmw_pending) begin
      beat_letter = "w";
    end else if (!iowaite_ime_tb.dut.u_write_buffer.beat_valid) begin
      beat_letter = "n";
    end else if (iowaite_ime_tb.dut.u_write_buffer.park_valid) begin
      beat_letter = "p";
    end else if (iowaite_ime_tb.dut.u_write_buffer.data_second_rel || iowaite_ime_tb.dut.u_write_buffer.rel_start) begin
      beat_letter = "r";
    end else if (iowaite_ime_tb.dut.u_write_buffer.s_data_gnt) begin
      beat_letter = "s";
    end else if (iowaite_ime_tb.dut.u_write_buffer.ctr_fcp_gnt || iowaite_ime_tb.dut.u_write_buffer.mac_fcp_gnt) begin
      beat_letter = "f";
    end else if (iowaite_ime_tb.dut.u_write_buffer.k_data_gnt) begin
      beat_letter = "k";
    end else begin
      beat_letter = "d";
    end

    table_ready = 0;
    table_busy = 0;
    table_line = 0;
    table_fill = 0;
    table_reads = 0;
    for (int i = 0; i < 8; i++) begin
      if (iowaite_ime_tb.dut.u_lookup.e_valid[i]) begin
        case (iowaite_ime_tb.dut.u_lookup.e_state[i])
          2'd0: table_ready++;
          2'd1: table_line++;
          2'd2: table_fill++;
          default: table_busy++;
        endcase
        if (iowaite_ime_tb.dut.u_lookup.e_kind[i] == 2'd0) begin
          table_reads++;
        end
      end
    end

    history = {history, letter};
    beat_history = {beat_history, beat_letter};
    table_history = {table_history, $sformatf("%0d", table_ready + table_busy + table_line + table_fill)};
    if (history.len() > 60) begin
      history = history.substr(1, history.len() - 1);
      beat_history = beat_history.substr(1, beat_history.len() - 1);
      table_history = table_history.substr(1, table_history.len() - 1);
    end

    if (in_window) begin
      window_cycles++;
      if (intake_cause != "taken" && intake_cause != "query") begin
        intake_count[intake_cause]++;
      end
      // Data port by kind: a line's own accesses, then the rest
      if (iowaite_ime_tb.dut.u_write_buffer.data_ce) begin
        if (iowaite_ime_tb.dut.u_write_buffer.park_valid) begin
          if (iowaite_ime_tb.dut.u_write_buffer.park_line >= 7'd64 && iowaite_ime_tb.dut.u_write_buffer.park_line < 7'd72) port_use["other: fill parking"]++;
          else if (iowaite_ime_tb.dut.u_write_buffer.park_line == 7'd127) port_use["other: merge read parking"]++;
          else port_use["own: read parking"]++;
        end
        else if (iowaite_ime_tb.dut.u_write_buffer.data_second_rel || iowaite_ime_tb.dut.u_write_buffer.rel_start) port_use["own: release"]++;
        else if (iowaite_ime_tb.dut.u_write_buffer.s_data_gnt) port_use["own: send"]++;
        else if (iowaite_ime_tb.dut.u_write_buffer.ctr_fcp_gnt || iowaite_ime_tb.dut.u_write_buffer.mac_fcp_gnt) port_use["other: fill copy"]++;
        else if (iowaite_ime_tb.dut.u_write_buffer.k_data_gnt) port_use["other: late check"]++;
        else if (iowaite_ime_tb.dut.u_write_buffer.bw_rmw_pending) port_use["own: write beat"]++;
        else if (iowaite_ime_tb.dut.u_write_buffer.bw_data_gnt && iowaite_ime_tb.dut.u_write_buffer.bw_data_rmw) port_use["other: merging write, old beat read"]++;
        else if (iowaite_ime_tb.dut.u_write_buffer.bw_data_gnt) port_use["own: write beat"]++;
        else port_use["other: partial line merge"]++;
      end
      port_cycles++;
      if (!iowaite_ime_tb.dut.u_write_buffer.data_ce) port_use["idle"]++;
      if (iowaite_ime_tb.dut.u_write_buffer.ctr_fcp_req || iowaite_ime_tb.dut.u_write_buffer.mac_fcp_req) fill_copy_wait++;
      if (iowaite_ime_tb.dut.u_write_buffer.mask_ce) mask_port_cycles++;
      if (iowaite_ime_tb.dut.u_write_buffer.bw_mask_phase && !iowaite_ime_tb.dut.u_write_buffer.data_ce
          && iowaite_ime_tb.dut.u_write_buffer.bq_count >= 2 && iowaite_ime_tb.dut.u_write_buffer.beat_valid) begin
        mask_wait_cycles++;
      end
      if (iowaite_ime_tb.dut.u_reorder_buffer.lo_ce) rob_port_cycles++;
      if (iowaite_ime_tb.dut.u_keystream.in_ready) begin
        if (iowaite_ime_tb.dut.u_keystream.in_valid) begin
          blocks_taken++;
          if (in_gap && gap_length > 8) begin
            $display("probe: %s: gap of %0d slots ends at cycle %0d (%s)", window_name, gap_length,
                     iowaite_ime_tb.core_cycle, gap_cause);
          end
          in_gap = 1'b0;
        end else begin
          slots_lost++;
          if (!in_gap) begin
            in_gap = 1'b1;
            gap_length = 0;
            gap_cause = classify_gap(history, table_ready, table_busy, table_fill);
            $display("probe: %s: gap at cycle %0d, jobs %0d ready %0d busy %0d wait-line %0d wait-fill (%0d reads), credits %0d, reorder slots %0d, write contexts %0d",
                     window_name, iowaite_ime_tb.core_cycle, table_ready, table_busy, table_line, table_fill, table_reads,
                     iowaite_ime_tb.dut.u_lookup.credits, iowaite_ime_tb.dut.u_reorder_buffer.count,
                     iowaite_ime_tb.dut.u_write_buffer.cx_count);
            $display("probe:   intake %s", history);
            $display("probe:   jobs   %s", table_history);
            $display("probe:   beats  %s", beat_history);
          end
          gap_length++;
          lost_by_cause[gap_cause]++;
        end
      end
    end else if (was_in_window) begin
      $display("probe: %s: window %0d cycles, %0d blocks taken, %0d lane slots lost", window_name, window_cycles,
               blocks_taken, slots_lost);
      foreach (port_use[user]) begin
        $display("probe: %s: write-buffer data port '%s' %0d cycles (%0.1f%%)", window_name, user, port_use[user],
                 100.0 * port_use[user] / port_cycles);
      end
      $display("probe: %s: cycles with a fill copy asking for the data port %0d", window_name, fill_copy_wait);
      $display("probe: %s: mask port %0d cycles, reorder-buffer low half %0d cycles", window_name, mask_port_cycles,
               rob_port_cycles);
      $display("probe: %s: data port idle while the next write's beat waits behind a mask %0d cycles", window_name,
               mask_wait_cycles);
      foreach (lost_by_cause[cause]) begin
        $display("probe: %s: lane slots lost behind '%s' %0d", window_name, cause, lost_by_cause[cause]);
      end
      if (phase_count > 0) begin
        $display("probe: %s: read slot mean (max) cycles, intake to command %0.1f (%0d), command to arrival %0.1f (%0d), arrival to release %0.1f (%0d), %0d reads",
                 window_name, real'(phase_sum[0]) / phase_count, phase_max[0], real'(phase_sum[1]) / phase_count,
                 phase_max[1], real'(phase_sum[2]) / phase_count, phase_max[2], phase_count);
      end
      foreach (head_wait[cause]) begin
        $display("probe: %s: head arrived and not released, '%s' %0d cycles", window_name, cause, head_wait[cause]);
      end
      head_wait.delete();
      lost_by_cause.delete();
      phase_sum = '{0, 0, 0};
      phase_max = '{0, 0, 0};
      phase_count = 0;
      foreach (intake_count[cause]) begin
        $display("probe: %s: intake '%s' %0d cycles", window_name, cause, intake_count[cause]);
      end
      window_cycles = 0;
      blocks_taken = 0;
      slots_lost = 0;
      mask_port_cycles = 0;
      mask_wait_cycles = 0;
      rob_port_cycles = 0;
      port_cycles = 0;
      fill_copy_wait = 0;
      port_use.delete();
      intake_count.delete();
      in_gap = 1'b0;
      if (window_name == "cold stream") begin
        cold_first = -1;
      end
    end
    was_in_window = in_window;
  end
  // A gap is put down to waiting fills when no job is ready or busy, else to what most often held the
  // intake over the last 60 cycles
  function automatic string classify_gap(string past, int ready, int busy, int fill);
    int counts [string];
    string best;
    int best_count;
    if (fill > 0 && ready == 0 && busy == 0) return "metadata fill";
    for (int i = 0; i < past.len(); i++) begin
      string c;
      c = past.substr(i, i);
      if (c != "q" && c != "R" && c != "W") counts[c]++;
    end
    best = "";
    best_count = 0;
    foreach (counts[c]) begin
      if (counts[c] > best_count) begin
        best = c;
        best_count = counts[c];
      end
    end
    case (best)
      "S": return "reorder slots full";
      "J": return "job table full";
      "B": return "beat queue full";
      "D": return "drain match";
      "M": return "merge refused";
      "L": return "no free write line";
      "e": return "front end empty";
      default: return ready > 0 ? "ready job not launched" : "other";
    endcase
  endfunction
endmodule

bind iowaite_ime_tb lane_slot_probe u_lane_slot_probe ();
