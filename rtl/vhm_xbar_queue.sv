// Four-entry update queue of one lane and one bank
module vhm_xbar_queue
  import vhm_pkg::*;
#(
  parameter int WIDTH = UPD_W
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             nonempty,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = LANE_QUEUE_DEPTH;

  logic [DEPTH-1:0] write_slot_q;
  logic [DEPTH-1:0] read_slot_q;
  logic [2:0]       count_q;
  logic             nonempty_q;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0] entry_clk;

  // Slot pointers, one-hot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= DEPTH'(1);
      read_slot_q  <= DEPTH'(1);
    end else begin
      if (push) begin
        write_slot_q <= {write_slot_q[DEPTH-2:0], write_slot_q[DEPTH-1]};
      end
      if (pop) begin
        read_slot_q <= {read_slot_q[DEPTH-2:0], read_slot_q[DEPTH-1]};
      end
    end
  end

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q    <= 3'd0;
      nonempty_q <= 1'b0;
    end else begin
      count_q    <= count_q + {2'd0, push} - {2'd0, pop};
      nonempty_q <= push || count_q > 3'd1 || (count_q == 3'd1 && !pop);
    end
  end

  assign nonempty = nonempty_q;

  // Entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic [WIDTH-1:0] data_q;

    vhm_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_slot_q[slot]),
      .test_en (scan_en),
      .gclk    (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      data_q <= push_data;
    end

    assign entry[slot] = data_q;
  end

  // Head
  always_comb begin
    head_data = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_data = head_data | (entry[slot] & {WIDTH{read_slot_q[slot]}});
    end
  end

endmodule
