// Fill timings taken by each metadata cache, for diagnosis only
module late_fill_probe;
  int counts [string];
  wire late_any = ime_late_fill_tb.dut.u_counter_cache.fill_first_late || ime_late_fill_tb.dut.u_counter_cache.fill_second_from_late
                  || ime_late_fill_tb.dut.u_mac_cache.fill_first_late || ime_late_fill_tb.dut.u_mac_cache.fill_second_from_late;
  always @(posedge ime_late_fill_tb.core_clk) begin
    if (ime_late_fill_tb.dut.u_counter_cache.fill_arrive && ime_late_fill_tb.dut.u_counter_cache.fill_waits) begin
      if (!ime_late_fill_tb.dut.u_counter_cache.fill_direct) counts["counter parked"]++;
      else if (ime_late_fill_tb.dut.u_counter_cache.fill_on_time) counts["counter on time"]++;
      else if (ime_late_fill_tb.dut.u_counter_cache.fill_second_late) counts["counter second late"]++;
      else counts["counter both late"]++;
    end
    if (ime_late_fill_tb.dut.u_mac_cache.fill_arrive && ime_late_fill_tb.dut.u_mac_cache.fill_waits) begin
      if (!ime_late_fill_tb.dut.u_mac_cache.fill_direct) counts["MAC parked"]++;
      else if (ime_late_fill_tb.dut.u_mac_cache.fill_on_time) counts["MAC on time"]++;
      else if (ime_late_fill_tb.dut.u_mac_cache.fill_second_late) counts["MAC second late"]++;
      else counts["MAC both late"]++;
    end
    // A late fill next to another arrival on the boundary register
    if (ime_late_fill_tb.dut.u_counter_cache.fill_second_from_late && ime_late_fill_tb.dut.u_sched_if.br_valid)
      counts["counter late beat with a new line in the boundary register"]++;
    if (ime_late_fill_tb.dut.u_mac_cache.fill_second_from_late && ime_late_fill_tb.dut.u_sched_if.br_valid)
      counts["MAC late beat with a new line in the boundary register"]++;
    if (ime_late_fill_tb.dut.u_counter_cache.fill_second_from_late && ime_late_fill_tb.dut.u_mac_cache.fill_direct)
      counts["counter late beat with a MAC fill taken in"]++;
    if (ime_late_fill_tb.dut.u_mac_cache.fill_second_from_late && ime_late_fill_tb.dut.u_counter_cache.fill_direct)
      counts["MAC late beat with a counter fill taken in"]++;
    if ((ime_late_fill_tb.dut.u_counter_cache.fill_second_from_late || ime_late_fill_tb.dut.u_mac_cache.fill_second_from_late)
        && ime_late_fill_tb.dut.u_sched_if.br_valid && ime_late_fill_tb.dut.u_sched_if.br_park)
      counts["late beat with a parking line in the boundary register"]++;
    if (ime_late_fill_tb.dut.u_counter_cache.u1_valid && ime_late_fill_tb.dut.u_counter_cache.fill_second_wait) counts["counter update between late beats"]++;
    if (ime_late_fill_tb.dut.u_mac_cache.u1_valid && ime_late_fill_tb.dut.u_mac_cache.fill_second_wait) counts["MAC update capture between beats"]++;
    if (ime_late_fill_tb.dut.u_counter_cache.s4_inc && ime_late_fill_tb.dut.u_counter_cache.fill_second_wait) counts["counter increment capture between beats"]++;
    if (ime_late_fill_tb.dut.u_counter_cache.fcp_cap_pending && ime_late_fill_tb.dut.u_counter_cache.fill_second_wait) counts["counter copy capture between beats"]++;
    if (ime_late_fill_tb.dut.u_mac_cache.fcp_cap_pending && ime_late_fill_tb.dut.u_mac_cache.fill_second_wait) counts["MAC copy capture between beats"]++;
    if (late_any && ime_late_fill_tb.dut.u_sched_if.br_valid && ime_late_fill_tb.dut.u_sched_if.br_slot_line)
      counts["late load with a data line in the boundary register"]++;
    if (late_any && ime_late_fill_tb.dut.u_sched_if.mac_busy_now)
      counts["late load while an arrival is checked from the arrival register"]++;
    if (late_any && ime_late_fill_tb.dut.u_sched_if.ar_valid && ime_late_fill_tb.dut.u_sched_if.ar_fill)
      counts["late load while a fill line parks from the arrival register"]++;
    if (late_any && ime_late_fill_tb.dut.u_sched_if.ar_valid && !ime_late_fill_tb.dut.u_sched_if.ar_fill)
      counts["late load while a data line parks from the arrival register"]++;
  end
  final begin
    foreach (counts[k]) $display("late fill probe: %s %0d", k, counts[k]);
  end
endmodule

bind ime_late_fill_tb late_fill_probe u_late_fill_probe ();
