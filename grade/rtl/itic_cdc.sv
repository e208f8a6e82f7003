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

  // The request synchronizer, the acknowledge and the flag take the reset at
  // different edges when the reset net reaches them at different times, so the
  // gate is also held shut by the reset itself. That is high from just after
  // its assertion until two edges after release, and the flag is high after it.
  assign snap_load = req_sync != ack_rd && !rd_flag && !rst_rd;

  always_ff @(posedge clk_rd) begin
    if (rst_rd) begin
      ack_rd <= 1'b0;
    end else begin
      ack_rd <= req_sync;
    end
  end

  // Carry frame starts, frame ends and read resets to the fabric on toggles
  // Each kind of event steps its own toggle. A read reset alone leaves the
  // toggles as they are, so that an event just before it still reaches the
  // fabric, and frame events are taken only outside a read reset, so that a
  // frame that the reset cuts short has no end. A read reset steps its toggle
  // once, one edge after it is seen through a synchronizer, so that a reset of
  // any length is reported, also one while the previous is still being
  // handled. The toggle then rests for eight cycles, longer than one HCLK
  // period, so that the fabric sees every step; a reset in that time waits.
  // While the read domain sees the fabric in reset, the toggles are cleared
  // and events are dropped. After that, until the fabric counts again, events
  // wait in the pending bits. The fabric counts only once the end of its
  // reset has crossed here and back, so it never counts the clear, and the
  // pending bits keep every later event.
  logic       fab_in_reset;
  logic       fab_counting;
  logic       rst_seen;
  logic       rst_seen_q;
  logic [2:0] event_now;
  logic [2:0] event_pending;
  logic [2:0] event_toggle;
  logic [2:0] reset_rest;
  logic       reset_step;
  logic       count_en;

  itic_sync u_fab_reset_sync (
    .clk (clk_rd),
    .rst (1'b0),
    .d   (rst_fab),
    .q   (fab_in_reset)
  );

  itic_sync u_count_en_sync (
    .clk (clk_rd),
    .rst (1'b0),
    .d   (count_en),
    .q   (fab_counting)
  );

  itic_sync u_rst_seen_sync (
    .clk (clk_rd),
    .rst (1'b0),
    .d   (rst_rd),
    .q   (rst_seen)
  );

  always_ff @(posedge clk_rd) begin
    rst_seen_q <= rst_seen;
  end

  assign event_now = {rst_seen && !rst_seen_q, frame_end && !rst_rd, frame_start && !rst_rd};
  assign reset_step = fab_counting && (event_pending[2] || event_now[2]) && reset_rest == 3'd0;

  // Step the frame toggles
  always_ff @(posedge clk_rd) begin
    if (fab_in_reset) begin
      event_toggle[1:0] <= '0;
      event_pending[1:0] <= '0;
    end else if (fab_counting) begin
      event_toggle[1:0] <= event_toggle[1:0] ^ (event_pending[1:0] | event_now[1:0]);
      event_pending[1:0] <= '0;
    end else begin
      event_pending[1:0] <= event_pending[1:0] | event_now[1:0];
    end
  end

  // Step the read-reset toggle, then rest
  always_ff @(posedge clk_rd) begin
    if (fab_in_reset) begin
      event_toggle[2] <= 1'b0;
      event_pending[2] <= 1'b0;
      reset_rest <= '0;
    end else if (reset_step) begin
      event_toggle[2] <= !event_toggle[2];
      event_pending[2] <= event_pending[2] && event_now[2];
      reset_rest <= 3'd7;
    end else begin
      event_pending[2] <= event_pending[2] || event_now[2];
      if (reset_rest != 3'd0) begin
        reset_rest <= reset_rest - 3'd1;
      end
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

  // Acknowledge the read-reset flag, which marks the handling of a read reset
  // The flag runs through a fabric reset, so that the handling of a read reset
  // that overlaps a fabric reset still ends.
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

  // Hold snapshot requests while the fabric handles a read reset, and after
  // a fabric reset until it counts events again
  // The read domain answers a request without loading the bank while its
  // flag is up, and it drops the report of a read reset that it sees while
  // it still sees the fabric in reset. The flag of such a reset rises at
  // least two clk_rd edges before the end of the fabric reset reaches the
  // read domain, and the fabric counts again only two HCLK edges after that
  // end has come back, so by then the flag is seen here and the request
  // waits for its handling to end. The flag of every later read reset comes
  // with its report, which ends the request as invalid.
  assign rd_reset_busy = flag_sync || flag_ack || !count_en;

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

  // Count again once the read domain has left the fabric reset behind
  // The read domain's view of the fabric reset comes back through a
  // synchronizer and two more cycles, because a toggle cleared at the same
  // clk_rd edge can resolve one HCLK cycle later.
  logic       fab_back;
  logic [1:0] back_delay;

  itic_sync u_fab_back_sync (
    .clk (clk_fab),
    .rst (1'b0),
    .d   (fab_in_reset),
    .q   (fab_back)
  );

  always_ff @(posedge clk_fab) begin
    back_delay <= {back_delay[0], fab_back};
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      count_en <= 1'b0;
    end else begin
      count_en <= !fab_back && back_delay == 2'b00;
    end
  end

  // Count an event on each toggle edge while counting is on
  // The levels follow the synchronized toggles in every cycle, so a change
  // while counting is off is absorbed. The read-reset toggle steps two clk_rd
  // edges after the reset raises the flag, so RD_RESET is never set before
  // the flag is synchronized as high.
  logic [2:0] event_sync;
  logic [2:0] event_level;

  itic_sync u_start_sync (
    .clk (clk_fab),
    .rst (1'b0),
    .d   (event_toggle[0]),
    .q   (event_sync[0])
  );

  itic_sync u_end_sync (
    .clk (clk_fab),
    .rst (1'b0),
    .d   (event_toggle[1]),
    .q   (event_sync[1])
  );

  itic_sync u_reset_sync (
    .clk (clk_fab),
    .rst (1'b0),
    .d   (event_toggle[2]),
    .q   (event_sync[2])
  );

  always_ff @(posedge clk_fab) begin
    event_level <= event_sync;
  end

  assign start_event = event_sync[0] != event_level[0] && count_en;
  assign end_event = event_sync[1] != event_level[1] && count_en;
  assign rd_reset_seen = event_sync[2] != event_level[2] && count_en;

endmodule
