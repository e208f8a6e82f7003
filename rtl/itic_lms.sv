// Tap accumulators

module itic_lms #(
  parameter int NTAPS = 12,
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

  always_comb begin
    logic signed [20:0] left;
    logic signed [20:0] right;
    logic               up;
    logic               down;
    logic signed [20:0] total;
    for (int j = 0; j < NTAPS; j++) begin
      left = j > 0 ? 21'(signed'({acc[(j+NTAPS-1)%NTAPS][19:10], 3'b000})) : 21'sd0;
      right = j < NTAPS - 1 ? 21'(signed'({acc[(j+1)%NTAPS][19:10], 3'b000})) : 21'sd0;
      up = step_copy[2*(j/2)];
      down = step_copy[2*(j/2)+1];
      // Negate one side as its inverse plus one, the one entering as a carry
      left = (left ^ {21{down}}) & {21{up || down}};
      right = (right ^ {21{up}}) & {21{up || down}};
      total = 21'(acc[j]) + 21'(ga[j]) + left + right + {20'd0, up || down};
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
        if (slip_copy[2*(j/2)]) begin
          acc[j] <= j + 1 < NTAPS ? sum[(j+1)%NTAPS] : 20'sd0;
        end else if (slip_copy[2*(j/2)+1]) begin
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
