// Metadata fills that park instead of going straight in, by the reservation that blocked them, for diagnosis only
module fill_park_probe;

  fill_park_cache #(.NAME("counter cache")) u_counter ();
  fill_park_cache #(.NAME("MAC cache")) u_mac ();

endmodule

module fill_park_cache #(
  parameter string NAME = "counter cache"
);

  // Owner of each booked cycle of the data port and the modify register, shifted like the busy vectors
  string  dp_owner [8];
  string  rq_owner [8];
  longint cycle;

  int arrivals;
  int direct;
  int parked;
  int blocked_by [string];
  int pattern_free [string];

  // Booked data-port cycles that blocked a fill, judged in the booked cycle itself
  longint check_cycle [$];
  bit     check_way [$];
  int     booked_use [string];

  string kind;
  string reasons;
  bit    fill_way;

  always @(posedge iowaite_ime_tb.core_clk) begin
    if (NAME == "counter cache") begin
      sample(iowaite_ime_tb.dut.u_counter_cache.fill_arrive, iowaite_ime_tb.dut.u_counter_cache.fill_waits,
             iowaite_ime_tb.dut.u_counter_cache.fill_direct, iowaite_ime_tb.dut.u_counter_cache.fcp_cap_pending,
             iowaite_ime_tb.dut.u_counter_cache.dp_busy, iowaite_ime_tb.dut.u_counter_cache.rq_busy,
             iowaite_ime_tb.dut.u_counter_cache.f_way[iowaite_ime_tb.dut.u_counter_cache.fill_arrive_slot],
             iowaite_ime_tb.dut.u_counter_cache.data_ce[0], iowaite_ime_tb.dut.u_counter_cache.data_ce[1],
             iowaite_ime_tb.dut.u_counter_cache.dp_take, iowaite_ime_tb.dut.u_counter_cache.rq_take,
             iowaite_ime_tb.dut.u_counter_cache.probe_start, iowaite_ime_tb.dut.u_counter_cache.probe_op,
             iowaite_ime_tb.dut.u_counter_cache.upd_start, iowaite_ime_tb.dut.u_counter_cache.fcp_start,
             iowaite_ime_tb.dut.u_counter_cache.wbr_start);
    end else begin
      sample(iowaite_ime_tb.dut.u_mac_cache.fill_arrive, iowaite_ime_tb.dut.u_mac_cache.fill_waits,
             iowaite_ime_tb.dut.u_mac_cache.fill_direct, iowaite_ime_tb.dut.u_mac_cache.fcp_cap_pending,
             iowaite_ime_tb.dut.u_mac_cache.dp_busy, iowaite_ime_tb.dut.u_mac_cache.rq_busy,
             iowaite_ime_tb.dut.u_mac_cache.f_way[iowaite_ime_tb.dut.u_mac_cache.fill_arrive_slot],
             iowaite_ime_tb.dut.u_mac_cache.data_ce[0], iowaite_ime_tb.dut.u_mac_cache.data_ce[1],
             iowaite_ime_tb.dut.u_mac_cache.dp_take, iowaite_ime_tb.dut.u_mac_cache.rq_take,
             iowaite_ime_tb.dut.u_mac_cache.probe_start, iowaite_ime_tb.dut.u_mac_cache.probe_op,
             iowaite_ime_tb.dut.u_mac_cache.upd_start, iowaite_ime_tb.dut.u_mac_cache.fcp_start,
             iowaite_ime_tb.dut.u_mac_cache.wbr_start);
    end
  end

  task automatic sample(input bit arrive, input bit waits, input bit go_direct, input bit cap_pending,
                        input logic [7:0] dp_busy, input logic [7:0] rq_busy, input bit way,
                        input bit ce0, input bit ce1, input logic [7:0] dp_take, input logic [7:0] rq_take,
                        input bit probe_start, input logic [1:0] probe_op, input bit upd_start,
                        input bit fcp_start, input bit wbr_start);
    string next_dp [8];
    string next_rq [8];

    // Booked cycles that arrive now: used on the fill's way, on the other way, or not at all
    while (check_cycle.size() > 0 && check_cycle[0] == cycle) begin
      automatic bit w = check_way.pop_front();
      void'(check_cycle.pop_front());
      if ((w ? ce1 : ce0)) booked_use["same way"]++;
      else if ((w ? ce0 : ce1)) booked_use["other way only"]++;
      else booked_use["unused"]++;
    end

    if (arrive && waits) begin
      arrivals++;
      if (go_direct) begin
        direct++;
      end else begin
        parked++;
        reasons = "";
        if (rq_busy[0]) reasons = {reasons, " modify+0 ", rq_owner[0], ";"};
        if (rq_busy[1]) reasons = {reasons, " modify+1 ", rq_owner[1], ";"};
        if (dp_busy[1]) reasons = {reasons, " data+1 ", dp_owner[1], ";"};
        if (dp_busy[2]) reasons = {reasons, " data+2 ", dp_owner[2], ";"};
        if (cap_pending) reasons = {reasons, " copy capture;"};
        blocked_by[reasons]++;
        for (int k = 1; k <= 2; k++) begin
          if (dp_busy[k]) begin
            check_cycle.push_back(cycle + k);
            check_way.push_back(way);
          end
        end
        // Which other timing of the two beats would have found its cycles free
        if (!rq_busy[1] && !rq_busy[2] && !dp_busy[2] && !dp_busy[3] && !cap_pending) pattern_free["one cycle later"]++;
        else if (!rq_busy[0] && !rq_busy[2] && !dp_busy[1] && !dp_busy[3] && !cap_pending) pattern_free["second beat one cycle later"]++;
        else pattern_free["neither"]++;
      end
    end

    // Who booked what this cycle
    if (probe_start) kind = (probe_op == 2'd1) ? "increment" : "probe read";
    else kind = "";
    for (int k = 0; k < 8; k++) begin
      next_dp[k] = (k < 7) ? dp_owner[k + 1] : "";
      next_rq[k] = (k < 7) ? rq_owner[k + 1] : "";
    end
    for (int k = 1; k < 8; k++) begin
      string owner;
      owner = "";
      if (dp_take[k]) begin
        if (probe_start && k == 3) owner = "probe read";
        else if (probe_start && k == 5) owner = "increment write";
        else if (upd_start && k == 2) owner = "tag update write";
        else if (fcp_start && k == 2) owner = "fill copy write";
        else owner = "direct fill";
        next_dp[k - 1] = owner;
      end
      if (rq_take[k]) begin
        if (probe_start && k == 4) owner = "increment capture";
        else if (upd_start && k == 1) owner = "tag update capture";
        else if (fcp_start && k == 1) owner = "fill copy capture";
        else owner = "direct fill";
        next_rq[k - 1] = owner;
      end
    end
    dp_owner = next_dp;
    rq_owner = next_rq;
    cycle++;
  endtask

  final begin
    $display("fill park: %s: %0d fills arrived waiting, %0d straight in, %0d parked", NAME, arrivals, direct, parked);
    foreach (blocked_by[r]) begin
      $display("fill park: %s: blocked by%s %0d", NAME, r, blocked_by[r]);
    end
    foreach (booked_use[u]) begin
      $display("fill park: %s: booked data cycle that blocked a fill was %s %0d", NAME, u, booked_use[u]);
    end
    foreach (pattern_free[p]) begin
      $display("fill park: %s: free timing: %s %0d", NAME, p, pattern_free[p]);
    end
  end

endmodule

bind iowaite_ime_tb fill_park_probe u_fill_park_probe ();
