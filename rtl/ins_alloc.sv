// Tracker allocator
//
// Keeps the sixteen strongest requests of a frame in a sorted list. At the
// end of the pass the list is copied and granted one entry a cycle, strongest
// first, against a circular guard around every active or reserved tracker.
// Starts and retirements reported by the canceller become ingress flag
// changes, sent one a cycle. The grant loop waits while changes are queued,
// so a retired tracker keeps its bin until its change has been sent.
module ins_alloc
  import ins_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,
  input  logic                      clear,
  input  logic [7:0]                cfg_guard,
  input  logic                      req_valid,
  input  logic [BIN_W-1:0]          req_bin,
  input  logic [31:0]               req_power,
  input  logic                      pass_end,
  input  logic                      event_valid,
  input  logic [TRACKERS-1:0]       event_start,
  input  logic [TRACKERS-1:0]       event_retire,
  input  logic [FRAME_W-1:0]        event_frame,
  output logic                      grant_valid,
  output logic [TRACKER_IDW-1:0]    grant_tracker,
  output logic [BIN_W-1:0]          grant_bin,
  output logic                      chg_valid,
  output logic [BIN_W-1:0]          chg_bin,
  output logic                      chg_value,
  output logic [FRAME_W-1:0]        chg_frame,
  output logic                      refused_event,
  output logic [TRACKERS*BIN_W-1:0] tracker_bins
);

  localparam int LIST = 16;

  // request list, strongest first, valid entries at the front
  logic [LIST-1:0]  list_valid;
  logic [BIN_W-1:0] list_bin [LIST];
  logic [31:0]      list_power [LIST];
  logic [LIST-1:0]  base_valid;
  logic [LIST-1:0]  stronger;
  logic             list_clk;
  logic             list_enable;

  assign base_valid = pass_end ? '0 : list_valid;

  always_comb begin
    for (int k = 0; k < LIST; k++) begin
      stronger[k] = base_valid[k] & (list_power[k] >= req_power);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
    end else if (clear) begin
      list_valid <= '0;
    end else if (req_valid) begin
      for (int k = 0; k < LIST; k++) begin
        if (!stronger[k]) begin
          if (k == 0 || stronger[k-1]) begin
            list_valid[k] <= 1'b1;
          end else begin
            list_valid[k] <= base_valid[k-1];
          end
        end
      end
    end else if (pass_end) begin
      list_valid <= '0;
    end
  end

  // list entries
  // Both gates here stay open during reset, so the flops behind them take
  // their reset even without a falling reset edge.
  assign list_enable = req_valid || !rst_n;

  ins_clock_gate u_list_gate (
    .clk     (clk),
    .enable  (list_enable),
    .test_en (test_en),
    .gclk    (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LIST; k++) begin
        list_bin[k] <= '0;
        list_power[k] <= '0;
      end
    end else if (req_valid && !clear) begin
      for (int k = 0; k < LIST; k++) begin
        if (!stronger[k]) begin
          if (k == 0 || stronger[k-1]) begin
            list_bin[k] <= req_bin;
            list_power[k] <= req_power;
          end else begin
            list_bin[k] <= list_bin[k-1];
            list_power[k] <= list_power[k-1];
          end
        end
      end
    end
  end

  // trackers
  logic [TRACKERS-1:0] active;
  logic [TRACKERS-1:0] reserved;
  logic [TRACKERS-1:0] occupied;
  logic [BIN_W-1:0]    bin [TRACKERS];

  assign occupied = active | reserved;

  always_comb begin
    for (int k = 0; k < TRACKERS; k++) begin
      tracker_bins[k*BIN_W +: BIN_W] = bin[k];
    end
  end

  // flag change queue
  logic [TRACKERS-1:0] queue_start;
  logic [TRACKERS-1:0] queue_retire;
  logic [FRAME_W-1:0]  queue_frame;
  logic                queue_busy;
  logic [TRACKERS-1:0] pick_start;
  logic [TRACKERS-1:0] pick_retire;

  assign queue_busy = (|queue_start) | (|queue_retire);
  assign pick_retire = queue_retire & (~queue_retire + 1'b1);
  assign pick_start = (|queue_retire) ? '0 : (queue_start & (~queue_start + 1'b1));

  // grant loop
  logic                   loop_busy;
  logic [3:0]             loop_index;
  logic [LIST-1:0]        loop_valid;
  logic [BIN_W-1:0]       loop_bin [LIST];
  logic                   loop_clk;
  logic                   loop_enable;
  logic                   loop_step;
  logic [BIN_W-1:0]       entry_bin;
  logic [TRACKERS-1:0]    near;
  logic                   guarded;
  logic [TRACKERS-1:0]    free;
  logic [TRACKERS-1:0]    pick_free;
  logic [TRACKER_IDW-1:0] free_index;
  logic [BIN_W-1:0]       distance [TRACKERS];
  logic [BIN_W-1:0]       distance_back [TRACKERS];

  assign loop_step = loop_busy & ~event_valid & ~queue_busy & ~clear;
  assign entry_bin = loop_bin[loop_index];
  assign free = ~occupied;
  assign pick_free = free & (~free + 1'b1);

  always_comb begin
    for (int k = 0; k < TRACKERS; k++) begin
      distance[k] = entry_bin - bin[k];
      distance_back[k] = bin[k] - entry_bin;
      near[k] = occupied[k] & ((distance[k] <= BIN_W'(cfg_guard)) | (distance_back[k] <= BIN_W'(cfg_guard)));
    end
    free_index = '0;
    for (int k = TRACKERS - 1; k >= 0; k--) begin
      if (free[k]) begin
        free_index = TRACKER_IDW'(k);
      end
    end
  end

  assign guarded = |near;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_busy <= 1'b0;
      loop_index <= '0;
      loop_valid <= '0;
    end else if (clear) begin
      loop_busy <= 1'b0;
      loop_valid <= '0;
    end else if (pass_end) begin
      loop_busy <= 1'b1;
      loop_index <= '0;
      loop_valid <= list_valid;
    end else if (loop_step) begin
      loop_index <= loop_index + 4'd1;
      if (!loop_valid[loop_index] || (&loop_index)) begin
        loop_busy <= 1'b0;
      end
    end
  end

  // grant loop copy of the bins
  assign loop_enable = pass_end || !rst_n;

  ins_clock_gate u_loop_gate (
    .clk     (clk),
    .enable  (loop_enable),
    .test_en (test_en),
    .gclk    (loop_clk)
  );

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LIST; k++) begin
        loop_bin[k] <= '0;
      end
    end else if (pass_end && !clear) begin
      loop_bin <= list_bin;
    end
  end

  logic do_grant;
  logic do_refuse;

  assign do_grant = loop_step & loop_valid[loop_index] & ~guarded & (|free);
  assign do_refuse = loop_step & loop_valid[loop_index] & ~guarded & ~(|free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      reserved <= '0;
      for (int k = 0; k < TRACKERS; k++) begin
        bin[k] <= '0;
      end
      grant_valid <= 1'b0;
      grant_tracker <= '0;
      grant_bin <= '0;
      refused_event <= 1'b0;
    end else if (clear) begin
      active <= '0;
      reserved <= '0;
      for (int k = 0; k < TRACKERS; k++) begin
        bin[k] <= '0;
      end
      grant_valid <= 1'b0;
      refused_event <= 1'b0;
    end else begin
      grant_valid <= do_grant;
      refused_event <= do_refuse;
      if (event_valid) begin
        active <= (active | event_start) & ~event_retire;
        reserved <= reserved & ~event_start;
      end else if (do_grant) begin
        reserved <= reserved | pick_free;
        bin[free_index] <= entry_bin;
        grant_tracker <= free_index;
        grant_bin <= entry_bin;
      end
    end
  end

  // flag changes, retirements first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_start <= '0;
      queue_retire <= '0;
      queue_frame <= '0;
      chg_valid <= 1'b0;
      chg_bin <= '0;
      chg_value <= 1'b0;
      chg_frame <= '0;
    end else if (clear) begin
      queue_start <= '0;
      queue_retire <= '0;
      chg_valid <= 1'b0;
    end else begin
      queue_start <= (queue_start & ~pick_start) | (event_valid ? event_start : '0);
      queue_retire <= (queue_retire & ~pick_retire) | (event_valid ? event_retire : '0);
      if (event_valid) begin
        queue_frame <= event_frame;
      end
      chg_valid <= queue_busy;
      chg_value <= ~(|queue_retire);
      chg_frame <= queue_frame;
      for (int k = 0; k < TRACKERS; k++) begin
        if (pick_retire[k] || pick_start[k]) begin
          chg_bin <= bin[k];
        end
      end
    end
  end

  // A second frame start before the queue has drained would relabel the
  // changes still queued.
  queue_drained : assert property (@(posedge clk) disable iff (!rst_n) event_valid |-> !queue_busy);

endmodule
