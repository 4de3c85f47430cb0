// Core register file.
// The ring node's request is synchronized into the core clock. An access is
// done once per rising request, and only after the request has been seen low
// since reset; the acknowledge then stays until the request falls, and the
// read data, which has no reset, until the next access.
module ins_regs
  import ins_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [7:0]                reg_addr,
  input  logic [15:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [15:0]               reg_rdata,
  output logic                      cfg_enable,
  output logic [9:0]                cfg_cp_len,
  output logic [1:0]                cfg_taper,
  output logic [10:0]               cfg_fft_scale,
  output logic [3:0]                cfg_mu,
  output logic [15:0]               cfg_trim_step,
  output logic [3:0]                cfg_trim_interval,
  output logic [15:0]               cfg_lock_thr,
  output logic [3:0]                cfg_retire_syms,
  output logic [7:0]                cfg_guard,
  output logic [11:0]               cfg_pers_thr,
  output logic [7:0]                cfg_pers_limit,
  output logic [7:0]                cfg_hit_thr,
  output logic [2:0]                cfg_floor_shift,
  output logic [31:0]               cfg_floor_init,
  output logic [31:0]               cfg_floor_min,
  output logic [3:0]                cfg_mean_shift,
  output logic [3:0]                cfg_var_shift,
  output logic [7:0]                cfg_erase_k2,
  output logic [7:0]                cfg_warmup,
  input  logic                      st_accepting,
  input  logic                      st_idle,
  input  logic                      st_sweep,
  input  logic                      st_bist_running,
  input  logic                      st_bist_done,
  input  logic                      st_bist_failed,
  input  logic                      frame_error,
  input  logic                      hit_event,
  input  logic                      refused_event,
  input  logic [10:0]               fft_sat_event,
  input  logic [TRACKERS-1:0]       tracker_active,
  input  logic [TRACKERS*BIN_W-1:0] tracker_bins,
  input  logic [31:0]               floor_value
);

  // request crossing
  logic req_sync;
  logic armed;
  logic access;
  logic write;

  ins_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (req_sync)
  );

  assign access = req_sync && armed && !reg_ack;
  assign write = access && reg_write;

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_cp_len <= '0;
      cfg_taper <= '0;
      cfg_fft_scale <= 11'h7FF;
      cfg_mu <= 4'd9;
      cfg_trim_step <= '0;
      cfg_trim_interval <= 4'd8;
      cfg_lock_thr <= 16'd64;
      cfg_retire_syms <= 4'd4;
      cfg_guard <= 8'd4;
      cfg_pers_thr <= 12'd160;
      cfg_pers_limit <= 8'd3;
      cfg_hit_thr <= 8'd48;
      cfg_floor_shift <= 3'd4;
      cfg_floor_init <= 32'h0010_0000;
      cfg_floor_min <= 32'h0000_0100;
      cfg_mean_shift <= 4'd4;
      cfg_var_shift <= 4'd4;
      cfg_erase_k2 <= 8'd36;
      cfg_warmup <= 8'd8;
    end else if (write) begin
      case (reg_addr)
        REG_CTRL: cfg_enable <= reg_wdata[0];
        REG_CP_LEN: cfg_cp_len <= reg_wdata[9:0];
        REG_TAPER: cfg_taper <= reg_wdata[1:0];
        REG_FFT_SCALE: cfg_fft_scale <= reg_wdata[10:0];
        REG_MU: cfg_mu <= reg_wdata[3:0];
        REG_TRIM_STEP: cfg_trim_step <= reg_wdata;
        REG_TRIM_INTERVAL: cfg_trim_interval <= reg_wdata[3:0];
        REG_LOCK_THR: cfg_lock_thr <= reg_wdata;
        REG_RETIRE_SYMS: cfg_retire_syms <= reg_wdata[3:0];
        REG_GUARD: cfg_guard <= reg_wdata[7:0];
        REG_PERS_THR: cfg_pers_thr <= reg_wdata[11:0];
        REG_PERS_LIMIT: cfg_pers_limit <= reg_wdata[7:0];
        REG_HIT_THR: cfg_hit_thr <= reg_wdata[7:0];
        REG_FLOOR_SHIFT: cfg_floor_shift <= reg_wdata[2:0];
        REG_FLOOR_INIT_LO: cfg_floor_init[15:0] <= reg_wdata;
        REG_FLOOR_INIT_HI: cfg_floor_init[31:16] <= reg_wdata;
        REG_FLOOR_MIN_LO: cfg_floor_min[15:0] <= reg_wdata;
        REG_FLOOR_MIN_HI: cfg_floor_min[31:16] <= reg_wdata;
        REG_STAT_SHIFT: begin
          cfg_mean_shift <= reg_wdata[3:0];
          cfg_var_shift <= reg_wdata[7:4];
        end
        REG_ERASE_K2: cfg_erase_k2 <= reg_wdata[7:0];
        REG_WARMUP: cfg_warmup <= reg_wdata[7:0];
        default: begin
        end
      endcase
    end
  end

  // event counters
  logic [15:0] frame_errors;
  logic [15:0] hit_count;
  logic [15:0] refused_count;
  logic [10:0] fft_sat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors <= '0;
      hit_count <= '0;
      refused_count <= '0;
      fft_sat <= '0;
    end else begin
      if (frame_error && frame_errors != 16'hFFFF) begin
        frame_errors <= frame_errors + 16'd1;
      end
      if (hit_event && hit_count != 16'hFFFF) begin
        hit_count <= hit_count + 16'd1;
      end
      if (refused_event && refused_count != 16'hFFFF) begin
        refused_count <= refused_count + 16'd1;
      end
      fft_sat <= fft_sat | fft_sat_event;
    end
  end

  // read mux
  logic [15:0] read_value;
  logic [15:0] tracker_bin [TRACKERS];

  for (genvar k = 0; k < TRACKERS; k++) begin : g_tracker_bin
    assign tracker_bin[k] = 16'(tracker_bins[k*BIN_W +: BIN_W]);
  end

  always_comb begin
    read_value = '0;
    case (reg_addr)
      REG_ID: read_value = BLOCK_ID;
      REG_CTRL: read_value = {15'd0, cfg_enable};
      REG_STATUS: read_value = {10'd0, st_bist_failed, st_bist_done, st_bist_running, st_sweep, st_idle, st_accepting};
      REG_CP_LEN: read_value = {6'd0, cfg_cp_len};
      REG_TAPER: read_value = {14'd0, cfg_taper};
      REG_FFT_SCALE: read_value = {5'd0, cfg_fft_scale};
      REG_MU: read_value = {12'd0, cfg_mu};
      REG_TRIM_STEP: read_value = cfg_trim_step;
      REG_TRIM_INTERVAL: read_value = {12'd0, cfg_trim_interval};
      REG_LOCK_THR: read_value = cfg_lock_thr;
      REG_RETIRE_SYMS: read_value = {12'd0, cfg_retire_syms};
      REG_GUARD: read_value = {8'd0, cfg_guard};
      REG_PERS_THR: read_value = {4'd0, cfg_pers_thr};
      REG_PERS_LIMIT: read_value = {8'd0, cfg_pers_limit};
      REG_HIT_THR: read_value = {8'd0, cfg_hit_thr};
      REG_FLOOR_SHIFT: read_value = {13'd0, cfg_floor_shift};
      REG_FLOOR_INIT_LO: read_value = cfg_floor_init[15:0];
      REG_FLOOR_INIT_HI: read_value = cfg_floor_init[31:16];
      REG_FLOOR_MIN_LO: read_value = cfg_floor_min[15:0];
      REG_FLOOR_MIN_HI: read_value = cfg_floor_min[31:16];
      REG_STAT_SHIFT: read_value = {8'd0, cfg_var_shift, cfg_mean_shift};
      REG_ERASE_K2: read_value = {8'd0, cfg_erase_k2};
      REG_WARMUP: read_value = {8'd0, cfg_warmup};
      REG_FRAME_ERRORS: read_value = frame_errors;
      REG_HIT_COUNT: read_value = hit_count;
      REG_REFUSED_COUNT: read_value = refused_count;
      REG_FFT_SAT: read_value = {5'd0, fft_sat};
      REG_TRACKER_ACTIVE: read_value = 16'(tracker_active);
      REG_FLOOR_LO: read_value = floor_value[15:0];
      REG_FLOOR_HI: read_value = floor_value[31:16];
      default: begin
        for (int k = 0; k < TRACKERS; k++) begin
          if (reg_addr == REG_TRACKER_BIN + 8'(k)) begin
            read_value = tracker_bin[k];
          end
        end
      end
    endcase
  end

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
      end
      if (access) begin
        reg_ack <= 1'b1;
      end else if (reg_ack && !req_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Read data has no reset: the ring node can still take it after rst_n
  // has cleared the acknowledge, so it must hold until the next access.
  always_ff @(posedge clk) begin
    if (access) begin
      reg_rdata <= read_value;
    end
  end

endmodule
