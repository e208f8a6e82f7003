// Banjul-ITIC testbench

`timescale 1ns/1ps

module itic_tb;

  // register map
  localparam logic [11:0] A_ID        = 12'h000;
  localparam logic [11:0] A_CTRL      = 12'h004;
  localparam logic [11:0] A_STATUS    = 12'h008;
  localparam logic [11:0] A_EVENTS    = 12'h00C;
  localparam logic [11:0] A_FRAME_LEN = 12'h010;
  localparam logic [11:0] A_LAGS      = 12'h014;
  localparam logic [11:0] A_GAINS     = 12'h018;
  localparam logic [11:0] A_ROLE_LEN  = 12'h01C;
  localparam logic [11:0] A_ROLE0     = 12'h020;
  localparam logic [11:0] A_LOCK_THR  = 12'h030;
  localparam logic [11:0] A_SNAP      = 12'h040;
  localparam logic [11:0] A_UP_TAP0   = 12'h100;
  localparam logic [11:0] A_UP_OFFSET = 12'h140;
  localparam logic [11:0] A_UP_FREQ   = 12'h144;
  localparam logic [11:0] A_UP_STATE  = 12'h148;
  localparam logic [11:0] A_LO_TAP0   = 12'h180;
  localparam logic [11:0] A_LO_OFFSET = 12'h1C0;
  localparam logic [11:0] A_LO_FREQ   = 12'h1C4;
  localparam logic [11:0] A_LO_STATE  = 12'h1C8;

  localparam logic [31:0] ID_VALUE = 32'h4954_4943;

  // status bits
  localparam int ST_ACTIVE       = 0;
  localparam int ST_RD_RESET     = 1;
  localparam int ST_SNAP_BUSY    = 2;
  localparam int ST_SNAP_VALID   = 3;
  localparam int ST_SNAP_INVALID = 4;

  // sample in to canceled sample out, and the tap-to-output part of the error path
  localparam int LATENCY = 7;
  localparam int TAP_TO_OUTPUT = 5;

  // clocks
  // HCLK runs 500 ppm slow of 4 ns, so that its phase against clk_rd moves
  // through every value in a long run, as between two asynchronous clocks.
  real period_ns = 1.0;
  real hclk_ns = 4.002;
  real hclk_phase_ns = 0.37;

  logic clk_rd = 1'b0;
  logic HCLK = 1'b0;
  logic rst_rd_n = 1'b0;
  logic HRESETn = 1'b0;

  // streams
  logic [31:0] smp_in_data = '0;
  logic        smp_in_valid = 1'b0;
  logic        smp_in_sync = 1'b0;
  wire  [31:0] smp_out_data;
  wire         smp_out_valid;
  logic [31:0] err_in_data = '0;
  logic        err_in_valid = 1'b0;
  logic [3:0]  dec_in_data = '0;
  logic        dec_in_valid = 1'b0;

  // AHB-Lite
  logic        HSEL = 1'b0;
  logic [11:0] HADDR = '0;
  logic [1:0]  HTRANS = 2'b00;
  logic        HWRITE = 1'b0;
  logic [2:0]  HSIZE = 3'd2;
  logic [31:0] HWDATA = '0;
  wire         HREADY;
  wire  [31:0] HRDATA;
  wire         HREADYOUT;
  wire         HRESP;

  // test
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  assign HREADY = HREADYOUT;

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
    .HSIZE         (HSIZE),
    .HWDATA        (HWDATA),
    .HREADY        (HREADY),
    .HRDATA        (HRDATA),
    .HREADYOUT     (HREADYOUT),
    .HRESP         (HRESP),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // bookkeeping
  string test = "workload";
  int    errors = 0;
  int    compares = 0;
  int    problems = 0;
  int    rd_cycle;
  real   watchdog_ns = 200000.0;
  bit    verbose = 1'b0;
  string case_dir = "tests/cases";

  // generate clocks
  // Place every edge from the start, so that rounding to the time step does
  // not add up over the run.
  initial begin
    longint edges;
    real    next_ns;
    rd_cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    edges = 1;
    forever begin
      next_ns = real'(edges) * period_ns / 2.0;
      #(next_ns - $realtime);
      clk_rd = ~clk_rd;
      edges++;
    end
  end

  initial begin
    longint edges;
    real    next_ns;
    if (!$value$plusargs("hclk_phase_ns=%f", hclk_phase_ns))
      hclk_phase_ns = 0.37;
    edges = 0;
    forever begin
      next_ns = hclk_phase_ns + real'(edges) * hclk_ns / 2.0;
      #(next_ns - $realtime);
      HCLK = ~HCLK;
      edges++;
    end
  end

  // Check that the HCLK edges of the first 4,000 cycles fall into each of
  // 50 bins of the read cycle, since a read period that divides HCLK would
  // hold the phase still.
  task automatic check_phase_sweep();
    bit  hit [50];
    int  bin;
    int  empty;
    real place;

    empty = 0;
    foreach (hit[i])
      hit[i] = 1'b0;
    for (int k = 0; k < 4000; k++) begin
      place = hclk_phase_ns + real'(k) * hclk_ns;
      place = place - period_ns * real'($floor(place / period_ns));
      bin = int'($floor(50.0 * place / period_ns));
      if (bin >= 0 && bin < 50)
        hit[bin] = 1'b1;
    end
    foreach (hit[i])
      if (!hit[i])
        empty++;
    if (empty != 0)
      problem($sformatf("HCLK at %0.4f ns leaves %0d of 50 phases of a %0.3f ns read cycle unvisited in 4,000 cycles",
                        hclk_ns, empty, period_ns));
  endtask

  // count read-clock edges
  always @(posedge clk_rd)
    rd_cycle <= rd_cycle + 1;

  // report a mismatch
  function automatic void mismatch(string text);
    errors++;
    if (errors <= 12 || verbose)
      $display("MISMATCH at %0.1f ns: %s", $realtime, text);
    else if (errors == 13)
      $display("MISMATCH further mismatches are counted, not printed (+verbose prints them)");
  endfunction

  // report a check that could not be made
  function automatic void problem(string text);
    problems++;
    $display("PROBLEM %s", text);
  endfunction

  // stop on a hang
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("WATCHDOG run %s passed %0.0f ns at read cycle %0d", test, watchdog_ns, rd_cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ------------------------------------------------------------------
  // AHB-Lite master

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          waits;
    int          error_cycles;
    bit          error;
    bit          broken;
    logic [31:0] rdata;
    real         end_ns;
  } xfer_t;

  xfer_t xf [16];
  event  first_done;
  int    idle_faults = 0;

  // Run up to sixteen transfers back to back. Signals change at the falling
  // edge of HCLK, and the slave's outputs are sampled there too, so nothing
  // races the rising edge.
  task automatic ahb_exec(input int count);
    int   address_index;
    int   data_index;
    logic ready;
    logic resp;

    address_index = 0;
    data_index = -1;
    for (int i = 0; i < count; i++) begin
      xf[i].waits = 0;
      xf[i].error_cycles = 0;
      xf[i].error = 1'b0;
      xf[i].broken = 1'b0;
      xf[i].rdata = '0;
    end

    while (address_index < count || data_index >= 0) begin
      @(negedge HCLK);
      ready = HREADYOUT;
      resp = HRESP;

      // record the data phase
      if (data_index >= 0) begin
        HWDATA = xf[data_index].wdata;
        if (ready === 1'b1) begin
          xf[data_index].error = (resp === 1'b1);
          if ((resp === 1'b1) != (xf[data_index].error_cycles == 1))
            xf[data_index].broken = 1'b1;
          if (resp !== 1'b0 && resp !== 1'b1)
            xf[data_index].broken = 1'b1;
          xf[data_index].rdata = HRDATA;
          xf[data_index].end_ns = $realtime;
          if (data_index == 0)
            -> first_done;
        end else if (ready === 1'b0 && resp === 1'b1) begin
          xf[data_index].error_cycles++;
          if (xf[data_index].error_cycles > 1)
            xf[data_index].broken = 1'b1;
        end else begin
          if (ready !== 1'b0 || resp !== 1'b0 || xf[data_index].error_cycles != 0)
            xf[data_index].broken = 1'b1;
          xf[data_index].waits++;
        end
        if (xf[data_index].waits > 64 || xf[data_index].broken && ready !== 1'b1) begin
          xf[data_index].broken = 1'b1;
          HSEL = 1'b0;
          HTRANS = 2'b00;
          return;
        end
      end else if (ready !== 1'b1 || resp !== 1'b0) begin
        idle_faults++;
        if (idle_faults <= 4)
          mismatch($sformatf("slave not ready with OKAY outside a data phase (HREADYOUT %b HRESP %b)", ready, resp));
        if (ready !== 1'b1)
          continue;
      end

      // present the address phase
      if (address_index < count) begin
        HSEL = 1'b1;
        HTRANS = 2'b10;
        HADDR = xf[address_index].addr;
        HWRITE = xf[address_index].write;
        HSIZE = xf[address_index].size;
      end else begin
        HSEL = 1'b0;
        HTRANS = 2'b00;
      end

      // step at the edge that takes the address phase
      if (ready === 1'b1) begin
        data_index = (address_index < count) ? address_index : -1;
        if (address_index < count)
          address_index++;
      end
    end
  endtask

  function automatic void set_xfer(int index, bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2);
    xf[index].write = write;
    xf[index].addr = addr;
    xf[index].wdata = data;
    xf[index].size = size;
  endfunction

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
    set_xfer(0, 1'b1, addr, data, size);
    ahb_exec(1);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    set_xfer(0, 1'b0, addr, '0);
    ahb_exec(1);
    data = xf[0].rdata;
  endtask

  function automatic string response_text(int index);
    string text;
    text = $sformatf("%0d wait state(s), ", xf[index].waits);
    if (xf[index].error)
      text = {text, "ERROR"};
    else
      text = {text, "OKAY"};
    if (xf[index].broken)
      text = {text, ", broken response"};
    return text;
  endfunction

  // judge a finished transfer
  function automatic bit write_ok(int index, string what);
    if (xf[index].waits == 1 && !xf[index].error && !xf[index].broken) begin
      compares++;
      return 1'b1;
    end
    mismatch($sformatf("%s: write %03h %08h gave %s, expected one wait state then OKAY",
                       what, xf[index].addr, xf[index].wdata, response_text(index)));
    return 1'b0;
  endfunction

  function automatic bit write_refused(int index, string what);
    if (xf[index].waits == 1 && xf[index].error && !xf[index].broken) begin
      compares++;
      return 1'b1;
    end
    mismatch($sformatf("%s: write %03h %08h gave %s, expected one wait state then the two-cycle ERROR",
                       what, xf[index].addr, xf[index].wdata, response_text(index)));
    return 1'b0;
  endfunction

  function automatic bit read_ok(int index, logic [31:0] expected, logic [31:0] mask, string what);
    if (xf[index].waits == 0 && !xf[index].error && !xf[index].broken
        && ((xf[index].rdata ^ expected) & mask) == 0) begin
      compares++;
      return 1'b1;
    end
    mismatch($sformatf("%s: read %03h gave %08h with %s, expected %08h (mask %08h) with OKAY and no wait state",
                       what, xf[index].addr, xf[index].rdata, response_text(index), expected, mask));
    return 1'b0;
  endfunction

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input string what);
    ahb_write(addr, data);
    void'(write_ok(0, what));
  endtask

  task automatic expect_refused(input logic [11:0] addr, input logic [31:0] data, input string what,
                                input logic [2:0] size = 3'd2);
    ahb_write(addr, data, size);
    void'(write_refused(0, what));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    ahb_read(addr, data);
    void'(read_ok(0, expected, mask, what));
  endtask

  // refused write, then the register still reads its old value
  task automatic expect_unchanged(input logic [11:0] addr, input logic [31:0] data, input logic [31:0] old,
                                  input string what, input logic [2:0] size = 3'd2);
    expect_refused(addr, data, what, size);
    expect_read(addr, old, {what, ", value after the refused write"});
  endtask

  // The frame-end event crosses on its own synchronizer and may land a few
  // HCLK cycles after ACTIVE is seen low, so give it time before EVENTS is read.
  task automatic settle_events();
    repeat (6) @(posedge HCLK);
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(A_STATUS, status);
  endtask

  // poll STATUS until a bit reaches a level
  task automatic poll_status(input int bit_index, input bit level, input int limit, input string what,
                             output logic [31:0] status);
    int polls;
    polls = 0;
    read_status(status);
    while (status[bit_index] !== level && polls < limit) begin
      read_status(status);
      polls++;
    end
    if (status[bit_index] !== level)
      mismatch($sformatf("%s: STATUS bit %0d never reached %b after %0d reads (STATUS %08h)",
                         what, bit_index, level, polls, status));
  endtask

  typedef struct {
    byte         op;
    logic [11:0] addr;
    logic [31:0] data;
    int          line;
  } command_t;

  command_t commands [$];
  command_t fq [$];
  bit       fabric_busy = 1'b0;
  int       fabric_skipped = 0;
  bit       fabric_reset_due = 1'b0;
  bit       fabric_reset_done = 1'b0;
  bit       fabric_hold = 1'b0;
  bit       skip_register_reads = 1'b0;

  // ------------------------------------------------------------------
  // read-clock stream driver

  typedef struct {
    bit          command;
    int          command_index;
    bit          v;
    bit          s;
    logic [31:0] smp;
    bit          ev;
    logic [31:0] err;
    bit          dv;
    logic [3:0]  dec;
    bit          rst;
    bit          ignored;
    bit          check;
    bit          ov;
    logic [31:0] out;
    int          line;
    bit          pass;
    bit          adapt;
  } cycle_t;

  cycle_t cq [$];

  // directed history, one slot per read cycle
  bit          hist_v     [64];
  bit          hist_pass  [64];
  bit          hist_adapt [64];
  bit          hist_ign   [64];
  logic [31:0] hist_smp   [64];

  bit   case_mode = 1'b0;
  bit   case_played = 1'b0;
  bit   directed_check = 1'b0;
  bit   driver_reset = 1'b0;
  bit   random_errors = 1'b0;
  bit   free_x = 1'b0;
  bit   x_armed = 1'b0;
  bit   reset_bypass = 1'b0;
  int   directed_since = 0;
  logic [2:0] recent_reset = '0;
  bit   hold_decisions = 1'b0;
  real  pass_after_ns = 1.0e30;
  int   groups_driven = 0;
  real  sync_ns = 0.0;

  // measured figures
  typedef struct { int cycle; int position; logic [31:0] smp; } entry_t;
  entry_t in_q [$];
  int latency_min = 1 << 30;
  int latency_max = -1;
  int frame_len_cfg = 10240;
  int frame_position = -1;
  int frame_first_out = 0;
  int frame_groups_out = 0;
  longint frames_groups = 0;
  longint frames_cycles = 0;
  int frames_measured = 0;
  int impulse_cycle = -1;
  int impulse_changed = -1;
  int impulse_unchanged = 0;

  function automatic cycle_t idle_cycle();
    cycle_t c;
    c = '{default: '0};
    return c;
  endfunction

  function automatic void post_command(int index);
    if (index < 0)
      fabric_reset_due = 1'b1;
    else
      fq.push_back(commands[index]);
  endfunction

  initial begin : driver
    cycle_t c;
    int     slot;
    int     back;
    bit     from_queue;
    bit     expect_v;

    forever begin
      @(posedge clk_rd);
      #(period_ns * 0.25);

      // start background commands that stand before this cycle
      while (cq.size() != 0 && cq[0].command) begin
        c = cq.pop_front();
        post_command(c.command_index);
      end

      from_queue = (cq.size() != 0);
      c = from_queue ? cq.pop_front() : idle_cycle();

      // decisions and errors of directed runs
      if (!case_mode) begin
        c.dv = directed_check && !hold_decisions;
        c.dec = 4'($urandom);
        if (c.v && $realtime >= pass_after_ns)
          c.pass = 1'b1;
        back = (rd_cycle - LATENCY) & 63;
        if (random_errors) begin
          c.ev = 1'b1;
          c.err = $urandom;
        end else if (hist_v[back] && hist_adapt[back]) begin
          c.ev = 1'b1;
          c.err = $urandom;
        end
      end

      // drive the ports
      smp_in_valid = c.v;
      smp_in_sync = c.s;
      smp_in_data = (free_x && !c.v) ? 'x : c.smp;
      err_in_valid = c.ev;
      err_in_data = (free_x && !c.ev) ? 'x : c.err;
      dec_in_valid = c.dv;
      dec_in_data = (free_x && !c.dv) ? 'x : c.dec;
      if (driver_reset)
        rst_rd_n = !c.rst;
      if (c.v)
        groups_driven++;
      if (c.v && c.s)
        sync_ns = $realtime;

      // keep the directed history
      slot = rd_cycle & 63;
      recent_reset = {recent_reset[1:0], c.rst};
      hist_v[slot] = c.v;
      hist_pass[slot] = c.pass;
      hist_adapt[slot] = c.adapt;
      hist_smp[slot] = c.smp;
      // With test_mode high the read domain takes inputs again in the first
      // cycle after rst_rd_n rises, so only the reset cycles are ignored.
      hist_ign[slot] = reset_bypass ? c.rst : |recent_reset;

      // follow frames for the figures
      if (case_mode && from_queue && c.v && !c.ignored) begin
        entry_t e;
        if (frame_position < 0 && c.s)
          frame_position = 0;
        else if (frame_position >= 0)
          frame_position++;
        e.cycle = rd_cycle;
        e.position = frame_position;
        e.smp = c.smp;
        in_q.push_back(e);
        if (frame_position >= frame_len_cfg - 1)
          frame_position = -1;
      end
      // take the latest nonzero error as the impulse until a change is found
      if (case_mode && from_queue && c.ev && c.err != 0 && impulse_changed < 0 && test == "impulse") begin
        impulse_cycle = rd_cycle;
        impulse_unchanged = 0;
      end
      if (c.rst) begin
        in_q.delete();
        frame_position = -1;
      end

      #(period_ns * 0.5);

      // compare the outputs
      if (x_armed && $isunknown(smp_out_valid))
        mismatch($sformatf("read cycle %0d: smp_out_valid is unknown", rd_cycle));
      if (x_armed && free_x && smp_out_valid === 1'b1 && $isunknown(smp_out_data))
        mismatch($sformatf("read cycle %0d: smp_out_data is unknown while valid", rd_cycle));

      if (case_mode && from_queue && c.check) begin
        if (smp_out_valid !== c.ov || (c.ov && smp_out_data !== c.out)) begin
          if (c.ov)
            mismatch($sformatf("line %0d, read cycle %0d: smp_out %b %08h, expected 1 %08h",
                               c.line, rd_cycle, smp_out_valid, smp_out_data, c.out));
          else
            mismatch($sformatf("line %0d, read cycle %0d: smp_out_valid %b, expected 0",
                               c.line, rd_cycle, smp_out_valid));
        end else
          compares++;
      end else if (case_mode && !from_queue && smp_out_valid !== 1'b0) begin
        mismatch($sformatf("read cycle %0d: smp_out_valid %b while the stream was held idle", rd_cycle, smp_out_valid));
      end

      if (!case_mode && directed_check && rd_cycle - directed_since > LATENCY) begin
        back = (rd_cycle - LATENCY) & 63;
        expect_v = hist_v[back];
        for (int k = 0; k <= LATENCY; k++)
          if (hist_ign[(rd_cycle - k) & 63])
            expect_v = 1'b0;
        if (smp_out_valid !== expect_v)
          mismatch($sformatf("read cycle %0d: smp_out_valid %b, expected %b", rd_cycle, smp_out_valid, expect_v));
        else if (expect_v && hist_pass[back] && smp_out_data !== hist_smp[back])
          mismatch($sformatf("read cycle %0d: smp_out_data %08h, expected the input %08h of cycle %0d",
                             rd_cycle, smp_out_data, hist_smp[back], rd_cycle - LATENCY));
        else
          compares++;
      end

      // measure latency, throughput and the impulse response
      if (case_mode && smp_out_valid === 1'b1 && in_q.size() != 0) begin
        entry_t e;
        int latency;
        e = in_q.pop_front();
        latency = rd_cycle - e.cycle;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (e.position == 0) begin
          frame_first_out = rd_cycle;
          frame_groups_out = 0;
        end
        if (e.position >= 0)
          frame_groups_out++;
        if (e.position >= 0 && e.position == frame_len_cfg - 1) begin
          frames_groups += longint'(frame_groups_out);
          frames_cycles += longint'(rd_cycle - frame_first_out + 1);
          frames_measured++;
        end
        // The change counts only after an unchanged output, so that the taps
        // are known to have been zero until the impulse took effect.
        if (impulse_cycle >= 0 && rd_cycle > impulse_cycle && impulse_changed < 0) begin
          if (verbose)
            $display("itic_tb: impulse at %0d, output at %0d: %08h, input %08h of cycle %0d",
                     impulse_cycle, rd_cycle, smp_out_data, e.smp, e.cycle);
          if (rd_cycle - impulse_cycle > 64)
            impulse_cycle = -1;
          else if (smp_out_data === e.smp)
            impulse_unchanged++;
          else if (impulse_unchanged > 0)
            impulse_changed = rd_cycle;
          else
            impulse_cycle = -1;
        end
      end
    end
  end

  // unknown control outputs of the fabric side
  always @(negedge HCLK)
    if (x_armed && HRESETn === 1'b1 && $isunknown({HREADYOUT, HRESP}))
      mismatch($sformatf("HREADYOUT %b HRESP %b unknown", HREADYOUT, HRESP));

  // ------------------------------------------------------------------
  // fabric commands of case files

  task automatic run_command(input command_t cmd);
    logic [31:0] status;
    string       where;
    int          polls;

    where = $sformatf("line %0d", cmd.line);
    if (skip_register_reads && cmd.op == "Q" && cmd.addr < A_UP_TAP0) begin
      fabric_skipped++;
      return;
    end
    case (cmd.op)
      "C": begin
        ahb_write(cmd.addr, cmd.data);
        if (write_ok(0, where) && cmd.addr == A_FRAME_LEN)
          frame_len_cfg = int'(cmd.data[13:0]);
      end
      "E": begin
        ahb_write(cmd.addr, cmd.data);
        void'(write_refused(0, where));
      end
      "Q": begin
        logic [31:0] data;
        ahb_read(cmd.addr, data);
        void'(read_ok(0, cmd.data, 32'hFFFF_FFFF, where));
      end
      "N": begin
        ahb_write(A_SNAP, 32'h1);
        void'(write_ok(0, {where, " snapshot request"}));
        poll_status(ST_SNAP_BUSY, 1'b0, 256, {where, " snapshot"}, status);
        if (status[ST_SNAP_VALID] !== 1'b1)
          mismatch($sformatf("%s: snapshot ended with STATUS %08h, expected SNAP_VALID", where, status));
        else
          compares++;
      end
      "A": begin
        poll_status(ST_ACTIVE, 1'b0, 200000, {where, " wait for ACTIVE 0"}, status);
        settle_events();
        compares++;
      end
      default: problem($sformatf("%s: unknown fabric command", where));
    endcase
  endtask

  initial begin : fabric_worker
    command_t cmd;
    forever begin
      @(negedge HCLK);
      if (fq.size() != 0 && !fabric_hold) begin
        fabric_busy = 1'b1;
        cmd = fq.pop_front();
        run_command(cmd);
        fabric_busy = 1'b0;
      end
    end
  end

  task automatic wait_stream_drained();
    while (cq.size() != 0)
      @(posedge clk_rd);
  endtask

  task automatic wait_fabric_idle();
    while (fq.size() != 0 || fabric_busy)
      @(posedge HCLK);
  endtask

  // ------------------------------------------------------------------
  // case-file player

  function automatic string strip_comment(string text);
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) == "#")
        return text.substr(0, i - 1);
    return text;
  endfunction

  function automatic bit parse_command(string text, int line, output command_t cmd);
    string kind;
    int    fields;
    logic [31:0] addr;
    logic [31:0] data;
    addr = '0;
    data = '0;
    kind = "";
    void'($sscanf(text, "%s", kind));
    cmd.op = kind.getc(0);
    cmd.line = line;
    if (kind.len() != 1)
      return 1'b0;

    // A scan that runs out of text returns -1, so the numbers are read only where they stand.
    case (cmd.op)
      "C", "E", "Q": fields = $sscanf(text, "%s %h %h", kind, addr, data);
      "N", "A": fields = 1;
      default: return 1'b0;
    endcase
    cmd.addr = addr[11:0];
    cmd.data = data;
    return (cmd.op == "N" || cmd.op == "A") ? 1'b1 : fields == 3;
  endfunction

  task automatic push_cycle(input cycle_t c);
    while (cq.size() > 32)
      @(posedge clk_rd);
    cq.push_back(c);
  endtask

  // Count a case file's lines, to bound the run.
  function automatic int count_lines(string path);
    int    fd;
    int    lines;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    lines = 0;
    while ($fgets(text, fd) != 0)
      lines++;
    $fclose(fd);
    return lines;
  endfunction

  // The reset must fall in the last frame and after the last write, because
  // it clears RUN and the registers that later lines would rely on.
  function automatic int choose_reset_line(string path);
    int    fd;
    int    line;
    int    start;
    int    fields;
    string text;
    string body;
    string kind;
    string second;
    logic [31:0] v;
    logic [31:0] sync;
    int    valid_lines [$];

    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    line = 0;
    start = 0;
    while ($fgets(text, fd) != 0) begin
      line++;
      body = strip_comment(text);
      kind = "";
      second = "";
      void'($sscanf(body, "%s", kind));
      void'($sscanf(body, "%s %s", kind, second));
      if (kind == "")
        continue;
      if (kind == "C" || kind == "E" || kind == "B" && (second == "C" || second == "E"))
        start = line;
      if (kind == "S") begin
        fields = $sscanf(body, "%s %h %h", kind, v, sync);
        if (v[0] && sync[0])
          start = line;
        if (v[0])
          valid_lines.push_back(line);
      end
    end
    $fclose(fd);
    while (valid_lines.size() != 0 && valid_lines[0] <= start)
      void'(valid_lines.pop_front());
    if (valid_lines.size() < 64)
      return -1;
    return valid_lines[valid_lines.size() / 2];
  endfunction

  task automatic play_case(input string name, input int fabric_reset_line = -1);
    string   path;
    string   text;
    string   body;
    string   kind;
    int      fd;
    int      line;
    int      fields;
    int      reset_left;
    int      ignore_left;
    int      lines_total;
    cycle_t  c;
    command_t cmd;
    logic [31:0] f [9];

    path = {case_dir, "/", name, ".txt"};
    lines_total = count_lines(path);
    if (lines_total < 0) begin
      problem($sformatf("cannot open %s", path));
      return;
    end
    case_played = 1'b1;
    watchdog_ns = $realtime + 200000.0 + 4.0 * period_ns * lines_total;
    fd = $fopen(path, "r");
    $display("itic_tb: playing %s, %0d lines", path, lines_total);

    case_mode = 1'b1;
    line = 0;
    reset_left = 0;
    ignore_left = 0;
    while ($fgets(text, fd) != 0) begin
      line++;
      body = strip_comment(text);
      kind = "";
      fields = $sscanf(body, "%s", kind);
      if (fields < 1 || kind == "")
        continue;

      if (line % 5000 == 0)
        $display("itic_tb: line %0d of %0d, read cycle %0d, %0d mismatches", line, lines_total, rd_cycle, errors);

      if (fabric_reset_line >= 0 && line == fabric_reset_line) begin
        c = idle_cycle();
        c.command = 1'b1;
        c.command_index = -1;
        cq.push_back(c);
      end

      if (kind == "S" || kind == "W") begin
        int repeat_count;
        c = idle_cycle();
        c.line = line;
        c.check = 1'b1;
        repeat_count = 1;
        if (kind == "S") begin
          fields = $sscanf(body, "%s %h %h %h %h %h %h %h %h %h", kind,
                           f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8]);
          if (fields != 10) begin
            problem($sformatf("%s:%0d: malformed S line", path, line));
            continue;
          end
          c.v = f[0][0];
          c.s = f[1][0];
          c.smp = f[2];
          c.ev = f[3][0];
          c.err = f[4];
          c.dv = f[5][0];
          c.dec = f[6][3:0];
          c.ov = f[7][0];
          c.out = f[8];
        end else begin
          fields = $sscanf(body, "%s %h", kind, f[0]);
          if (fields != 2) begin
            problem($sformatf("%s:%0d: malformed W line", path, line));
            continue;
          end
          repeat_count = int'(f[0]);
        end
        for (int i = 0; i < repeat_count; i++) begin
          c.rst = (reset_left > 0);
          c.ignored = (ignore_left > 0);
          if (reset_left > 0)
            reset_left--;
          if (ignore_left > 0)
            ignore_left--;
          push_cycle(c);
        end
      end else if (kind == "K") begin
        fields = $sscanf(body, "%s %h", kind, f[0]);
        if (fields != 2 || f[0] == 0) begin
          problem($sformatf("%s:%0d: malformed K line", path, line));
          continue;
        end
        reset_left = int'(f[0]);
        ignore_left = int'(f[0]) + 2;
      end else if (kind == "B") begin
        if (!parse_command(body.substr(1, body.len() - 1), line, cmd)) begin
          problem($sformatf("%s:%0d: malformed B line", path, line));
          continue;
        end
        commands.push_back(cmd);
        c = idle_cycle();
        c.command = 1'b1;
        c.command_index = commands.size() - 1;
        push_cycle(c);
      end else begin
        if (!parse_command(body, line, cmd)) begin
          problem($sformatf("%s:%0d: unknown line '%s'", path, line, kind));
          continue;
        end
        wait_stream_drained();
        wait_fabric_idle();
        fq.push_back(cmd);
        @(posedge HCLK);
        wait_fabric_idle();
      end
    end
    $fclose(fd);

    // let the pipeline and the background commands finish
    wait_stream_drained();
    wait_fabric_idle();
    repeat (2 * LATENCY) @(posedge clk_rd);
    $display("itic_tb: %s done at read cycle %0d, %0d lines", name, rd_cycle, line);
  endtask

  // ------------------------------------------------------------------
  // resets and directed stream

  task automatic bring_up(input bit clear_flag);
    logic [31:0] status;

    x_armed = 1'b0;
    driver_reset = 1'b0;
    rst_rd_n = 1'b0;
    HRESETn = 1'b0;
    repeat (4) @(posedge HCLK);
    HRESETn <= 1'b1;
    @(posedge clk_rd);
    #(period_ns * 0.25);
    rst_rd_n = 1'b1;
    driver_reset = 1'b1;
    repeat (4) @(posedge HCLK);
    x_armed = 1'b1;
    poll_status(ST_ACTIVE, 1'b0, 16, "ACTIVE after reset", status);
    if (clear_flag)
      expect_write(A_STATUS, 32'h2, "clear RD_RESET after reset");
  endtask

  function automatic logic [31:0] role_word(int up_set, int lo_set, int cap_set, bit up_en, bit lo_en, bit cap_en);
    return {17'b0, cap_en, lo_en, up_en, 2'b0, 2'(cap_set), 2'b0, 2'(lo_set), 2'b0, 2'(up_set)};
  endfunction

  task automatic start_directed();
    directed_since = rd_cycle;
    directed_check = 1'b1;
  endtask

  // push one frame of random groups, the sync on the first
  task automatic push_frame(input int groups, input bit pass, input bit adapt);
    cycle_t c;
    for (int i = 0; i < groups; i++) begin
      c = idle_cycle();
      c.v = 1'b1;
      c.s = (i == 0);
      c.smp = $urandom;
      c.pass = pass;
      c.adapt = adapt;
      push_cycle(c);
    end
  endtask

  task automatic push_idle(input int cycles);
    cycle_t c;
    c = idle_cycle();
    for (int i = 0; i < cycles; i++)
      push_cycle(c);
  endtask

  task automatic rd_wait(input int cycles);
    repeat (cycles) @(posedge clk_rd);
  endtask

  // poll EVENTS until both counts have moved by one frame from a read taken
  // before the frame was sent
  task automatic wait_frame_counted(input logic [31:0] counted, input int limit, input string what);
    logic [31:0] events;
    logic [15:0] started;
    logic [15:0] ended;
    int          polls;

    started = counted[15:0] + 16'd1;
    ended = counted[31:16] + 16'd1;
    polls = 0;
    ahb_read(A_EVENTS, events);
    while (events[31:16] !== ended && polls < limit) begin
      ahb_read(A_EVENTS, events);
      polls++;
    end
    if (events !== {ended, started})
      mismatch($sformatf("%s: EVENTS %08h after %0d reads, expected %08h, one frame more than before it",
                         what, events, polls, {ended, started}));
    else
      compares++;
  endtask

  // Run one frame and wait until the read domain is idle again. ACTIVE is
  // polled for 0 only once EVENTS has counted the frame's end, because a
  // frame shorter than the crossing still reads the last frame's 0.
  task automatic run_frame(input int groups, input bit pass, input bit adapt, input string what);
    logic [31:0] status;
    logic [31:0] counted;
    ahb_read(A_EVENTS, counted);
    push_frame(groups, pass, adapt);
    wait_stream_drained();
    wait_frame_counted(counted, 4000, {what, " frame end"});
    poll_status(ST_ACTIVE, 1'b0, 4000, {what, " frame end"}, status);
    settle_events();
  endtask

  task automatic expect_events(input int started, input int ended, input string what);
    expect_read(A_EVENTS, {16'(ended), 16'(started)}, what);
  endtask

  // ------------------------------------------------------------------
  // run ahb: registers, wait states and refusals

  task automatic run_ahb();
    logic [31:0] status;
    logic [31:0] role;
    logic [11:0] role_addr;
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic [2:0]  sizes [$];

    watchdog_ns = 300000.0;
    bring_up(1'b0);
    start_directed();

    // check reset values
    $display("itic_tb: ahb reset values");
    expect_read(A_ID, ID_VALUE, "ID");
    expect_read(A_CTRL, 32'h0, "CTRL reset");
    expect_read(A_STATUS, 32'h0, "STATUS reset", 32'hFFFF_FFFD);
    expect_read(A_EVENTS, 32'h0, "EVENTS reset");
    expect_read(A_FRAME_LEN, 32'd10240, "FRAME_LEN reset");
    expect_read(A_LAGS, 32'h0, "LAGS reset");
    expect_read(A_GAINS, 32'h0406_0800, "GAINS reset");
    expect_read(A_ROLE_LEN, 32'd3, "ROLE_LEN reset");
    expect_read(A_ROLE0, role_word(2, 1, 0, 1, 1, 1), "ROLE0 reset");
    expect_read(A_ROLE0 + 12'h4, role_word(0, 2, 1, 1, 1, 1), "ROLE1 reset");
    expect_read(A_ROLE0 + 12'h8, role_word(1, 0, 2, 1, 1, 1), "ROLE2 reset");
    expect_read(A_ROLE0 + 12'hC, 32'h0, "ROLE3 unused bits", 32'hFFFF_8CCC);
    expect_read(A_LOCK_THR, 32'd16, "LOCK_THR reset");
    expect_read(A_SNAP, 32'h0, "SNAP reads 0");
    for (int j = 0; j < 16; j++) begin
      expect_read(A_UP_TAP0 + 12'(4 * j), 32'h0, "UP_TAP before a snapshot");
      expect_read(A_LO_TAP0 + 12'(4 * j), 32'h0, "LO_TAP before a snapshot");
    end
    addresses = '{A_UP_OFFSET, A_UP_FREQ, A_UP_STATE, A_LO_OFFSET, A_LO_FREQ, A_LO_STATE};
    foreach (addresses[k])
      expect_read(addresses[k], 32'h0, "snapshot word before a snapshot");

    // check unmapped reads
    addresses = '{12'h034, 12'h038, 12'h03C, 12'h044, 12'h080, 12'h0FC, 12'h14C, 12'h17C,
                  12'h1CC, 12'h200, 12'h400, 12'h800, 12'hFFC};
    foreach (addresses[k])
      expect_read(addresses[k], 32'h0, "unmapped read");

    // clear RD_RESET
    expect_write(A_STATUS, 32'hFFFF_FFFF, "STATUS write 1 to clear");
    expect_read(A_STATUS, 32'h0, "STATUS after write 1 to clear");

    // write and read back every RW register
    $display("itic_tb: ahb register access");
    expect_write(A_FRAME_LEN, 32'hFFFF_C064, "FRAME_LEN write");
    expect_read(A_FRAME_LEN, 32'h64, "FRAME_LEN field");
    expect_write(A_FRAME_LEN, 32'd10240, "FRAME_LEN maximum");
    expect_read(A_FRAME_LEN, 32'd10240, "FRAME_LEN maximum");
    expect_write(A_FRAME_LEN, 32'd1, "FRAME_LEN minimum");
    expect_read(A_FRAME_LEN, 32'd1, "FRAME_LEN minimum");
    expect_write(A_LAGS, 32'hFFFF_FF18, "LAGS write");
    expect_read(A_LAGS, 32'h0000_FF18, "LAGS fields");
    expect_write(A_LAGS, 32'h0000_3A05, "LAGS write");
    expect_read(A_LAGS, 32'h0000_3A05, "LAGS fields");
    expect_write(A_GAINS, 32'hFFFF_FFFF, "GAINS write");
    expect_read(A_GAINS, 32'h0F0F_0F0F, "GAINS fields");
    expect_write(A_GAINS, 32'h0502_0301, "GAINS write");
    expect_read(A_GAINS, 32'h0502_0301, "GAINS fields");
    expect_write(A_ROLE_LEN, 32'hFFFF_FFFC, "ROLE_LEN write");
    expect_read(A_ROLE_LEN, 32'd4, "ROLE_LEN field");
    expect_write(A_ROLE_LEN, 32'd1, "ROLE_LEN minimum");
    expect_read(A_ROLE_LEN, 32'd1, "ROLE_LEN minimum");
    for (int n = 0; n < 4; n++) begin
      role_addr = A_ROLE0 + 12'(4 * n);
      role = role_word((n + 1) % 3, (n + 2) % 3, n % 3, 1, 1, 1);
      expect_write(role_addr, role | 32'hFFFF_8CCC, "ROLEn write");
      expect_read(role_addr, role, "ROLEn fields");
    end
    expect_write(A_LOCK_THR, 32'hFFFF_FFFF, "LOCK_THR write");
    expect_read(A_LOCK_THR, 32'h3FF, "LOCK_THR field");
    expect_write(A_LOCK_THR, 32'h155, "LOCK_THR write");
    expect_read(A_LOCK_THR, 32'h155, "LOCK_THR field");
    expect_write(A_CTRL, 32'hFFFF_FFF6, "CTRL write");
    expect_read(A_CTRL, 32'h6, "CTRL fields");
    expect_write(A_CTRL, 32'h0, "CTRL write");
    expect_read(A_CTRL, 32'h0, "CTRL fields");
    expect_write(A_SNAP, 32'hFFFF_FFFE, "SNAP write without bit 0");
    expect_read(A_STATUS, 32'h0, "STATUS after SNAP write without bit 0");

    // refuse unmapped and read-only addresses
    $display("itic_tb: ahb refusals by address and size");
    addresses = '{12'h034, 12'h044, 12'h0FC, 12'h14C, 12'h1CC, 12'h200, 12'hFFC};
    foreach (addresses[k])
      expect_unchanged(addresses[k], 32'hFFFF_FFFF, 32'h0, "unmapped write");
    expect_unchanged(A_ID, 32'h0, ID_VALUE, "ID write");
    expect_unchanged(A_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS write");
    addresses = '{A_UP_TAP0, A_UP_TAP0 + 12'h3C, A_UP_OFFSET, A_UP_FREQ, A_UP_STATE,
                  A_LO_TAP0, A_LO_TAP0 + 12'h1C, A_LO_OFFSET, A_LO_FREQ, A_LO_STATE};
    foreach (addresses[k])
      expect_unchanged(addresses[k], 32'h1234_5678, 32'h0, "snapshot word write");

    // refuse transfers that are not 32 bits wide
    sizes = '{3'd0, 3'd1, 3'd3};
    foreach (sizes[k]) begin
      expect_unchanged(A_LOCK_THR, 32'h0AA, 32'h155, "LOCK_THR write of another size", sizes[k]);
      expect_unchanged(A_CTRL, 32'h1, 32'h0, "CTRL write of another size", sizes[k]);
    end

    // refuse values out of range
    $display("itic_tb: ahb refusals by value");
    expect_write(A_FRAME_LEN, 32'd100, "FRAME_LEN write");
    values = '{32'd0, 32'd10241, 32'h3FFF, 32'hFFFF_C000};
    foreach (values[k])
      expect_unchanged(A_FRAME_LEN, values[k], 32'd100, "FRAME_LEN out of range");
    expect_write(A_LAGS, 32'h18, "ERR_LAG maximum");
    values = '{32'h19, 32'h1F, 32'h0000_FF19};
    foreach (values[k])
      expect_unchanged(A_LAGS, values[k], 32'h18, "ERR_LAG out of range");
    expect_write(A_ROLE_LEN, 32'd4, "ROLE_LEN maximum");
    values = '{32'd0, 32'd5, 32'd7, 32'hFFFF_FFF8};
    foreach (values[k])
      expect_unchanged(A_ROLE_LEN, values[k], 32'd4, "ROLE_LEN out of range");

    // refuse set 3 and a set named twice among enabled roles
    for (int n = 0; n < 4; n++) begin
      role_addr = A_ROLE0 + 12'(4 * n);
      role = role_word(2, 1, 0, 1, 1, 1);
      expect_write(role_addr, role, "ROLEn write");
      expect_unchanged(role_addr, role_word(3, 1, 0, 1, 1, 1), role, "ROLEn upper set 3");
      expect_unchanged(role_addr, role_word(2, 3, 0, 1, 1, 1), role, "ROLEn lower set 3");
      expect_unchanged(role_addr, role_word(2, 1, 3, 1, 1, 1), role, "ROLEn capture set 3");
      expect_unchanged(role_addr, role_word(1, 1, 0, 1, 1, 1), role, "ROLEn upper and lower on one set");
      expect_unchanged(role_addr, role_word(0, 1, 0, 1, 1, 1), role, "ROLEn upper and capture on one set");
      expect_unchanged(role_addr, role_word(2, 0, 0, 1, 1, 1), role, "ROLEn lower and capture on one set");
      expect_unchanged(role_addr, role_word(n % 3, n % 3, n % 3, 1, 1, 1), role, "ROLEn one set for all");
      expect_unchanged(role_addr, role_word(1, 1, 0, 1, 1, 0), role, "ROLEn one set for two, capture off");

      // accept a shared set when one of its roles is disabled
      role = role_word(1, 1, 0, 1, 0, 1);
      expect_write(role_addr, role, "ROLEn shared set, lower off");
      expect_read(role_addr, role, "ROLEn shared set, lower off");
      role = role_word(2, 0, 2, 0, 1, 1);
      expect_write(role_addr, role, "ROLEn shared set, upper off");
      expect_read(role_addr, role, "ROLEn shared set, upper off");
      role = role_word(n % 3, n % 3, n % 3, 0, 0, 1);
      expect_write(role_addr, role, "ROLEn one set, capture alone");
      expect_read(role_addr, role, "ROLEn one set, capture alone");
    end

    // restore the reset role table for the frames below
    expect_write(A_ROLE0, role_word(2, 1, 0, 1, 1, 1), "ROLE0 restore");
    expect_write(A_ROLE0 + 12'h4, role_word(0, 2, 1, 1, 1, 1), "ROLE1 restore");
    expect_write(A_ROLE0 + 12'h8, role_word(1, 0, 2, 1, 1, 1), "ROLE2 restore");
    expect_write(A_ROLE_LEN, 32'd3, "ROLE_LEN restore");
    expect_write(A_LAGS, 32'h0, "LAGS restore");
    expect_write(A_LOCK_THR, 32'd16, "LOCK_THR restore");

    // refuse configuration while RUN is 1
    $display("itic_tb: ahb refusals against RUN");
    expect_write(A_FRAME_LEN, 32'd400, "FRAME_LEN for the frames");
    expect_write(A_CTRL, 32'h1, "RUN 1 while idle");
    expect_read(A_CTRL, 32'h1, "RUN 1 while idle");
    expect_unchanged(A_FRAME_LEN, 32'd65, 32'd400, "FRAME_LEN with RUN 1");
    expect_unchanged(A_LAGS, 32'h3, 32'h0, "LAGS with RUN 1");
    expect_unchanged(A_GAINS, 32'h0102_0304, 32'h0502_0301, "GAINS with RUN 1");
    expect_unchanged(A_ROLE_LEN, 32'd2, 32'd3, "ROLE_LEN with RUN 1");
    expect_unchanged(A_ROLE0 + 12'h8, role_word(0, 1, 2, 1, 1, 1), role_word(1, 0, 2, 1, 1, 1), "ROLE2 with RUN 1");
    expect_unchanged(A_ROLE0 + 12'hC, role_word(0, 1, 2, 1, 1, 1), role_word(0, 0, 0, 0, 0, 1), "ROLE3 with RUN 1");
    expect_unchanged(A_LOCK_THR, 32'd20, 32'd16, "LOCK_THR with RUN 1");
    expect_write(A_STATUS, 32'h2, "STATUS with RUN 1");

    // refuse configuration and RUN 1 while a frame is active
    $display("itic_tb: ahb refusals against ACTIVE");
    rd_wait(32);
    fork
      push_frame(400, 1'b1, 1'b0);
    join_none
    poll_status(ST_ACTIVE, 1'b1, 64, "ACTIVE during the frame", status);
    expect_write(A_CTRL, 32'h0, "RUN 0 during a frame");
    expect_unchanged(A_FRAME_LEN, 32'd65, 32'd400, "FRAME_LEN while ACTIVE");
    expect_unchanged(A_GAINS, 32'h0102_0304, 32'h0502_0301, "GAINS while ACTIVE");
    expect_unchanged(A_ROLE0, role_word(0, 1, 2, 1, 1, 1), role_word(2, 1, 0, 1, 1, 1), "ROLE0 while ACTIVE");
    expect_unchanged(A_CTRL, 32'h1, 32'h0, "RUN 1 while ACTIVE");

    // check snapshot during traffic: both sides stale, nothing else set
    expect_write(A_SNAP, 32'h1, "SNAP during the frame");
    poll_status(ST_SNAP_BUSY, 1'b0, 64, "snapshot during the frame", status);
    if (status[ST_SNAP_VALID] !== 1'b1 || status[ST_SNAP_INVALID] !== 1'b0)
      mismatch($sformatf("snapshot during the frame ended with STATUS %08h", status));
    expect_read(A_UP_STATE, 32'h0002_0000, "UP_STATE with a stale upper set");
    expect_read(A_LO_STATE, 32'h0002_0000, "LO_STATE with a stale lower set");
    expect_read(A_UP_TAP0 + 12'h18, 32'h0, "UP_TAP6 with no adaptation");
    expect_read(A_UP_OFFSET, 32'h0, "UP_OFFSET with no adaptation");
    expect_read(A_LO_FREQ, 32'h0, "LO_FREQ with no adaptation");

    // refuse a second request and read zeros while one is open
    set_xfer(0, 1'b1, A_SNAP, 32'h1);
    set_xfer(1, 1'b1, A_SNAP, 32'h1);
    set_xfer(2, 1'b0, A_UP_STATE, 32'h0);
    ahb_exec(3);
    void'(write_ok(0, "first SNAP of a pair"));
    void'(write_refused(1, "SNAP while one is open"));
    void'(read_ok(2, 32'h0, 32'hFFFF_FFFF, "UP_STATE while SNAP_BUSY"));
    poll_status(ST_SNAP_BUSY, 1'b0, 64, "snapshot after the refused request", status);
    if (status[ST_SNAP_VALID] !== 1'b1)
      mismatch($sformatf("open request did not complete after a refused one, STATUS %08h", status));
    expect_read(A_UP_STATE, 32'h0002_0000, "UP_STATE after the pair");

    // send a sync in the frame's tail
    wait_stream_drained();
    push_idle(12);
    push_frame(2, 1'b1, 1'b0);
    poll_status(ST_ACTIVE, 1'b0, 400, "frame end", status);
    settle_events();
    expect_events(1, 1, "EVENTS after one frame and a sync in its tail");
    expect_write(A_SNAP, 32'h1, "SNAP after the frame");
    poll_status(ST_SNAP_BUSY, 1'b0, 64, "snapshot after the frame", status);
    expect_read(A_UP_STATE, 32'h0004_0000, "UP_STATE SYNC_MISSED after a sync in the tail", 32'h0004_FFFF);
    expect_read(A_LO_STATE, 32'h0004_0000, "LO_STATE SYNC_MISSED after a sync in the tail", 32'h0004_FFFF);

    // start no frame with RUN 0
    rd_wait(16);
    push_frame(8, 1'b1, 1'b0);
    wait_stream_drained();
    rd_wait(16);
    expect_read(A_STATUS, 32'h0, "ACTIVE stays 0 with RUN 0", 32'h1);
    expect_events(1, 1, "EVENTS after a sync with RUN 0");

    // accept configuration again
    expect_write(A_FRAME_LEN, 32'd65, "FRAME_LEN after the frame");
    expect_read(A_FRAME_LEN, 32'd65, "FRAME_LEN after the frame");
    expect_write(A_CTRL, 32'h1, "RUN 1 after the frame");
    rd_wait(32);
    run_frame(65, 1'b0, 1'b0, "second frame");
    expect_events(2, 2, "EVENTS after the second frame");
    expect_write(A_CTRL, 32'h0, "RUN 0 at the end");
  endtask

  // ------------------------------------------------------------------
  // run fabreset: fabric reset alone, and AHB around HRESETn

  task automatic fabric_reset_pulse(input int hclk_cycles);
    @(negedge HCLK);
    #(hclk_ns * 0.15);
    HRESETn = 1'b0;
    HSEL = 1'b0;
    HTRANS = 2'b00;
    #0.1;
    if (HREADYOUT !== 1'b1)
      mismatch($sformatf("HREADYOUT %b just after HRESETn fell", HREADYOUT));
    repeat (hclk_cycles) begin
      @(negedge HCLK);
      if (HREADYOUT !== 1'b1)
        mismatch($sformatf("HREADYOUT %b while HRESETn is low", HREADYOUT));
    end

    // Release a little after the edge, as a flip-flop on HCLK would, so that
    // the synchronizer sees the edge with HRESETn still low in every simulator.
    @(posedge HCLK);
    #0.1;
    HRESETn = 1'b1;
  endtask

  // The synchronizer releases the fabric logic two HCLK edges after the edge
  // that releases HRESETn, so a write whose address phase is in the first
  // cycle after it waits one cycle longer than usual.
  task automatic write_after_release(input logic [11:0] addr, input logic [31:0] data, input string what,
                                     input int waits);
    ahb_write(addr, data);
    if (xf[0].waits == waits && !xf[0].error && !xf[0].broken)
      compares++;
    else
      mismatch($sformatf("%s: write %03h gave %s, expected %0d wait state(s) then OKAY",
                         what, addr, response_text(0), waits));
  endtask

  task automatic fabric_reset_checks();
    logic [31:0] status;
    logic [31:0] ctrl;
    int          refusals;

    // write in the first cycle after release
    fabric_reset_pulse(3);
    write_after_release(A_CTRL, 32'h4, "CTRL write in the first cycle after HRESETn rose", 2);
    expect_read(A_CTRL, 32'h4, "CTRL write in the first cycle after HRESETn rose");

    // Refuse RUN 1 until the frame has ended. Each write is followed by a
    // STATUS read, since the frame can end between a read and the next write.
    // A write followed by ACTIVE 1 must be refused; the one that meets the end
    // may go either way, and CTRL must then hold what it answered.
    refusals = 0;
    read_status(status);
    if (status[ST_ACTIVE] !== 1'b1)
      mismatch("ACTIVE read 0 right after the fabric reset, while the frame was running");
    while (status[ST_ACTIVE] === 1'b1 && refusals < 2000) begin
      set_xfer(0, 1'b1, A_CTRL, 32'h1);
      set_xfer(1, 1'b0, A_STATUS, 32'h0);
      ahb_exec(2);
      status = xf[1].rdata;
      if (status[ST_ACTIVE] === 1'b1 || xf[0].broken || xf[0].waits != 1) begin
        void'(write_refused(0, "RUN 1 while ACTIVE after a fabric reset"));
        expect_read(A_CTRL, 32'h4, "RUN 1 while ACTIVE after a fabric reset, value after the refused write");
        refusals++;
      end else if (xf[0].error) begin
        compares++;
        expect_read(A_CTRL, 32'h4, "RUN 1 refused as ACTIVE fell, value after the write");
      end else begin
        compares++;
        $display("itic_tb: RUN 1 taken as ACTIVE fell, written back to 0");
        expect_read(A_CTRL, 32'h1, "RUN 1 taken as ACTIVE fell, value after the write");
        expect_write(A_CTRL, 32'h4, "RUN 0 after RUN 1 was taken as ACTIVE fell");
      end
    end
    if (refusals == 0)
      mismatch("no RUN 1 write was refused after the fabric reset, while the frame was running");
    $display("itic_tb: RUN 1 refused %0d times until ACTIVE fell", refusals);
    settle_events();
  endtask

  // Fabric reset in the middle of a case's last frame. Register reads of the
  // case after it are skipped, since the reset changes those values; every
  // stream line is still compared.
  task automatic case_fabric_reset();
    logic [31:0] status;

    while (!fabric_reset_due)
      @(posedge HCLK);
    while (fabric_busy)
      @(posedge HCLK);
    fabric_hold = 1'b1;
    $display("itic_tb: fabric reset at read cycle %0d", rd_cycle);
    fabric_reset_pulse(3);
    skip_register_reads = 1'b1;
    write_after_release(A_CTRL, 32'h4, "CTRL write in the first cycle after HRESETn rose", 2);
    expect_read(A_CTRL, 32'h4, "CTRL write in the first cycle after HRESETn rose");
    for (int i = 0; i < 4; i++) begin
      read_status(status);
      if (status[ST_ACTIVE] !== 1'b1) begin
        mismatch($sformatf("ACTIVE %b inside the frame after the fabric reset", status[ST_ACTIVE]));
        break;
      end
      expect_unchanged(A_CTRL, 32'h1, 32'h4, "RUN 1 while ACTIVE after a fabric reset");
    end
    fabric_hold = 1'b0;
    fabric_reset_done = 1'b1;
  endtask

  task automatic run_fabreset();
    logic [31:0] status;
    string       name;
    int          reset_line;

    // play a case with a fabric reset in its last frame
    if (!$value$plusargs("case=%s", name))
      name = "workload";
    reset_line = choose_reset_line({case_dir, "/", name, ".txt"});
    if (count_lines({case_dir, "/", name, ".txt"}) < 0)
      problem($sformatf("cannot open %s/%s.txt", case_dir, name));
    else if (reset_line < 0)
      problem($sformatf("%s/%s.txt has no frame with traffic after its last write", case_dir, name));
    else begin
      $display("itic_tb: fabreset on case %s, fabric reset at line %0d", name, reset_line);
      bring_up(1'b1);
      fork
        case_fabric_reset();
      join_none
      play_case(name, reset_line);
      if (!fabric_reset_done)
        problem("the fabric reset in the case never ran");
      poll_status(ST_ACTIVE, 1'b0, 200000, "case frame end after the fabric reset", status);
      settle_events();
      expect_events(0, 1, "EVENTS after a fabric reset in the case's last frame");
      $display("itic_tb: %0d register reads of the case skipped after the fabric reset", fabric_skipped);
      case_mode = 1'b0;
    end

    watchdog_ns = $realtime + 300000.0;
    bring_up(1'b1);
    start_directed();

    // start a long frame with both sides stale, so every output equals its input
    $display("itic_tb: fabreset in mid-frame");
    expect_write(A_FRAME_LEN, 32'd600, "FRAME_LEN");
    expect_write(A_CTRL, 32'h1, "RUN 1");
    rd_wait(32);
    fork
      push_frame(600, 1'b1, 1'b0);
    join_none
    poll_status(ST_ACTIVE, 1'b1, 64, "ACTIVE during the frame", status);
    rd_wait(120);
    fabric_reset_checks();

    // check the copy held through the reset: the frame ended at its own length
    expect_events(0, 1, "EVENTS after a fabric reset in a frame");
    expect_read(A_FRAME_LEN, 32'd10240, "FRAME_LEN reset by the fabric reset");
    wait_stream_drained();

    // start no frame while RUN is 0
    rd_wait(32);
    push_frame(16, 1'b1, 1'b0);
    wait_stream_drained();
    rd_wait(16);
    expect_read(A_STATUS, 32'h0, "no frame with RUN 0 after a fabric reset", 32'h1);
    expect_events(0, 1, "EVENTS after a sync with RUN 0");

    // run a frame on a fresh copy
    expect_write(A_FRAME_LEN, 32'd16, "FRAME_LEN after the fabric reset");
    expect_write(A_CTRL, 32'h1, "RUN 1 after the frame ended");
    rd_wait(32);
    run_frame(16, 1'b1, 1'b0, "frame after the fabric reset");
    expect_events(1, 2, "EVENTS after the next frame");
    expect_write(A_CTRL, 32'h0, "RUN 0");

    // take no transfer while HRESETn is low
    $display("itic_tb: fabreset with AHB traffic during reset");
    expect_write(A_LOCK_THR, 32'h55, "LOCK_THR before the reset");
    @(negedge HCLK);
    #(hclk_ns * 0.15);
    HRESETn = 1'b0;
    repeat (3) begin
      @(negedge HCLK);
      if (HREADYOUT !== 1'b1)
        mismatch($sformatf("HREADYOUT %b with a transfer during reset", HREADYOUT));
      HSEL = 1'b1;
      HTRANS = 2'b10;
      HWRITE = 1'b1;
      HSIZE = 3'd2;
      HADDR = A_LOCK_THR;
      HWDATA = 32'h99;
    end
    repeat (3) begin
      @(negedge HCLK);
      if (HREADYOUT !== 1'b1)
        mismatch($sformatf("HREADYOUT %b while HRESETn is low", HREADYOUT));
      HSEL = 1'b0;
      HTRANS = 2'b00;
    end
    @(posedge HCLK);
    HRESETn <= 1'b1;
    repeat (8) @(posedge HCLK);
    expect_read(A_LOCK_THR, 32'd16, "LOCK_THR after transfers during reset");

    // abandon a write whose data phase meets HRESETn falling
    $display("itic_tb: fabreset in a data phase");
    expect_write(A_LOCK_THR, 32'h55, "LOCK_THR before the reset");
    @(negedge HCLK);
    HSEL = 1'b1;
    HTRANS = 2'b10;
    HWRITE = 1'b1;
    HSIZE = 3'd2;
    HADDR = A_LOCK_THR;
    @(negedge HCLK);
    HSEL = 1'b0;
    HTRANS = 2'b00;
    HWDATA = 32'h77;
    if (HREADYOUT !== 1'b0)
      mismatch($sformatf("HREADYOUT %b in the wait state of a write", HREADYOUT));
    #(hclk_ns * 0.2);
    HRESETn = 1'b0;
    #0.1;
    if (HREADYOUT !== 1'b1)
      mismatch($sformatf("HREADYOUT %b after HRESETn fell in a data phase", HREADYOUT));
    repeat (3) begin
      @(negedge HCLK);
      if (HREADYOUT !== 1'b1)
        mismatch($sformatf("HREADYOUT %b while HRESETn is low", HREADYOUT));
    end
    @(posedge HCLK);
    HRESETn <= 1'b1;
    repeat (8) @(posedge HCLK);
    expect_read(A_LOCK_THR, 32'd16, "LOCK_THR after a write abandoned by reset");

    // write in the second cycle after release
    fabric_reset_pulse(2);
    @(negedge HCLK);
    write_after_release(A_CTRL, 32'h2, "CTRL write in the second cycle after HRESETn rose", 1);
    expect_read(A_CTRL, 32'h2, "CTRL write in the second cycle after HRESETn rose");

    // refuse configuration until the synchronized ACTIVE has crossed, then accept it
    set_xfer(0, 1'b1, A_LOCK_THR, 32'h33);
    ahb_exec(1);
    if (!xf[0].error)
      $display("itic_tb: LOCK_THR accepted at once after the fabric reset");
    repeat (8) @(posedge HCLK);
    expect_write(A_LOCK_THR, 32'h33, "LOCK_THR once ACTIVE has crossed");
    expect_read(A_LOCK_THR, 32'h33, "LOCK_THR once ACTIVE has crossed");
    wait_stream_drained();
    rd_wait(16);

    snapshot_after_short_reset();
    reset_bypass_checks();
  endtask

  // The old acknowledge is still crossing when the new request is sent, so
  // the request must stay open until its own acknowledge has come back.
  task automatic snapshot_after_short_reset();
    logic [31:0] status;

    $display("itic_tb: fabreset snapshot in the first transfer after a short reset");

    // leave one completed request behind, so that its acknowledge is high
    fabric_reset_pulse(3);
    repeat (16) @(posedge HCLK);
    expect_write(A_SNAP, 32'h1, "SNAP before the short reset");
    poll_status(ST_SNAP_BUSY, 1'b0, 64, "snapshot before the short reset", status);
    if (status[ST_SNAP_VALID] !== 1'b1)
      mismatch($sformatf("snapshot before the short reset ended with STATUS %08h", status));

    // request again at once after a reset that spans a single HCLK edge
    fabric_reset_pulse(0);
    set_xfer(0, 1'b1, A_SNAP, 32'h1);
    for (int i = 1; i < 4; i++)
      set_xfer(i, 1'b0, A_STATUS, 32'h0);
    ahb_exec(4);
    if (xf[0].waits == 2 && !xf[0].error && !xf[0].broken)
      compares++;
    else
      mismatch($sformatf("SNAP in the first cycle after a short reset gave %s, expected two wait states then OKAY",
                         response_text(0)));

    // The request needs two clk_rd edges to reach the read domain and the
    // acknowledge four HCLK edges to come back, so these reads find it open.
    for (int i = 1; i < 4; i++) begin
      if (xf[i].rdata[ST_SNAP_BUSY] !== 1'b1 || xf[i].rdata[ST_SNAP_VALID] !== 1'b0)
        mismatch($sformatf("STATUS %0d transfer(s) after a SNAP that followed a short reset read %08h, expected SNAP_BUSY and no SNAP_VALID",
                           i, xf[i].rdata));
      else
        compares++;
    end
    poll_status(ST_SNAP_BUSY, 1'b0, 64, "snapshot after the short reset", status);
    if (status[ST_SNAP_VALID] !== 1'b1 || status[ST_SNAP_INVALID] !== 1'b0)
      mismatch($sformatf("snapshot after the short reset ended with STATUS %08h", status));
    else
      compares++;
  endtask

  // Check scan mode, with both reset synchronizers bypassed
  task automatic reset_bypass_checks();
    cycle_t c;

    $display("itic_tb: fabreset with test_mode 1");
    wait_stream_drained();
    rd_wait(16);
    test_mode = 1'b1;
    reset_bypass = 1'b1;

    // take a write in the first cycle after HRESETn rises with the usual single wait state
    fabric_reset_pulse(3);
    expect_write(A_CTRL, 32'h4, "CTRL write in the first cycle after HRESETn rose, test_mode 1");
    expect_read(A_CTRL, 32'h4, "CTRL after a write in the first cycle, test_mode 1");

    // pass groups through short read resets, taking the first group after each
    for (int cycles = 1; cycles <= 3; cycles++) begin
      for (int i = 0; i < 12 + cycles + 12; i++) begin
        c = idle_cycle();
        c.v = 1'b1;
        c.smp = $urandom;
        c.pass = 1'b1;
        c.rst = (i >= 12 && i < 12 + cycles);
        push_cycle(c);
      end
      push_idle(16);
    end
    wait_stream_drained();
    rd_wait(16);

    // return to functional mode once both synchronizers hold 1
    test_mode = 1'b0;
    rd_wait(LATENCY + 2);
    reset_bypass = 1'b0;
    expect_read(A_STATUS, 32'h2, "RD_RESET after read resets in test_mode", 32'h3);
    expect_write(A_STATUS, 32'h2, "clear RD_RESET after test_mode");
  endtask

  // ------------------------------------------------------------------
  // run rdreset_sweep: short read resets against HCLK

  int expected_started = 0;
  int expected_ended = 0;

  // run a capture frame, an adapting frame and one more for an odd event count
  task automatic three_frames(input string what);
    run_frame(8, 1'b1, 1'b0, {what, " frame A"});
    run_frame(8, 1'b0, 1'b1, {what, " frame B"});
    run_frame(8, 1'b0, 1'b0, {what, " frame C"});
    expected_started += 3;
    expected_ended += 3;
    expect_events(expected_started, expected_ended, {what, " EVENTS before the reset"});
  endtask

  task automatic read_snapshot(output logic [31:0] words [19]);
    for (int j = 0; j < 16; j++)
      ahb_read(A_UP_TAP0 + 12'(4 * j), words[j]);
    ahb_read(A_UP_OFFSET, words[16]);
    ahb_read(A_UP_FREQ, words[17]);
    ahb_read(A_UP_STATE, words[18]);
  endtask

  task automatic run_rdreset_sweep();
    logic [31:0] status;
    logic [31:0] reference [19];
    logic [31:0] observed [19];
    int          invalid_count;
    int          valid_count;
    int          complete_count;
    int          unknown_count;
    bit          pulse_done;
    real         reset_ns;
    string       request_state;
    int          trial;
    bit          open;
    bit          taps_set;
    bit          same;
    string       what;

    watchdog_ns = 2000000.0;
    bring_up(1'b1);
    start_directed();
    expect_write(A_FRAME_LEN, 32'd8, "FRAME_LEN");
    expect_write(A_GAINS, 32'h0F0F_0F00, "GAINS");
    expect_write(A_CTRL, 32'h1, "RUN 1");
    rd_wait(32);

    invalid_count = 0;
    valid_count = 0;
    complete_count = 0;
    unknown_count = 0;
    trial = 0;
    for (int pass_index = 0; pass_index < 2; pass_index++) begin
      open = pass_index[0];
      for (int cycles = 1; cycles <= 3; cycles++) begin
        for (int phase = 0; phase < 16; phase++) begin
          what = $sformatf("trial %0d (%0d cycles, phase %0d, %s)", trial, cycles, phase,
                           open ? "request open" : "no request");
          if (phase == 0)
            $display("itic_tb: rdreset_sweep %0d-cycle resets, %s", cycles, open ? "request open" : "no request");
          three_frames(what);

          // reference snapshot, and the open request
          if (open) begin
            expect_write(A_SNAP, 32'h1, {what, " reference SNAP"});
            poll_status(ST_SNAP_BUSY, 1'b0, 64, {what, " reference snapshot"}, status);
            if (status[ST_SNAP_VALID] !== 1'b1)
              mismatch($sformatf("%s: reference snapshot STATUS %08h", what, status));
            read_snapshot(reference);
            taps_set = 1'b0;
            for (int j = 0; j < 16; j++)
              if (reference[j] != 0)
                taps_set = 1'b1;
            if (!taps_set)
              problem($sformatf("%s: every upper tap is 0 after adaptation, so cleared data cannot be told apart", what));
          end

          // pulse the read reset at a phase of HCLK, after the request if one is made
          driver_reset = 1'b0;
          pulse_done = 1'b0;
          fork
            begin
              if (open)
                @(first_done);
              else
                @(negedge HCLK);
              @(posedge HCLK);
              #(0.1 + 0.75 * phase);
              reset_ns = $realtime;
              rst_rd_n = 1'b0;
              #(period_ns * cycles);
              rst_rd_n = 1'b1;
              pulse_done = 1'b1;
            end
          join_none

          // watch STATUS in every HCLK cycle around the reset
          if (open) begin
            set_xfer(0, 1'b1, A_SNAP, 32'h1);
            for (int i = 1; i < 16; i++)
              set_xfer(i, 1'b0, A_STATUS, 32'h0);
            ahb_exec(16);
            void'(write_ok(0, {what, " SNAP"}));
          end
          while (!pulse_done)
            @(posedge clk_rd);
          @(posedge clk_rd);
          #(period_ns * 0.25);
          driver_reset = 1'b1;
          repeat (4) @(posedge HCLK);

          // Read data may come from the register state one cycle before the
          // data phase, so BUSY proves the request open only 1.5 HCLK before.
          request_state = "no request";
          if (open && verbose) begin
            $display("itic_tb: %s reset at %0.2f ns", what, reset_ns);
            for (int i = 0; i < 16; i++)
              $display("itic_tb:   transfer %0d data at %0.2f ns: %08h", i, xf[i].end_ns, xf[i].rdata);
          end
          if (open) begin
            request_state = "unknown";
            for (int i = 1; i < 16; i++) begin
              if (xf[i].rdata[ST_SNAP_BUSY] === 1'b1 && reset_ns < xf[i].end_ns - 1.5 * hclk_ns)
                request_state = "open";
              if (xf[i].rdata[ST_SNAP_BUSY] === 1'b0 && xf[i].end_ns < reset_ns && request_state != "open")
                request_state = "complete";
            end
          end

          // judge the request, the flag and the counts
          poll_status(ST_SNAP_BUSY, 1'b0, 64, {what, " end of the request"}, status);
          if (status[ST_RD_RESET] !== 1'b1)
            mismatch($sformatf("%s: RD_RESET not set, STATUS %08h", what, status));
          if (request_state == "complete")
            complete_count++;
          else if (request_state == "unknown")
            unknown_count++;
          if (request_state == "open") begin
            if (status[ST_SNAP_INVALID] === 1'b1) begin
              invalid_count++;
              if (status[ST_SNAP_VALID] !== 1'b0)
                mismatch($sformatf("%s: SNAP_INVALID and SNAP_VALID both set, STATUS %08h", what, status));
              expect_read(A_UP_TAP0, 32'h0, {what, " UP_TAP0 of an invalid snapshot"});
              expect_read(A_UP_STATE, 32'h0, {what, " UP_STATE of an invalid snapshot"});
            end else if (status[ST_SNAP_VALID] === 1'b1) begin
              valid_count++;
              read_snapshot(observed);
              same = 1'b1;
              for (int j = 0; j < 19; j++)
                if (observed[j] !== reference[j])
                  same = 1'b0;
              if (!same)
                mismatch($sformatf("%s: request open at the reset ended SNAP_VALID with data that differs from the state before it (UP_TAP0 %08h, was %08h)",
                                   what, observed[0], reference[0]));
              else
                compares++;
            end else
              mismatch($sformatf("%s: open request ended neither valid nor invalid, STATUS %08h", what, status));
          end
          expect_events(expected_started, expected_ended, {what, " EVENTS after the reset"});
          expect_write(A_STATUS, 32'h2, {what, " clear RD_RESET"});
          expect_read(A_STATUS, 32'h0, {what, " RD_RESET cleared"}, 32'h2);
          repeat (16) @(posedge HCLK);
          expect_read(A_STATUS, 32'h0, {what, " RD_RESET stays cleared"}, 32'h3);
          expect_events(expected_started, expected_ended, {what, " EVENTS later"});
          rd_wait(32);
          trial++;
        end
      end
    end
    $display("itic_tb: rdreset_sweep %0d trials, requests open at the reset ended %0d invalid and %0d valid",
             trial, invalid_count, valid_count);
    $display("itic_tb: rdreset_sweep %0d requests completed before the reset, %0d too close to tell (not judged)",
             complete_count, unknown_count);
    if (invalid_count == 0)
      problem("no read reset met an open snapshot request");
  endtask

  // ------------------------------------------------------------------
  // shared by runpair and abort

  // push valid groups without a sync
  task automatic push_traffic(input int groups);
    cycle_t c;
    for (int i = 0; i < groups; i++) begin
      c = idle_cycle();
      c.v = 1'b1;
      c.smp = $urandom;
      c.pass = 1'b1;
      push_cycle(c);
    end
  endtask

  task automatic wait_groups(input int count);
    while (groups_driven < count)
      @(posedge clk_rd);
  endtask

  // request a snapshot and read the upper taps and both state words
  task automatic take_snapshot(input string what, output logic [31:0] taps [16],
                               output logic [31:0] up_state, output logic [31:0] lo_state);
    logic [31:0] status;
    expect_write(A_SNAP, 32'h1, {what, " SNAP"});
    poll_status(ST_SNAP_BUSY, 1'b0, 64, {what, " snapshot"}, status);
    if (status[ST_SNAP_VALID] !== 1'b1)
      mismatch($sformatf("%s: snapshot ended with STATUS %08h, expected SNAP_VALID", what, status));
    for (int j = 0; j < 16; j++)
      ahb_read(A_UP_TAP0 + 12'(4 * j), taps[j]);
    ahb_read(A_UP_STATE, up_state);
    ahb_read(A_LO_STATE, lo_state);
  endtask

  // compare the stale flags and SYNC_MISSED of a snapshot
  task automatic expect_state(input string what, input bit up_stale, input bit lo_stale,
                              input bit sync_missed = 1'b0);
    logic [31:0] taps [16];
    logic [31:0] up_state;
    logic [31:0] lo_state;
    take_snapshot(what, taps, up_state, lo_state);
    if (up_state[18:17] !== {sync_missed, up_stale} || lo_state[18:17] !== {sync_missed, lo_stale})
      mismatch($sformatf("%s: UP_STATE %08h LO_STATE %08h, expected UP_STALE %b LO_STALE %b SYNC_MISSED %b",
                         what, up_state, lo_state, up_stale, lo_stale, sync_missed));
    else
      compares++;
  endtask

  // ------------------------------------------------------------------
  // run runpair: RUN 0 and RUN 1 written back to back against a sync

  localparam int PAIR_LEN = 48;
  localparam int PAIR_LEADS = 36;

  int pair_started = 0;

  // The role table of this run gives each entry its own pair of stale flags.
  function automatic int stale_entry(logic [31:0] up_state, logic [31:0] lo_state);
    case ({up_state[17], lo_state[17]})
      2'b01: return 0;
      2'b10: return 1;
      2'b00: return 2;
      default: return -1;
    endcase
  endfunction

  // Check that every frame started has ended, and follow EVENTS after a
  // mismatch so that one lost frame does not fail every later trial.
  task automatic pair_events(input string what);
    logic [31:0] events;
    ahb_read(A_EVENTS, events);
    if (events !== {16'(pair_started), 16'(pair_started)}) begin
      mismatch($sformatf("%s: EVENTS %08h, expected %0d frames started and ended", what, events, pair_started));
      pair_started = int'(events[15:0]);
    end else
      compares++;
  endtask

  task automatic pair_trial(input logic [31:0] value, input int lead, output int outcome);
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] adapted [16];
    logic [31:0] latest [16];
    logic [31:0] up_state;
    logic [31:0] lo_state;
    bit          restart;
    bit          clear;
    bit          refused;
    bit          taps_set;
    bit          taps_ok;
    int          started;
    int          frame_entry;
    int          expected;
    real         sync_after_ns;
    int          errors_before;
    string       what;
    string       outcome_text [4];

    outcome_text = '{"RUN 1 refused", "no frame", "frame on the new copy", "frame on entry 1"};
    restart = value[1];
    clear = value[2];
    what = $sformatf("CTRL %0h lead %0d", value, lead);
    errors_before = errors;

    // arm entry 1 with adapted upper taps
    expect_write(A_CTRL, 32'h0, {what, " RUN 0 before the trial"});
    rd_wait(16);
    expect_write(A_CTRL, 32'h3, {what, " RUN 1 with ROLE_RESTART"});
    rd_wait(32);
    run_frame(PAIR_LEN, 1'b0, 1'b1, {what, " adapting frame"});
    pair_started++;
    take_snapshot({what, " after the adapting frame"}, adapted, up_state, lo_state);
    if (stale_entry(up_state, lo_state) != 0)
      mismatch($sformatf("%s: adapting frame shows UP_STATE %08h LO_STATE %08h, expected entry 0",
                         what, up_state, lo_state));
    taps_set = 1'b0;
    for (int j = 0; j < 16; j++)
      if (adapted[j] != 0)
        taps_set = 1'b1;
    if (!taps_set)
      problem($sformatf("%s: every upper tap is 0 after the adapting frame, so TAP_CLEAR cannot be seen", what));

    // write the pair while the sync follows lead cycles later
    @(negedge HCLK);
    fork
      begin
        push_idle(lead);
        push_frame(PAIR_LEN, clear, 1'b0);
      end
    join_none
    set_xfer(0, 1'b1, A_CTRL, 32'h0);
    set_xfer(1, 1'b1, A_CTRL, value);
    ahb_exec(2);
    void'(write_ok(0, {what, " RUN 0 of the pair"}));
    refused = xf[1].error;
    if (xf[1].broken || xf[1].waits != 1)
      mismatch($sformatf("%s: RUN 1 of the pair gave %s", what, response_text(1)));

    // The last accepted CTRL write must take effect, so RUN 1 is written
    // again if the pair's own was refused.
    wait_stream_drained();
    sync_after_ns = sync_ns - xf[0].end_ns;
    poll_status(ST_ACTIVE, 1'b0, 400, {what, " end of the pair frame"}, status);
    settle_events();
    if (refused)
      expect_write(A_CTRL, value, {what, " RUN 1 again after the refusal"});
    rd_wait(32);

    // count the frames that the sync started
    ahb_read(A_EVENTS, events);
    started = int'(events[15:0]) - pair_started;
    if (started < 0 || started > 1 || events[31:16] !== events[15:0]) begin
      mismatch($sformatf("%s: EVENTS %08h after the pair, expected %0d or %0d frames started and all ended",
                         what, events, pair_started, pair_started + 1));
      started = 0;
    end
    pair_started = int'(events[15:0]);

    // check the taps against TAP_CLEAR
    take_snapshot({what, " after the pair"}, latest, up_state, lo_state);
    taps_ok = 1'b1;
    for (int j = 0; j < 16; j++)
      if (latest[j] !== (clear ? 32'h0 : adapted[j]))
        taps_ok = 1'b0;
    if (!taps_ok)
      mismatch($sformatf("%s: UP_TAP0..2 %08h %08h %08h after the pair, were %08h %08h %08h, TAP_CLEAR %b",
                         what, latest[0], latest[1], latest[2], adapted[0], adapted[1], adapted[2], clear));
    else
      compares++;

    // work out the entry of the next frame
    frame_entry = (started == 1) ? stale_entry(up_state, lo_state) : -1;
    expected = -1;
    if (refused) begin
      outcome = 0;
      expected = restart ? 0 : 2;
      if (started != 1)
        mismatch($sformatf("%s: RUN 1 refused although no frame started", what));
    end else if (started == 0) begin
      outcome = 1;
      expected = restart ? 0 : 1;
    end else if (restart && frame_entry == 0) begin
      outcome = 2;
      expected = 1;
    end else if (frame_entry == 1) begin
      outcome = 3;
      expected = restart ? 0 : 2;
    end else begin
      outcome = 1;
      mismatch($sformatf("%s: the pair frame shows UP_STATE %08h LO_STATE %08h, expected entry 0 or 1",
                         what, up_state, lo_state));
    end

    // check the next frame's entry
    run_frame(PAIR_LEN, clear, 1'b0, {what, " next frame"});
    pair_started++;
    take_snapshot({what, " next frame"}, latest, up_state, lo_state);
    if (expected >= 0 && stale_entry(up_state, lo_state) != expected)
      mismatch($sformatf("%s: next frame shows UP_STATE %08h LO_STATE %08h (entry %0d), expected entry %0d",
                         what, up_state, lo_state, stale_entry(up_state, lo_state), expected));
    else
      compares++;
    pair_events({what, " after the next frame"});
    $display("itic_tb: runpair %s: sync %0.2f ns after RUN 0 ended, %s, %0d mismatches",
             what, sync_after_ns, outcome_text[outcome], errors - errors_before);
  endtask

  // RUN 0 written alone against a sync: once a frame that started has ended,
  // no later sync may start another.
  task automatic stop_trial(input int lead, output int outcome);
    logic [31:0] status;
    logic [31:0] events;
    int          started;
    int          errors_before;
    string       what;

    what = $sformatf("RUN 0 alone, lead %0d", lead);
    errors_before = errors;
    expect_write(A_CTRL, 32'h0, {what, ": RUN 0 before the trial"});
    rd_wait(16);
    expect_write(A_CTRL, 32'h3, {what, ": RUN 1 with ROLE_RESTART"});
    rd_wait(32);

    @(negedge HCLK);
    fork
      begin
        push_idle(lead);
        push_frame(PAIR_LEN, 1'b0, 1'b0);
      end
    join_none
    expect_write(A_CTRL, 32'h0, {what, ": RUN 0"});
    wait_stream_drained();
    poll_status(ST_ACTIVE, 1'b0, 400, {what, ": end of the frame"}, status);
    settle_events();
    ahb_read(A_EVENTS, events);
    started = int'(events[15:0]) - pair_started;
    if (started < 0 || started > 1 || events[31:16] !== events[15:0]) begin
      mismatch($sformatf("%s: EVENTS %08h, expected %0d or %0d frames started and all ended",
                         what, events, pair_started, pair_started + 1));
      started = 0;
    end
    pair_started = int'(events[15:0]);
    outcome = started;

    // send a second sync with RUN still 0
    rd_wait(16);
    push_frame(PAIR_LEN, 1'b1, 1'b0);
    wait_stream_drained();
    rd_wait(16);
    expect_read(A_STATUS, 32'h0, {what, ": ACTIVE after a second sync"}, 32'h1);
    settle_events();
    pair_events({what, ": after a second sync"});
    $display("itic_tb: runpair %s: %s, %0d mismatches", what, started ? "one frame" : "no frame",
             errors - errors_before);
  endtask

  task automatic run_runpair();
    logic [31:0] values [3];
    int          counts [3][4];
    int          outcome;

    watchdog_ns = 2000000.0;
    bring_up(1'b1);
    start_directed();
    expect_write(A_FRAME_LEN, 32'(PAIR_LEN), "FRAME_LEN");
    expect_write(A_GAINS, 32'h0F0F_0F00, "GAINS");

    // capture set 0 once
    expect_write(A_ROLE_LEN, 32'd1, "ROLE_LEN for the capture");
    expect_write(A_ROLE0, role_word(0, 1, 0, 0, 0, 1), "ROLE0 for the capture");
    expect_write(A_CTRL, 32'h1, "RUN 1 for the capture");
    rd_wait(32);
    run_frame(PAIR_LEN, 1'b1, 1'b0, "capture frame");
    pair_started++;

    // Only set 0 is complete, so the stale flags tell the entries apart. Entry
    // 2 reads set 0, so that the arm at the end of a frame on entry 1 starts a
    // prefetch just before the copy is dropped and taken again.
    expect_write(A_CTRL, 32'h0, "RUN 0 after the capture");
    rd_wait(16);
    expect_write(A_ROLE0, role_word(0, 1, 2, 1, 1, 0), "ROLE0");
    expect_write(A_ROLE0 + 12'h4, role_word(1, 0, 2, 1, 1, 0), "ROLE1");
    expect_write(A_ROLE0 + 12'h8, role_word(0, 1, 2, 1, 0, 0), "ROLE2");
    expect_write(A_ROLE_LEN, 32'd3, "ROLE_LEN");

    // sweep the sync across the pair for each RUN 1 value
    values = '{32'h7, 32'h3, 32'h5};
    foreach (values[v]) begin
      $display("itic_tb: runpair RUN 0 then CTRL %0h, sync swept over %0d read cycles", values[v], PAIR_LEADS);
      for (int k = 0; k < 4; k++)
        counts[v][k] = 0;
      for (int lead = 0; lead < PAIR_LEADS; lead++) begin
        pair_trial(values[v], lead, outcome);
        counts[v][outcome]++;
      end
      $display("itic_tb: runpair CTRL %0h: %0d refused, %0d without a frame, %0d with a frame on the new copy, %0d with a frame on entry 1",
               values[v], counts[v][0], counts[v][1], counts[v][2], counts[v][3]);
      if (values[v][1] && counts[v][3] == 0)
        problem($sformatf("CTRL %0h: no trial started a frame on the old copy with RUN 1 accepted", values[v]));
      if (counts[v][0] == 0 || counts[v][1] == 0)
        problem($sformatf("CTRL %0h: the sweep did not reach both ends of the race", values[v]));
    end

    // sweep RUN 0 alone, then send another sync
    $display("itic_tb: runpair RUN 0 alone, sync swept over %0d read cycles", PAIR_LEADS);
    for (int k = 0; k < 4; k++)
      counts[0][k] = 0;
    for (int lead = 0; lead < PAIR_LEADS; lead++) begin
      stop_trial(lead, outcome);
      counts[0][outcome]++;
    end
    $display("itic_tb: runpair RUN 0 alone: %0d without a frame, %0d with a frame", counts[0][0], counts[0][1]);
    if (counts[0][0] == 0 || counts[0][1] == 0)
      problem("RUN 0 alone: the sweep did not reach both ends of the race");
    expect_write(A_CTRL, 32'h0, "RUN 0 at the end");
  endtask

  // ------------------------------------------------------------------
  // run abort: frames ended by ABORT in mid-traffic

  localparam int ABORT_LEN = 256;
  // ABORT takes up to 3 read cycles to cross, the drain 71 more and ACTIVE
  // 2 HCLK cycles to come back; one poll of STATUS is 8 ns.
  localparam real ABORT_BOUND_NS = 100.0;
  localparam real ABORT_GIVE_UP_NS = 2000.0;

  // write ABORT, then poll until ACTIVE is 0 and time it
  task automatic abort_frame(input string what, input bit try_run, output bit fell);
    logic [31:0] status;
    real         written_ns;
    real         waited_ns;

    expect_write(A_CTRL, 32'h8, {what, ": ABORT"});
    written_ns = xf[0].end_ns;
    pass_after_ns = written_ns + 5.0 * period_ns;
    if (try_run)
      expect_unchanged(A_CTRL, 32'h9, 32'h8, {what, ": ABORT with RUN 1 while ACTIVE"});
    read_status(status);
    while (status[ST_ACTIVE] !== 1'b0 && xf[0].end_ns - written_ns < ABORT_GIVE_UP_NS)
      read_status(status);
    waited_ns = xf[0].end_ns - written_ns;
    fell = status[ST_ACTIVE] === 1'b0;
    if (!fell)
      mismatch($sformatf("%s: ACTIVE still 1 %0.1f ns after ABORT was written (STATUS %08h)",
                         what, waited_ns, status));
    else if (waited_ns > ABORT_BOUND_NS)
      mismatch($sformatf("%s: ACTIVE read 0 only %0.1f ns after ABORT was written, bound %0.0f ns",
                         what, waited_ns, ABORT_BOUND_NS));
    else
      compares++;
    $display("itic_tb: abort %s: ACTIVE read %b %0.1f ns after ABORT", what, status[ST_ACTIVE], waited_ns);
  endtask

  // read back ABORT, refuse it with RUN 1, then restart
  task automatic abort_restart(input string what);
    expect_read(A_CTRL, 32'h8, {what, ": CTRL after the abort"});
    expect_unchanged(A_CTRL, 32'h9, 32'h8, {what, ": ABORT with RUN 1"});
    expect_unchanged(A_CTRL, 32'hF, 32'h8, {what, ": ABORT with RUN 1, ROLE_RESTART and TAP_CLEAR"});
    hold_decisions = 1'b0;
    expect_write(A_CTRL, 32'h1, {what, ": RUN 1 after the abort"});
  endtask

  task automatic abort_events(input string what);
    settle_events();
    expect_events(expected_started, expected_ended, what);
  endtask

  localparam int ABORT_LEADS = 16;

  int aborted = 0;

  // A frame may start a few cycles before the read domain sees ABORT, and the
  // configuration write after the poll must still be accepted.
  task automatic abort_sync_trial(input int lead, output bit fell);
    logic [31:0] events;
    int          started;
    string       what;

    what = $sformatf("sync lead %0d", lead);
    @(negedge HCLK);
    fork
      begin
        push_idle(lead);
        push_frame(64, 1'b0, 1'b0);
        push_traffic(64);
      end
    join_none
    abort_frame(what, 1'b0, fell);
    if (!fell)
      return;
    expect_write(A_LAGS, 32'h0, {what, ": LAGS once ACTIVE read 0"});
    wait_stream_drained();
    pass_after_ns = 1.0e30;
    settle_events();
    ahb_read(A_EVENTS, events);
    started = int'(events[15:0]) - expected_started;
    if (started < 0 || started > 1 || events[31:16] !== events[15:0]) begin
      mismatch($sformatf("%s: EVENTS %08h, expected %0d or %0d frames started and all ended",
                         what, events, expected_started, expected_started + 1));
      started = 0;
    end
    expected_started += started;
    expected_ended = expected_started;
    aborted += started;
    expect_write(A_CTRL, 32'h1, {what, ": RUN 1 after the abort"});
    rd_wait(32);
  endtask

  task automatic run_abort();
    int start;
    bit fell;

    watchdog_ns = 1000000.0;
    bring_up(1'b1);
    start_directed();
    expect_write(A_FRAME_LEN, 32'(ABORT_LEN), "FRAME_LEN");
    expect_write(A_GAINS, 32'h0F0F_0F00, "GAINS");
    expect_write(A_CTRL, 32'h1, "RUN 1");
    rd_wait(32);

    // capture set 0, then adapt the upper side on it while capturing set 1
    run_frame(ABORT_LEN, 1'b1, 1'b0, "frame 1");
    run_frame(ABORT_LEN, 1'b0, 1'b1, "frame 2");
    expected_started = 2;
    expected_ended = 2;
    abort_events("EVENTS after frame 2");

    // stop the decisions in mid-frame and abort while groups still come
    $display("itic_tb: abort in mid-frame after the decisions stopped");
    start = groups_driven;
    fork
      begin
        push_frame(ABORT_LEN, 1'b0, 1'b1);
        push_traffic(600);
      end
    join_none
    wait_groups(start + 64);
    hold_decisions = 1'b1;
    wait_groups(start + 128);
    expect_read(A_STATUS, 32'h1, "mid-frame: ACTIVE before the abort", 32'h1);
    abort_frame("mid-frame", 1'b0, fell);
    if (!fell) begin
      $display("itic_tb: abort: the frame never ended, so the rest of the run is skipped");
      wait_stream_drained();
      return;
    end
    expected_started++;
    expected_ended++;
    abort_events("mid-frame: EVENTS after the abort");
    abort_restart("mid-frame");
    wait_stream_drained();
    pass_after_ns = 1.0e30;
    rd_wait(16);

    // the aborted capture leaves set 2 incomplete
    run_frame(ABORT_LEN, 1'b0, 1'b1, "frame 4");
    expect_state("frame 4, upper side on the aborted set 2", 1'b1, 1'b0);
    run_frame(ABORT_LEN, 1'b0, 1'b1, "frame 5");
    expect_state("frame 5", 1'b0, 1'b1);
    expected_started += 2;
    expected_ended += 2;
    abort_events("EVENTS after frame 5");

    // abort while armed, then send a sync
    $display("itic_tb: abort while armed, before a sync");
    expect_write(A_CTRL, 32'h8, "armed: ABORT");
    pass_after_ns = xf[0].end_ns;
    expect_read(A_STATUS, 32'h1, "armed: ACTIVE held just after the abort", 32'h1);
    rd_wait(32);
    expect_read(A_STATUS, 32'h0, "armed: ACTIVE after the abort", 32'h1);
    push_idle(8);
    push_frame(64, 1'b1, 1'b0);
    wait_stream_drained();
    rd_wait(16);
    expect_read(A_STATUS, 32'h0, "armed: ACTIVE after a sync under ABORT", 32'h1);
    abort_events("armed: EVENTS after a sync under ABORT");
    expect_state("armed: snapshot after a sync under ABORT", 1'b0, 1'b1, 1'b1);
    abort_restart("armed");
    pass_after_ns = 1.0e30;
    rd_wait(32);
    run_frame(ABORT_LEN, 1'b0, 1'b1, "frame 6");
    expect_state("frame 6 on entry 2", 1'b0, 1'b0);
    expected_started++;
    expected_ended++;

    // abort in the drain after the capture completed
    $display("itic_tb: abort in the drain with the capture complete");
    start = groups_driven;
    fork
      begin
        push_frame(ABORT_LEN, 1'b0, 1'b1);
        push_traffic(200);
      end
    join_none
    wait_groups(start + ABORT_LEN + 24);
    expect_read(A_STATUS, 32'h1, "drain, capture complete: ACTIVE before the abort", 32'h1);
    abort_frame("drain, capture complete", 1'b0, fell);
    if (!fell)
      return;
    expected_started++;
    expected_ended++;
    abort_events("drain, capture complete: EVENTS after the abort");
    abort_restart("drain, capture complete");
    wait_stream_drained();
    pass_after_ns = 1.0e30;
    rd_wait(16);
    run_frame(ABORT_LEN, 1'b0, 1'b1, "frame 8");
    expect_state("frame 8, upper side on set 0 captured before the abort", 1'b0, 1'b0);
    expected_started++;
    expected_ended++;

    // abort in the drain while a late capture is still open
    $display("itic_tb: abort in the drain with the capture open");
    expect_write(A_CTRL, 32'h0, "drain, capture open: RUN 0");
    rd_wait(16);
    expect_write(A_LAGS, 32'h0000_C800, "drain, capture open: DEC_LAG 200");
    expect_write(A_CTRL, 32'h1, "drain, capture open: RUN 1");
    rd_wait(32);
    start = groups_driven;
    fork
      begin
        push_frame(ABORT_LEN, 1'b0, 1'b1);
        push_traffic(300);
      end
    join_none
    wait_groups(start + ABORT_LEN + 20);
    expect_read(A_STATUS, 32'h1, "drain, capture open: ACTIVE before the abort", 32'h1);
    abort_frame("drain, capture open", 1'b1, fell);
    if (!fell)
      return;
    expected_started++;
    expected_ended++;
    abort_events("drain, capture open: EVENTS after the abort");
    expect_write(A_LAGS, 32'h0, "drain, capture open: DEC_LAG 0 before the restart");
    abort_restart("drain, capture open");
    wait_stream_drained();
    pass_after_ns = 1.0e30;
    rd_wait(16);
    run_frame(ABORT_LEN, 1'b0, 1'b1, "frame 10");
    expect_state("frame 10, upper side on the aborted set 2", 1'b1, 1'b0);
    expected_started++;
    expected_ended++;

    // let a stalled capture hold the frame past its drain, then abort
    $display("itic_tb: abort with the capture stalled after the drain");
    start = groups_driven;
    fork
      begin
        push_frame(ABORT_LEN, 1'b0, 1'b1);
        push_traffic(400);
      end
    join_none
    wait_groups(start + 100);
    hold_decisions = 1'b1;
    wait_groups(start + ABORT_LEN + 150);
    expect_read(A_STATUS, 32'h1, "stalled capture: ACTIVE after the drain", 32'h1);
    abort_frame("stalled capture", 1'b0, fell);
    if (!fell)
      return;
    expected_started++;
    expected_ended++;
    abort_events("stalled capture: EVENTS after the abort");
    abort_restart("stalled capture");
    wait_stream_drained();
    pass_after_ns = 1.0e30;
    rd_wait(16);
    run_frame(ABORT_LEN, 1'b0, 1'b1, "frame 12");
    expect_state("frame 12, upper side on the aborted set 1", 1'b1, 1'b0);
    expected_started++;
    expected_ended++;
    abort_events("EVENTS after frame 12");

    // refuse ROLE_RESTART and TAP_CLEAR while RUN is already 1
    expect_unchanged(A_CTRL, 32'h7, 32'h1, "CTRL 7 while RUN is 1");
    expect_unchanged(A_CTRL, 32'h3, 32'h1, "CTRL 3 while RUN is 1");
    expect_unchanged(A_CTRL, 32'h5, 32'h1, "CTRL 5 while RUN is 1");
    expect_write(A_CTRL, 32'h1, "CTRL 1 while RUN is 1");

    // sweep a sync across the ABORT write
    $display("itic_tb: abort against a sync, swept over %0d read cycles", ABORT_LEADS);
    aborted = 0;
    for (int lead = 0; lead < ABORT_LEADS; lead++) begin
      abort_sync_trial(lead, fell);
      if (!fell)
        return;
    end
    $display("itic_tb: abort against a sync: %0d frames started and were aborted, %0d syncs started none",
             aborted, ABORT_LEADS - aborted);
    if (aborted == 0 || aborted == ABORT_LEADS)
      problem("abort against a sync: the sweep did not reach both ends");

    run_frame(ABORT_LEN, 1'b0, 1'b1, "last frame");
    expected_started++;
    expected_ended++;
    abort_events("EVENTS at the end");
    expect_write(A_CTRL, 32'h0, "RUN 0 at the end");
  endtask

  // ------------------------------------------------------------------
  // run recopy: the copy taken again at a frame end waits for the prefetch

  localparam int SHORT_SET_LEN = 16;
  localparam int LONG_SET_LEN = 17;
  localparam int RECOPY_TRIES = 16;

  int recopy_lead = 8;

  // Wait for the end of a frame whose groups have all been sent. The frame
  // ends 71 cycles after its last group, which ACTIVE and EVENTS then follow.
  task automatic recopy_settle(input string what);
    logic [31:0] status;
    wait_stream_drained();
    rd_wait(80);
    poll_status(ST_ACTIVE, 1'b0, 400, what, status);
    settle_events();
  endtask

  // One trial of the RUN pair against a sync, as in runpair, then a second
  // sync gap cycles after the last group of the pair frame. Only a pair frame
  // on the old copy drops the copy at its end and takes it again, so the other
  // outcomes of the race move the lead and give outcome -1. Otherwise the
  // outcome is 1 when the second sync started a frame and 0 when it did not.
  task automatic recopy_trial(input logic [31:0] entry, input int gap, input string what,
                              output int outcome);
    logic [31:0] earlier;
    logic [31:0] later;
    logic [31:0] taps [16];
    logic [31:0] up_state;
    logic [31:0] lo_state;
    int          started;
    string       where;

    outcome = -1;
    where = $sformatf("%s, gap %0d, lead %0d", what, gap, recopy_lead);

    // arm entry 1, whose frame end arms entry 2 and its prefetch
    expect_write(A_CTRL, 32'h0, {where, ": RUN 0 before the trial"});
    rd_wait(16);
    expect_write(A_ROLE0 + 12'h8, entry, {where, ": ROLE2"});
    expect_write(A_CTRL, 32'h3, {where, ": RUN 1 with ROLE_RESTART"});
    rd_wait(32);
    push_frame(LONG_SET_LEN, 1'b1, 1'b0);
    recopy_settle({where, ": frame on entry 0"});
    ahb_read(A_EVENTS, earlier);

    // write the pair against the first sync and queue the second
    @(negedge HCLK);
    fork
      begin
        push_idle(recopy_lead);
        push_frame(LONG_SET_LEN, 1'b1, 1'b0);
        push_idle(gap - 1);
        push_frame(LONG_SET_LEN, 1'b1, 1'b0);
      end
    join_none
    set_xfer(0, 1'b1, A_CTRL, 32'h0);
    set_xfer(1, 1'b1, A_CTRL, 32'h3);
    ahb_exec(2);
    void'(write_ok(0, {where, ": RUN 0 of the pair"}));
    if (xf[1].broken || xf[1].waits != 1)
      mismatch($sformatf("%s: RUN 1 of the pair gave %s", where, response_text(1)));

    recopy_settle({where, ": end of the trial"});
    if (xf[1].error) begin
      $display("itic_tb: recopy %s: RUN 1 refused, sync moved later", where);
      recopy_lead++;
      return;
    end

    // tell the outcome from the frame count and the last frame's entry
    ahb_read(A_EVENTS, later);
    started = int'(16'(later[15:0] - earlier[15:0]));
    if (later[31:16] !== later[15:0])
      mismatch($sformatf("%s: EVENTS %08h, expected every frame started to have ended", where, later));
    take_snapshot(where, taps, up_state, lo_state);
    case ({started[1:0], up_state[17], lo_state[17]})
      4'b10_10: outcome = 1;
      4'b01_01: outcome = 0;
      4'b01_10, 4'b10_01: begin
        $display("itic_tb: recopy %s: the pair frame did not run on the old copy, sync moved earlier", where);
        recopy_lead--;
        return;
      end
      default: begin
        mismatch($sformatf("%s: %0d frames started, UP_STATE %08h LO_STATE %08h, expected 1 or 2 frames on entry 0 or 1",
                           where, started, up_state, lo_state));
        return;
      end
    endcase
    if (up_state[18] !== !outcome)
      mismatch($sformatf("%s: UP_STATE %08h, expected SYNC_MISSED %b", where, up_state, !outcome));
    else
      compares++;
    if (outcome == 1)
      $display("itic_tb: recopy %s: second sync started a frame", where);
    else
      $display("itic_tb: recopy %s: second sync ignored", where);
  endtask

  // find the first gap at which the second sync starts a frame
  task automatic recopy_earliest(input string what, input logic [31:0] entry, input int start,
                                 output int earliest);
    int gap;
    int outcome;
    int started_at;
    int ignored_at;

    gap = start;
    started_at = -1;
    ignored_at = -1;
    earliest = -1;
    for (int tries = 0; tries < RECOPY_TRIES && earliest < 0; tries++) begin
      recopy_trial(entry, gap, what, outcome);
      if (outcome == 1 && (started_at < 0 || gap < started_at))
        started_at = gap;
      if (outcome == 0 && gap > ignored_at)
        ignored_at = gap;
      if (started_at >= 0 && ignored_at >= started_at) begin
        mismatch($sformatf("recopy %s: a sync %0d cycles after the last group was ignored, one %0d cycles after started a frame",
                           what, ignored_at, started_at));
        return;
      end
      if (started_at >= 0 && ignored_at == started_at - 1)
        earliest = started_at;
      else if (outcome == 1)
        gap--;
      else if (outcome == 0)
        gap++;
    end
    if (earliest < 0)
      problem($sformatf("recopy %s: no earliest sync found in %0d trials", what, RECOPY_TRIES));
    else
      $display("itic_tb: recopy %s: earliest sync %0d cycles after the pair frame's last group", what, earliest);
  endtask

  task automatic run_recopy();
    int up_long;
    int up_short;
    int lo_long;
    int lo_short;

    watchdog_ns = $realtime + 1000000.0;
    bring_up(1'b1);
    start_directed();

    // capture one word into set 0 and two words into set 1
    expect_write(A_FRAME_LEN, 32'(SHORT_SET_LEN), "FRAME_LEN for set 0");
    expect_write(A_ROLE_LEN, 32'd1, "ROLE_LEN for the captures");
    expect_write(A_ROLE0, role_word(0, 0, 0, 0, 0, 1), "ROLE0 for set 0");
    expect_write(A_CTRL, 32'h1, "RUN 1 for set 0");
    rd_wait(32);
    push_frame(SHORT_SET_LEN, 1'b1, 1'b0);
    recopy_settle("capture of set 0");
    expect_write(A_CTRL, 32'h0, "RUN 0 after set 0");
    rd_wait(16);
    expect_write(A_FRAME_LEN, 32'(LONG_SET_LEN), "FRAME_LEN for set 1");
    expect_write(A_ROLE0, role_word(0, 0, 1, 0, 0, 1), "ROLE0 for set 1");
    expect_write(A_CTRL, 32'h1, "RUN 1 for set 1");
    rd_wait(32);
    push_frame(LONG_SET_LEN, 1'b1, 1'b0);
    recopy_settle("capture of set 1");
    expect_write(A_CTRL, 32'h0, "RUN 0 after set 1");
    rd_wait(16);

    // Entries 0 and 1 read the empty set 2, so their stale flags name the
    // last frame. Entry 2 is armed only, for its prefetch.
    expect_write(A_ROLE0, role_word(2, 0, 0, 1, 0, 0), "ROLE0");
    expect_write(A_ROLE0 + 12'h4, role_word(0, 2, 0, 0, 1, 0), "ROLE1");
    expect_write(A_ROLE_LEN, 32'd3, "ROLE_LEN");

    // A set of one word is fetched in one read, so the copy after the drop
    // and the earliest frame after it come sooner than for two words.
    recopy_earliest("upper side on two words", role_word(1, 0, 0, 1, 0, 0), 79, up_long);
    recopy_earliest("upper side on one word", role_word(0, 0, 0, 1, 0, 0), up_long, up_short);
    recopy_earliest("lower side on two words", role_word(0, 1, 0, 0, 1, 0), up_long, lo_long);
    recopy_earliest("lower side on one word", role_word(0, 0, 0, 0, 1, 0), lo_long, lo_short);
    if (up_long >= 0 && up_short >= 0 && up_short >= up_long)
      mismatch($sformatf("recopy: earliest sync %0d cycles after the frame with the upper side on one word, %0d on two, expected sooner",
                         up_short, up_long));
    else
      compares++;
    if (lo_long >= 0 && lo_short >= 0 && lo_short >= lo_long)
      mismatch($sformatf("recopy: earliest sync %0d cycles after the frame with the lower side on one word, %0d on two, expected sooner",
                         lo_short, lo_long));
    else
      compares++;
    expect_write(A_CTRL, 32'h0, "RUN 0 at the end");
  endtask

  // ------------------------------------------------------------------
  // run resetcross: read resets close together, and resets of both domains

  // A fall of rst_rd_n within two cycles of its rise meets the reset
  // synchronizer still set and only lengthens the reset, so the distances
  // between two resets start at three cycles.
  localparam int PAIR_FIRST = 3;
  localparam int PAIR_LAST = 48;
  localparam int POWERUP_LAST = 42;

  // drive rst_rd_n a quarter cycle after the next clk_rd edge
  task automatic set_reset_pin(input bit level);
    @(posedge clk_rd);
    #(period_ns * 0.25);
    rst_rd_n = level;
  endtask

  task automatic reset_pulse(input int cycles);
    set_reset_pin(1'b0);
    repeat (cycles - 1) @(posedge clk_rd);
    set_reset_pin(1'b1);
  endtask

  // RD_RESET set exactly once: cleared, it must stay clear
  task automatic expect_rd_reset_once(input string what);
    expect_read(A_STATUS, 32'h2, {what, ", RD_RESET"}, 32'h2);
    expect_write(A_STATUS, 32'h2, {what, ", clear RD_RESET"});
    expect_read(A_STATUS, 32'h0, {what, ", RD_RESET cleared"}, 32'h2);
    repeat (16) @(posedge HCLK);
    expect_read(A_STATUS, 32'h0, {what, ", RD_RESET stays cleared"}, 32'h2);
  endtask

  // A read reset held until RD_RESET has been read and cleared, then a
  // second one at a distance from the release of the first
  task automatic second_reset_trial(input int distance, input int cycles);
    logic [31:0] status;
    bit          released;
    string       what;

    what = $sformatf("second reset of %0d cycle(s) %0d cycles after the release", cycles, distance);

    // hold the first reset while RD_RESET is read and cleared
    set_reset_pin(1'b0);
    poll_status(ST_RD_RESET, 1'b1, 64, {what, ", first reset"}, status);
    expect_write(A_STATUS, 32'h2, {what, ", clear RD_RESET in the first reset"});
    expect_read(A_STATUS, 32'h0, {what, ", RD_RESET cleared in the first reset"}, 32'h2);

    // release, read STATUS, and reset again at the distance
    released = 1'b0;
    fork
      begin
        set_reset_pin(1'b1);
        released = 1'b1;
        repeat (distance - 1) @(posedge clk_rd);
        reset_pulse(cycles);
      end
      begin
        wait (released);
        expect_read(A_STATUS, 32'h0, {what, ", RD_RESET after the release"}, 32'h2);
      end
    join
    rd_wait(150);
    expect_rd_reset_once(what);
  endtask

  // Power up, the fabric first, and reset the read domain again at a
  // distance from its release. A negative distance leaves out the second
  // reset, and RD_RESET must then stay 0.
  task automatic powerup_reset_trial(input int distance, input int cycles);
    string what;

    if (distance < 0)
      what = "power-up alone";
    else
      what = $sformatf("read reset of %0d cycle(s) %0d cycles after power-up", cycles, distance);
    x_armed = 1'b0;
    HRESETn = 1'b0;
    rst_rd_n = 1'b0;
    repeat (4) @(posedge HCLK);
    HRESETn <= 1'b1;
    repeat (4) @(posedge HCLK);
    x_armed = 1'b1;
    set_reset_pin(1'b1);
    if (distance >= 0) begin
      repeat (distance - 1) @(posedge clk_rd);
      reset_pulse(cycles);
    end
    rd_wait(150);
    if (distance < 0)
      expect_read(A_STATUS, 32'h0, {what, ", RD_RESET"}, 32'h2);
    else
      expect_rd_reset_once(what);
  endtask

  // one-group frames on the capture role alone
  task automatic short_frame_config(input string what);
    expect_write(A_FRAME_LEN, 32'd1, {what, ", FRAME_LEN"});
    expect_write(A_ROLE_LEN, 32'd1, {what, ", ROLE_LEN"});
    expect_write(A_ROLE0, role_word(0, 1, 0, 0, 0, 1), {what, ", ROLE0"});
    expect_write(A_CTRL, 32'h1, {what, ", RUN 1"});
  endtask

  // Power up and run an odd number of frames, so that both event toggles
  // are 1, then take rst_rd_n from the stream driver
  task automatic frames_before_resets(input int frames, input string what);
    bring_up(1'b1);
    start_directed();
    short_frame_config(what);
    rd_wait(32);
    for (int i = 0; i < frames; i++)
      run_frame(1, 1'b0, 1'b0, $sformatf("%s, frame %0d", what, i + 1));
    expect_events(frames, frames, {what, ", EVENTS before the resets"});
    rd_wait(40);
    driver_reset = 1'b0;
  endtask

  // No count from the resets, and exactly one for a real frame after them
  task automatic frame_after_resets(input string what);
    rd_wait(200);
    expect_events(0, 0, {what, ", EVENTS after the resets"});
    @(posedge clk_rd);
    #(period_ns * 0.25);
    driver_reset = 1'b1;
    expect_write(A_STATUS, 32'h2, {what, ", clear RD_RESET"});
    short_frame_config({what, ", again"});
    rd_wait(32);
    run_frame(1, 1'b0, 1'b0, {what, ", frame after the resets"});
    expect_events(1, 1, {what, ", EVENTS after one more frame"});
  endtask

  // fabric reset, then a read reset that starts after HRESETn rises
  task automatic fabric_then_read_trial(input int frames, input real delay_ns, input int cycles);
    string what;

    what = $sformatf("read reset of %0d cycles %0.1f ns after HRESETn rose, %0d frame(s)",
                     cycles, delay_ns, frames);
    frames_before_resets(frames, what);
    fabric_reset_pulse(5);
    #(delay_ns);
    rst_rd_n = 1'b0;
    #(period_ns * cycles);
    rst_rd_n = 1'b1;
    frame_after_resets(what);
  endtask

  // Read reset, then a fabric reset across a single HCLK edge inside it
  task automatic read_then_fabric_trial(input int frames, input int lead, input real shift, input int rise);
    string what;

    what = $sformatf("fabric reset %0.2f cycles into a read reset that ends %0d cycles after it, %0d frame(s)",
                     lead + shift, rise, frames);
    frames_before_resets(frames, what);
    set_reset_pin(1'b0);
    repeat (lead) @(posedge clk_rd);
    #(period_ns * shift);
    HRESETn = 1'b0;
    @(posedge HCLK);
    #0.1;
    HRESETn = 1'b1;
    repeat (rise) @(posedge clk_rd);
    #(period_ns * 0.25);
    rst_rd_n = 1'b1;
    frame_after_resets(what);
  endtask

  // Configure and set RUN as soon as the fabric takes it after a fabric
  // reset, and send a frame as soon as the read domain can take it. The
  // synchronized ACTIVE resets to 1, so the writes wait for ACTIVE 0. The sync
  // goes twelve cycles after the CTRL write, as the copy and the arm take
  // about ten (see the specification, Frame start).
  task automatic run_after_fabric_reset();
    logic [31:0] status;
    string       what;

    what = "RUN 1 at once after a fabric reset";
    frames_before_resets(1, what);
    driver_reset = 1'b1;
    fabric_reset_pulse(3);
    poll_status(ST_ACTIVE, 1'b0, 16, {what, ", ACTIVE after the fabric reset"}, status);
    set_xfer(0, 1'b1, A_FRAME_LEN, 32'd1);
    set_xfer(1, 1'b1, A_ROLE_LEN, 32'd1);
    set_xfer(2, 1'b1, A_ROLE0, role_word(0, 1, 0, 0, 0, 1));
    set_xfer(3, 1'b1, A_CTRL, 32'h1);
    ahb_exec(4);
    push_idle(12);
    push_frame(1, 1'b0, 1'b0);
    for (int i = 0; i < 4; i++)
      void'(write_ok(i, what));
    wait_stream_drained();
    wait_frame_counted(32'h0, 200, {what, ", frame"});
    settle_events();
    expect_events(1, 1, {what, ", EVENTS"});
  endtask

  // A completed snapshot of adapted taps, a fabric reset, a SNAP whose
  // address phase is in the first HCLK cycle after HRESETn rises, and a read
  // reset of 1 to 4 cycles that begins at an offset from the fall of the
  // fabric's synchronized reset, two HCLK edges after the edge that releases
  // HRESETn. The request must end with SNAP_INVALID, or with SNAP_VALID and
  // the state after the read reset, every upper tap 0.
  int snap_invalid_count = 0;
  int snap_cleared_count = 0;

  task automatic snap_across_resets_trial(input real offset_ns, input int cycles);
    logic [31:0] status;
    logic [31:0] taps [16];
    real         fall_ns;
    bit          taps_set;
    bit          cleared;
    string       what;

    what = $sformatf("SNAP at once after a fabric reset, read reset of %0d cycle(s) %0.2f ns from the fabric's release",
                     cycles, offset_ns);
    bring_up(1'b1);
    start_directed();
    expect_write(A_FRAME_LEN, 32'd8, {what, ", FRAME_LEN"});
    expect_write(A_GAINS, 32'h0F0F_0F00, {what, ", GAINS"});
    expect_write(A_CTRL, 32'h1, {what, ", RUN 1"});
    rd_wait(32);
    run_frame(8, 1'b1, 1'b0, {what, ", capture frame"});
    run_frame(8, 1'b0, 1'b1, {what, ", adapting frame"});

    // a completed snapshot whose taps are not all 0
    expect_write(A_SNAP, 32'h1, {what, ", first SNAP"});
    poll_status(ST_SNAP_BUSY, 1'b0, 64, {what, ", first snapshot"}, status);
    if (status[ST_SNAP_VALID] !== 1'b1)
      mismatch($sformatf("%s: first snapshot ended with STATUS %08h, expected SNAP_VALID", what, status));
    taps_set = 1'b0;
    for (int j = 0; j < 16; j++) begin
      ahb_read(A_UP_TAP0 + 12'(4 * j), taps[j]);
      if (taps[j] != 0)
        taps_set = 1'b1;
    end
    if (!taps_set)
      problem($sformatf("%s: every upper tap is 0 after adaptation, so cleared data cannot be told apart", what));
    rd_wait(16);
    driver_reset = 1'b0;

    // fabric reset of three HCLK cycles; the next rising edge after the last
    // falling one releases HRESETn, and the synchronizer two edges later
    @(negedge HCLK);
    #(hclk_ns * 0.15);
    HRESETn = 1'b0;
    HSEL = 1'b0;
    HTRANS = 2'b00;
    repeat (3) @(negedge HCLK);
    fall_ns = $realtime + hclk_ns / 2.0 + 2.0 * hclk_ns + offset_ns;
    fork
      begin
        #(fall_ns - $realtime);
        rst_rd_n = 1'b0;
        #(period_ns * cycles);
        rst_rd_n = 1'b1;
      end
    join_none
    @(posedge HCLK);
    #0.1;
    HRESETn = 1'b1;
    write_after_release(A_SNAP, 32'h1, {what, ", SNAP"}, 2);

    // judge the end of the request
    poll_status(ST_SNAP_BUSY, 1'b0, 64, {what, ", snapshot"}, status);
    if (status[ST_SNAP_INVALID] === 1'b1 && status[ST_SNAP_VALID] === 1'b0) begin
      snap_invalid_count++;
      compares++;
    end else if (status[ST_SNAP_VALID] === 1'b1 && status[ST_SNAP_INVALID] === 1'b0) begin
      cleared = 1'b1;
      for (int j = 0; j < 16; j++) begin
        ahb_read(A_UP_TAP0 + 12'(4 * j), taps[j]);
        if (taps[j] !== 32'h0)
          cleared = 1'b0;
      end
      if (cleared) begin
        snap_cleared_count++;
        compares++;
      end else
        mismatch($sformatf("%s: SNAP_VALID with UP_TAP0 %08h, UP_TAP1 %08h, not the cleared taps after the read reset",
                           what, taps[0], taps[1]));
    end else
      mismatch($sformatf("%s: snapshot ended with STATUS %08h, expected SNAP_INVALID or SNAP_VALID alone",
                         what, status));
    @(posedge clk_rd);
    #(period_ns * 0.25);
    driver_reset = 1'b1;
  endtask

  // report how many trials of a group found a mismatch
  int group_trials = 0;
  int group_failed = 0;
  int group_errors = 0;

  task automatic start_group(input string what);
    $display("itic_tb: resetcross %s", what);
    group_trials = 0;
    group_failed = 0;
  endtask

  function automatic void mark_trial();
    group_trials++;
    if (errors != group_errors)
      group_failed++;
    group_errors = errors;
  endfunction

  function automatic void end_group();
    $display("itic_tb: resetcross %0d of %0d trials with a mismatch", group_failed, group_trials);
  endfunction

  task automatic run_resetcross();
    int trial;

    // second read reset after the first one's release
    watchdog_ns = $realtime + 1000000.0;
    bring_up(1'b1);
    driver_reset = 1'b0;
    rd_wait(150);
    group_errors = errors;
    for (int cycles = 1; cycles <= 2; cycles++) begin
      start_group($sformatf("second read reset of %0d cycle(s), %0d to %0d cycles after the release",
                            cycles, PAIR_FIRST, PAIR_LAST));
      for (int distance = PAIR_FIRST; distance <= PAIR_LAST; distance++) begin
        second_reset_trial(distance, cycles);
        mark_trial();
      end
      end_group();
    end

    // read reset soon after power-up
    start_group($sformatf("read reset %0d to %0d cycles after power-up, and power-up alone",
                          PAIR_FIRST, POWERUP_LAST));
    powerup_reset_trial(-1, 0);
    mark_trial();
    for (int cycles = 1; cycles <= 2; cycles++) begin
      for (int distance = PAIR_FIRST; distance <= POWERUP_LAST; distance++) begin
        powerup_reset_trial(distance, cycles);
        mark_trial();
      end
    end
    end_group();

    // read reset just after a fabric reset
    start_group("read reset 0 to 8 ns after a fabric reset");
    trial = 0;
    for (int step = 0; step <= 16; step++) begin
      for (int cycles = 2; cycles <= 5; cycles++) begin
        fabric_then_read_trial(trial % 2 == 0 ? 1 : 3, 0.5 * step, cycles);
        mark_trial();
        trial++;
      end
    end
    end_group();

    // fabric reset inside a read reset
    start_group("fabric reset inside a read reset");
    for (int lead = 2; lead <= 11; lead++) begin
      for (int half = 0; half < 2; half++) begin
        read_then_fabric_trial(trial % 2 == 0 ? 1 : 3, lead, 0.5 * half, 10);
        mark_trial();
        read_then_fabric_trial(trial % 2 == 0 ? 3 : 1, lead, 0.5 * half, 50);
        mark_trial();
        trial++;
      end
    end
    end_group();

    start_group("RUN 1 at once after a fabric reset");
    run_after_fabric_reset();
    mark_trial();
    end_group();

    // SNAP at once after a fabric reset, read reset across the fabric's release
    start_group("SNAP at once after a fabric reset, read reset 10 ns before to 4 ns after the fabric's release");
    watchdog_ns = $realtime + 1000000.0;
    trial = 0;
    for (int step = -40; step <= 16; step++) begin
      snap_across_resets_trial(0.25 * step, 1 + trial % 4);
      mark_trial();
      trial++;
    end
    end_group();
    $display("itic_tb: resetcross %0d requests ended SNAP_INVALID, %0d SNAP_VALID with the cleared taps",
             snap_invalid_count, snap_cleared_count);
  endtask

  // ------------------------------------------------------------------
  // run xcheck: no unknown control output after reset

  task automatic run_xcheck();
    logic [31:0] status;
    cycle_t      c;

    watchdog_ns = 200000.0;
    free_x = 1'b1;
    random_errors = 1'b1;
    bring_up(1'b1);
    start_directed();
    expect_write(A_FRAME_LEN, 32'd40, "FRAME_LEN");
    expect_write(A_CTRL, 32'h1, "RUN 1");
    rd_wait(32);
    run_frame(40, 1'b1, 1'b0, "xcheck frame A");
    run_frame(40, 1'b0, 1'b0, "xcheck frame B");
    expect_write(A_SNAP, 32'h1, "SNAP");
    poll_status(ST_SNAP_BUSY, 1'b0, 64, "snapshot", status);

    // read reset in mid-frame with errors still arriving
    push_frame(20, 1'b0, 1'b0);
    c = idle_cycle();
    c.v = 1'b1;
    c.smp = $urandom;
    c.rst = 1'b1;
    push_cycle(c);
    push_cycle(c);
    push_frame(20, 1'b0, 1'b0);
    wait_stream_drained();
    rd_wait(64);
    expect_read(A_STATUS, 32'h2, "RD_RESET after the read reset", 32'h3);
    run_frame(40, 1'b1, 1'b0, "xcheck frame after the reset");
    expect_events(4, 3, "EVENTS with one frame cut short");
  endtask

  // ------------------------------------------------------------------
  // main

  initial begin : main
    string  name;
    int     fabric_line;

    if (!$value$plusargs("test=%s", name))
      name = "workload";
    test = name;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    #0.01;
    $display("itic_tb: run %s, clk_rd %0.3f ns, HCLK %0.4f ns from %0.3f ns", test, period_ns, hclk_ns, hclk_phase_ns);
    check_phase_sweep();

    case (test)
      "ahb":           run_ahb();
      "fabreset":      run_fabreset();
      "xcheck":        run_xcheck();
      "resetcross":    run_resetcross();
      "handshake": begin
        run_runpair();
        run_abort();
        run_recopy();
      end
      "rdreset": begin
        bring_up(1'b1);
        play_case("rdreset");
        case_mode = 1'b0;
        run_rdreset_sweep();
        // The crossings of 1.0 and 1.1 fail these trials, so only the grade
        // asks for them.
        if ($test$plusargs("resetcross"))
          run_resetcross();
      end
      "edges": begin
        bring_up(1'b1);
        play_case("edges");
        bring_up(1'b1);
        play_case("clip");
      end
      "workload", "gaps", "impulse", "runcycle", "roles", "histmax", "reconfig": begin
        if (!$value$plusargs("case=%s", name))
          name = test;
        bring_up(1'b1);
        play_case(name);
      end
      default: problem($sformatf("unknown run %s", test));
    endcase

    // print the figures
    if (test == "workload" && case_played) begin
      if (frames_measured == 0 || latency_max < 0)
        problem("workload: no frame measured");
      else begin
        $display("itic_tb: %0d frames, %0d groups in %0d cycles, latency %0d to %0d",
                 frames_measured, frames_groups, frames_cycles, latency_min, latency_max);
        $display("FIGURE samples_per_cycle %0.3f", 4.0 * frames_groups / frames_cycles);
        $display("FIGURE latency_cycles %0d", latency_max);
      end
    end
    if (test == "impulse" && case_played) begin
      if (impulse_changed < 0)
        problem("impulse: no nonzero error was followed by unchanged outputs and then a changed one");
      else begin
        $display("itic_tb: error at read cycle %0d, first changed output at %0d",
                 impulse_cycle, impulse_changed);
        $display("FIGURE err_latency_cycles %0d", impulse_changed - impulse_cycle - TAP_TO_OUTPUT);
      end
    end

    // print the verdict
    $display("itic_tb: run %s, %0d comparisons, %0d mismatches, %0d problems",
             test, compares, errors, problems);
    if (errors == 0 && problems == 0 && compares > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
