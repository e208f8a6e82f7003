// Reset synchronizer

module itic_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic port_rst;
  logic functional;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // Bypass in scan test, so that the port controls the reset. The select is
  // built from kit cells because synthesis otherwise adds a consensus term
  // that lets the raw reset reach every flop in functional mode.
  INVx1_ASAP7_75t_R u_port_inv (
    .A (rst_n),
    .Y (port_rst)
  );

  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (port_rst),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst)
  );

endmodule
