// Crosstalk FIR

module itic_fir #(
  parameter int NTAPS = 14
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  win_valid,
  input  logic                  win_first,
  input  logic [NTAPS+2:0]      win_bit,
  input  logic [NTAPS+2:0]      win_mask,
  input  logic [NTAPS*10-1:0]   taps,
  output logic                  stage_valid,
  output logic [63:0]           est,
  output logic                  est_valid,
  output logic                  est_first
);

  localparam int GROUPS = (NTAPS + 3) / 4;

  // Select each term and sum groups of four taps
  logic signed [12:0] partial_next [4][GROUPS];
  logic signed [12:0] partial [4][GROUPS];
  logic               stage_first;

  // Negate a tap as its inverse plus one, and sum the ones as carries
  always_comb begin
    logic signed [9:0] tap;
    logic              negate;
    logic signed [9:0] term;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < GROUPS; k++) begin
        partial_next[i][k] = '0;
        for (int m = 0; m < 4; m++) begin
          if (4 * k + m < NTAPS) begin
            tap = taps[10*(4*k+m) +: 10];
            negate = win_mask[i+4*k+m] && !win_bit[i+4*k+m];
            term = win_mask[i+4*k+m] ? tap ^ {10{negate}} : 10'sd0;
            partial_next[i][k] = partial_next[i][k] + 13'(term) + {12'd0, negate};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      partial <= partial_next;
      stage_first <= win_first;
    end
  end

  // Complete the estimates
  logic signed [15:0] sum [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sum[i] = '0;
      for (int k = 0; k < GROUPS; k++) begin
        sum[i] = sum[i] + 16'(partial[i][k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      for (int i = 0; i < 4; i++) begin
        est[16*i +: 16] <= sum[i];
      end
      est_first <= stage_first;
    end
  end

  // Move the valid bits every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      stage_valid <= win_valid;
      est_valid <= stage_valid;
    end
  end

endmodule
