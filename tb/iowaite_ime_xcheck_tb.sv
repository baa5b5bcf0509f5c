// Four-state reset bench: no control output unknown after both resets at their minimum length
`timescale 1ns/1ps
module iowaite_ime_xcheck_tb;

  localparam real RESET_NS = 50.0;
  localparam int IDLE_CYCLES = 300;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n;
  logic         reg_rst_n;
  logic         fe_req_ready;
  logic         fe_wdata_ready;
  logic         fe_rsp_valid;
  logic [255:0] fe_rsp_data;
  logic [11:0]  fe_rsp_id;
  logic         fe_rsp_poison;
  logic         fe_rsp_last;
  logic         sched_cmd_valid;
  logic         sched_cmd_write;
  logic [39:0]  sched_cmd_addr;
  logic [7:0]   sched_cmd_id;
  logic         sched_wdata_valid;
  logic [255:0] sched_wdata;
  logic         sched_wdata_last;
  logic         sched_rdata_credit;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic [31:0]  scan_out;

  bit           checking = 1'b0;
  int           unknown_samples = 0;
  int           reported = 0;

  // Core clock of 709 ps, register clock of 10 ns
  always begin
    #354ps core_clk = 1'b1;
    #355ps core_clk = 1'b0;
  end

  always #5ns reg_clk = ~reg_clk;

  // Inputs idle and known; only the design's own state starts unknown
  iowaite_ime dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .fe_req_valid       (1'b0),
    .fe_req_ready       (fe_req_ready),
    .fe_req_write       (1'b0),
    .fe_req_addr        (40'd0),
    .fe_req_key         (6'd0),
    .fe_req_id          (12'd0),
    .fe_wdata_valid     (1'b0),
    .fe_wdata_ready     (fe_wdata_ready),
    .fe_wdata           (256'd0),
    .fe_wdata_strb      (32'd0),
    .fe_wdata_last      (1'b0),
    .fe_rsp_valid       (fe_rsp_valid),
    .fe_rsp_data        (fe_rsp_data),
    .fe_rsp_id          (fe_rsp_id),
    .fe_rsp_poison      (fe_rsp_poison),
    .fe_rsp_last        (fe_rsp_last),
    .sched_cmd_valid    (sched_cmd_valid),
    .sched_cmd_ready    (1'b1),
    .sched_cmd_write    (sched_cmd_write),
    .sched_cmd_addr     (sched_cmd_addr),
    .sched_cmd_id       (sched_cmd_id),
    .sched_wdata_valid  (sched_wdata_valid),
    .sched_wdata_ready  (1'b1),
    .sched_wdata        (sched_wdata),
    .sched_wdata_last   (sched_wdata_last),
    .sched_rdata_valid  (1'b0),
    .sched_rdata        (256'd0),
    .sched_rdata_id     (8'd0),
    .sched_rdata_last   (1'b0),
    .sched_rdata_credit (sched_rdata_credit),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (32'd0),
    .scan_out           (scan_out)
  );

  function automatic void expect_known(string name, logic [255:0] value);
    if (!$isunknown(value)) return;
    unknown_samples++;
    if (reported < 20) begin
      $display("%t: %s is %0h", $realtime, name, value);
      reported++;
    end
  endfunction

  // Control outputs at every sample, and a payload only while the valid or acknowledge that qualifies it is high
  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("fe_req_ready", fe_req_ready);
      expect_known("fe_wdata_ready", fe_wdata_ready);
      expect_known("fe_rsp_valid", fe_rsp_valid);
      expect_known("sched_cmd_valid", sched_cmd_valid);
      expect_known("sched_wdata_valid", sched_wdata_valid);
      expect_known("sched_rdata_credit", sched_rdata_credit);
      expect_known("scan_out", scan_out);
      if (fe_rsp_valid !== 1'b0) begin
        expect_known("fe_rsp_data", fe_rsp_data);
        expect_known("fe_rsp_id", fe_rsp_id);
        expect_known("fe_rsp_poison", fe_rsp_poison);
        expect_known("fe_rsp_last", fe_rsp_last);
      end
      if (sched_cmd_valid !== 1'b0) begin
        expect_known("sched_cmd_write", sched_cmd_write);
        expect_known("sched_cmd_addr", sched_cmd_addr);
        expect_known("sched_cmd_id", sched_cmd_id);
      end
      if (sched_wdata_valid !== 1'b0) begin
        expect_known("sched_wdata", sched_wdata);
        expect_known("sched_wdata_last", sched_wdata_last);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      expect_known("reg_ack", reg_ack);
      if (reg_ack !== 1'b0) begin
        expect_known("reg_rdata", reg_rdata);
      end
    end
  end

  task automatic idle(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Four-phase transfer, driven 1 ns after a reg_clk edge
  task automatic transfer(bit write, logic [15:0] addr, logic [31:0] data);
    int waited = 0;
    @(posedge reg_clk);
    #1ns;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(posedge reg_clk);
      waited++;
    end
    #1ns;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(posedge reg_clk);
      waited++;
    end
    if (waited >= 100) begin
      $display("%t: register transfer at %h did not finish", $realtime, addr);
      unknown_samples++;
    end
  endtask

  initial begin
    // Unknown start, then both resets together at their minimum length
    #100ps;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS * 1ns);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;

    idle(IDLE_CYCLES);

    // ID, a base register, a key word with its valid bit, and a flush
    transfer(1'b0, 16'h0000, '0);
    transfer(1'b1, 16'h0020, 32'h0001_0000);
    transfer(1'b0, 16'h0020, '0);
    transfer(1'b1, 16'h0030, 32'd5);
    transfer(1'b1, 16'h0100, 32'h0011_2233);
    transfer(1'b1, 16'h003C, 32'd1);
    transfer(1'b0, 16'h0034, '0);
    transfer(1'b1, 16'h0004, 32'd1);
    transfer(1'b0, 16'h0008, '0);
    transfer(1'b0, 16'h0010, '0);
    idle(IDLE_CYCLES);

    $display("XCHECK unknown %0d", unknown_samples);
    if (unknown_samples != 0) begin
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
