// Frame and role control

module itic_ctrl #(
  parameter int NTAPS = 14
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  smp_valid,
  input  logic                  smp_sync,
  input  logic                  dec_valid,
  input  logic                  run,
  input  logic                  abort,
  output logic                  copy_en,
  input  logic [13:0]           frame_len,
  input  logic [7:0]            dec_lag,
  input  logic [2:0]            role_len,
  input  logic [35:0]           roles,
  input  logic                  role_restart,
  input  logic                  tap_clear_cfg,
  output logic                  arm,
  output logic                  tap_clear,
  output logic                  up_en,
  output logic                  lo_en,
  output logic                  up_clk_en,
  output logic                  lo_clk_en,
  output logic [13:0]           up_cap_len,
  output logic [13:0]           lo_cap_len,
  input  logic                  up_ready,
  input  logic                  lo_ready,
  output logic                  g_valid,
  output logic                  g_first,
  output logic                  up_tag,
  output logic                  lo_tag,
  output logic [2:0]            up_sel,
  output logic [2:0]            lo_sel,
  output logic [2:0]            cap_sel,
  output logic                  cap_take,
  output logic                  cap_last,
  output logic [13:0]           cap_index,
  output logic                  active,
  output logic                  frame_start,
  output logic                  frame_end,
  input  logic                  snap_load,
  input  logic [NTAPS*10-1:0]   up_taps,
  input  logic [11:0]           up_offset,
  input  logic [23:0]           up_freq,
  input  logic                  up_lock,
  input  logic [15:0]           up_slips,
  input  logic [NTAPS*10-1:0]   lo_taps,
  input  logic [11:0]           lo_offset,
  input  logic [23:0]           lo_freq,
  input  logic                  lo_lock,
  input  logic [15:0]           lo_slips,
  output logic [NTAPS*10-1:0]   snap_up_taps,
  output logic [11:0]           snap_up_offset,
  output logic [23:0]           snap_up_freq,
  output logic [17:0]           snap_up_state,
  output logic [NTAPS*10-1:0]   snap_lo_taps,
  output logic [11:0]           snap_lo_offset,
  output logic [23:0]           snap_lo_freq,
  output logic [17:0]           snap_lo_state,
  output logic                  snap_sync_missed
);

  // Copy the configuration while idle, drop it when RUN is low
  // A RUN = 0 seen only during a frame is kept in run_dropped, so that the
  // copy is still dropped at the frame end when RUN is 1 again by then. The
  // copy waits for the sides' prefetch, because the frame end has just
  // started one and the copy starts another.
  logic copy_held;
  logic post_copy;
  logic run_dropped;
  logic drop;
  logic end_now;

  assign copy_en = run && !active && !copy_held && up_ready && lo_ready;
  assign drop = (!run || run_dropped) && !active && copy_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_held <= 1'b0;
      post_copy <= 1'b0;
      run_dropped <= 1'b0;
    end else begin
      post_copy <= copy_en;
      if (copy_en) begin
        copy_held <= 1'b1;
      end else if (drop) begin
        copy_held <= 1'b0;
      end
      if (drop) begin
        run_dropped <= 1'b0;
      end else if (!run && active) begin
        run_dropped <= 1'b1;
      end
    end
  end

  // Choose the role entry for the next frame
  logic [1:0] role_index;
  logic [1:0] index_step;
  logic [1:0] index_restart;
  logic [1:0] index_arm;
  logic [8:0] entry_arm;
  logic       up_role_now;
  logic       lo_role_now;

  assign index_step = ({1'b0, role_index} + 3'd1 >= role_len) ? 2'd0 : role_index + 2'd1;
  assign index_restart = (role_restart || {1'b0, role_index} >= role_len) ? 2'd0 : role_index;
  assign index_arm = post_copy ? index_restart : index_step;
  assign entry_arm = roles[9*index_arm +: 9];
  assign up_role_now = roles[9*role_index + 6];
  assign lo_role_now = roles[9*role_index + 7];

  // Arm after the copy and after each frame end
  // The sides start their prefetch at this edge, so a frame can start four
  // cycles later, when words 0 and 1 of every enabled read set are held.
  logic [2:0] complete;
  logic [2:0] up_hot;
  logic [2:0] lo_hot;
  logic [2:0] cap_hot;
  logic       up_en_next;
  logic       lo_en_next;
  logic       arming;
  logic [2:0] arm_wait;
  logic       armed;

  assign arm = post_copy || end_now;
  assign tap_clear = post_copy && tap_clear_cfg;
  assign up_hot = 3'(4'b0001 << entry_arm[1:0]);
  assign lo_hot = 3'(4'b0001 << entry_arm[3:2]);
  assign cap_hot = 3'(4'b0001 << entry_arm[5:4]);
  assign up_en_next = entry_arm[6] && (up_hot & complete) != 3'b000;
  assign lo_en_next = entry_arm[7] && (lo_hot & complete) != 3'b000;
  assign armed = arming && arm_wait == 3'd0 && up_ready && lo_ready && run && !abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      role_index <= 2'd0;
      up_en <= 1'b0;
      lo_en <= 1'b0;
      up_sel <= 3'b000;
      lo_sel <= 3'b000;
      cap_sel <= 3'b000;
      arming <= 1'b0;
      arm_wait <= 3'd0;
    end else begin
      if (arm) begin
        role_index <= index_arm;
        up_en <= up_en_next;
        lo_en <= lo_en_next;
        up_sel <= up_en_next ? up_hot : 3'b000;
        lo_sel <= lo_en_next ? lo_hot : 3'b000;
        cap_sel <= entry_arm[8] ? cap_hot : 3'b000;
        arm_wait <= 3'd4;
      end else if (arm_wait != 3'd0) begin
        arm_wait <= arm_wait - 3'd1;
      end
      if (drop) begin
        arming <= 1'b0;
      end else if (arm) begin
        arming <= 1'b1;
      end else if (g_first) begin
        arming <= 1'b0;
      end
    end
  end

  // Hold the capture lengths of the sets
  logic [13:0] set_len [3];
  logic [13:0] up_len_next;
  logic [13:0] lo_len_next;

  always_comb begin
    up_len_next = '0;
    lo_len_next = '0;
    for (int s = 0; s < 3; s++) begin
      up_len_next = up_len_next | (up_hot[s] ? set_len[s] : 14'd0);
      lo_len_next = lo_len_next | (lo_hot[s] ? set_len[s] : 14'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      up_cap_len <= up_len_next;
      lo_cap_len <= lo_len_next;
    end
  end

  // Open the side clocks from the arm to the end of the drain
  assign up_clk_en = arm || tap_clear || up_en && (arming || active);
  assign lo_clk_en = arm || tap_clear || lo_en && (arming || active);

  // Tag the groups of the frame
  logic in_frame;
  logic sync_miss;

  assign g_first = smp_valid && smp_sync && armed;
  assign g_valid = g_first || smp_valid && in_frame;
  assign sync_miss = smp_valid && smp_sync && !armed;
  assign up_tag = g_valid && up_en;
  assign lo_tag = g_valid && lo_en;

  // Count the groups and the drain after the last one
  // The drain counts 6 cycles to smp_out and 64 more for the last error.
  logic [13:0] last_index;
  logic [13:0] remaining;
  logic [6:0]  tail;
  logic        last_group;
  logic        cap_busy;

  assign last_group = g_first ? last_index == 14'd0 : smp_valid && in_frame && remaining == 14'd1;
  assign end_now = active && !in_frame && tail == 7'd0 && !cap_busy;
  assign frame_start = g_first;
  assign frame_end = end_now;

  always_ff @(posedge clk) begin
    if (post_copy) begin
      last_index <= frame_len - 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      in_frame <= 1'b0;
      remaining <= '0;
      tail <= '0;
    end else begin
      if (g_first) begin
        active <= 1'b1;
      end else if (end_now) begin
        active <= 1'b0;
      end
      if (g_first) begin
        in_frame <= last_index != 14'd0;
        remaining <= last_index;
      end else if (abort && in_frame) begin
        in_frame <= 1'b0;
      end else if (smp_valid && in_frame) begin
        in_frame <= remaining != 14'd1;
        remaining <= remaining - 14'd1;
      end
      if (last_group || abort && in_frame) begin
        tail <= 7'd69;
      end else if (tail != 7'd0) begin
        tail <= tail - 7'd1;
      end
    end
  end

  // Capture from t0 + DEC_LAG, counted from the frame start
  logic       cap_open;
  logic [8:0] cap_wait;
  logic [13:0] cap_count;

  assign cap_take = cap_open && dec_valid;
  assign cap_last = cap_take && cap_count == last_index;
  assign cap_index = cap_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_busy <= 1'b0;
      cap_open <= 1'b0;
      cap_wait <= '0;
      cap_count <= '0;
      complete <= 3'b000;
    end else begin
      if (g_first) begin
        cap_busy <= cap_sel != 3'b000;
        cap_wait <= {1'b0, dec_lag} + 9'd6;
        cap_count <= '0;
        complete <= complete & ~cap_sel;
      end else begin
        if (cap_wait != 9'd0) begin
          cap_wait <= cap_wait - 9'd1;
        end
        if (cap_take) begin
          cap_count <= cap_count + 14'd1;
        end
        if (cap_last) begin
          cap_busy <= 1'b0;
          complete <= complete | cap_sel;
        end
      end
      if (abort) begin
        cap_busy <= 1'b0;
      end
      if (g_first || cap_last || abort) begin
        cap_open <= 1'b0;
      end else if (cap_busy && cap_wait == 9'd1) begin
        cap_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (cap_last && cap_sel[s]) begin
        set_len[s] <= frame_len;
      end
    end
  end

  // Record stale sides and missed syncs for the snapshot
  logic up_stale;
  logic lo_stale;
  logic sync_missed;

  always_ff @(posedge clk) begin
    if (rst) begin
      up_stale <= 1'b0;
      lo_stale <= 1'b0;
      sync_missed <= 1'b0;
    end else begin
      if (g_first) begin
        up_stale <= up_role_now && !up_en;
        lo_stale <= lo_role_now && !lo_en;
      end
      if (g_first) begin
        sync_missed <= 1'b0;
      end else if (sync_miss) begin
        sync_missed <= 1'b1;
      end
    end
  end

  // Load the snapshot bank at one edge
  // The bank has no reset and its gate opens only to load, so that a read
  // reset leaves the last snapshot readable, as the fabric still shows it.
  logic snap_clk;

  itic_icg u_snap_gate (
    .clk     (clk),
    .en      (snap_load),
    .test_en (scan_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_up_taps <= up_taps;
    snap_up_offset <= up_offset;
    snap_up_freq <= up_freq;
    snap_up_state <= {up_stale, up_lock, up_slips};
    snap_lo_taps <= lo_taps;
    snap_lo_offset <= lo_offset;
    snap_lo_freq <= lo_freq;
    snap_lo_state <= {lo_stale, lo_lock, lo_slips};
    snap_sync_missed <= sync_missed;
  end

endmodule
