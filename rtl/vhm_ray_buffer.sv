// Point buffer: the 256x64 RAM used as four windows of up to 64 points, with a bit-reversed reader
//
// The writer takes beats from the ingress buffer. An origin beat closes the open window and opens
// a new one marked as a frame start, points fill the open window, and a window closes at 64
// points, on tlast, on the next origin, on a flush or after 64 cycles without a point. The reader
// takes closed windows in order and hands items to the landing register: a frame token if the
// window starts a frame, its points in bit-reversed order, then a flush token if one is attached.
// The single RAM port gives the reader priority, and the reader issues at most one read every
// three cycles, so the writer always gets two cycles in three.
module vhm_ray_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Ingress buffer head
  input  logic [61:0] head_data,
  input  logic        head_valid,
  output logic        head_pop,
  input  logic        point_accepted,
  input  logic        flush_pending,
  output logic        flush_taken,

  // Landing register towards the geometry pipeline
  output logic        landing_valid,
  output logic [1:0]  landing_kind,
  output logic [59:0] landing_point,
  output logic [59:0] landing_origin,
  input  logic        landing_take,
  output logic        reader_busy,

  // Counter events
  output logic        count_in,
  output logic        count_discarded
);

  import vhm_pkg::*;

  localparam logic [2:0] PHASE_NEXT   = 3'd0;
  localparam logic [2:0] PHASE_FRAME  = 3'd1;
  localparam logic [2:0] PHASE_POINTS = 3'd2;
  localparam logic [2:0] PHASE_FLUSH  = 3'd3;

  // Window records
  logic [3:0]  slot_busy_q;
  logic [3:0]  slot_closed_q;
  logic [3:0]  slot_frame_q;
  logic [3:0]  slot_flush_q;
  logic [6:0]  slot_count_q [4];
  logic [59:0] slot_origin [4];

  // Writer state
  logic        open_q;
  logic [1:0]  write_slot_q;
  logic        origin_seen_q;
  logic [59:0] origin_q;
  logic [6:0]  idle_q;

  // Reader state
  logic [2:0]  phase_q;
  logic [1:0]  read_slot_q;
  logic [6:0]  index_q;
  logic [6:0]  stride_q;
  logic        read_pending_q;

  // Landing
  logic        landing_valid_q;
  logic [1:0]  landing_kind_q;
  logic [59:0] landing_origin_q;

  // Head decode
  logic        head_origin;
  logic        head_last;
  logic [59:0] head_coords;

  assign head_origin = head_data[61];
  assign head_last   = head_data[60];
  assign head_coords = head_data[59:0];

  // Reader issue
  logic       can_issue;
  logic [5:0] reversed;
  logic       candidate_valid;
  logic       last_candidate;
  logic       read_issue;
  logic       token_issue;
  logic [1:0] token_kind;
  logic       record_ready;
  logic       record_done;
  logic [6:0] next_index;

  assign can_issue = !read_pending_q && !landing_valid_q;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      reversed[b] = index_q[5 - b];
    end
  end

  assign next_index      = index_q + stride_q;
  assign last_candidate  = next_index[6];
  assign candidate_valid = {1'b0, reversed} < slot_count_q[read_slot_q];
  assign record_ready    = slot_busy_q[read_slot_q] && slot_closed_q[read_slot_q];

  always_comb begin
    read_issue  = 1'b0;
    token_issue = 1'b0;
    token_kind  = KIND_FRAME;
    record_done = 1'b0;
    case (phase_q)
      PHASE_FRAME: begin
        token_issue = can_issue;
        token_kind  = KIND_FRAME;
        record_done = can_issue && slot_count_q[read_slot_q] == 7'd0 && !slot_flush_q[read_slot_q];
      end
      PHASE_POINTS: begin
        read_issue  = can_issue && candidate_valid;
        record_done = (read_issue || !candidate_valid) && last_candidate && !slot_flush_q[read_slot_q];
      end
      PHASE_FLUSH: begin
        token_issue = can_issue;
        token_kind  = KIND_FLUSH;
        record_done = can_issue;
      end
      default: begin
      end
    endcase
  end

  // Stride is 64 >> ceil(log2(count)), so only indices whose reversal can be below the count are visited
  function automatic logic [6:0] stride_of(input logic [6:0] count);
    logic [5:0] last;
    last = 6'(count - 7'd1);
    if (last[5]) begin
      return 7'd1;
    end else if (last[4]) begin
      return 7'd2;
    end else if (last[3]) begin
      return 7'd4;
    end else if (last[2]) begin
      return 7'd8;
    end else if (last[1]) begin
      return 7'd16;
    end else if (last[0]) begin
      return 7'd32;
    end
    return 7'd64;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q     <= PHASE_NEXT;
      read_slot_q <= 2'd0;
      index_q     <= 7'd0;
      stride_q    <= 7'd64;
    end else begin
      case (phase_q)
        PHASE_NEXT: begin
          index_q  <= 7'd0;
          stride_q <= stride_of(slot_count_q[read_slot_q]);
          if (record_ready) begin
            if (slot_frame_q[read_slot_q]) begin
              phase_q <= PHASE_FRAME;
            end else if (slot_count_q[read_slot_q] != 7'd0) begin
              phase_q <= PHASE_POINTS;
            end else begin
              phase_q <= PHASE_FLUSH;
            end
          end
        end
        PHASE_FRAME: begin
          if (can_issue) begin
            if (slot_count_q[read_slot_q] != 7'd0) begin
              phase_q <= PHASE_POINTS;
            end else if (slot_flush_q[read_slot_q]) begin
              phase_q <= PHASE_FLUSH;
            end else begin
              phase_q <= PHASE_NEXT;
            end
          end
        end
        PHASE_POINTS: begin
          if (read_issue || !candidate_valid) begin
            index_q <= next_index;
            if (last_candidate) begin
              phase_q <= slot_flush_q[read_slot_q] ? PHASE_FLUSH : PHASE_NEXT;
            end
          end
        end
        default: begin
          if (can_issue) begin
            phase_q <= PHASE_NEXT;
          end
        end
      endcase
      if (record_done) begin
        read_slot_q <= read_slot_q + 2'd1;
      end
    end
  end

  // Landing register
  logic landing_clk;
  logic landing_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q  <= 1'b0;
      landing_valid_q <= 1'b0;
    end else begin
      read_pending_q <= read_issue;
      if (read_pending_q || token_issue) begin
        landing_valid_q <= 1'b1;
      end else if (landing_take) begin
        landing_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue || token_issue) begin
      landing_kind_q <= read_issue ? KIND_UPDATE : token_kind;
    end
  end

  assign landing_load = read_issue;

  vhm_clock_gate u_landing_gate (
    .clk     (clk),
    .enable  (landing_load),
    .test_en (scan_en),
    .gclk    (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing_origin_q <= slot_origin[read_slot_q];
  end

  // Writer
  logic       want_write;
  logic       write_grant;
  logic       open_new;
  logic       close_open;
  logic [1:0] new_slot;
  logic       new_frame;
  logic       new_flush;
  logic       new_closed;
  logic       point_write;
  logic [6:0] write_count;
  logic [59:0] new_origin;

  assign write_count = slot_count_q[write_slot_q];

  always_comb begin
    head_pop        = 1'b0;
    want_write      = 1'b0;
    open_new        = 1'b0;
    close_open      = 1'b0;
    new_slot        = open_q ? write_slot_q + 2'd1 : write_slot_q;
    new_frame       = 1'b0;
    new_flush       = 1'b0;
    new_closed      = 1'b0;
    point_write     = 1'b0;
    flush_taken     = 1'b0;
    count_in        = 1'b0;
    count_discarded = 1'b0;
    if (head_valid && head_origin) begin
      if (!slot_busy_q[new_slot]) begin
        head_pop   = 1'b1;
        close_open = open_q;
        open_new   = 1'b1;
        new_frame  = 1'b1;
      end
    end else if (head_valid && !origin_seen_q) begin
      head_pop        = 1'b1;
      count_discarded = 1'b1;
    end else if (head_valid) begin
      if (open_q || !slot_busy_q[write_slot_q]) begin
        want_write = 1'b1;
      end
      if (want_write && !read_issue) begin
        head_pop    = 1'b1;
        point_write = 1'b1;
        count_in    = 1'b1;
        open_new    = !open_q;
        new_slot    = write_slot_q;
        new_closed  = head_last;
        close_open  = open_q && (head_last || write_count == 7'd63);
      end
    end else if (flush_pending) begin
      if (open_q) begin
        flush_taken = 1'b1;
        close_open  = 1'b1;
      end else if (!slot_busy_q[write_slot_q]) begin
        flush_taken = 1'b1;
        open_new    = 1'b1;
        new_slot    = write_slot_q;
        new_flush   = 1'b1;
        new_closed  = 1'b1;
      end
    end else if (open_q && idle_q[6]) begin
      close_open = 1'b1;
    end
  end

  assign write_grant = point_write;
  assign new_origin  = head_origin ? head_coords : origin_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q        <= 1'b0;
      write_slot_q  <= 2'd0;
      origin_seen_q <= 1'b0;
      slot_busy_q   <= 4'd0;
      slot_closed_q <= 4'd0;
      idle_q        <= 7'd0;
    end else begin
      if (point_accepted) begin
        idle_q <= 7'd0;
      end else if (!idle_q[6]) begin
        idle_q <= idle_q + 7'd1;
      end

      if (head_valid && head_origin && head_pop) begin
        origin_seen_q <= 1'b1;
      end

      if (record_done) begin
        slot_busy_q[read_slot_q] <= 1'b0;
      end

      // Closing the open window
      if (close_open) begin
        slot_closed_q[write_slot_q] <= 1'b1;
        if (flush_taken) begin
          slot_flush_q[write_slot_q] <= 1'b1;
        end
      end

      // Opening a window, which may close at once
      if (open_new) begin
        slot_busy_q[new_slot]   <= 1'b1;
        slot_closed_q[new_slot] <= new_closed;
        slot_frame_q[new_slot]  <= new_frame;
        slot_flush_q[new_slot]  <= new_flush;
      end

      if (open_new && !new_closed) begin
        open_q       <= 1'b1;
        write_slot_q <= new_slot;
      end else if (open_new && new_closed) begin
        open_q       <= 1'b0;
        write_slot_q <= new_slot + 2'd1;
      end else if (close_open) begin
        open_q       <= 1'b0;
        write_slot_q <= write_slot_q + 2'd1;
      end
    end
  end

  // Window counts and origins
  always_ff @(posedge clk) begin
    if (open_new) begin
      slot_count_q[new_slot] <= point_write ? 7'd1 : 7'd0;
    end else if (point_write) begin
      slot_count_q[write_slot_q] <= write_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && head_origin && head_pop) begin
      origin_q <= head_coords;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_origin
    logic origin_clk;
    logic origin_load;

    assign origin_load = open_new && new_slot == s[1:0];

    vhm_clock_gate u_gate (
      .clk     (clk),
      .enable  (origin_load),
      .test_en (scan_en),
      .gclk    (origin_clk)
    );

    logic [59:0] origin_slot_q;

    always_ff @(posedge origin_clk) begin
      origin_slot_q <= new_origin;
    end

    assign slot_origin[s] = origin_slot_q;
  end

  // RAM port, reader first
  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [5:0]  write_index;
  logic [63:0] ram_read_data;

  assign ram_enable  = read_issue || write_grant;
  assign write_index = open_q ? write_count[5:0] : 6'd0;
  assign ram_address = read_issue ? {read_slot_q, reversed} : {write_slot_q, write_index};

  vhm_sram_1p_256x64 u_ram (
    .clk     (clk),
    .en      (ram_enable),
    .we      (write_grant),
    .addr    (ram_address),
    .wr_data ({4'd0, head_coords}),
    .rd_data (ram_read_data)
  );

  logic [59:0] landing_point_q;
  logic        landing_point_clk;

  vhm_clock_gate u_point_gate (
    .clk     (clk),
    .enable  (read_pending_q),
    .test_en (scan_en),
    .gclk    (landing_point_clk)
  );

  always_ff @(posedge landing_point_clk) begin
    landing_point_q <= ram_read_data[59:0];
  end

  assign landing_valid  = landing_valid_q;
  assign landing_kind   = landing_kind_q;
  assign landing_point  = landing_point_q;
  assign landing_origin = landing_origin_q;
  assign reader_busy    = read_pending_q || landing_valid_q;

endmodule
