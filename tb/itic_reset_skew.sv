// Snapshot bank under read-reset skew

`timescale 1ns/1ps

module itic_reset_skew;

  localparam logic [11:0] A_CTRL      = 12'h004;
  localparam logic [11:0] A_STATUS    = 12'h008;
  localparam logic [11:0] A_FRAME_LEN = 12'h010;
  localparam logic [11:0] A_GAINS     = 12'h018;
  localparam logic [11:0] A_SNAP      = 12'h040;
  localparam logic [11:0] A_UP_TAP0   = 12'h100;
  localparam logic [11:0] A_UP_OFFSET = 12'h140;
  localparam logic [11:0] A_UP_FREQ   = 12'h144;
  localparam logic [11:0] A_UP_STATE  = 12'h148;
  localparam logic [11:0] A_LO_TAP0   = 12'h180;
  localparam logic [11:0] A_LO_OFFSET = 12'h1C0;
  localparam logic [11:0] A_LO_FREQ   = 12'h1C4;
  localparam logic [11:0] A_LO_STATE  = 12'h1C8;

  localparam int ST_ACTIVE     = 0;
  localparam int ST_RD_RESET   = 1;
  localparam int ST_SNAP_BUSY  = 2;
  localparam int ST_SNAP_VALID = 3;

  localparam int WORDS = 38;
  localparam int EDGES = 4;

  // The reset reaches the late flip-flops one edge after the others, and
  // is asserted this long before that edge
  localparam real RESET_LEAD_NS = 0.15;

  real period_ns = 1.0;
  real hclk_ns = 4.002;
  real hclk_phase_ns = 0.37;

  logic clk_rd = 1'b0;
  logic HCLK = 1'b0;
  logic rst_rd_n = 1'b0;
  logic HRESETn = 1'b0;

  logic [31:0] smp_in_data = '0;
  logic        smp_in_valid = 1'b0;
  logic        smp_in_sync = 1'b0;
  wire  [31:0] smp_out_data;
  wire         smp_out_valid;
  logic [31:0] err_in_data = '0;
  logic        err_in_valid = 1'b0;
  logic [3:0]  dec_in_data = '0;
  logic        dec_in_valid = 1'b0;

  logic        HSEL = 1'b0;
  logic [11:0] HADDR = '0;
  logic [1:0]  HTRANS = 2'b00;
  logic        HWRITE = 1'b0;
  logic [31:0] HWDATA = '0;
  wire  [31:0] HRDATA;
  wire         HREADYOUT;
  wire         HRESP;
  wire  [7:0]  scan_out;

  itic dut (
    .clk_rd        (clk_rd),
    .rst_rd_n      (rst_rd_n),
    .HCLK          (HCLK),
    .HRESETn       (HRESETn),
    .smp_in_data   (smp_in_data),
    .smp_in_valid  (smp_in_valid),
    .smp_in_sync   (smp_in_sync),
    .smp_out_data  (smp_out_data),
    .smp_out_valid (smp_out_valid),
    .err_in_data   (err_in_data),
    .err_in_valid  (err_in_valid),
    .dec_in_data   (dec_in_data),
    .dec_in_valid  (dec_in_valid),
    .HSEL          (HSEL),
    .HADDR         (HADDR),
    .HTRANS        (HTRANS),
    .HWRITE        (HWRITE),
    .HSIZE         (3'd2),
    .HWDATA        (HWDATA),
    .HREADY        (HREADYOUT),
    .HRDATA        (HRDATA),
    .HREADYOUT     (HREADYOUT),
    .HRESP         (HRESP),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  int errors = 0;
  int compares = 0;
  int loads_seen = 0;
  bit shown = 1'b0;

  // generate the clocks
  initial begin
    longint edges;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    edges = 1;
    forever begin
      #(real'(edges) * period_ns / 2.0 - $realtime);
      clk_rd = ~clk_rd;
      edges++;
    end
  end

  initial begin
    longint edges;
    if (!$value$plusargs("hclk_phase_ns=%f", hclk_phase_ns))
      hclk_phase_ns = 0.37;
    edges = 0;
    forever begin
      #(hclk_phase_ns + real'(edges) * hclk_ns / 2.0 - $realtime);
      HCLK = ~HCLK;
      edges++;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("MISMATCH at %0.2f ns: %s", $realtime, text);
  endfunction

  // stop on a hang
  initial begin
    #2000000.0;
    $display("reset-skew: watchdog at %0.0f ns", $realtime);
    $display("reset-skew: FAIL");
    $fatal(1);
  end

  // AHB-Lite transfer
  // Signals change at the falling edge of HCLK and the slave is sampled
  // there too, one transfer at a time.
  task automatic ahb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit okay);
    int waits;
    @(negedge HCLK);
    HSEL = 1'b1;
    HTRANS = 2'b10;
    HADDR = addr;
    HWRITE = write;
    @(negedge HCLK);
    HSEL = 1'b0;
    HTRANS = 2'b00;
    HWDATA = wdata;
    waits = 0;
    while (HREADYOUT !== 1'b1 && waits < 64) begin
      @(negedge HCLK);
      waits++;
    end
    rdata = HRDATA;
    okay = HREADYOUT === 1'b1 && HRESP === 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input string what);
    logic [31:0] unused;
    bit          okay;
    ahb(1'b1, addr, data, unused, okay);
    if (!okay)
      fail($sformatf("%s: write %03h %08h not taken", what, addr, data));
    else
      compares++;
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    bit okay;
    ahb(1'b0, addr, '0, data, okay);
    if (!okay)
      fail($sformatf("read %03h not answered with OKAY", addr));
  endtask

  task automatic poll_status(input int bit_index, input bit level, input string what,
                             output logic [31:0] status);
    int polls;
    polls = 0;
    read_reg(A_STATUS, status);
    while (status[bit_index] !== level && polls < 400) begin
      read_reg(A_STATUS, status);
      polls++;
    end
    if (status[bit_index] !== level)
      fail($sformatf("%s: STATUS bit %0d never reached %b (STATUS %08h)", what, bit_index, level, status));
  endtask

  // read the snapshot words of both sides
  task automatic read_bank(output logic [31:0] words [WORDS]);
    for (int j = 0; j < 16; j++) begin
      read_reg(A_UP_TAP0 + 12'(4 * j), words[j]);
      read_reg(A_LO_TAP0 + 12'(4 * j), words[16 + j]);
    end
    read_reg(A_UP_OFFSET, words[32]);
    read_reg(A_UP_FREQ, words[33]);
    read_reg(A_UP_STATE, words[34]);
    read_reg(A_LO_OFFSET, words[35]);
    read_reg(A_LO_FREQ, words[36]);
    read_reg(A_LO_STATE, words[37]);
  endtask

  // Drive one frame of random groups, with errors and decisions in every
  // cycle so that the loops adapt, then let the frame drain
  task automatic frame(input int groups);
    for (int i = 0; i < groups + 100; i++) begin
      @(posedge clk_rd);
      #(period_ns * 0.25);
      smp_in_valid = i < groups;
      smp_in_sync = i == 0;
      smp_in_data = $urandom;
      err_in_valid = 1'b1;
      err_in_data = $urandom;
      dec_in_valid = 1'b1;
      dec_in_data = 4'($urandom);
    end
    smp_in_valid = 1'b0;
    smp_in_sync = 1'b0;
  endtask

  // run frames and take a snapshot of state that differs from reset
  task automatic fresh_snapshot(input string what, output logic [31:0] words [WORDS]);
    logic [31:0] status;
    bit          nonzero;

    repeat (6)
      frame(8);
    poll_status(ST_ACTIVE, 1'b0, {what, " frames ended"}, status);
    write_reg(A_SNAP, 32'h1, {what, " SNAP"});
    poll_status(ST_SNAP_BUSY, 1'b0, {what, " snapshot"}, status);
    if (status[ST_SNAP_VALID] !== 1'b1)
      fail($sformatf("%s: snapshot ended with STATUS %08h, expected SNAP_VALID", what, status));
    else
      compares++;
    read_bank(words);

    // A bank of zeros could not show a load of the reset state
    nonzero = 1'b0;
    for (int j = 0; j < 32; j++)
      if (words[j] != 0)
        nonzero = 1'b1;
    if (!nonzero)
      fail($sformatf("%s: every tap of the snapshot is 0, so a load of the reset state cannot be seen", what));
    else
      compares++;
  endtask

  // count bank loads while the bank is meant to hold still
  bit watch_loads = 1'b0;
  always @(posedge clk_rd)
    if (watch_loads && dut.u_cdc.snap_load === 1'b1)
      loads_seen++;

  // One trial: the reset is asserted shortly before an edge, and the late
  // flip-flops keep their pre-reset value at that edge. They are forced just
  // after it and released before the next edge, where the reset reaches them.
  task automatic skew_trial(input int trial, input int late, input int edge_offset);
    logic [31:0] reference [WORDS];
    logic [31:0] after [WORDS];
    logic [31:0] status;
    logic        req_was;
    logic        ack_was;
    logic        flag_was;
    int          loads_before;
    int          changed;
    string       what;
    string       names;

    names = "";
    if (late[0])
      names = {names, " req_sync"};
    if (late[1])
      names = {names, " ack_rd"};
    if (late[2])
      names = {names, " rd_flag"};
    if (late == 0)
      names = " none";
    what = $sformatf("trial %0d (late:%s, edge +%0d)", trial, names, edge_offset);
    fresh_snapshot(what, reference);

    // The handshake rests at 1 1 0 only after an odd count of requests
    if (dut.u_cdc.u_req_sync.q === 1'b0)
      fresh_snapshot({what, ", second request"}, reference);
    rd_wait_cycles(8 + edge_offset);

    // capture the resting state of the handshake
    req_was = dut.u_cdc.u_req_sync.q;
    ack_was = dut.u_cdc.ack_rd;
    flag_was = dut.u_cdc.rd_flag;
    if (req_was !== 1'b1 || ack_was !== 1'b1 || flag_was !== 1'b0)
      fail($sformatf("%s: handshake at rest is req_sync %b ack_rd %b rd_flag %b, expected 1 1 0",
                     what, req_was, ack_was, flag_was));

    // assert the reset just before an edge
    loads_before = loads_seen;
    watch_loads = 1'b1;
    @(posedge clk_rd);
    #(period_ns - RESET_LEAD_NS);
    rst_rd_n = 1'b0;
    @(posedge clk_rd);
    #0.01;
    // Only the resting state 1 1 0 is forced, which was checked above
    if (late[0])
      force dut.u_cdc.u_req_sync.q = 1'b1;
    if (late[1])
      force dut.u_cdc.ack_rd = 1'b1;
    if (late[2])
      force dut.u_cdc.rd_flag = 1'b0;
    #0.01;
    if (!shown && late == 7) begin
      $display("reset-skew: after the first edge of the reset, forced req_sync %b ack_rd %b rd_flag %b, snap_load %b",
               dut.u_cdc.u_req_sync.q, dut.u_cdc.ack_rd, dut.u_cdc.rd_flag, dut.u_cdc.snap_load);
    end

    // release just before the next edge
    #(period_ns - 0.08);
    release dut.u_cdc.u_req_sync.q;
    release dut.u_cdc.ack_rd;
    release dut.u_cdc.rd_flag;
    #0.01;
    if (!shown && late == 7) begin
      $display("reset-skew: released before the second edge, req_sync %b ack_rd %b rd_flag %b",
               dut.u_cdc.u_req_sync.q, dut.u_cdc.ack_rd, dut.u_cdc.rd_flag);
    end
    @(posedge clk_rd);
    #0.01;
    if (!shown && late == 7) begin
      $display("reset-skew: after the second edge, req_sync %b ack_rd %b rd_flag %b",
               dut.u_cdc.u_req_sync.q, dut.u_cdc.ack_rd, dut.u_cdc.rd_flag);
      shown = 1'b1;
    end

    // hold the reset a few cycles, then let the flag settle
    rd_wait_cycles(3);
    #(period_ns * 0.25);
    rst_rd_n = 1'b1;
    rd_wait_cycles(150);
    watch_loads = 1'b0;

    // the bank must still hold the snapshot
    read_reg(A_STATUS, status);
    if (status[ST_SNAP_VALID] !== 1'b1 || status[ST_RD_RESET] !== 1'b1)
      fail($sformatf("%s: STATUS %08h after the reset, expected SNAP_VALID and RD_RESET", what, status));
    else
      compares++;
    read_bank(after);
    changed = 0;
    for (int j = 0; j < WORDS; j++)
      if (after[j] !== reference[j])
        changed++;
    if (changed != 0)
      fail($sformatf("%s: %0d snapshot words changed with SNAP_VALID 1 (UP_TAP0 %08h was %08h, UP_STATE %08h was %08h)",
                     what, changed, after[0], reference[0], after[34], reference[34]));
    else
      compares++;
    $display("reset-skew: %s: %0d bank loads, %0d words changed", what, loads_seen - loads_before, changed);
    write_reg(A_STATUS, 32'h2, {what, " clear RD_RESET"});
  endtask

  task automatic rd_wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_rd);
  endtask

  initial begin : main
    int trial;

    #0.01;
    $display("reset-skew: clk_rd %0.3f ns, HCLK %0.4f ns from %0.3f ns, reset %0.2f ns before the edge",
             period_ns, hclk_ns, hclk_phase_ns, RESET_LEAD_NS);

    // bring up both domains
    repeat (4) @(posedge HCLK);
    HRESETn <= 1'b1;
    @(posedge clk_rd);
    #(period_ns * 0.25);
    rst_rd_n = 1'b1;
    repeat (8) @(posedge HCLK);
    write_reg(A_STATUS, 32'h2, "clear RD_RESET");
    write_reg(A_FRAME_LEN, 32'd8, "FRAME_LEN");
    write_reg(A_GAINS, 32'h0F0F_0F00, "GAINS");
    write_reg(A_CTRL, 32'h1, "RUN 1");
    rd_wait_cycles(32);

    // every set of late flip-flops at several edges
    trial = 0;
    for (int late = 0; late < 8; late++) begin
      for (int edge_offset = 0; edge_offset < EDGES; edge_offset++) begin
        skew_trial(trial, late, edge_offset);
        trial++;
      end
    end

    if (!shown)
      fail("the forced values were never shown");
    $display("reset-skew: %0d trials, %0d comparisons, %0d mismatches", trial, compares, errors);
    if (errors == 0 && compares > 0) begin
      $display("reset-skew: PASS");
      $finish;
    end else begin
      $display("reset-skew: FAIL");
      $fatal(1);
    end
  end

endmodule
