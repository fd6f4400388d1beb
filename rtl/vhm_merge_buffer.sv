// Five-beat eviction buffer of one BANK
module vhm_merge_buffer
  import vhm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [127:0] in_data,
  input  logic         pop,
  output logic         head_last,
  output logic [127:0] head_data,
  output logic         complete,
  output logic         empty
);

  localparam int DEPTH = EVICT_BEATS;

  logic [DEPTH-1:0]            write_slot_q;
  logic [DEPTH-1:0]            read_slot_q;
  logic [2:0]                  count_q;
  logic                        empty_q;
  logic                        complete_q;
  logic [DEPTH-1:0][128:0]     entry;
  logic [DEPTH-1:0]            entry_clk;
  logic [128:0]                head;

  // Slot pointers, one-hot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= DEPTH'(1);
      read_slot_q  <= DEPTH'(1);
    end else begin
      if (in_valid) begin
        write_slot_q <= {write_slot_q[DEPTH-2:0], write_slot_q[DEPTH-1]};
      end
      if (pop) begin
        read_slot_q <= {read_slot_q[DEPTH-2:0], read_slot_q[DEPTH-1]};
      end
    end
  end

  // Occupancy and the whole-packet flag. One packet fills the buffer, so the next packet's
  // last beat can only arrive after this one has left, and one flag is enough.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q    <= 3'd0;
      empty_q    <= 1'b1;
      complete_q <= 1'b0;
    end else begin
      count_q    <= count_q + {2'd0, in_valid} - {2'd0, pop};
      empty_q    <= !in_valid && (count_q == 3'd0 || (count_q == 3'd1 && pop));
      complete_q <= (complete_q && !(pop && head_last)) || (in_valid && in_last);
    end
  end

  assign complete = complete_q;
  assign empty    = empty_q;

  // Entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic [128:0] data_q;

    vhm_clock_gate u_gate (
      .clk     (clk),
      .enable  (in_valid && write_slot_q[slot]),
      .test_en (scan_en),
      .gclk    (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      data_q <= {in_last, in_data};
    end

    assign entry[slot] = data_q;
  end

  // Head
  always_comb begin
    head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head = head | (entry[slot] & {129{read_slot_q[slot]}});
    end
  end

  assign head_last = head[128];
  assign head_data = head[127:0];

endmodule
