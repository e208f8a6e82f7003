// Neighbour side

module itic_side #(
  parameter int NTAPS = 14
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  clk_en,
  input  logic [3:0]            mu,
  input  logic [3:0]            kp,
  input  logic [3:0]            ki,
  input  logic [3:0]            kc,
  input  logic [4:0]            err_lag,
  input  logic [9:0]            lock_thr,
  input  logic                  tap_clear,
  input  logic                  arm,
  input  logic                  side_en,
  input  logic [13:0]           cap_len,
  output logic                  ready,
  input  logic                  g_valid,
  input  logic                  g_first,
  output logic                  rd_req,
  output logic [9:0]            rd_word,
  input  logic                  rd_valid,
  input  logic [63:0]           rd_data,
  output logic [63:0]           est,
  input  logic                  e_valid,
  input  logic [31:0]           e_data,
  output logic [NTAPS*10-1:0]   taps,
  output logic [11:0]           offset,
  output logic [23:0]           freq,
  output logic                  lock,
  output logic [15:0]           slips
);

  localparam int SLOPE_W = $clog2(NTAPS * 1024 + 1) + 1;
  localparam int COPIES = NTAPS / 2;

  // Gate the side clock
  logic side_clk;
  logic frame_start;
  logic fetch_busy;

  // Open the gate at every frame start too, so that a disabled side clears its
  // loop state there, and while a prefetch is in flight.
  assign frame_start = g_valid && g_first;

  itic_icg u_gate (
    .clk     (clk),
    .en      (clk_en || rst || frame_start || fetch_busy),
    .test_en (scan_en),
    .gclk    (side_clk)
  );

  // Extract the window
  logic signed [1:0]     slip_q;
  logic                  win_valid;
  logic                  win_first;
  logic [NTAPS+2:0]      win_bit;
  logic [NTAPS+2:0]      win_mask;
  logic [2:0]            win_count;
  logic [2:0]            shift_count;

  itic_window #(
    .NTAPS (NTAPS)
  ) u_window (
    .clk         (side_clk),
    .rst         (rst),
    .arm         (arm),
    .side_en     (side_en),
    .cap_len     (cap_len),
    .ready       (ready),
    .fetch_busy  (fetch_busy),
    .g_valid     (g_valid),
    .g_first     (g_first),
    .slip_q      (slip_q),
    .rd_req      (rd_req),
    .rd_word     (rd_word),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .win_valid   (win_valid),
    .win_first   (win_first),
    .win_bit     (win_bit),
    .win_mask    (win_mask),
    .win_count   (win_count),
    .shift_count (shift_count)
  );

  // Sum the estimates
  logic stage_valid;
  logic est_valid;
  logic est_first;

  itic_fir #(
    .NTAPS (NTAPS)
  ) u_fir (
    .clk         (side_clk),
    .rst         (rst),
    .win_valid   (win_valid),
    .win_first   (win_first),
    .win_bit     (win_bit),
    .win_mask    (win_mask),
    .taps        (taps),
    .stage_valid (stage_valid),
    .est         (est),
    .est_valid   (est_valid),
    .est_first   (est_first)
  );

  // Keep the history and pair the errors
  logic                  bc_adapt;
  logic [31:0]           bc_error;
  logic [NTAPS+2:0]      bc_bit;
  logic [NTAPS+2:0]      bc_mask;
  logic [2:0]            bc_count;
  logic [4*SLOPE_W-1:0]  bc_slope;

  itic_history #(
    .NTAPS   (NTAPS),
    .SLOPE_W (SLOPE_W)
  ) u_history (
    .clk         (side_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .arm         (arm),
    .side_en     (side_en),
    .err_lag     (err_lag),
    .win_valid   (win_valid),
    .win_bit     (win_bit),
    .win_mask    (win_mask),
    .win_count   (win_count),
    .stage_valid (stage_valid),
    .est         (est),
    .est_valid   (est_valid),
    .est_first   (est_first),
    .e_valid     (e_valid),
    .e_data      (e_data),
    .bc_adapt    (bc_adapt),
    .bc_error    (bc_error),
    .bc_bit      (bc_bit),
    .bc_mask     (bc_mask),
    .bc_count    (bc_count),
    .bc_slope    (bc_slope)
  );

  // Adapt the taps
  logic [2*COPIES-1:0] slip_copy;
  logic [2*COPIES-1:0] step_copy;

  itic_lms #(
    .NTAPS  (NTAPS),
    .COPIES (COPIES)
  ) u_lms (
    .clk         (side_clk),
    .rst         (rst),
    .tap_clear   (tap_clear),
    .mu          (mu),
    .bc_adapt    (bc_adapt),
    .bc_error    (bc_error),
    .bc_bit      (bc_bit),
    .bc_mask     (bc_mask),
    .bc_count    (bc_count),
    .shift_count (shift_count),
    .slip_copy   (slip_copy),
    .step_copy   (step_copy),
    .taps        (taps)
  );

  // Track the alignment
  itic_tracker #(
    .NTAPS   (NTAPS),
    .SLOPE_W (SLOPE_W),
    .COPIES  (COPIES)
  ) u_tracker (
    .clk         (side_clk),
    .rst         (rst),
    .kp          (kp),
    .ki          (ki),
    .kc          (kc),
    .lock_thr    (lock_thr),
    .frame_start (frame_start),
    .bc_adapt    (bc_adapt),
    .bc_error    (bc_error),
    .bc_slope    (bc_slope),
    .taps        (taps),
    .slip_q      (slip_q),
    .slip_copy   (slip_copy),
    .step_copy   (step_copy),
    .offset      (offset),
    .freq        (freq),
    .lock        (lock),
    .slips       (slips)
  );

endmodule
