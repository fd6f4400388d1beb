// Eight-entry input FIFO that owns the BANK's input credits
//
// The port register writes each arriving update or marker into the FIFO, and the probe
// pipeline reads the head combinationally and pops it when the head enters the pipeline.
// Every pop returns one credit. The eight initial credits are handed out one per cycle once
// start-up is done, in cycles without a pop, because upd_credit carries one credit a cycle.
module vhm_bank_input
  import vhm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 grant_enable,
  input  logic                 in_valid,
  input  logic [BANK_IN_W-1:0] in_data,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [BANK_IN_W-1:0] head_data,
  output logic                 credit
);

  logic [BANK_IN_W-1:0] entries [BANK_FIFO_DEPTH];
  logic [2:0]           write_ptr_q;
  logic [2:0]           read_ptr_q;
  logic [3:0]           count_q;
  logic [3:0]           grant_left_q;
  logic                 credit_q;
  logic                 grant;
  logic [BANK_FIFO_DEPTH-1:0] load;
  logic [BANK_FIFO_DEPTH-1:0] entry_clk;

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 3'd0;
      read_ptr_q  <= 3'd0;
      count_q     <= 4'd0;
    end else begin
      if (in_valid) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end
      if (in_valid && !pop) begin
        count_q <= count_q + 4'd1;
      end else if (!in_valid && pop) begin
        count_q <= count_q - 4'd1;
      end
    end
  end

  // Credit return
  assign grant = grant_enable && grant_left_q != 4'd0 && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_left_q <= 4'(BANK_FIFO_DEPTH);
      credit_q     <= 1'b0;
    end else begin
      if (grant) begin
        grant_left_q <= grant_left_q - 4'd1;
      end
      credit_q <= pop || grant;
    end
  end

  // Entry storage
  for (genvar e = 0; e < BANK_FIFO_DEPTH; e++) begin : g_entry
    logic [BANK_IN_W-1:0] entry_q;

    assign load[e] = in_valid && write_ptr_q == e[2:0];

    vhm_clock_gate u_gate (
      .clk     (clk),
      .enable  (load[e]),
      .test_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= in_data;
    end

    assign entries[e] = entry_q;
  end

  assign head_valid = count_q != 4'd0;
  assign head_data  = entries[read_ptr_q];
  assign credit     = credit_q;

endmodule
