// Neighbour buffer

module itic_nbuf (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  up_sel,
  input  logic [2:0]  lo_sel,
  input  logic [2:0]  cap_sel,
  input  logic        up_rd_req,
  input  logic [9:0]  up_rd_word,
  output logic        up_rd_valid,
  output logic [63:0] up_rd_data,
  input  logic        lo_rd_req,
  input  logic [9:0]  lo_rd_word,
  output logic        lo_rd_valid,
  output logic [63:0] lo_rd_data,
  input  logic        cap_take,
  input  logic        cap_last,
  input  logic [13:0] cap_index,
  input  logic [3:0]  cap_data
);

  // Assemble 16 decision groups into a word
  logic [3:0]  position;
  logic [59:0] word;
  logic [63:0] word_out;
  logic        cap_write;

  assign position = cap_index[3:0];
  assign cap_write = cap_take && (position == 4'd15 || cap_last);

  always_ff @(posedge clk) begin
    for (int n = 0; n < 15; n++) begin
      if (cap_take && position == 4'(n)) begin
        word[4*n +: 4] <= cap_data;
      end
    end
  end

  // Pad the last word of a frame with zeros
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      if (4'(n) == position) begin
        word_out[4*n +: 4] = cap_data;
      end else if (4'(n) < position) begin
        word_out[4*n +: 4] = word[4*n +: 4];
      end else begin
        word_out[4*n +: 4] = 4'd0;
      end
    end
  end

  // Register the bank inputs of every set
  // Each set has one client per frame, so the selects are static while a
  // frame runs and only one bank of a set is enabled at a time.
  logic [8:0]  bank_ce;
  logic [7:0]  set_addr [3];
  logic [63:0] bank_wdata;
  logic [8:0]  up_hit;
  logic [8:0]  lo_hit;
  logic [8:0]  cap_hit;
  logic [2:0]  set_req;
  logic [7:0]  set_addr_next [3];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < 3; b++) begin
        up_hit[3*s+b] = up_sel[s] && up_rd_req && up_rd_word[9:8] == 2'(b);
        lo_hit[3*s+b] = lo_sel[s] && lo_rd_req && lo_rd_word[9:8] == 2'(b);
        cap_hit[3*s+b] = cap_sel[s] && cap_write && cap_index[13:12] == 2'(b);
      end
      set_req[s] = up_sel[s] && up_rd_req || lo_sel[s] && lo_rd_req || cap_sel[s] && cap_write;
      if (up_sel[s]) begin
        set_addr_next[s] = up_rd_word[7:0];
      end else if (lo_sel[s]) begin
        set_addr_next[s] = lo_rd_word[7:0];
      end else begin
        set_addr_next[s] = cap_index[11:4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
    end else begin
      bank_ce <= up_hit | lo_hit | cap_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (set_req[s]) begin
        set_addr[s] <= set_addr_next[s];
      end
    end
    if (cap_write) begin
      bank_wdata <= word_out;
    end
  end

  // Place the nine banks
  logic [63:0] bank_rdata [9];

  for (genvar s = 0; s < 3; s++) begin : g_set
    for (genvar b = 0; b < 3; b++) begin : g_bank
      itic_sram u_sram (
        .clk   (clk),
        .ce    (bank_ce[3*s+b]),
        .we    (cap_sel[s]),
        .addr  (set_addr[s]),
        .wdata (bank_wdata),
        .rdata (bank_rdata[3*s+b])
      );
    end
  end

  // Return read data two cycles after the request
  logic [8:0] up_pick;
  logic [8:0] lo_pick;
  logic [8:0] up_route;
  logic [8:0] lo_route;
  logic       up_pending;
  logic       lo_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      up_pick <= '0;
      lo_pick <= '0;
      up_route <= '0;
      lo_route <= '0;
      up_pending <= 1'b0;
      lo_pending <= 1'b0;
      up_rd_valid <= 1'b0;
      lo_rd_valid <= 1'b0;
    end else begin
      up_pick <= up_hit;
      lo_pick <= lo_hit;
      up_route <= up_pick;
      lo_route <= lo_pick;
      up_pending <= up_rd_req;
      lo_pending <= lo_rd_req;
      up_rd_valid <= up_pending;
      lo_rd_valid <= lo_pending;
    end
  end

  always_comb begin
    up_rd_data = '0;
    lo_rd_data = '0;
    for (int k = 0; k < 9; k++) begin
      up_rd_data = up_rd_data | (up_route[k] ? bank_rdata[k] : 64'd0);
      lo_rd_data = lo_rd_data | (lo_route[k] ? bank_rdata[k] : 64'd0);
    end
  end

endmodule
