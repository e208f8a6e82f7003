// Clock-domain crossings

module itic_cdc (
  input  logic        clk_rd,
  input  logic        rst_rd,
  input  logic        clk_fab,
  input  logic        rst_fab,
  input  logic        run,
  input  logic        abort,
  input  logic        role_restart,
  input  logic        tap_clear,
  input  logic [13:0] frame_len,
  input  logic [4:0]  err_lag,
  input  logic [7:0]  dec_lag,
  input  logic [15:0] gains,
  input  logic [2:0]  role_len,
  input  logic [35:0] roles,
  input  logic [9:0]  lock_thr,
  input  logic        snap_req,
  output logic        run_sync,
  output logic        abort_sync,
  input  logic        copy_en,
  output logic        copy_role_restart,
  output logic        copy_tap_clear,
  output logic [13:0] copy_frame_len,
  output logic [4:0]  copy_err_lag,
  output logic [7:0]  copy_dec_lag,
  output logic [15:0] copy_gains,
  output logic [2:0]  copy_role_len,
  output logic [35:0] copy_roles,
  output logic [9:0]  copy_lock_thr,
  output logic        snap_load,
  input  logic        active,
  input  logic        frame_start,
  input  logic        frame_end,
  output logic        active_sync,
  output logic        rd_reset_seen,
  output logic        rd_reset_busy,
  output logic        snap_ack,
  output logic        start_event,
  output logic        end_event
);

  // Synchronize RUN into the read domain
  // This synchronizer has no reset, so that RUN is known in the first cycle
  // after a read-domain reset and the copy is taken again at once.
  itic_sync u_run_sync (
    .clk (clk_rd),
    .rst (1'b0),
    .d   (run),
    .q   (run_sync)
  );

  // Synchronize ABORT into the read domain, like RUN
  itic_sync u_abort_sync (
    .clk (clk_rd),
    .rst (1'b0),
    .d   (abort),
    .q   (abort_sync)
  );

  // Copy the quasi-static configuration under the synchronized RUN
  always_ff @(posedge clk_rd) begin
    if (copy_en) begin
      copy_role_restart <= role_restart;
      copy_tap_clear <= tap_clear;
      copy_frame_len <= frame_len;
      copy_err_lag <= err_lag;
      copy_dec_lag <= dec_lag;
      copy_gains <= gains;
      copy_role_len <= role_len;
      copy_roles <= roles;
      copy_lock_thr <= lock_thr;
    end
  end

  // Raise the read-reset flag during reset, clear it on the fabric acknowledge
  // The flag is held for 32 cycles after the reset as well, so that the fabric
  // still sees it when the acknowledge cleared by the reset comes out of its
  // delay line there, even when its own acknowledge is still high from a
  // reset just before.
  logic       flag_ack;
  logic       flag_ack_sync;
  logic       rd_flag;
  logic [4:0] flag_hold;

  itic_sync u_flag_ack_sync (
    .clk (clk_rd),
    .rst (rst_rd),
    .d   (flag_ack),
    .q   (flag_ack_sync)
  );

  always_ff @(posedge clk_rd) begin
    if (rst_rd) begin
      rd_flag <= 1'b1;
      flag_hold <= '1;
    end else begin
      if (flag_hold != 5'd0) begin
        flag_hold <= flag_hold - 5'd1;
      end
      if (flag_ack_sync && flag_hold == 5'd0) begin
        rd_flag <= 1'b0;
      end
    end
  end

  // Answer snapshot requests, never while the flag is up
  // The acknowledge follows the synchronized request in every cycle, so a
  // request left over from before a read reset is absorbed unanswered.
  logic req_sync;
  logic ack_rd;

  itic_sync u_req_sync (
    .clk (clk_rd),
    .rst (rst_rd),
    .d   (snap_req),
    .q   (req_sync)
  );

  assign snap_load = req_sync != ack_rd && !rd_flag;

  always_ff @(posedge clk_rd) begin
    if (rst_rd) begin
      ack_rd <= 1'b0;
    end else begin
      ack_rd <= req_sync;
    end
  end

  // Toggle the frame events
  // A read reset alone leaves the toggles as they are, so that an event just
  // before it still reaches the fabric. They are cleared only while both
  // domains are in reset, which gives them a known value at power-up.
  logic fab_in_reset;
  logic start_toggle;
  logic end_toggle;

  itic_sync u_fab_reset_sync (
    .clk (clk_rd),
    .rst (1'b0),
    .d   (rst_fab),
    .q   (fab_in_reset)
  );

  always_ff @(posedge clk_rd) begin
    if (rst_rd) begin
      if (fab_in_reset) begin
        start_toggle <= 1'b0;
        end_toggle <= 1'b0;
      end
    end else begin
      start_toggle <= start_toggle ^ frame_start;
      end_toggle <= end_toggle ^ frame_end;
    end
  end

  // Synchronize ACTIVE into the fabric, high while the fabric is in reset
  itic_sync #(
    .RESET_VALUE (1'b1)
  ) u_active_sync (
    .clk (clk_fab),
    .rst (rst_fab),
    .d   (active),
    .q   (active_sync)
  );

  // Acknowledge the read-reset flag
  // The flag runs through a fabric reset, so that a read reset that overlaps
  // a fabric reset is acknowledged without being reported.
  logic flag_sync;

  itic_sync u_flag_sync (
    .clk (clk_fab),
    .rst (1'b0),
    .d   (rd_flag),
    .q   (flag_sync)
  );

  always_ff @(posedge clk_fab) begin
    flag_ack <= flag_sync;
  end

  assign rd_reset_seen = flag_sync && !flag_ack && !rst_fab;
  assign rd_reset_busy = flag_sync || flag_ack;

  // Delay the snapshot acknowledge two cycles beyond the flag
  // A read reset clears the acknowledge and raises the flag at one clk_rd
  // edge. The two synchronizers can resolve one HCLK cycle apart, so the
  // acknowledge is delayed by two cycles more and always meets the flag if
  // the reset changed it. These chains have no reset, so the fabric leaves
  // its own reset with every level already known.
  logic       ack_sync;
  logic [1:0] ack_delay;

  itic_sync u_ack_sync (
    .clk (clk_fab),
    .rst (1'b0),
    .d   (ack_rd),
    .q   (ack_sync)
  );

  always_ff @(posedge clk_fab) begin
    ack_delay <= {ack_delay[0], ack_sync};
  end

  assign snap_ack = ack_delay[1];

  // Count an event on each toggle edge once the fabric is out of reset
  logic start_sync;
  logic end_sync;
  logic start_level;
  logic end_level;

  itic_sync u_start_sync (
    .clk (clk_fab),
    .rst (1'b0),
    .d   (start_toggle),
    .q   (start_sync)
  );

  itic_sync u_end_sync (
    .clk (clk_fab),
    .rst (1'b0),
    .d   (end_toggle),
    .q   (end_sync)
  );

  always_ff @(posedge clk_fab) begin
    start_level <= start_sync;
    end_level <= end_sync;
  end

  assign start_event = start_sync != start_level && !rst_fab;
  assign end_event = end_sync != end_level && !rst_fab;

endmodule
