// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int PATTERN = 128;
  localparam int MAX_CYCLES = 16384;
  localparam real PERIOD = 10.0;

  // The clocks are pulsed by the shift loop, one domain at a time
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are left open, since scan_en selects every flop's scan input
  `SCAN_TOP dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int expected_length [CHAINS];
  bit on_ring [CHAINS];
  int cycles [2];

  // Fixed sizes: Verilator 5.046 left dynamic arrays in an array of 24 empty
  bit stimulus [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];

  // Shortest delay at which the output repeats the input, with its inversion
  function automatic int measured_delay(input int chain, output bit inverted);
    int length;
    length = cycles[on_ring[chain]];
    for (int delay = 0; delay + PATTERN <= length; delay++) begin
      for (int parity = 0; parity < 2; parity++) begin
        bit same;
        same = 1'b1;
        for (int t = delay; t < length && same; t++) begin
          if (response[chain][t] !== (stimulus[chain][t - delay] ^ parity[0])) begin
            same = 1'b0;
          end
        end
        if (same) begin
          inverted = parity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  // Shift every chain of one domain while the other clock stays low, so a chain that strays into
  // the other domain stops shifting. Each cycle samples scan_out first, which holds the state after
  // the last rising edge, then drives scan_in and pulses the clock.
  task automatic shift_domain(input bit ring);
    for (int t = 0; t < cycles[ring]; t++) begin
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_ring[chain] == ring) begin
          response[chain][t] = scan_out[chain];
          scan_in[chain] = stimulus[chain][t];
        end
      end
      #(PERIOD / 4.0);
      if (ring) begin
        ring_clk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #(PERIOD / 2.0);
      ring_clk = 1'b0;
      clk = 1'b0;
    end
  endtask

  initial begin
    int failures;
    int unsigned state;

    cycles = '{0, 0};
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $display("SCAN no length given for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      if (!$value$plusargs($sformatf("ring%0d=%%d", chain), on_ring[chain])) begin
        on_ring[chain] = 1'b0;
      end
      if (expected_length[chain] + PATTERN > cycles[on_ring[chain]]) begin
        cycles[on_ring[chain]] = expected_length[chain] + PATTERN;
      end
    end
    if (cycles[0] > MAX_CYCLES || cycles[1] > MAX_CYCLES) begin
      $display("SCAN a chain is longer than the testbench holds");
      $display("SCAN FAIL");
      $finish;
    end
    if (!$value$plusargs("seed=%d", state)) begin
      state = 32'h1234_5678;
    end

    // Xorshift, so every chain gets its own sequence
    for (int chain = 0; chain < CHAINS; chain++) begin
      int ones;
      ones = 0;
      for (int t = 0; t < cycles[on_ring[chain]]; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[chain][t] = state[16];
        ones += state[16];
      end
      if (ones == 0 || ones == cycles[on_ring[chain]]) begin
        $display("SCAN the pattern of chain %0d is constant", chain);
        $display("SCAN FAIL");
        $finish;
      end
    end

    shift_domain(1'b0);
    shift_domain(1'b1);

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      bit expect_inverted;
      int delay;
      string clock;
      delay = measured_delay(chain, inverted);
      expect_inverted = expected_length[chain] % 2 == 1;
      clock = on_ring[chain] ? "ring_clk" : "clk";
      if (delay == expected_length[chain] && inverted == expect_inverted) begin
        $display("SCAN chain %0d (%0s): %0d flops, %0s, as expected", chain, clock, delay,
                 inverted ? "inverted" : "not inverted");
      end else if (delay < 0) begin
        $display("SCAN chain %0d (%0s): the pattern never came out (expected after %0d shifts, %0s)", chain,
                 clock, expected_length[chain], expect_inverted ? "inverted" : "not inverted");
        failures++;
      end else begin
        $display("SCAN chain %0d (%0s): %0d flops, %0s, expected %0d flops, %0s", chain, clock, delay,
                 inverted ? "inverted" : "not inverted", expected_length[chain],
                 expect_inverted ? "inverted" : "not inverted");
        failures++;
      end
    end

    $display("SCAN %0d chains, %0d shifts on clk and %0d on ring_clk, %0d failed", CHAINS, cycles[0], cycles[1],
             failures);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
