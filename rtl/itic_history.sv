// Group history ring

module itic_history #(
  parameter int NTAPS = 14,
  parameter int SLOPE_W = 15
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  arm,
  input  logic                  side_en,
  input  logic [4:0]            err_lag,
  input  logic                  win_valid,
  input  logic [NTAPS+2:0]      win_bit,
  input  logic [NTAPS+2:0]      win_mask,
  input  logic [2:0]            win_count,
  input  logic                  stage_valid,
  input  logic [63:0]           est,
  input  logic                  est_valid,
  input  logic                  est_first,
  input  logic                  e_valid,
  input  logic [31:0]           e_data,
  output logic                  bc_adapt,
  output logic [31:0]           bc_error,
  output logic [NTAPS+2:0]      bc_bit,
  output logic [NTAPS+2:0]      bc_mask,
  output logic [2:0]            bc_count,
  output logic [4*SLOPE_W-1:0]  bc_slope
);

  localparam int PLACES = NTAPS + 3;
  localparam int ENTRY_W = 2 * PLACES + 3 + 4 * SLOPE_W;

  // Carry the window along with the FIR stages
  logic [PLACES-1:0] stage_bit;
  logic [PLACES-1:0] stage_mask;
  logic [2:0]        stage_count;
  logic [PLACES-1:0] est_bit;
  logic [PLACES-1:0] est_mask;
  logic [2:0]        est_count;

  always_ff @(posedge clk) begin
    if (win_valid) begin
      stage_bit <= win_bit;
      stage_mask <= win_mask;
      stage_count <= win_count;
    end
    if (stage_valid) begin
      est_bit <= stage_bit;
      est_mask <= stage_mask;
      est_count <= stage_count;
    end
  end

  // Form the slopes against the previous group of the frame
  logic signed [15:0]        last_est;
  logic signed [16:0]        slope_full [4];
  logic [4*SLOPE_W-1:0]      slope;

  always_comb begin
    logic signed [15:0] earlier;
    for (int i = 0; i < 4; i++) begin
      if (i > 0) begin
        earlier = est[16*(i-1) +: 16];
      end else begin
        earlier = est_first ? 16'sd0 : last_est;
      end
      slope_full[i] = 17'(signed'(est[16*i +: 16])) - 17'(earlier);
      slope[SLOPE_W*i +: SLOPE_W] = slope_full[i][SLOPE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (est_valid) begin
      last_est <= est[63:48];
    end
  end

  // Write one entry at every edge
  logic [4:0]         write_index;
  logic [4:0]         read_index;
  logic [4:0]         next_index;
  logic [ENTRY_W-1:0] write_data;
  logic [ENTRY_W-1:0] entry [32];
  logic [31:0]        tag;

  assign write_data = {est_bit, est_mask, est_count, slope};
  assign next_index = rst ? 5'd0 : write_index + 5'd1;

  // Read ERR_LAG + 3 entries behind the last write, kept as a register
  always_ff @(posedge clk) begin
    write_index <= next_index;
    read_index <= next_index - err_lag - 5'd4;
  end

  for (genvar n = 0; n < 32; n++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    itic_icg u_gate (
      .clk     (clk),
      .en      (rst || write_index == 5'(n)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[n] = stored;
  end

  // Keep the tags outside the gated entries, so that arm clears all of them
  always_ff @(posedge clk) begin
    if (rst || arm) begin
      tag <= '0;
    end else begin
      tag[write_index] <= est_valid;
    end
  end

  // Load the broadcast register with the paired entry
  logic adapt;

  assign adapt = e_valid && side_en && tag[read_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_adapt <= 1'b0;
    end else begin
      bc_adapt <= adapt;
    end
  end

  always_ff @(posedge clk) begin
    if (adapt) begin
      bc_error <= e_data;
      {bc_bit, bc_mask, bc_count, bc_slope} <= entry[read_index];
    end
  end

endmodule
