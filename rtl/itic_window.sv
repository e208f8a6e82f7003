// Neighbour bit window

module itic_window #(
  parameter int NTAPS = 14
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              arm,
  input  logic              side_en,
  input  logic [13:0]       cap_len,
  output logic              ready,
  output logic              fetch_busy,
  input  logic              g_valid,
  input  logic              g_first,
  input  logic signed [1:0] slip_q,
  output logic              rd_req,
  output logic [9:0]        rd_word,
  input  logic              rd_valid,
  input  logic [63:0]       rd_data,
  output logic              win_valid,
  output logic              win_first,
  output logic [NTAPS+2:0]  win_bit,
  output logic [NTAPS+2:0]  win_mask,
  output logic [2:0]        win_count,
  output logic [2:0]        shift_count
);

  localparam int PLACES = NTAPS + 3;
  localparam int SPAN = NTAPS + 5;
  localparam logic signed [16:0] FIRST_BASE = 17'(-(NTAPS / 2));
  localparam logic [7:0] FIRST_OFFSET = 8'(63 - NTAPS / 2);

  logic signed [16:0] base;
  logic [6:0]         offset;
  logic [2:0]         count;
  logic [63:0]        slot [3];
  logic [1:0]         ahead;
  logic [1:0]         inflight;
  logic               fetching;
  logic [9:0]         next_word;

  // Move the base by the group and the pending slip
  logic               group_valid;
  logic signed [3:0]  delta;
  logic [6:0]         offset_sum;
  logic               advance;

  assign group_valid = g_valid && side_en;
  assign delta = (g_valid ? 4'sd4 : 4'sd0) + {{2{slip_q[1]}}, slip_q};
  assign offset_sum = offset + {{3{delta[3]}}, delta};
  // Advance the buffer once the base is 32 bits into slot 1, so that the
  // negative slips of a valid gap never reach back past slot 0. The base moves
  // at most 5 bits past 95, which slot 1 still holds.
  assign advance = offset[6:5] == 2'b11;

  always_ff @(posedge clk) begin
    if (rst) begin
      base <= FIRST_BASE;
      offset <= FIRST_OFFSET[6:0];
    end else if (arm) begin
      base <= FIRST_BASE;
      offset <= FIRST_OFFSET[6:0];
    end else begin
      base <= base + {{13{delta[3]}}, delta};
      offset <= offset_sum - {advance, 6'd0};
    end
  end

  // Count slips modulo 8
  assign shift_count = count + {slip_q[1], slip_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= shift_count;
    end
  end

  // Request words in order, never past the last captured one
  // The last word follows the capture length in the same cycle, because the
  // first request after an arm already compares against it.
  logic [9:0] last_word;
  logic [1:0] arrival_slot;

  assign last_word = 10'((cap_len - 14'd1) >> 4);

  assign rd_req = fetching && side_en && ahead != 2'd3;
  assign rd_word = next_word;
  assign arrival_slot = ahead - inflight;
  assign fetch_busy = rd_req || inflight != 2'd0;
  assign ready = !side_en || (!arm && !rd_req && inflight == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetching <= 1'b0;
      ahead <= 2'd3;
      inflight <= 2'd0;
      next_word <= '0;
    end else if (arm) begin
      fetching <= 1'b1;
      ahead <= 2'd1;
      inflight <= 2'd0;
      next_word <= '0;
    end else begin
      if (rd_req && next_word == last_word) begin
        fetching <= 1'b0;
      end
      ahead <= ahead + {1'b0, rd_req} - {1'b0, advance && ahead != 2'd0};
      inflight <= inflight + {1'b0, rd_req} - {1'b0, rd_valid};
      next_word <= next_word + {9'd0, rd_req};
    end
  end

  // Shift the word buffer and store arriving words
  logic store_1;
  logic store_2;

  assign store_1 = rd_valid && arrival_slot == (advance ? 2'd2 : 2'd1);
  assign store_2 = rd_valid && arrival_slot == 2'd2 && !advance;

  always_ff @(posedge clk) begin
    if (advance) begin
      slot[0] <= slot[1];
    end
    if (store_1) begin
      slot[1] <= rd_data;
    end else if (advance) begin
      slot[1] <= slot[2];
    end
    if (store_2) begin
      slot[2] <= rd_data;
    end
  end

  // Extract the span around the base
  logic [191:0]      buffer;
  logic [SPAN-1:0]   span_bit;
  logic [SPAN-1:0]   span_mask;
  logic signed [16:0] past_end;

  assign buffer = {slot[2], slot[1], slot[0]};
  assign span_bit = SPAN'(buffer >> offset);
  assign past_end = base - signed'({1'b0, cap_len, 2'b00});

  always_comb begin
    for (int p = 0; p < SPAN; p++) begin
      span_mask[p] = base >= signed'(17'(1 - p)) && past_end < signed'(17'(1 - p));
    end
  end

  // Apply the pending slip last, since it arrives late
  logic [PLACES-1:0] next_bit;
  logic [PLACES-1:0] next_mask;

  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      case (slip_q)
        2'b11: begin
          next_bit[p] = span_bit[p];
          next_mask[p] = span_mask[p];
        end
        2'b01: begin
          next_bit[p] = span_bit[p+2];
          next_mask[p] = span_mask[p+2];
        end
        default: begin
          next_bit[p] = span_bit[p+1];
          next_mask[p] = span_mask[p+1];
        end
      endcase
    end
  end

  // Load the window register
  always_ff @(posedge clk) begin
    if (group_valid) begin
      win_bit <= next_bit;
      win_mask <= next_mask;
      win_first <= g_first;
      win_count <= shift_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= group_valid;
    end
  end

endmodule
