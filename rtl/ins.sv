// Coelacanth-INS top level
module ins
  import ins_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_valid,
  input  logic        in_sym_start,

  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [10:0] out_bin,
  output logic        out_erasure,
  output logic        out_ingress,
  output logic        out_valid,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks and resets
  logic core_clk;
  logic node_clk;
  logic core_rst_n;
  logic node_rst_n;
  logic tap_rst_n;
  logic test_en;
  logic read_test_en;

  ins_clock_mux u_core_clock_mux (
    .clk_func (clk),
    .clk_test (tck),
    .select   (scan_mode),
    .clk_out  (core_clk)
  );

  ins_clock_mux u_ring_clock_mux (
    .clk_func (ring_clk),
    .clk_test (tck),
    .select   (scan_mode),
    .clk_out  (node_clk)
  );

  ins_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  ins_reset_sync u_ring_reset_sync (
    .clk       (node_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (node_rst_n)
  );

  ins_reset_sync u_tap_reset_sync (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .scan_mode (scan_mode),
    .rst_out_n (tap_rst_n)
  );

  assign test_en = scan_en;
  assign read_test_en = scan_en | scan_mode;

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // configuration and status
  logic                          cfg_enable;
  logic [9:0]                    cfg_cp_len;
  logic [1:0]                    cfg_taper;
  logic [10:0]                   cfg_fft_scale;
  logic [3:0]                    cfg_mu;
  logic [15:0]                   cfg_trim_step;
  logic [3:0]                    cfg_trim_interval;
  logic [15:0]                   cfg_lock_thr;
  logic [3:0]                    cfg_retire_syms;
  logic [7:0]                    cfg_guard;
  logic [11:0]                   cfg_pers_thr;
  logic [7:0]                    cfg_pers_limit;
  logic [7:0]                    cfg_hit_thr;
  logic [2:0]                    cfg_floor_shift;
  logic [31:0]                   cfg_floor_init;
  logic [31:0]                   cfg_floor_min;
  logic [3:0]                    cfg_mean_shift;
  logic [3:0]                    cfg_var_shift;
  logic [7:0]                    cfg_erase_k2;
  logic [7:0]                    cfg_warmup;

  logic                          frame_error;
  logic                          hit_event;
  logic                          refused_event;
  logic [10:0]                   fft_sat_event;
  logic [TRACKERS-1:0]           tracker_active;
  logic [TRACKERS*BIN_W-1:0]     tracker_bins;
  logic [31:0]                   floor_value;

  // core control
  logic clear;
  logic ready;
  logic enable_rise;
  logic accepting;
  logic idle;
  logic flush_done;
  logic sweep_busy;
  logic stats_sweep_busy;
  logic output_sweep_busy;
  logic bist_allowed;
  logic bist_running;
  logic bist_done;
  logic bist_done_pulse;
  logic bist_fails_valid;
  logic bist_refused;
  logic [BIST_MACROS-1:0] bist_fail;

  assign sweep_busy = stats_sweep_busy | output_sweep_busy;

  // ring to register file handshake
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;

  // TAP to memory BIST handshake
  logic                   mbist_start_req;
  logic                   mbist_start_ack;

  // memory BIST command bus
  logic [BIST_W-1:0]      bist_cmd;

  // input stage to canceller
  logic                   s_valid;
  logic [15:0]            s_i;
  logic [15:0]            s_q;
  logic [TAG_W-1:0]       s_tag;

  // canceller to window
  logic                   r_valid;
  logic [15:0]            r_i;
  logic [15:0]            r_q;
  logic [TAG_W-1:0]       r_tag;

  // window to FFT
  logic                   w_tick;
  logic [15:0]            w_i;
  logic [15:0]            w_q;
  logic                   w_first;
  logic [DESC_W-1:0]      w_desc;

  // FFT to impulse test and symbol buffer
  logic                   f_tick;
  logic [15:0]            f_i;
  logic [15:0]            f_q;
  logic                   f_first;
  logic [DESC_W-1:0]      f_desc;

  // impulse decision
  logic                   d_valid;
  logic                   d_hit;
  logic [31:0]            d_fb;

  // symbol buffer to statistics, natural order
  logic                   b_valid;
  logic [BIN_W-1:0]       b_bin;
  logic [15:0]            b_i;
  logic [15:0]            b_q;
  logic [DESC_W-1:0]      b_desc;

  // statistics to output
  logic                   o_valid;
  logic [BIN_W-1:0]       o_bin;
  logic [15:0]            o_i;
  logic [15:0]            o_q;
  logic                   o_erasure;
  logic [FRAME_W-1:0]     o_frame;

  // requests
  logic                   req_valid;
  logic [BIN_W-1:0]       req_bin;
  logic [31:0]            req_power;
  logic                   pass_end;

  // allocator and canceller
  logic                   grant_valid;
  logic [TRACKER_IDW-1:0] grant_tracker;
  logic [BIN_W-1:0]       grant_bin;
  logic                   event_valid;
  logic [TRACKERS-1:0]    event_start;
  logic [TRACKERS-1:0]    event_retire;
  logic [FRAME_W-1:0]     event_frame;

  // flag changes
  logic                   chg_valid;
  logic [BIN_W-1:0]       chg_bin;
  logic                   chg_value;
  logic [FRAME_W-1:0]     chg_frame;

  // SRAM fail bits
  logic [5:0]             fft_bist_fail;
  logic [3:0]             symbuf_bist_fail;
  logic                   output_bist_fail;
  logic [7:0]             stats_bist_fail;

  assign bist_fail = {stats_bist_fail, output_bist_fail, symbuf_bist_fail, fft_bist_fail};

  // register ring node
  ins_ring u_ring (
    .clk            (node_clk),
    .rst_n          (node_rst_n),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  // core register file
  ins_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .cfg_enable        (cfg_enable),
    .cfg_cp_len        (cfg_cp_len),
    .cfg_taper         (cfg_taper),
    .cfg_fft_scale     (cfg_fft_scale),
    .cfg_mu            (cfg_mu),
    .cfg_trim_step     (cfg_trim_step),
    .cfg_trim_interval (cfg_trim_interval),
    .cfg_lock_thr      (cfg_lock_thr),
    .cfg_retire_syms   (cfg_retire_syms),
    .cfg_guard         (cfg_guard),
    .cfg_pers_thr      (cfg_pers_thr),
    .cfg_pers_limit    (cfg_pers_limit),
    .cfg_hit_thr       (cfg_hit_thr),
    .cfg_floor_shift   (cfg_floor_shift),
    .cfg_floor_init    (cfg_floor_init),
    .cfg_floor_min     (cfg_floor_min),
    .cfg_mean_shift    (cfg_mean_shift),
    .cfg_var_shift     (cfg_var_shift),
    .cfg_erase_k2      (cfg_erase_k2),
    .cfg_warmup        (cfg_warmup),
    .st_accepting      (accepting),
    .st_idle           (idle),
    .st_sweep          (sweep_busy),
    .st_bist_running   (bist_running),
    .st_bist_done      (bist_done),
    .st_bist_failed    ((|bist_fail) && bist_fails_valid),
    .frame_error       (frame_error),
    .hit_event         (hit_event),
    .refused_event     (refused_event),
    .fft_sat_event     (fft_sat_event),
    .tracker_active    (tracker_active),
    .tracker_bins      (tracker_bins),
    .floor_value       (floor_value)
  );

  // core control: clear sweeps, readiness and floor load
  ins_ctrl u_ctrl (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .cfg_enable      (cfg_enable),
    .idle            (idle),
    .sweep_busy      (sweep_busy),
    .bist_running    (bist_running),
    .bist_done_pulse (bist_done_pulse),
    .clear           (clear),
    .ready           (ready),
    .enable_rise     (enable_rise),
    .bist_allowed    (bist_allowed)
  );

  // TAP
  ins_tap u_tap (
    .tck             (tck),
    .rst_n           (tap_rst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .mbist_start_req (mbist_start_req),
    .mbist_start_ack (mbist_start_ack),
    .mbist_refused   (bist_refused),
    .mbist_running   (bist_running),
    .mbist_done      (bist_done),
    .mbist_fail      (bist_fail)
  );

  // memory BIST sequencer
  ins_mbist u_mbist (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .start_req       (mbist_start_req),
    .start_ack       (mbist_start_ack),
    .allowed         (bist_allowed),
    .bist_cmd        (bist_cmd),
    .running         (bist_running),
    .done            (bist_done),
    .done_pulse      (bist_done_pulse),
    .fails_valid     (bist_fails_valid),
    .refused         (bist_refused)
  );

  // input stage and framing
  ins_input u_input (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .ready         (ready),
    .cfg_enable    (cfg_enable),
    .cfg_cp_len    (cfg_cp_len),
    .cfg_taper     (cfg_taper),
    .cfg_fft_scale (cfg_fft_scale),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_valid      (in_valid),
    .in_sym_start  (in_sym_start),
    .flush_done    (flush_done),
    .idle          (idle),
    .s_valid       (s_valid),
    .s_i           (s_i),
    .s_q           (s_q),
    .s_tag         (s_tag),
    .accepting     (accepting),
    .frame_error   (frame_error)
  );

  // ingress canceller
  ins_canceller u_canceller (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_en           (test_en),
    .clear             (clear),
    .cfg_mu            (cfg_mu),
    .cfg_trim_step     (cfg_trim_step),
    .cfg_lock_thr      (cfg_lock_thr),
    .cfg_retire_syms   (cfg_retire_syms),
    .s_valid           (s_valid),
    .s_i               (s_i),
    .s_q               (s_q),
    .s_tag             (s_tag),
    .grant_valid       (grant_valid),
    .grant_tracker     (grant_tracker),
    .grant_bin         (grant_bin),
    .event_valid       (event_valid),
    .event_start       (event_start),
    .event_retire      (event_retire),
    .event_frame       (event_frame),
    .tracker_active    (tracker_active),
    .r_valid           (r_valid),
    .r_i               (r_i),
    .r_q               (r_q),
    .r_tag             (r_tag)
  );

  // receive window, fill and flush
  ins_window u_window (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .test_en (test_en),
    .r_valid (r_valid),
    .r_i     (r_i),
    .r_q     (r_q),
    .r_tag   (r_tag),
    .w_tick  (w_tick),
    .w_i     (w_i),
    .w_q     (w_q),
    .w_first (w_first),
    .w_desc     (w_desc),
    .flush_done (flush_done)
  );

  // FFT
  ins_fft u_fft (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_en       (test_en),
    .read_test_en  (read_test_en),
    .w_tick        (w_tick),
    .w_i           (w_i),
    .w_q           (w_q),
    .w_first       (w_first),
    .w_desc        (w_desc),
    .f_tick        (f_tick),
    .f_i           (f_i),
    .f_q           (f_q),
    .f_first       (f_first),
    .f_desc        (f_desc),
    .sat_event     (fft_sat_event),
    .bist_cmd      (bist_cmd),
    .bist_fail     (fft_bist_fail)
  );

  // impulse test and floor
  ins_impulse u_impulse (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_en         (test_en),
    .enable_rise     (enable_rise),
    .cfg_hit_thr     (cfg_hit_thr),
    .cfg_floor_shift (cfg_floor_shift),
    .cfg_floor_init  (cfg_floor_init),
    .cfg_floor_min   (cfg_floor_min),
    .f_tick          (f_tick),
    .f_i             (f_i),
    .f_q             (f_q),
    .f_first         (f_first),
    .f_desc          (f_desc),
    .d_valid         (d_valid),
    .d_hit           (d_hit),
    .d_fb            (d_fb),
    .hit_event       (hit_event),
    .floor_value     (floor_value)
  );

  // symbol buffer, bit-reversed to natural order
  ins_symbuf u_symbuf (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_en      (test_en),
    .read_test_en (read_test_en),
    .f_tick       (f_tick),
    .f_i          (f_i),
    .f_q          (f_q),
    .f_first      (f_first),
    .f_desc       (f_desc),
    .d_valid      (d_valid),
    .d_hit        (d_hit),
    .d_fb         (d_fb),
    .b_valid      (b_valid),
    .b_bin        (b_bin),
    .b_i          (b_i),
    .b_q          (b_q),
    .b_desc       (b_desc),
    .bist_cmd     (bist_cmd),
    .bist_fail    (symbuf_bist_fail)
  );

  // bin statistics and erasure test
  ins_stats u_stats (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_en        (test_en),
    .read_test_en   (read_test_en),
    .clear          (clear),
    .sweep_busy     (stats_sweep_busy),
    .cfg_mean_shift (cfg_mean_shift),
    .cfg_var_shift  (cfg_var_shift),
    .cfg_erase_k2   (cfg_erase_k2),
    .cfg_warmup     (cfg_warmup),
    .cfg_pers_thr   (cfg_pers_thr),
    .cfg_pers_limit (cfg_pers_limit),
    .b_valid        (b_valid),
    .b_bin          (b_bin),
    .b_i            (b_i),
    .b_q            (b_q),
    .b_desc         (b_desc),
    .o_valid        (o_valid),
    .o_bin          (o_bin),
    .o_i            (o_i),
    .o_q            (o_q),
    .o_erasure      (o_erasure),
    .o_frame        (o_frame),
    .req_valid      (req_valid),
    .req_bin        (req_bin),
    .req_power      (req_power),
    .pass_end       (pass_end),
    .bist_cmd       (bist_cmd),
    .bist_fail      (stats_bist_fail)
  );

  // tracker allocator
  ins_alloc u_alloc (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_en       (test_en),
    .clear         (clear),
    .cfg_guard     (cfg_guard),
    .req_valid     (req_valid),
    .req_bin       (req_bin),
    .req_power     (req_power),
    .pass_end      (pass_end),
    .event_valid   (event_valid),
    .event_start   (event_start),
    .event_retire  (event_retire),
    .event_frame   (event_frame),
    .grant_valid   (grant_valid),
    .grant_tracker (grant_tracker),
    .grant_bin     (grant_bin),
    .chg_valid     (chg_valid),
    .chg_bin       (chg_bin),
    .chg_value     (chg_value),
    .chg_frame     (chg_frame),
    .refused_event (refused_event),
    .tracker_bins  (tracker_bins)
  );

  // output stage and ingress flags
  ins_output u_output (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_en      (test_en),
    .read_test_en (read_test_en),
    .clear        (clear),
    .sweep_busy   (output_sweep_busy),
    .o_valid      (o_valid),
    .o_bin        (o_bin),
    .o_i          (o_i),
    .o_q          (o_q),
    .o_erasure    (o_erasure),
    .o_frame      (o_frame),
    .chg_valid    (chg_valid),
    .chg_bin      (chg_bin),
    .chg_value    (chg_value),
    .chg_frame    (chg_frame),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_bin      (out_bin),
    .out_erasure  (out_erasure),
    .out_ingress  (out_ingress),
    .out_valid    (out_valid),
    .bist_cmd     (bist_cmd),
    .bist_fail    (output_bist_fail)
  );

endmodule
