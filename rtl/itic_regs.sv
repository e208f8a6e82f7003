// Register file

module itic_regs #(
  parameter int NTAPS = 14
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  write,
  input  logic [11:0]           write_addr,
  input  logic [31:0]           write_data,
  input  logic                  write_size_ok,
  output logic                  refuse,
  input  logic [11:0]           read_addr,
  output logic [31:0]           read_data,
  output logic                  run,
  output logic                  abort,
  output logic                  role_restart,
  output logic                  tap_clear,
  output logic [13:0]           frame_len,
  output logic [4:0]            err_lag,
  output logic [7:0]            dec_lag,
  output logic [15:0]           gains,
  output logic [2:0]            role_len,
  output logic [35:0]           roles,
  output logic [9:0]            lock_thr,
  output logic                  snap_req,
  input  logic                  active,
  input  logic                  rd_reset_seen,
  input  logic                  rd_reset_busy,
  input  logic                  snap_ack,
  input  logic                  start_event,
  input  logic                  end_event,
  input  logic [NTAPS*10-1:0]   snap_up_taps,
  input  logic [11:0]           snap_up_offset,
  input  logic [23:0]           snap_up_freq,
  input  logic [17:0]           snap_up_state,
  input  logic [NTAPS*10-1:0]   snap_lo_taps,
  input  logic [11:0]           snap_lo_offset,
  input  logic [23:0]           snap_lo_freq,
  input  logic [17:0]           snap_lo_state,
  input  logic                  snap_sync_missed
);

  localparam logic [31:0] ID_VALUE = 32'h4954_4943;

  // Reset values of the loop gains (MU, KP, KI, KC) and the role table
  localparam logic [15:0] GAINS_RESET = {4'd4, 4'd6, 4'd8, 4'd0};
  localparam logic [35:0] ROLES_RESET = {9'b000_00_00_00, 9'b111_10_00_01,
                                         9'b111_01_10_00, 9'b111_00_01_10};

  // Decode the write address
  logic [9:0] word;
  logic       aligned;
  logic       is_ctrl;
  logic       is_status;
  logic       is_frame_len;
  logic       is_lags;
  logic       is_gains;
  logic       is_role_len;
  logic       is_role;
  logic       is_lock_thr;
  logic       is_snap;
  logic       is_cfg;

  assign word = write_addr[11:2];
  assign aligned = write_addr[1:0] == 2'b00;
  assign is_ctrl = aligned && word == 10'h001;
  assign is_status = aligned && word == 10'h002;
  assign is_frame_len = aligned && word == 10'h004;
  assign is_lags = aligned && word == 10'h005;
  assign is_gains = aligned && word == 10'h006;
  assign is_role_len = aligned && word == 10'h007;
  assign is_role = aligned && word[9:2] == 8'h02;
  assign is_lock_thr = aligned && word == 10'h00c;
  assign is_snap = aligned && word == 10'h010;
  assign is_cfg = is_frame_len || is_lags || is_gains || is_role_len || is_role || is_lock_thr;

  // Check the write against the run state and the field ranges
  logic [1:0] up_set;
  logic [1:0] lo_set;
  logic [1:0] cap_set;
  logic       up_on;
  logic       lo_on;
  logic       cap_on;
  logic       role_bad;
  logic       range_bad;
  logic       snap_busy;

  assign up_set = write_data[1:0];
  assign lo_set = write_data[5:4];
  assign cap_set = write_data[9:8];
  assign up_on = write_data[12];
  assign lo_on = write_data[13];
  assign cap_on = write_data[14];
  assign role_bad = up_set == 2'd3 || lo_set == 2'd3 || cap_set == 2'd3
                 || up_on && lo_on && up_set == lo_set
                 || up_on && cap_on && up_set == cap_set
                 || lo_on && cap_on && lo_set == cap_set;
  assign range_bad = is_frame_len && (write_data[13:0] == 14'd0 || write_data[13:0] > 14'd10240)
                  || is_lags && write_data[4:0] > 5'd24
                  || is_role_len && (write_data[2:0] == 3'd0 || write_data[2:0] > 3'd4)
                  || is_role && role_bad;

  // Treat ACTIVE as 1 for four cycles after an ABORT write
  // A frame that started just before the read domain saw ABORT takes that
  // long to show in the synchronized ACTIVE.
  logic [2:0] abort_hold;
  logic       active_seen;

  assign active_seen = active || abort_hold != 3'd0;

  assign refuse = !write_size_ok
               || !(is_ctrl || is_status || is_cfg || is_snap)
               || is_cfg && (run || active_seen)
               || is_ctrl && write_data[0] && (active_seen || write_data[3])
               || is_ctrl && write_data[0] && run && write_data[2:1] != 2'b00
               || range_bad
               || is_snap && snap_busy;

  // Write the control and configuration registers
  logic accept;
  logic rd_reset;

  assign accept = write && !refuse;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_hold <= 3'd0;
    end else if (accept && is_ctrl && write_data[3]) begin
      abort_hold <= 3'd4;
    end else if (abort_hold != 3'd0) begin
      abort_hold <= abort_hold - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      abort <= 1'b0;
      role_restart <= 1'b0;
      tap_clear <= 1'b0;
      frame_len <= 14'd10240;
      err_lag <= 5'd0;
      dec_lag <= 8'd0;
      gains <= GAINS_RESET;
      role_len <= 3'd3;
      roles <= ROLES_RESET;
      lock_thr <= 10'd16;
    end else if (accept) begin
      if (is_ctrl) begin
        run <= write_data[0];
        abort <= write_data[3];
        role_restart <= write_data[1];
        tap_clear <= write_data[2];
      end
      if (is_frame_len) begin
        frame_len <= write_data[13:0];
      end
      if (is_lags) begin
        err_lag <= write_data[4:0];
        dec_lag <= write_data[15:8];
      end
      if (is_gains) begin
        gains <= {write_data[27:24], write_data[19:16], write_data[11:8], write_data[3:0]};
      end
      if (is_role_len) begin
        role_len <= write_data[2:0];
      end
      for (int n = 0; n < 4; n++) begin
        if (is_role && word[1:0] == 2'(n)) begin
          roles[9*n +: 9] <= {cap_on, lo_on, up_on, cap_set, lo_set, up_set};
        end
      end
      if (is_lock_thr) begin
        lock_thr <= write_data[9:0];
      end
    end
  end

  // Keep RD_RESET until software clears it
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_reset <= 1'b0;
    end else if (rd_reset_seen) begin
      rd_reset <= 1'b1;
    end else if (accept && is_status && write_data[1]) begin
      rd_reset <= 1'b0;
    end
  end

  // Run the snapshot handshake
  // A request made while a read reset is being handled waits for its end,
  // so that the read domain sees it only after it has absorbed older ones.
  // The acknowledge must differ from the request once before it can match,
  // because after a fabric reset an answer to the cleared request can still
  // be on its way.
  logic snap_go;
  logic snap_wait;
  logic snap_send;
  logic snap_apart;
  logic snap_done;
  logic snap_valid;
  logic snap_invalid;

  assign snap_go = accept && is_snap && write_data[0];
  assign snap_send = (snap_go || snap_wait) && !rd_reset_busy;
  assign snap_done = snap_busy && !snap_wait && !rd_reset_busy && snap_apart && snap_ack == snap_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_req <= 1'b0;
      snap_wait <= 1'b0;
      snap_apart <= 1'b0;
      snap_busy <= 1'b0;
      snap_valid <= 1'b0;
      snap_invalid <= 1'b0;
    end else begin
      if (snap_send) begin
        snap_req <= !snap_req;
        snap_apart <= 1'b0;
      end else if (snap_ack != snap_req) begin
        snap_apart <= 1'b1;
      end
      snap_wait <= rd_reset_busy && (snap_go || snap_wait && !rd_reset_seen);
      if (snap_go) begin
        snap_busy <= 1'b1;
        snap_valid <= 1'b0;
        snap_invalid <= 1'b0;
      end else if (rd_reset_seen && snap_busy) begin
        snap_busy <= 1'b0;
        snap_invalid <= 1'b1;
      end else if (snap_done) begin
        snap_busy <= 1'b0;
        snap_valid <= 1'b1;
      end
    end
  end

  // Count frame starts and ends
  logic [15:0] frames_started;
  logic [15:0] frames_ended;

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_started <= '0;
      frames_ended <= '0;
    end else begin
      if (start_event) begin
        frames_started <= frames_started + 16'd1;
      end
      if (end_event) begin
        frames_ended <= frames_ended + 16'd1;
      end
    end
  end

  // Read a register, snapshot words only while a snapshot is valid
  logic [9:0] read_word;
  logic       read_aligned;
  logic [1:0] read_role;

  assign read_word = read_addr[11:2];
  assign read_aligned = read_addr[1:0] == 2'b00;
  assign read_role = read_word[1:0];

  always_comb begin
    read_data = '0;
    if (read_aligned) begin
      case (read_word)
        10'h000: read_data = ID_VALUE;
        10'h001: read_data = {28'd0, abort, tap_clear, role_restart, run};
        10'h002: read_data = {27'd0, snap_invalid, snap_valid, snap_busy, rd_reset, active_seen};
        10'h003: read_data = {frames_ended, frames_started};
        10'h004: read_data = {18'd0, frame_len};
        10'h005: read_data = {16'd0, dec_lag, 3'd0, err_lag};
        10'h006: read_data = {4'd0, gains[15:12], 4'd0, gains[11:8], 4'd0, gains[7:4], 4'd0, gains[3:0]};
        10'h007: read_data = {29'd0, role_len};
        10'h008, 10'h009, 10'h00a, 10'h00b: read_data = {17'd0, roles[9*read_role+6 +: 3], 2'd0,
                                                          roles[9*read_role+4 +: 2], 2'd0,
                                                          roles[9*read_role+2 +: 2], 2'd0,
                                                          roles[9*read_role +: 2]};
        10'h00c: read_data = {22'd0, lock_thr};
        default: read_data = '0;
      endcase
      if (snap_valid) begin
        for (int j = 0; j < NTAPS; j++) begin
          if (read_word == 10'(64 + j)) begin
            read_data = 32'(signed'(snap_up_taps[10*j +: 10]));
          end
          if (read_word == 10'(96 + j)) begin
            read_data = 32'(signed'(snap_lo_taps[10*j +: 10]));
          end
        end
        case (read_word)
          10'h050: read_data = 32'(signed'(snap_up_offset));
          10'h051: read_data = 32'(signed'(snap_up_freq));
          10'h052: read_data = {13'd0, snap_sync_missed, snap_up_state};
          10'h070: read_data = 32'(signed'(snap_lo_offset));
          10'h071: read_data = 32'(signed'(snap_lo_freq));
          10'h072: read_data = {13'd0, snap_sync_missed, snap_lo_state};
          default: ;
        endcase
      end
    end
  end

endmodule
