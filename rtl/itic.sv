// Banjul-ITIC top level

module itic #(
  parameter int NTAPS = 14
) (
  input  logic        clk_rd,
  input  logic        rst_rd_n,
  input  logic        HCLK,
  input  logic        HRESETn,
  input  logic [31:0] smp_in_data,
  input  logic        smp_in_valid,
  input  logic        smp_in_sync,
  output logic [31:0] smp_out_data,
  output logic        smp_out_valid,
  input  logic [31:0] err_in_data,
  input  logic        err_in_valid,
  input  logic [3:0]  dec_in_data,
  input  logic        dec_in_valid,
  input  logic        HSEL,
  input  logic [11:0] HADDR,
  input  logic [1:0]  HTRANS,
  input  logic        HWRITE,
  input  logic [2:0]  HSIZE,
  input  logic [31:0] HWDATA,
  input  logic        HREADY,
  output logic [31:0] HRDATA,
  output logic        HREADYOUT,
  output logic        HRESP,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Synchronize both resets
  logic rst_rd;
  logic rst_fab;

  itic_rst_sync u_rst_rd (
    .clk       (clk_rd),
    .rst_n     (rst_rd_n),
    .test_mode (test_mode),
    .rst       (rst_rd)
  );

  itic_rst_sync u_rst_fab (
    .clk       (HCLK),
    .rst_n     (HRESETn),
    .test_mode (test_mode),
    .rst       (rst_fab)
  );

  // Register the stream inputs, ignoring them during a read reset
  logic        smp_valid;
  logic        smp_sync;
  logic [31:0] smp_data;
  logic        err_valid;
  logic [31:0] err_data;
  logic        dec_valid;
  logic [3:0]  dec_data;

  always_ff @(posedge clk_rd) begin
    if (rst_rd) begin
      smp_valid <= 1'b0;
      smp_sync <= 1'b0;
      err_valid <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      smp_valid <= smp_in_valid;
      smp_sync <= smp_in_valid && smp_in_sync;
      err_valid <= err_in_valid;
      dec_valid <= dec_in_valid;
    end
  end

  always_ff @(posedge clk_rd) begin
    if (smp_in_valid) begin
      smp_data <= smp_in_data;
    end
    if (err_in_valid) begin
      err_data <= err_in_data;
    end
    if (dec_in_valid) begin
      dec_data <= dec_in_data;
    end
  end

  // Fabric registers and the configuration copy
  logic        run;
  logic        abort;
  logic        role_restart;
  logic        tap_clear_cfg;
  logic [13:0] frame_len;
  logic [4:0]  err_lag;
  logic [7:0]  dec_lag;
  logic [15:0] gains;
  logic [2:0]  role_len;
  logic [35:0] roles;
  logic [9:0]  lock_thr;
  logic        snap_req;
  logic        run_sync;
  logic        abort_sync;
  logic        copy_en;
  logic        copy_role_restart;
  logic        copy_tap_clear;
  logic [13:0] copy_frame_len;
  logic [4:0]  copy_err_lag;
  logic [7:0]  copy_dec_lag;
  logic [15:0] copy_gains;
  logic [2:0]  copy_role_len;
  logic [35:0] copy_roles;
  logic [9:0]  copy_lock_thr;
  logic        snap_load;
  logic        active;
  logic        frame_start;
  logic        frame_end;
  logic        active_sync;
  logic        rd_reset_seen;
  logic        rd_reset_busy;
  logic        snap_ack;
  logic        start_event;
  logic        end_event;

  itic_cdc u_cdc (
    .clk_rd            (clk_rd),
    .rst_rd            (rst_rd),
    .clk_fab           (HCLK),
    .rst_fab           (rst_fab),
    .run               (run),
    .abort             (abort),
    .role_restart      (role_restart),
    .tap_clear         (tap_clear_cfg),
    .frame_len         (frame_len),
    .err_lag           (err_lag),
    .dec_lag           (dec_lag),
    .gains             (gains),
    .role_len          (role_len),
    .roles             (roles),
    .lock_thr          (lock_thr),
    .snap_req          (snap_req),
    .run_sync          (run_sync),
    .abort_sync        (abort_sync),
    .copy_en           (copy_en),
    .copy_role_restart (copy_role_restart),
    .copy_tap_clear    (copy_tap_clear),
    .copy_frame_len    (copy_frame_len),
    .copy_err_lag      (copy_err_lag),
    .copy_dec_lag      (copy_dec_lag),
    .copy_gains        (copy_gains),
    .copy_role_len     (copy_role_len),
    .copy_roles        (copy_roles),
    .copy_lock_thr     (copy_lock_thr),
    .snap_load         (snap_load),
    .active            (active),
    .frame_start       (frame_start),
    .frame_end         (frame_end),
    .active_sync       (active_sync),
    .rd_reset_seen     (rd_reset_seen),
    .rd_reset_busy     (rd_reset_busy),
    .snap_ack          (snap_ack),
    .start_event       (start_event),
    .end_event         (end_event)
  );

  // Frame and role control
  logic                arm;
  logic                tap_clear;
  logic                up_en;
  logic                lo_en;
  logic                up_clk_en;
  logic                lo_clk_en;
  logic [13:0]         up_cap_len;
  logic [13:0]         lo_cap_len;
  logic                up_ready;
  logic                lo_ready;
  logic                g_valid;
  logic                g_first;
  logic                up_tag;
  logic                lo_tag;
  logic [2:0]          up_sel;
  logic [2:0]          lo_sel;
  logic [2:0]          cap_sel;
  logic                cap_take;
  logic                cap_last;
  logic [13:0]         cap_index;
  logic [NTAPS*10-1:0] up_taps;
  logic [11:0]         up_offset;
  logic [23:0]         up_freq;
  logic                up_lock;
  logic [15:0]         up_slips;
  logic [NTAPS*10-1:0] lo_taps;
  logic [11:0]         lo_offset;
  logic [23:0]         lo_freq;
  logic                lo_lock;
  logic [15:0]         lo_slips;
  logic [NTAPS*10-1:0] snap_up_taps;
  logic [11:0]         snap_up_offset;
  logic [23:0]         snap_up_freq;
  logic [17:0]         snap_up_state;
  logic [NTAPS*10-1:0] snap_lo_taps;
  logic [11:0]         snap_lo_offset;
  logic [23:0]         snap_lo_freq;
  logic [17:0]         snap_lo_state;
  logic                snap_sync_missed;

  itic_ctrl #(
    .NTAPS (NTAPS)
  ) u_ctrl (
    .clk              (clk_rd),
    .rst              (rst_rd),
    .scan_en          (scan_en),
    .smp_valid        (smp_valid),
    .smp_sync         (smp_sync),
    .dec_valid        (dec_valid),
    .run              (run_sync),
    .abort            (abort_sync),
    .copy_en          (copy_en),
    .frame_len        (copy_frame_len),
    .dec_lag          (copy_dec_lag),
    .role_len         (copy_role_len),
    .roles            (copy_roles),
    .role_restart     (copy_role_restart),
    .tap_clear_cfg    (copy_tap_clear),
    .arm              (arm),
    .tap_clear        (tap_clear),
    .up_en            (up_en),
    .lo_en            (lo_en),
    .up_clk_en        (up_clk_en),
    .lo_clk_en        (lo_clk_en),
    .up_cap_len       (up_cap_len),
    .lo_cap_len       (lo_cap_len),
    .up_ready         (up_ready),
    .lo_ready         (lo_ready),
    .g_valid          (g_valid),
    .g_first          (g_first),
    .up_tag           (up_tag),
    .lo_tag           (lo_tag),
    .up_sel           (up_sel),
    .lo_sel           (lo_sel),
    .cap_sel          (cap_sel),
    .cap_take         (cap_take),
    .cap_last         (cap_last),
    .cap_index        (cap_index),
    .active           (active),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .snap_load        (snap_load),
    .up_taps          (up_taps),
    .up_offset        (up_offset),
    .up_freq          (up_freq),
    .up_lock          (up_lock),
    .up_slips         (up_slips),
    .lo_taps          (lo_taps),
    .lo_offset        (lo_offset),
    .lo_freq          (lo_freq),
    .lo_lock          (lo_lock),
    .lo_slips         (lo_slips),
    .snap_up_taps     (snap_up_taps),
    .snap_up_offset   (snap_up_offset),
    .snap_up_freq     (snap_up_freq),
    .snap_up_state    (snap_up_state),
    .snap_lo_taps     (snap_lo_taps),
    .snap_lo_offset   (snap_lo_offset),
    .snap_lo_freq     (snap_lo_freq),
    .snap_lo_state    (snap_lo_state),
    .snap_sync_missed (snap_sync_missed)
  );

  // Neighbour buffer
  logic        up_rd_req;
  logic [9:0]  up_rd_word;
  logic        up_rd_valid;
  logic [63:0] up_rd_data;
  logic        lo_rd_req;
  logic [9:0]  lo_rd_word;
  logic        lo_rd_valid;
  logic [63:0] lo_rd_data;

  itic_nbuf u_nbuf (
    .clk         (clk_rd),
    .rst         (rst_rd),
    .up_sel      (up_sel),
    .lo_sel      (lo_sel),
    .cap_sel     (cap_sel),
    .up_rd_req   (up_rd_req),
    .up_rd_word  (up_rd_word),
    .up_rd_valid (up_rd_valid),
    .up_rd_data  (up_rd_data),
    .lo_rd_req   (lo_rd_req),
    .lo_rd_word  (lo_rd_word),
    .lo_rd_valid (lo_rd_valid),
    .lo_rd_data  (lo_rd_data),
    .cap_take    (cap_take),
    .cap_last    (cap_last),
    .cap_index   (cap_index),
    .cap_data    (dec_data)
  );

  // Upper and lower sides
  logic [63:0] up_est;
  logic [63:0] lo_est;

  itic_side #(
    .NTAPS (NTAPS)
  ) u_up (
    .clk       (clk_rd),
    .rst       (rst_rd),
    .scan_en   (scan_en),
    .clk_en    (up_clk_en),
    .mu        (copy_gains[3:0]),
    .kp        (copy_gains[7:4]),
    .ki        (copy_gains[11:8]),
    .kc        (copy_gains[15:12]),
    .err_lag   (copy_err_lag),
    .lock_thr  (copy_lock_thr),
    .tap_clear (tap_clear),
    .arm       (arm),
    .side_en   (up_en),
    .cap_len   (up_cap_len),
    .ready     (up_ready),
    .g_valid   (g_valid),
    .g_first   (g_first),
    .rd_req    (up_rd_req),
    .rd_word   (up_rd_word),
    .rd_valid  (up_rd_valid),
    .rd_data   (up_rd_data),
    .est       (up_est),
    .e_valid   (err_valid),
    .e_data    (err_data),
    .taps      (up_taps),
    .offset    (up_offset),
    .freq      (up_freq),
    .lock      (up_lock),
    .slips     (up_slips)
  );

  itic_side #(
    .NTAPS (NTAPS)
  ) u_lo (
    .clk       (clk_rd),
    .rst       (rst_rd),
    .scan_en   (scan_en),
    .clk_en    (lo_clk_en),
    .mu        (copy_gains[3:0]),
    .kp        (copy_gains[7:4]),
    .ki        (copy_gains[11:8]),
    .kc        (copy_gains[15:12]),
    .err_lag   (copy_err_lag),
    .lock_thr  (copy_lock_thr),
    .tap_clear (tap_clear),
    .arm       (arm),
    .side_en   (lo_en),
    .cap_len   (lo_cap_len),
    .ready     (lo_ready),
    .g_valid   (g_valid),
    .g_first   (g_first),
    .rd_req    (lo_rd_req),
    .rd_word   (lo_rd_word),
    .rd_valid  (lo_rd_valid),
    .rd_data   (lo_rd_data),
    .est       (lo_est),
    .e_valid   (err_valid),
    .e_data    (err_data),
    .taps      (lo_taps),
    .offset    (lo_offset),
    .freq      (lo_freq),
    .lock      (lo_lock),
    .slips     (lo_slips)
  );

  // Output stage
  itic_out u_out (
    .clk           (clk_rd),
    .rst           (rst_rd),
    .valid         (smp_valid),
    .smp           (smp_data),
    .up_tag        (up_tag),
    .lo_tag        (lo_tag),
    .up_est        (up_est),
    .lo_est        (lo_est),
    .smp_out_data  (smp_out_data),
    .smp_out_valid (smp_out_valid)
  );

  // AHB-Lite slave and register file
  logic        write;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic        write_size_ok;
  logic        refuse;
  logic [11:0] read_addr;
  logic [31:0] read_data;

  itic_ahb u_ahb (
    .HCLK          (HCLK),
    .HRESETn       (HRESETn),
    .rst           (rst_fab),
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
    .write         (write),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_size_ok (write_size_ok),
    .refuse        (refuse),
    .read_addr     (read_addr),
    .read_data     (read_data)
  );

  itic_regs #(
    .NTAPS (NTAPS)
  ) u_regs (
    .clk              (HCLK),
    .rst              (rst_fab),
    .write            (write),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .write_size_ok    (write_size_ok),
    .refuse           (refuse),
    .read_addr        (read_addr),
    .read_data        (read_data),
    .run              (run),
    .abort            (abort),
    .role_restart     (role_restart),
    .tap_clear        (tap_clear_cfg),
    .frame_len        (frame_len),
    .err_lag          (err_lag),
    .dec_lag          (dec_lag),
    .gains            (gains),
    .role_len         (role_len),
    .roles            (roles),
    .lock_thr         (lock_thr),
    .snap_req         (snap_req),
    .active           (active_sync),
    .rd_reset_seen    (rd_reset_seen),
    .rd_reset_busy    (rd_reset_busy),
    .snap_ack         (snap_ack),
    .start_event      (start_event),
    .end_event        (end_event),
    .snap_up_taps     (snap_up_taps),
    .snap_up_offset   (snap_up_offset),
    .snap_up_freq     (snap_up_freq),
    .snap_up_state    (snap_up_state),
    .snap_lo_taps     (snap_lo_taps),
    .snap_lo_offset   (snap_lo_offset),
    .snap_lo_freq     (snap_lo_freq),
    .snap_lo_state    (snap_lo_state),
    .snap_sync_missed (snap_sync_missed)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
