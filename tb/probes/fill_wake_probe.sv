// Lookup waits on metadata fills, bound into the testbench for diagnosis only
module fill_wake_probe;

  // A job whose probe found its line on the way (a fill slot already fetching it) and whose fill
  // then completed before the job reached its wait state has lost that wake-up. It waits for the
  // next fill of the cache, or for the cache to have none active.
  localparam int ENTRIES = 8;

  longint cycle;
  int     dup_slot [2][ENTRIES];
  longint dup_cycle [2][ENTRIES];
  longint done_cycle [2][3];
  bit     lost [ENTRIES];
  longint wait_start [ENTRIES];
  logic [1:0] state_before [ENTRIES];

  int     waits;
  int     lost_waits;
  longint wait_cycles;
  longint lost_cycles;
  longint lost_max;
  int     lost_over_40;
  int     ctr_direct;
  int     mac_direct;
  int     ctr_parked;
  int     mac_parked;
  longint ctr_hold_cycles;
  longint mac_hold_cycles;

  initial begin
    cycle = 0;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < ENTRIES; i++) dup_cycle[c][i] = -1;
      for (int f = 0; f < 3; f++) done_cycle[c][f] = -1;
    end
    for (int i = 0; i < ENTRIES; i++) state_before[i] = 2'd0;
  end

  // Duplicate misses at stage 2 of each cache, and fill completions by slot
  always @(posedge iowaite_ime_tb.core_clk) begin
    cycle++;

    if (iowaite_ime_tb.dut.u_lookup.st_valid[2]) begin
      automatic int idx = iowaite_ime_tb.dut.u_lookup.st_index[2];
      dup_cycle[0][idx] = -1;
      dup_cycle[1][idx] = -1;
      if (iowaite_ime_tb.dut.u_counter_cache.miss_seen && iowaite_ime_tb.dut.u_counter_cache.miss_dup) begin
        for (int f = 0; f < 3; f++) begin
          if (iowaite_ime_tb.dut.u_counter_cache.f_state[f] != 0
              && iowaite_ime_tb.dut.u_counter_cache.f_tag[f] == iowaite_ime_tb.dut.u_counter_cache.s2_tag
              && iowaite_ime_tb.dut.u_counter_cache.f_set[f] == iowaite_ime_tb.dut.u_counter_cache.s2_set) begin
            dup_slot[0][idx] = f;
            dup_cycle[0][idx] = cycle;
          end
        end
      end
      if (iowaite_ime_tb.dut.u_mac_cache.miss_seen && iowaite_ime_tb.dut.u_mac_cache.miss_dup) begin
        for (int f = 0; f < 3; f++) begin
          if (iowaite_ime_tb.dut.u_mac_cache.f_state[f] != 0
              && iowaite_ime_tb.dut.u_mac_cache.f_tag[f] == iowaite_ime_tb.dut.u_mac_cache.s2_tag
              && iowaite_ime_tb.dut.u_mac_cache.f_set[f] == iowaite_ime_tb.dut.u_mac_cache.s2_set) begin
            dup_slot[1][idx] = f;
            dup_cycle[1][idx] = cycle;
          end
        end
      end
    end

    if (iowaite_ime_tb.dut.u_counter_cache.fill_done) begin
      done_cycle[0][iowaite_ime_tb.dut.u_counter_cache.fcp_wr_slot] = cycle;
    end
    if (iowaite_ime_tb.dut.u_mac_cache.fill_done) begin
      done_cycle[1][iowaite_ime_tb.dut.u_mac_cache.fcp_wr_slot] = cycle;
    end

    // Direct and parked fills, and cycles in which a cache held its probes
    if (iowaite_ime_tb.dut.u_counter_cache.fill_direct) ctr_direct++;
    if (iowaite_ime_tb.dut.u_mac_cache.fill_direct) mac_direct++;
    if (iowaite_ime_tb.dut.u_counter_cache.fill_parked_valid) ctr_parked++;
    if (iowaite_ime_tb.dut.u_mac_cache.fill_parked_valid) mac_parked++;
    if (iowaite_ime_tb.dut.u_counter_cache.port_hold) ctr_hold_cycles++;
    if (iowaite_ime_tb.dut.u_mac_cache.port_hold) mac_hold_cycles++;

    // Entries entering and leaving their wait for a fill
    for (int i = 0; i < ENTRIES; i++) begin
      automatic logic [1:0] state = iowaite_ime_tb.dut.u_lookup.e_state[i];
      automatic bit valid = iowaite_ime_tb.dut.u_lookup.e_valid[i];
      if (valid && state == 2'd2 && state_before[i] != 2'd2) begin
        wait_start[i] = cycle;
        lost[i] = 0;
        for (int c = 0; c < 2; c++) begin
          automatic bit missed = (c == 0) ? iowaite_ime_tb.dut.u_lookup.e_miss_ctr[i] : iowaite_ime_tb.dut.u_lookup.e_miss_mac[i];
          if (missed && dup_cycle[c][i] >= 0 && done_cycle[c][dup_slot[c][i]] >= dup_cycle[c][i]) begin
            lost[i] = 1;
          end
        end
      end
      if (state_before[i] == 2'd2 && !(valid && state == 2'd2)) begin
        automatic longint length = cycle - wait_start[i];
        waits++;
        wait_cycles += length;
        if (lost[i]) begin
          lost_waits++;
          lost_cycles += length;
          if (length > lost_max) lost_max = length;
          if (length > 40) lost_over_40++;
        end
      end
      state_before[i] = valid ? state : 2'd0;
    end
  end

  final begin
    $display("probe: fill waits %0d, %0d cycles in all", waits, wait_cycles);
    $display("probe: fill waits whose fill had completed before the wait began %0d, %0d cycles in all, longest %0d, %0d over 40",
             lost_waits, lost_cycles, lost_max, lost_over_40);
    $display("probe: direct fills %0d counter, %0d tag; parked fills %0d counter, %0d tag",
             ctr_direct, mac_direct, ctr_parked, mac_parked);
    $display("probe: cycles with probes held for a waiting port %0d counter, %0d tag", ctr_hold_cycles, mac_hold_cycles);
  end

endmodule
