// Output stage

module itic_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid,
  input  logic [31:0] smp,
  input  logic        up_tag,
  input  logic        lo_tag,
  input  logic [63:0] up_est,
  input  logic [63:0] lo_est,
  output logic [31:0] smp_out_data,
  output logic        smp_out_valid
);

  // Carry valid and side tags on the free-running clock
  logic [2:0] valid_pipe;
  logic [2:0] up_pipe;
  logic [2:0] lo_pipe;
  logic       transport_valid;
  logic       sum_valid;
  logic       out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      up_pipe <= '0;
      lo_pipe <= '0;
      transport_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], valid};
      up_pipe <= {up_pipe[1:0], up_tag};
      lo_pipe <= {lo_pipe[1:0], lo_tag};
      transport_valid <= valid_pipe[2];
      sum_valid <= transport_valid;
      out_valid <= sum_valid;
    end
  end

  // Delay the samples to meet the estimates
  logic [31:0] smp_delay [3];

  always_ff @(posedge clk) begin
    if (valid) begin
      smp_delay[0] <= smp;
    end
    if (valid_pipe[0]) begin
      smp_delay[1] <= smp_delay[0];
    end
    if (valid_pipe[1]) begin
      smp_delay[2] <= smp_delay[1];
    end
  end

  // Take both estimates, zero for a side the group did not use
  logic [31:0] transport_smp;
  logic [63:0] transport_up;
  logic [63:0] transport_lo;

  always_ff @(posedge clk) begin
    if (valid_pipe[2]) begin
      transport_smp <= smp_delay[2];
      transport_up <= up_pipe[2] ? up_est : 64'd0;
      transport_lo <= lo_pipe[2] ? lo_est : 64'd0;
    end
  end

  // Subtract both estimates from the scaled sample
  // The rounding constant 4 sits in the three zero bits below 8 s, so it
  // costs no adder and the next stage only shifts and saturates.
  logic signed [17:0] sum_next [4];
  logic signed [17:0] sum [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sum_next[i] = 18'(signed'({transport_smp[8*i +: 8], 3'b100}))
                  - 18'(signed'(transport_up[16*i +: 16]))
                  - 18'(signed'(transport_lo[16*i +: 16]));
    end
  end

  always_ff @(posedge clk) begin
    if (transport_valid) begin
      sum <= sum_next;
    end
  end

  // Shift and saturate into the output register
  logic [31:0] out_next;
  logic [31:0] out_data;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (!sum[i][17] && sum[i][16:10] != 7'h00) begin
        out_next[8*i +: 8] = 8'h7f;
      end else if (sum[i][17] && sum[i][16:10] != 7'h7f) begin
        out_next[8*i +: 8] = 8'h80;
      end else begin
        out_next[8*i +: 8] = sum[i][10:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      out_data <= out_next;
    end
  end

  // Hold the valid low while the read domain is in reset
  assign smp_out_data = out_data;
  assign smp_out_valid = out_valid && !rst;

endmodule
