// Alignment tracker

module itic_tracker #(
  parameter int NTAPS = 14,
  parameter int SLOPE_W = 15,
  parameter int COPIES = NTAPS / 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0]            kp,
  input  logic [3:0]            ki,
  input  logic [3:0]            kc,
  input  logic [9:0]            lock_thr,
  input  logic                  frame_start,
  input  logic                  bc_adapt,
  input  logic [31:0]           bc_error,
  input  logic [4*SLOPE_W-1:0]  bc_slope,
  input  logic [NTAPS*10-1:0]   taps,
  output logic signed [1:0]     slip_q,
  output logic [2*COPIES-1:0]   slip_copy,
  output logic [2*COPIES-1:0]   step_copy,
  output logic [11:0]           offset,
  output logic [23:0]           freq,
  output logic                  lock,
  output logic [15:0]           slips
);

  localparam int PRODUCT_W = SLOPE_W + 8;
  localparam int DETECTOR_W = PRODUCT_W + 2;
  localparam int FREQ_SUM_W = (DETECTOR_W > 24 ? DETECTOR_W : 24) + 1;

  // Multiply each error by its slope
  logic signed [PRODUCT_W-1:0] product [4];
  logic                        product_adapt;

  always_ff @(posedge clk) begin
    if (bc_adapt) begin
      for (int i = 0; i < 4; i++) begin
        product[i] <= $signed(bc_error[8*i +: 8]) * $signed(bc_slope[SLOPE_W*i +: SLOPE_W]);
      end
    end
  end

  // Sum the phase detector
  logic signed [DETECTOR_W-1:0] detector;
  logic                         detector_adapt;

  always_ff @(posedge clk) begin
    if (product_adapt) begin
      detector <= DETECTOR_W'(product[0]) + DETECTOR_W'(product[1]) + DETECTOR_W'(product[2]) + DETECTOR_W'(product[3]);
    end
  end

  // Scale the loop inputs
  logic signed [DETECTOR_W-1:0] proportional_shift;
  logic signed [9:0]            proportional_next;
  logic signed [9:0]            proportional;
  logic signed [DETECTOR_W-1:0] integral;
  logic                         loop_adapt;

  assign proportional_shift = detector >>> kp;

  always_comb begin
    if (proportional_shift > DETECTOR_W'(511)) begin
      proportional_next = 10'sd511;
    end else if (proportional_shift < -DETECTOR_W'(512)) begin
      proportional_next = 10'sh200;
    end else begin
      proportional_next = proportional_shift[9:0];
    end
  end

  // Saturate the frequency step
  logic signed [23:0]           freq_q;
  logic signed [FREQ_SUM_W-1:0] freq_total;
  logic signed [23:0]           freq_sum;
  logic signed [23:0]           freq_next;

  assign freq_total = FREQ_SUM_W'(freq_q) + FREQ_SUM_W'(integral);

  always_comb begin
    if (freq_total > FREQ_SUM_W'(24'sh7fffff)) begin
      freq_sum = 24'sh7fffff;
    end else if (freq_total < FREQ_SUM_W'(24'sh800000)) begin
      freq_sum = 24'sh800000;
    end else begin
      freq_sum = freq_total[23:0];
    end
  end

  always_comb begin
    if (frame_start) begin
      freq_next = '0;
    end else if (loop_adapt) begin
      freq_next = freq_sum;
    end else begin
      freq_next = freq_q;
    end
  end

  // Form the rate ahead of the loop edge, from the next frequency and gain
  logic signed [14:0] rate_total;
  logic signed [8:0]  rate_next;
  logic signed [8:0]  rate;

  assign rate_total = 15'(signed'(freq_next[23:10])) + 15'(proportional_next);

  always_comb begin
    if (rate_total > 15'sd255) begin
      rate_next = 9'sd255;
    end else if (rate_total < -15'sd256) begin
      rate_next = 9'sh100;
    end else begin
      rate_next = rate_total[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (detector_adapt) begin
      proportional <= proportional_next;
      integral <= detector >>> ki;
      rate <= rate_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_adapt <= 1'b0;
      detector_adapt <= 1'b0;
      loop_adapt <= 1'b0;
    end else begin
      product_adapt <= bc_adapt;
      detector_adapt <= product_adapt;
      loop_adapt <= detector_adapt;
    end
  end

  // Balance the tap magnitudes against the offset
  logic signed [9:0]  offset_q;
  logic signed [13:0] late_less_early;
  logic signed [14:0] late_plus_early;
  logic signed [11:0] offset_now;
  logic signed [13:0] difference;
  logic signed [14:0] total;
  logic signed [11:0] unslipped;

  // Sum a magnitude as (tap ^ sign) + sign and its negation as ~(tap ^ sign) + !sign
  always_comb begin
    logic [9:0] tap;
    logic       sign;
    logic [8:0] folded;
    late_less_early = '0;
    late_plus_early = '0;
    for (int j = 0; j < NTAPS; j++) begin
      tap = taps[10*j +: 10];
      sign = tap[9];
      folded = tap[8:0] ^ {9{sign}};
      late_plus_early = late_plus_early + {6'd0, folded} + {14'd0, sign};
      if (j < NTAPS / 2) begin
        late_less_early = late_less_early + ~{5'd0, folded} + {13'd0, !sign};
      end else begin
        late_less_early = late_less_early + {5'd0, folded} + {13'd0, sign};
      end
    end
  end

  // Add back a slip that the offset has taken and the taps have not yet
  assign offset_now = 12'(offset_q) + {slip_q, 10'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      difference <= '0;
      total <= '0;
      unslipped <= '0;
    end else begin
      difference <= late_less_early;
      total <= late_plus_early;
      unslipped <= offset_now;
    end
  end

  // Form the centring term from the registered balance
  // The sum stays within 26 bits for every NTAPS up to 16.
  logic signed [25:0] pull;
  logic signed [25:0] centre_full;
  logic signed [25:0] centre_shift;
  logic signed [8:0]  centre;

  assign pull = total * unslipped;
  assign centre_full = (26'(difference) <<< 10) + (26'(difference) <<< 7) - pull;
  assign centre_shift = centre_full >>> (5'(kc) + 5'd8);

  always_ff @(posedge clk) begin
    if (rst) begin
      centre <= '0;
    end else if (centre_shift > 26'sd255) begin
      centre <= 9'sd255;
    end else if (centre_shift < -26'sd256) begin
      centre <= 9'sh100;
    end else begin
      centre <= centre_shift[8:0];
    end
  end

  // Close the offset loop; bits 10 and 9 of the sum give the slip directly
  logic signed [10:0] position;
  logic signed [1:0]  slip;

  assign position = 11'(offset_q) + 11'(rate) + 11'(centre);

  always_comb begin
    case (position[10:9])
      2'b01: slip = 2'sb01;
      2'b10: slip = 2'sb11;
      default: slip = 2'sb00;
    endcase
  end

  // Close the phase loop
  logic signed [5:0] phase;
  logic signed [9:0] phase_sum;
  logic signed [1:0] step;
  logic signed [9:0] phase_left;
  logic signed [5:0] phase_next;

  assign phase_sum = 10'(phase) + 10'(rate);

  always_comb begin
    if (phase_sum >= 10'sd12) begin
      step = 2'sb01;
      phase_left = phase_sum - 10'sd12;
    end else if (phase_sum <= -10'sd12) begin
      step = 2'sb11;
      phase_left = phase_sum + 10'sd12;
    end else begin
      step = 2'sb00;
      phase_left = phase_sum;
    end
    if (phase_left > 10'sd31) begin
      phase_next = 6'sd31;
    end else if (phase_left < -10'sd32) begin
      phase_next = 6'sh20;
    end else begin
      phase_next = phase_left[5:0];
    end
  end

  // Count adapting pairs within the lock threshold
  logic [9:0] magnitude;
  logic [8:0] lock_count;

  assign magnitude = proportional[9] ? 10'(-proportional) : 10'(proportional);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      lock_count <= '0;
    end else if (loop_adapt) begin
      if (magnitude > lock_thr) begin
        lock_count <= '0;
      end else if (!lock_count[8]) begin
        lock_count <= lock_count + 9'd1;
      end
    end
  end

  // Update the loop state
  always_ff @(posedge clk) begin
    if (rst) begin
      freq_q <= '0;
    end else begin
      freq_q <= freq_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      offset_q <= '0;
      phase <= '0;
    end else if (loop_adapt) begin
      offset_q <= position[9:0];
      phase <= phase_next;
    end
  end

  // Replicate the slip and step registers per tap pair, since each drives a
  // wide select in the accumulators. Every copy is exact, held one-hot as
  // {down, up} so that no decode stands in the accumulator loop.
  always_ff @(posedge clk) begin
    if (rst || !loop_adapt) begin
      slip_q <= '0;
      slip_copy <= '0;
      step_copy <= '0;
    end else begin
      slip_q <= slip;
      slip_copy <= {COPIES{slip[1], slip == 2'sb01}};
      step_copy <= {COPIES{step[1], step == 2'sb01}};
    end
  end

  // Count the net slips of the frame
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      slips <= '0;
    end else begin
      slips <= slips + 16'(slip_q);
    end
  end

  assign offset = 12'(offset_q);
  assign freq = freq_q;
  assign lock = lock_count[8];

endmodule
