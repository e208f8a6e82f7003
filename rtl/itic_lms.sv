// Tap accumulators

module itic_lms #(
  parameter int NTAPS = 14,
  parameter int COPIES = NTAPS / 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  tap_clear,
  input  logic [3:0]            mu,
  input  logic                  bc_adapt,
  input  logic [31:0]           bc_error,
  input  logic [NTAPS+2:0]      bc_bit,
  input  logic [NTAPS+2:0]      bc_mask,
  input  logic [2:0]            bc_count,
  input  logic [2:0]            shift_count,
  input  logic [2*COPIES-1:0]   slip_copy,
  input  logic [2*COPIES-1:0]   step_copy,
  output logic [NTAPS*10-1:0]   taps
);

  localparam logic signed [19:0] ACC_MAX = 20'sh7ffff;
  localparam logic signed [19:0] ACC_MIN = 20'sh80000;

  // Correlate the errors with the window
  logic signed [10:0] grad_next [NTAPS];
  logic signed [10:0] grad [NTAPS];
  logic [2:0]         grad_count;
  logic               grad_adapt;

  always_comb begin
    logic signed [7:0] error;
    logic              negate;
    logic signed [7:0] term;
    for (int j = 0; j < NTAPS; j++) begin
      grad_next[j] = '0;
      for (int i = 0; i < 4; i++) begin
        error = bc_error[8*i +: 8];
        negate = bc_mask[i+j] && !bc_bit[i+j];
        term = bc_mask[i+j] ? error ^ {8{negate}} : 8'sd0;
        grad_next[j] = grad_next[j] + 11'(term) + {10'd0, negate};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bc_adapt) begin
      grad <= grad_next;
      grad_count <= bc_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grad_adapt <= 1'b0;
    end else begin
      grad_adapt <= bc_adapt;
    end
  end

  // Scale the gradient and align it to the taps as they are now
  logic [2:0]         distance;
  logic signed [14:0] scaled [NTAPS];
  logic signed [14:0] ga_next [NTAPS];
  logic signed [14:0] ga [NTAPS];

  assign distance = shift_count - grad_count;

  always_comb begin
    for (int j = 0; j < NTAPS; j++) begin
      scaled[j] = $signed({grad[j], 4'b0000}) >>> mu;
    end
    for (int j = 0; j < NTAPS; j++) begin
      ga_next[j] = '0;
      if (grad_adapt) begin
        case (distance)
          3'd0: ga_next[j] = scaled[j];
          3'd1: ga_next[j] = j + 1 < NTAPS ? scaled[(j+1)%NTAPS] : 15'sd0;
          3'd2: ga_next[j] = j + 2 < NTAPS ? scaled[(j+2)%NTAPS] : 15'sd0;
          3'd7: ga_next[j] = j >= 1 ? scaled[(j+NTAPS-1)%NTAPS] : 15'sd0;
          3'd6: ga_next[j] = j >= 2 ? scaled[(j+NTAPS-2)%NTAPS] : 15'sd0;
          default: ga_next[j] = '0;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < NTAPS; j++) begin
        ga[j] <= '0;
      end
    end else begin
      ga <= ga_next;
    end
  end

  // Add gradient and fractional shift, then select by the slip
  logic signed [19:0] acc [NTAPS];
  logic signed [19:0] sum [NTAPS];

  // Read a tap, zero outside the span
  function automatic logic signed [9:0] tap_at(int k);
    return (k >= 0 && k < NTAPS) ? acc[k][19:10] : 10'sd0;
  endfunction

  // Each stencil row is passed, inverted or cleared by one AND-OR gate. Keep the
  // six rows in one sum, so that they reduce in a carry-save tree ahead of a
  // single adder. An inverted row is one unit of that row short of its negation,
  // so either step is 9 short in all. The 9 goes into the free low bits of the
  // two shifted rows (5 and 4), and no carry-in is needed.
  always_comb begin
    logic signed [17:0] near_left;
    logic signed [17:0] near_right;
    logic signed [20:0] far_left;
    logic signed [20:0] far_right;
    logic               up;
    logic               down;
    logic               shift;
    logic signed [20:0] row_left;
    logic signed [20:0] row_right;
    logic signed [20:0] row_far_left;
    logic signed [20:0] row_far_right;
    logic signed [20:0] total;
    for (int j = 0; j < NTAPS; j++) begin
      up = step_copy[2*(j*COPIES/NTAPS)];
      down = step_copy[2*(j*COPIES/NTAPS)+1];
      shift = up || down;
      near_left = 18'(tap_at(j - 1));
      near_right = 18'(tap_at(j + 1));
      far_left = 21'(tap_at(j - 2));
      far_right = 21'(tap_at(j + 2));
      row_left = {near_left & {18{up}} | ~near_left & {18{down}}, shift, 1'b0, shift};
      row_right = {near_right & {18{down}} | ~near_right & {18{up}}, shift, 2'b00};
      row_far_left = far_left & {21{down}} | ~far_left & {21{up}};
      row_far_right = far_right & {21{up}} | ~far_right & {21{down}};
      total = 21'(acc[j]) + 21'(ga[j]) + row_left + row_right + row_far_left + row_far_right;
      if (total[20] != total[19]) begin
        sum[j] = total[20] ? ACC_MIN : ACC_MAX;
      end else begin
        sum[j] = total[19:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < NTAPS; j++) begin
      if (rst || tap_clear) begin
        acc[j] <= '0;
      end else begin
        if (slip_copy[2*(j*COPIES/NTAPS)]) begin
          acc[j] <= j + 1 < NTAPS ? sum[(j+1)%NTAPS] : 20'sd0;
        end else if (slip_copy[2*(j*COPIES/NTAPS)+1]) begin
          acc[j] <= j >= 1 ? sum[(j+NTAPS-1)%NTAPS] : 20'sd0;
        end else begin
          acc[j] <= sum[j];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < NTAPS; j++) begin
      taps[10*j +: 10] = acc[j][19:10];
    end
  end

endmodule
