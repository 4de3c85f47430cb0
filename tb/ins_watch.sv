// Shared state of the bench, the SRAM macro models and the RTL probes
package ins_watch;

  localparam int MACROS = 19;

  // core reset as the bench drives it
  bit watch_on = 1'b0;
  bit core_rst_n = 1'b1;
  int core_resets = 0;

  // macro models
  logic [MACROS-1:0] fault = '0;
  int macro_found [MACROS] = '{default: 0};

  // RTL probes, which only the project's simulator compiles
  bit probes_found = 1'b0;
  int gates_found = 0;
  bit trackers_free = 1'b1;
  bit bist_window = 1'b0;
  bit preload_found = 1'b0;
  bit preload_request = 1'b0;
  logic [15:0] preload_value = '0;

  // frequency estimate probes
  int estimate_starts = 0;
  int changes_due = 0;
  int changes_checked = 0;
  int changes_held = 0;
  int changes_interval_zero = 0;
  int kicks_checked = 0;
  int change_count_top = 0;
  int estimate_cycles = 0;
  int change_faults = 0;

  // TRIM_INTERVAL as the bench last wrote it
  logic [3:0] trim_interval = 4'd8;

  int errors = 0;

  // Instance path below dut, less its last levels, with backslashes and
  // spaces removed. The sign-off gate netlists name a macro u_ followed by
  // its RTL path.
  function automatic string unit_name(input string path, input int levels);
    string clean;
    int start;
    int stop;
    clean = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        clean = {clean, string'(path[i])};
      end
    end
    start = 0;
    for (int i = 0; i + 4 <= clean.len(); i++) begin
      if (start == 0 && clean.substr(i, i + 3) == "dut.") begin
        start = i + 4;
      end
    end
    stop = clean.len();
    for (int level = 0; level < levels; level++) begin
      stop--;
      while (stop > start && clean[stop] != ".") begin
        stop--;
      end
    end
    clean = clean.substr(start, stop - 1);
    if (clean.len() > 4 && clean.substr(0, 3) == "u_u_") begin
      clean = clean.substr(2, clean.len() - 1);
    end
    return clean;
  endfunction

  // fail bit of each macro, in the order of MBIST_STATUS
  function automatic int macro_index(input string name);
    case (name)
      "u_fft.u_delay1024_a.g_512x32.u_macro": return 0;
      "u_fft.u_delay1024_b.g_512x32.u_macro": return 1;
      "u_fft.u_delay512.g_512x32.u_macro": return 2;
      "u_fft.u_delay256.g_256x32.u_macro": return 3;
      "u_fft.u_delay128.g_256x32.u_macro": return 4;
      "u_fft.u_delay64.g_256x32.u_macro": return 5;
      "u_symbuf.u_bank0.g_512x32.u_macro": return 6;
      "u_symbuf.u_bank1.g_512x32.u_macro": return 7;
      "u_symbuf.u_bank2.g_512x32.u_macro": return 8;
      "u_symbuf.u_bank3.g_512x32.u_macro": return 9;
      "u_output.u_flags.g_256x16.u_macro": return 10;
      "u_stats.u_bank0.u_mv.g_512x64.u_macro": return 11;
      "u_stats.u_bank1.u_mv.g_512x64.u_macro": return 12;
      "u_stats.u_bank2.u_mv.g_512x64.u_macro": return 13;
      "u_stats.u_bank3.u_mv.g_512x64.u_macro": return 14;
      "u_stats.u_bank0.u_pp.g_512x32.u_macro": return 15;
      "u_stats.u_bank1.u_pp.g_512x32.u_macro": return 16;
      "u_stats.u_bank2.u_pp.g_512x32.u_macro": return 17;
      "u_stats.u_bank3.u_pp.g_512x32.u_macro": return 18;
      default: return -1;
    endcase
  endfunction

  // Counts into the bench's result. The run ends here after 25 errors, as
  // the bench's own fail does.
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL with %0d errors in the model and probe checks", errors);
      $finish;
    end
  endfunction

endpackage
