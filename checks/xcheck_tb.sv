// Four-state check of vhm_top: no control output unknown after reset
`timescale 1ns/1ps
module xcheck_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam int CLK_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 600;
  localparam int READY_TIMEOUT = 200;
  parameter int REPORT_LIMIT = 20;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Inputs start known, with every valid low
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [63:0]  pts_tdata = '0;
  logic         pts_tuser = 1'b0;
  logic         pts_tlast = 1'b0;
  logic         pts_tvalid = 1'b0;
  logic         pts_tready;
  logic [127:0] blk_tdata;
  logic         blk_tlast;
  logic         blk_tvalid;
  logic         blk_tready = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  vhm_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .pts_tdata      (pts_tdata),
    .pts_tuser      (pts_tuser),
    .pts_tlast      (pts_tlast),
    .pts_tvalid     (pts_tvalid),
    .pts_tready     (pts_tready),
    .blk_tdata      (blk_tdata),
    .blk_tlast      (blk_tlast),
    .blk_tvalid     (blk_tvalid),
    .blk_tready     (blk_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Checking starts once both resets have been released
  bit checking = 1'b0;
  int failures = 0;
  int samples = 0;
  string last_name = "";
  realtime last_time = 0.0;

  task automatic expect_known(input string name, input logic [127:0] value, input int width);
    string bits;
    logic [127:0] mask;
    mask = (128'd1 << width) - 128'd1;
    samples++;
    if ($isunknown(value & mask)) begin
      failures++;
      last_name = name;
      last_time = $realtime;
      if (failures <= REPORT_LIMIT) begin
        bits = "";
        for (int i = width - 1; i >= 0; i--) begin
          bits = {bits, $sformatf("%b", value[i])};
        end
        $display("XCHECK unknown %0s = %0d'b%0s at %0.3f ns", name, width, bits, $realtime);
      end
    end
  endtask

  // Sampled between edges, away from the active edge of each clock
  int lane_width;

  initial begin
    lane_width = $bits(dut.u_ray.lane_data) / $bits(dut.u_ray.lane_valid);
  end

  always @(negedge clk) begin
    if (checking) begin
      expect_known("pts_tready", pts_tready, 1);
      expect_known("blk_tvalid", blk_tvalid, 1);
      expect_known("blk_tlast", blk_tlast, 1);
      if (blk_tvalid === 1'b1) begin
        expect_known("blk_tdata (valid)", blk_tdata, 128);
      end
      // scan_out is left out in function mode: each chain may end on a payload flop, which no
      // reset clears, and nothing reads the port until scan_en rises.

      // Partition ports, with payload checked while its valid is high
      expect_known("u_ray.lane_valid", dut.u_ray.lane_valid, $bits(dut.u_ray.lane_valid));
      for (int lane = 0; lane < $bits(dut.u_ray.lane_valid); lane++) begin
        if (dut.u_ray.lane_valid[lane] === 1'b1) begin
          expect_known($sformatf("u_ray.lane_data[%0d] (valid)", lane), dut.u_ray.lane_data >> (lane_width * lane),
                       lane_width);
        end
      end
      expect_known("u_ray.lane_credit", dut.u_ray.lane_credit, $bits(dut.u_ray.lane_credit));
      expect_known("u_ray.flush_req", dut.u_ray.flush_req, 1);
      expect_known("u_bank0.upd_valid", dut.u_bank0.upd_valid, 1);
      if (dut.u_bank0.upd_valid === 1'b1) begin
        expect_known("u_bank0.upd_data (valid)", dut.u_bank0.upd_data, $bits(dut.u_bank0.upd_data));
      end
      if (dut.u_bank0.evict_tvalid === 1'b1) begin
        expect_known("u_bank0.evict_tdata (valid)", dut.u_bank0.evict_tdata, 128);
      end
      expect_known("u_bank0.upd_credit", dut.u_bank0.upd_credit, 1);
      expect_known("u_bank0.evict_tvalid", dut.u_bank0.evict_tvalid, 1);
      expect_known("u_bank0.evict_tlast", dut.u_bank0.evict_tlast, 1);
      expect_known("u_bank0.evict_credit", dut.u_bank0.evict_credit, 1);
      expect_known("u_bank0.flush_done", dut.u_bank0.flush_done, 1);
      expect_known("u_bank1.upd_valid", dut.u_bank1.upd_valid, 1);
      if (dut.u_bank1.upd_valid === 1'b1) begin
        expect_known("u_bank1.upd_data (valid)", dut.u_bank1.upd_data, $bits(dut.u_bank1.upd_data));
      end
      if (dut.u_bank1.evict_tvalid === 1'b1) begin
        expect_known("u_bank1.evict_tdata (valid)", dut.u_bank1.evict_tdata, 128);
      end
      expect_known("u_bank1.upd_credit", dut.u_bank1.upd_credit, 1);
      expect_known("u_bank1.evict_tvalid", dut.u_bank1.evict_tvalid, 1);
      expect_known("u_bank1.evict_tlast", dut.u_bank1.evict_tlast, 1);
      expect_known("u_bank1.evict_credit", dut.u_bank1.evict_credit, 1);
      expect_known("u_bank1.flush_done", dut.u_bank1.flush_done, 1);
      expect_known("u_bank2.upd_valid", dut.u_bank2.upd_valid, 1);
      if (dut.u_bank2.upd_valid === 1'b1) begin
        expect_known("u_bank2.upd_data (valid)", dut.u_bank2.upd_data, $bits(dut.u_bank2.upd_data));
      end
      if (dut.u_bank2.evict_tvalid === 1'b1) begin
        expect_known("u_bank2.evict_tdata (valid)", dut.u_bank2.evict_tdata, 128);
      end
      expect_known("u_bank2.upd_credit", dut.u_bank2.upd_credit, 1);
      expect_known("u_bank2.evict_tvalid", dut.u_bank2.evict_tvalid, 1);
      expect_known("u_bank2.evict_tlast", dut.u_bank2.evict_tlast, 1);
      expect_known("u_bank2.evict_credit", dut.u_bank2.evict_credit, 1);
      expect_known("u_bank2.flush_done", dut.u_bank2.flush_done, 1);
      expect_known("u_bank3.upd_valid", dut.u_bank3.upd_valid, 1);
      if (dut.u_bank3.upd_valid === 1'b1) begin
        expect_known("u_bank3.upd_data (valid)", dut.u_bank3.upd_data, $bits(dut.u_bank3.upd_data));
      end
      if (dut.u_bank3.evict_tvalid === 1'b1) begin
        expect_known("u_bank3.evict_tdata (valid)", dut.u_bank3.evict_tdata, 128);
      end
      expect_known("u_bank3.upd_credit", dut.u_bank3.upd_credit, 1);
      expect_known("u_bank3.evict_tvalid", dut.u_bank3.evict_tvalid, 1);
      expect_known("u_bank3.evict_tlast", dut.u_bank3.evict_tlast, 1);
      expect_known("u_bank3.evict_credit", dut.u_bank3.evict_credit, 1);
      expect_known("u_bank3.flush_done", dut.u_bank3.flush_done, 1);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      expect_known("ring_out_valid", ring_out_valid, 1);
      if (ring_out_valid === 1'b1) begin
        expect_known("ring_out_data (valid)", ring_out_data, 8);
      end
      expect_known("u_ray.ring_out_valid", dut.u_ray.ring_out_valid, 1);
      expect_known("u_bank0.ring_out_valid", dut.u_bank0.ring_out_valid, 1);
      expect_known("u_bank1.ring_out_valid", dut.u_bank1.ring_out_valid, 1);
      expect_known("u_bank2.ring_out_valid", dut.u_bank2.ring_out_valid, 1);
      expect_known("u_bank3.ring_out_valid", dut.u_bank3.ring_out_valid, 1);
    end
  end

  // Resets at their minimum lengths, both asserted from time zero
  initial begin
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  initial begin
    wait (rst_n && ring_rst_n);
    checking = 1'b1;
  end

  // Ring reads of the top's ID and of BANK3's RESIDENT, a clk-domain value, once the master may start
  localparam int RING_BYTES = 8;
  localparam logic [8*RING_BYTES-1:0] RING_PACKETS = 64'h00_00_00_00_05_00_0C_00;

  logic [7:0] ring_reply [RING_BYTES];
  int ring_replies = 0;

  always @(posedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1 && ring_replies < RING_BYTES) begin
      ring_reply[ring_replies] = ring_out_data;
      ring_replies++;
    end
  end

  initial begin
    wait (ring_rst_n);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    for (int i = 0; i < RING_BYTES; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = RING_PACKETS[8*(RING_BYTES-1-i) +: 8];
      if (i % 4 == 3) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
    end
  end

  // An origin beat and a few points
  function automatic logic [63:0] point(input int x, input int y, input int z);
    return {4'd0, 20'(z), 20'(y), 20'(x)};
  endfunction

  int accepted = 0;

  task automatic send_beat(input logic [63:0] data, input logic origin, input logic last);
    int waited;
    @(negedge clk);
    pts_tdata = data;
    pts_tuser = origin;
    pts_tlast = last;
    pts_tvalid = 1'b1;
    waited = 0;
    @(posedge clk);
    while (pts_tready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (pts_tready === 1'b1) begin
      accepted++;
    end
    @(negedge clk);
    pts_tvalid = 1'b0;
    pts_tuser = 1'b0;
    pts_tlast = 1'b0;
  endtask

  initial begin
    wait (checking);
    send_beat(point(16, -32, 64), 1'b1, 1'b0);
    send_beat(point(6432, 1296, -192), 1'b0, 1'b0);
    send_beat(point(-2200, 4100, 900), 1'b0, 1'b0);
    send_beat(point(3000, -5000, 1500), 1'b0, 1'b0);
    send_beat(point(700, 800, -4000), 1'b0, 1'b1);
  end

  // Verdict
  initial begin
    wait (checking);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("XCHECK %0d samples, %0d unknown, %0d of 5 beats accepted, ring replies %0d of %0d bytes",
             samples, failures, accepted, ring_replies, RING_BYTES);
    if (ring_replies == RING_BYTES) begin
      $display("XCHECK ring replies: ID %h, BANK3 RESIDENT %h", ring_reply[3], ring_reply[7]);
    end
    if (failures > REPORT_LIMIT) begin
      $display("XCHECK %0d further unknown samples not listed", failures - REPORT_LIMIT);
    end
    if (failures > 0) begin
      $display("XCHECK the last unknown sample was %0s at %0.3f ns", last_name, last_time);
    end
    if (accepted != 5) begin
      $display("XCHECK points were not all accepted, so traffic went unchecked");
    end
    if (ring_replies != RING_BYTES) begin
      $display("XCHECK the ring reads did not return, so ring traffic went unchecked");
    end
    if (failures == 0 && accepted == 5 && ring_replies == RING_BYTES) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
