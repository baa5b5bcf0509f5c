// Lane slot count over the workload run's rate window, bound into the testbench for diagnosis only
module lane_slot_probe;
  int window_cycles;
  int blocks_taken;
  int slots_lost;
  bit reported;
  bit in_window;

  always @(posedge iowaite_ime_tb.core_clk) begin
    in_window = iowaite_ime_tb.window_first == 300
                && iowaite_ime_tb.accepted_requests >= iowaite_ime_tb.window_first
                && iowaite_ime_tb.accepted_requests < iowaite_ime_tb.window_last;
    if (in_window) begin
      window_cycles++;
      if (iowaite_ime_tb.dut.u_keystream.in_ready) begin
        if (iowaite_ime_tb.dut.u_keystream.in_valid) begin
          blocks_taken++;
        end else begin
          slots_lost++;
          $display("probe: lane slot lost at cycle %0d, issue queue %0d, issuer active %b",
                   iowaite_ime_tb.core_cycle, iowaite_ime_tb.dut.u_lookup.aq_count,
                   iowaite_ime_tb.dut.u_lookup.bi_active);
        end
      end
    end else if (window_cycles > 0 && !reported) begin
      reported = 1;
      $display("probe: window %0d cycles, %0d blocks taken, %0d lane slots lost", window_cycles, blocks_taken,
               slots_lost);
    end
  end
endmodule

bind iowaite_ime_tb lane_slot_probe u_lane_slot_probe ();
