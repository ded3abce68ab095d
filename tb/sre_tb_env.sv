// ====================================================================
// sre_tb_env.sv   chip stroke flows and the bench tests
// ====================================================================

`timescale 1ns / 1ps

package sre_tb_env;

  import sre_pkg::*;
  import sre_tb_pkg::*;
  import sre_tb_bfm::*;

  class sre_tb_tests;

    virtual sre_tb_if vif;
    sre_tb_ring       ring;
    sre_tb_host       host;
    sre_tb_mon        mon;

    // ==================================================================
    // Run settings
    // ==================================================================

    string       test_name;
    int unsigned seed;
    real         core_period;
    real         deadline_ns;

    // ==================================================================
    // Case data
    // ==================================================================

    // The top bit of every entry marks a line that the file did not fill.
    logic [32:0] meta_mem  [0:16];
    logic [40:0] frame_mem [0:MAX_FRAMES];
    logic [64:0] image_mem [0:MAX_IMAGE];

    string       case_name;
    int unsigned case_frames;
    int unsigned case_rows;
    int unsigned row_words;
    logic [15:0] load_start;
    int unsigned line_words;
    int unsigned case_lines;
    logic        band_error;
    int unsigned panel_h;

    // register values that the bench has written
    logic [31:0] setting [0:255];
    logic [31:0] control_value;
    logic [8:0]  table_addr;
    logic [31:0] table_lo;
    logic [63:0] table_word  [0:511];
    logic        table_known [0:511];

    // ==================================================================
    // Stroke state
    // ==================================================================

    logic        stream_stop;
    logic        stream_abort;
    logic        stream_running;
    int unsigned rows_sent;
    real         row_gap_ns;
    int unsigned byte_gap;
    logic [15:0] loaded_base;
    logic [15:0] retired_view;
    logic [15:0] mod_lines_before;
    logic        underflow_before;
    logic        gaps_expected;

    function new(virtual sre_tb_if bus);
      vif  = bus;
      ring = new(bus);
      host = new(bus);
      mon  = new(bus);
    endfunction

    // ==================================================================
    // Clocks and watchdog
    // ==================================================================

    task automatic start_clocks();
      foreach (vif.phase[i]) vif.phase[i] = real'($urandom % 1000) / 1000.0;
      vif.core_period = core_period;
      vif.clocks_on   = 1'b1;
      fork
        forever begin
          #10000;
          if ($realtime > deadline_ns)
            bench_fail($sformatf("watchdog: test %s still running", test_name));
        end
      join_none
    endtask

    // ==================================================================
    // Chip reset
    // ==================================================================

    // The pins are judged from the middle of the reset on, once every
    // domain has seen clock edges.
    task automatic chip_reset(input real low_ns);
      vif.judge         = 1'b0;
      mon.judge         = 1'b0;
      vif.drive_rst_n   = 1'b0;
      #(low_ns / 2.0);
      vif.in_chip_reset = 1'b1;
      #(low_ns / 2.0);
      vif.drive_rst_n   = 1'b1;
      vif.in_chip_reset = 1'b0;
      after_reset();
    endtask

    // Wait for the synchronous release of the slowest domain, then judge.
    task automatic after_reset();
      ring.wait_cycles(4);
      mon.abandon();
      control_value = CONTROL_RESET;
      for (int i = 0; i < 256; i++) setting[i] = 32'h0;
      setting[REG_THRESHOLD] = THRESHOLD_RESET;
      setting[REG_MOD_LINE]  = MOD_LINE_RESET;
      vif.judge = 1'b1;
      mon.judge = 1'b1;
      ring.restart();
    endtask

    // ==================================================================
    // Case files
    // ==================================================================

    function automatic void require_file(string path);
      int file;
      file = $fopen(path, "r");
      if (file == 0) bench_fail($sformatf("case: cannot open %s", path));
      $fclose(file);
    endfunction

    task automatic load_case(input string name);
      string dir;
      dir = {"tests/cases/", name, "/"};
      require_file({dir, "meta.hex"});
      require_file({dir, "frames.hex"});
      require_file({dir, "image.hex"});
      require_file({dir, "expected.hex"});

      foreach (meta_mem[i]) meta_mem[i] = {1'b1, 32'h0};
      $readmemh({dir, "meta.hex"}, meta_mem);
      for (int i = 0; i < 16; i++)
        if (meta_mem[i][32]) bench_fail($sformatf("case: %smeta.hex ends after %0d of 16 lines", dir, i));
      if (!meta_mem[16][32]) bench_fail($sformatf("case: %smeta.hex holds more than 16 lines", dir));
      for (int i = 8; i < 16; i++)
        if (meta_mem[i][31:0] != 0) bench_fail($sformatf("case: %smeta.hex line %0d is not zero", dir, i));

      case_name   = name;
      case_frames = meta_mem[META_FRAMES][31:0];
      case_rows   = meta_mem[META_ROWS][31:0];
      row_words   = meta_mem[META_ROW_WORDS][31:0];
      load_start  = meta_mem[META_LOAD_START][15:0];
      line_words  = meta_mem[META_LINE_WORDS][31:0];
      case_lines  = meta_mem[META_LINES][31:0];
      band_error  = meta_mem[META_BAND_ERROR][0];
      panel_h     = meta_mem[META_PANEL_H][31:0];

      if (case_frames > MAX_FRAMES || case_rows * row_words > MAX_IMAGE ||
          meta_mem[META_LOAD_START][31:16] != 0 || meta_mem[META_BAND_ERROR][31:1] != 0)
        bench_fail($sformatf("case: %smeta.hex out of range", dir));
      if (row_words == 0 || row_words > 64 || case_rows == 0 || line_words == 0 || case_lines == 0 ||
          case_lines > panel_h || (!band_error && case_lines != panel_h))
        bench_fail($sformatf("case: %smeta.hex inconsistent (rows %0d, row words %0d, line words %0d, lines %0d of %0d)",
                             dir, case_rows, row_words, line_words, case_lines, panel_h));

      for (int i = 0; i <= case_frames; i++) frame_mem[i] = {1'b1, 40'h0};
      $readmemh({dir, "frames.hex"}, frame_mem);
      for (int i = 0; i < case_frames; i++)
        if (frame_mem[i][40]) bench_fail($sformatf("case: %sframes.hex ends after %0d of %0d lines", dir, i, case_frames));
      if (case_frames < MAX_FRAMES && !frame_mem[case_frames][40])
        bench_fail($sformatf("case: %sframes.hex holds more than %0d lines", dir, case_frames));

      for (int i = 0; i <= case_rows * row_words; i++) image_mem[i] = {1'b1, 64'h0};
      $readmemh({dir, "image.hex"}, image_mem);
      for (int i = 0; i < case_rows * row_words; i++)
        if (image_mem[i][64]) bench_fail($sformatf("case: %simage.hex ends after %0d of %0d lines", dir, i, case_rows * row_words));
      if (case_rows * row_words < MAX_IMAGE && !image_mem[case_rows * row_words][64])
        bench_fail($sformatf("case: %simage.hex holds more than %0d lines", dir, case_rows * row_words));

      mon.load({dir, "expected.hex"}, case_lines * line_words, line_words);

      $display("case %s: %0d frames, %0d rows of %0d words from load index %0d, %0d lines of %0d words, band error %0d",
               name, case_frames, case_rows, row_words, load_start, case_lines, line_words, band_error);
    endtask

    // ==================================================================
    // Register helpers
    // ==================================================================

    task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
      ring.read(addr, value);
    endtask

    task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
      logic [31:0] value;
      ring.write(addr, data, value);
    endtask

    task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string context_name);
      ring.read_expect(addr, expected, context_name);
    endtask

    // Settings write with its echo checked and its table effect tracked.
    task automatic setting_write(input logic [7:0] addr, input logic [31:0] data, input string context_name);
      logic [31:0] mask;
      logic [31:0] value;
      mask = rw_mask(addr);
      if (addr == REG_CONTROL) begin
        if ((data & (CTRL_CORE_RESET | CTRL_MOD_RESET | CTRL_IN_RESET)) != 0)
          bench_fail($sformatf("%s: settings write sets a soft reset", context_name));
        mask = CTRL_CORE_IDLE | CTRL_MOD_IDLE;
      end else if (mask == 0) begin
        bench_fail($sformatf("%s: %s is not a settings register", context_name, reg_name(addr)));
      end
      ring.write(addr, data, value);
      if (value != (data & mask))
        bench_fail($sformatf("%s: %s write 0x%08h answered 0x%08h, expected 0x%08h",
                             context_name, reg_name(addr), data, value, data & mask));
      setting[addr] = data & mask;
      case (addr)
        REG_CONTROL:   control_value = data & mask;
        REG_WARP_ADDR: table_addr = data[8:0];
        REG_WARP_LO:   table_lo = data;
        REG_WARP_HI: begin
          table_word[table_addr]  = {data, table_lo};
          table_known[table_addr] = 1'b1;
          table_addr++;
          setting[REG_WARP_ADDR] = 32'(table_addr);
        end
        default: ;
      endcase
    endtask

    task automatic send_frames();
      for (int i = 0; i < case_frames; i++)
        setting_write(frame_mem[i][39:32], frame_mem[i][31:0], $sformatf("case %s frame %0d", case_name, i));
      bench_ok($sformatf("case %s: %0d setting frames echoed", case_name, case_frames));
    endtask

    task automatic settings_kept(input string context_name);
      logic [7:0] kept [5] = '{REG_IMAGE, REG_PANEL, REG_COPIES, REG_THRESHOLD, REG_MOD_LINE};
      foreach (kept[i]) reg_expect(kept[i], setting[kept[i]], context_name);
    endtask

    // Touches a domain until the count of its ring accesses has the parity.
    task automatic set_parity(input domain_t domain, input int parity);
      logic [31:0] value;
      if (ring.domain_count[domain] % 2 != parity)
        case (domain)
          DOM_CORE: reg_read(REG_THRESHOLD, value);
          DOM_IN:   reg_read(REG_HOST_STATUS, value);
          DOM_MOD:  reg_read(REG_MOD_LINE, value);
          default:  ;
        endcase
      $display("info: %0d ring accesses to the domain before the reset", ring.domain_count[domain]);
    endtask

    task automatic soft_reset(input logic [31:0] bits, input logic active, input string context_name);
      logic [31:0] next;
      next = active ? (control_value | bits) : (control_value & ~bits);
      ring.write_expect(REG_CONTROL, next, next, context_name);
      control_value = next;
    endtask

    // ==================================================================
    // Host stream
    // ==================================================================

    // Sends rows [first, last) of the case, each row only after RETIRED
    // has passed its load index less 32.
    task automatic stream_rows(input int unsigned first, input int unsigned last);
      logic [15:0] index;
      logic [31:0] value;
      logic [5:0]  status;
      logic [63:0] word;
      stream_running = 1'b1;
      for (int unsigned row = first; row < last; row++) begin
        index = load_start + 16'(row);
        if (index_diff(index, retired_view) >= 32) host.quiet();
        while (index_diff(index, retired_view) >= 32 && !stream_stop && !stream_abort) begin
          ring.lock.get();
          if (!stream_abort) begin
            ring.access_locked(OP_READ, REG_RETIRED, 32'h0, value, status);
            if (status != 0) bench_fail($sformatf("stream: RETIRED read status 0x%02h", status));
            if (index_diff(value[15:0], retired_view) < 0)
              bench_fail($sformatf("stream: RETIRED fell from %0d to %0d", retired_view, value[15:0]));
            retired_view = value[15:0];
          end
          ring.lock.put();

          // The semaphore is not fair, so the stream steps aside for a
          // cycle to let a waiting access in.
          ring.wait_cycles(1);
        end
        if (stream_stop || stream_abort) break;
        for (int unsigned w = 0; w < row_words && !stream_abort; w++) begin
          word = image_mem[row * row_words + w][63:0];
          for (int b = 0; b < 8 && !stream_abort; b++) begin
            host.send_byte(word[8*b +: 8]);
            if (byte_gap > 0) host.quiet(byte_gap);
          end
        end
        if (stream_abort) break;
        rows_sent++;
        if (row_gap_ns > 0.0) begin
          host.quiet();
          #(row_gap_ns);
        end
      end
      host.quiet();
      stream_running = 1'b0;
    endtask

    task automatic stream_begin(input int unsigned first, input int unsigned last);
      stream_stop    = 1'b0;
      stream_abort   = 1'b0;
      stream_running = 1'b1;
      fork
        stream_rows(first, last);
      join_none
    endtask

    task automatic stream_kill();
      stream_abort = 1'b1;
      while (stream_running) ring.wait_cycles(1);
      stream_abort = 1'b0;
    endtask

    task automatic stream_end();
      stream_stop = 1'b1;
      while (stream_running) ring.wait_cycles(1);
      stream_stop  = 1'b0;
      stream_abort = 1'b0;
    endtask

    // Random bytes with pacing left out.
    task automatic flood(input int unsigned count, output int unsigned sent);
      sent = 0;
      while (sent < count && !stream_abort) begin
        host.send_byte(8'($urandom));
        sent++;
      end
      host.quiet();
    endtask

    // ==================================================================
    // Stroke
    // ==================================================================

    // LOAD command: LOADED and RETIRED take the index, reception starts.
    task automatic load_command(input logic [15:0] index, input string context_name);
      ring.write_expect(REG_LOAD, {16'h0, index}, {16'h0, index}, context_name);
      loaded_base  = index;
      retired_view = index;
      rows_sent    = 0;
      reg_expect(REG_HOST_STATUS, HOST_RECEIVING, context_name);
    endtask

    task automatic start_command(input string context_name);
      logic [31:0] value;
      reg_read(REG_MOD_STATUS, value);
      mod_lines_before = value[31:16];
      underflow_before = value[0];
      mon.arm();
      mon.gaps_allowed = gaps_expected;
      ring.write_expect(REG_STROKE, 32'h1, STROKE_BUSY, context_name);
    endtask

    function automatic real stroke_budget_ns();
      return 200000.0 + 4.0 * (real'(case_rows * row_words) * 80.0 + real'(case_lines * line_words) * 10.0 +
                               real'(case_rows) * row_gap_ns);
    endfunction

    task automatic perf_sample(output logic [31:0] cycles, output logic [31:0] words);
      logic [31:0] value;
      ring.write(REG_PERF, 32'h1, value);
      reg_read(REG_PERF_CYCLES, cycles);
      reg_read(REG_PERF_WORDS, words);
    endtask

    // Every word out, then DONE on the first look.
    task automatic stroke_wait(input string context_name);
      logic [31:0] value;
      mon.wait_words(case_lines * line_words, stroke_budget_ns(), context_name);
      reg_read(REG_STROKE, value);
      if (value != (STROKE_DONE | (band_error ? STROKE_BAND_ERROR : 32'h0)))
        bench_fail($sformatf("%s: STROKE 0x%08h after the last word, expected DONE%s", context_name, value,
                             band_error ? " and BAND_ERROR" : ""));
      stream_end();
    endtask

    // Polls STROKE until BUSY falls.
    task automatic wait_idle(input string context_name);
      logic [31:0] value;
      logic [31:0] loaded;
      logic [31:0] retired;
      real         deadline;
      deadline = $realtime + stroke_budget_ns();
      do begin
        // leave the ring to the row sender between polls
        #2000;
        reg_read(REG_STROKE, value);
        if ($realtime > deadline) begin
          reg_read(REG_LOAD, loaded);
          reg_read(REG_RETIRED, retired);
          bench_fail($sformatf("%s: STROKE 0x%08h, still busy with %0d words out, LOADED %0d, RETIRED %0d, %0d rows sent",
                               context_name, value, mon.received + mon.resync_count, loaded, retired, rows_sent));
        end
      end while ((value & STROKE_BUSY) != 0);
    endtask

    task automatic stroke_check(input string context_name, input logic lines_counted = 1'b1);
      logic [31:0] cycles;
      logic [31:0] words;
      logic [31:0] value;
      int          tries;

      perf_sample(cycles, words);
      if (words != case_lines * line_words)
        bench_fail($sformatf("%s: PERF_WORDS %0d, expected %0d", context_name, words, case_lines * line_words));
      if (cycles < words)
        bench_fail($sformatf("%s: PERF_CYCLES %0d below PERF_WORDS %0d", context_name, cycles, words));

      // the rows still in the host FIFO reach the band
      tries = 0;
      do begin
        reg_read(REG_LOAD, value);
        tries++;
      end while (value[15:0] != loaded_base + 16'(rows_sent) && tries < 4);
      if (value != {16'h0, loaded_base + 16'(rows_sent)})
        bench_fail($sformatf("%s: LOADED %0d after %0d rows from %0d", context_name, value, rows_sent, loaded_base));

      reg_read(REG_MOD_STATUS, value);
      if (lines_counted && value[31:16] != mod_lines_before + 16'(case_lines))
        bench_fail($sformatf("%s: MOD_STATUS counts %0d lines, expected %0d", context_name,
                             16'(value[31:16] - mod_lines_before), case_lines));
      if (mon.gaps != 0 && !value[0])
        bench_fail($sformatf("%s: %0d gaps in lines without UNDERFLOW", context_name, mon.gaps));
      if (mon.gaps == 0 && value[0] != underflow_before)
        bench_fail($sformatf("%s: UNDERFLOW changed to %0b with no gap in a line", context_name, value[0]));

      reg_read(REG_UNDERRUNS, value);
      $display("check %s: %0d lines of %0d words exact, %0d cycles, %0d underruns, %0d gaps ok at %s",
               context_name, case_lines, line_words, cycles, value, mon.gaps, now());
    endtask

    // Full stroke of the loaded case with its settings already in place.
    task automatic run_stroke(input string context_name, input int unsigned preload = 0);
      load_command(load_start, context_name);
      if (preload > case_rows) preload = case_rows;
      stream_stop  = 1'b0;
      stream_abort = 1'b0;
      if (preload > 0) stream_rows(0, preload);
      start_command(context_name);
      stream_begin(preload, case_rows);
      stroke_wait(context_name);
      stroke_check(context_name);
    endtask

    task automatic run_case(input string name);
      load_case(name);
      send_frames();
      run_stroke($sformatf("case %s", name));
    endtask

    // ==================================================================
    // Tests
    // ==================================================================

    task automatic test_workload();
      logic [31:0] cycles [2];
      logic [31:0] words  [2];
      logic [31:0] value;
      int unsigned point  [2];
      int unsigned preload;
      real         rate;

      load_case("workload");
      send_frames();

      // The band is filled before START, so the first lines do not wait
      // for the host and every line can leave without a gap.
      load_command(load_start, "workload");
      preload = case_rows < 32 ? case_rows : 32;
      stream_rows(0, preload);
      start_command("workload");
      stream_begin(preload, case_rows);

      point[0] = case_lines / 4 < 8 ? case_lines / 4 : 8;
      point[1] = case_lines - 2;
      if (point[0] < 1 || point[1] <= point[0])
        bench_fail($sformatf("workload: %0d lines are too few to measure", case_lines));
      for (int i = 0; i < 2; i++) begin
        mon.wait_words(point[i] * line_words, stroke_budget_ns(), "workload");
        perf_sample(cycles[i], words[i]);
        if (words[i] >= case_lines * line_words)
          bench_fail($sformatf("workload: PERF after line %0d comes after the stroke", point[i]));
        if (i == 0) begin
          reg_read(REG_STROKE, value);
          if (value != STROKE_BUSY)
            bench_fail($sformatf("workload: STROKE 0x%08h inside the stroke, expected BUSY", value));
        end
      end
      if (cycles[1] <= cycles[0] || words[1] <= words[0])
        bench_fail($sformatf("workload: PERF counters do not advance (%0d/%0d to %0d/%0d)",
                             words[0], cycles[0], words[1], cycles[1]));
      rate = 16.0 * real'(words[1] - words[0]) / real'(cycles[1] - cycles[0]);
      $display("FIGURE pixels_per_cycle %0.2f", rate);
      $display("info: %0d words in %0d cycles between lines %0d and %0d", words[1] - words[0],
               cycles[1] - cycles[0], point[0], point[1]);
      if (rate < 13.6)
        bench_fail($sformatf("workload: %0.2f pixels per core cycle, below 13.6", rate));

      stroke_wait("workload");
      stroke_check("workload");

      test_spacing();
    endtask

    // Panel rows that some copy of the table touches.
    function automatic int unsigned touched_rows();
      logic [15:0] y_start;
      logic [15:0] y_end;
      int unsigned count;
      int unsigned height;
      height = setting[REG_PANEL][31:16];
      count  = 0;
      for (int unsigned row = 0; row < height; row++)
        for (int c = 0; c < int'(setting[REG_COPIES][7:0]); c++) begin
          y_start = table_word[4 * c][47:32];
          y_end   = table_word[4 * c][63:48];
          if (row >= y_start && row < y_end) begin
            count++;
            break;
          end
        end
      return count;
    endfunction

    // Every group of the spacing case takes one pass, all of its rows are
    // in the band before START and its copies start at least 50 groups
    // apart, beyond the prefetch time. Empty groups need no lane values, so
    // the stroke takes one cycle per group and two per touched row, plus at
    // most FILL_DRAIN for START and the fill and drain of the pipeline.
    task automatic test_spacing();
      localparam int unsigned FILL_DRAIN = 24;
      logic [31:0] value;
      logic [31:0] cycles;
      logic [31:0] words;
      int unsigned passes;
      int unsigned settle;
      int          tries;

      load_case("spacing");
      send_frames();
      load_command(load_start, "spacing");
      stream_rows(0, case_rows);

      // every row in the band
      tries = 0;
      do begin
        reg_read(REG_LOAD, value);
        tries++;
      end while (value[15:0] != load_start + 16'(case_rows) && tries < 8);
      if (value[15:0] != load_start + 16'(case_rows))
        bench_fail($sformatf("spacing: LOADED %0d before START, expected %0d", value[15:0],
                             load_start + 16'(case_rows)));

      start_command("spacing");
      stroke_wait("spacing");
      stroke_check("spacing");
      reg_expect(REG_UNDERRUNS, 32'h0, "spacing");

      // cycle budget
      perf_sample(cycles, words);
      passes = case_lines * line_words;
      settle = 2 * touched_rows();
      $display("info: spacing: %0d cycles for %0d passes and %0d settle cycles", cycles, passes, settle);
      if (cycles < passes + settle || cycles > passes + settle + FILL_DRAIN)
        bench_fail($sformatf("spacing: PERF_CYCLES %0d, expected %0d to %0d with empty groups at one a cycle",
                             cycles, passes + settle, passes + settle + FILL_DRAIN));
      bench_ok($sformatf("spacing: %0d cycles, empty groups issued at full rate", cycles));
    endtask

    task automatic test_idle();
      int unsigned edges;
      int unsigned preload;

      load_case("small");
      send_frames();

      // no stroke: the forwarded clock runs, nothing is sent, the ring answers
      edges = vif.mod_edges;
      #20000;
      if (vif.mod_edges - edges < 1990 || vif.mod_edges - edges > 2010)
        bench_fail($sformatf("idle: %0d mod_clk_out edges in 20 us", vif.mod_edges - edges));
      reg_expect(REG_ID, ID_VALUE, "idle");
      reg_expect(REG_THRESHOLD, setting[REG_THRESHOLD], "idle");
      reg_expect(REG_MOD_LINE, setting[REG_MOD_LINE], "idle");
      reg_expect(REG_STROKE, 32'h0, "idle");
      bench_ok("idle: mod_clk_out runs, mod_valid low, registers answer");

      // host data wakes the core
      #5000;
      load_command(load_start, "idle");
      #5000;
      preload = case_rows < 32 ? case_rows : 32;
      stream_rows(0, preload);
      #5000;
      reg_expect(REG_LOAD, {16'h0, load_start + 16'(preload)}, "idle: rows loaded while idle");
      bench_ok($sformatf("idle: %0d rows reach the band with the core idle", preload));

      #5000;
      start_command("idle");
      stream_begin(preload, case_rows);
      stroke_wait("idle");
      stroke_check("idle");

      // main gates held open
      setting_write(REG_CONTROL, 32'h0, "idle");
      #5000;
      run_stroke("idle, gates open");
      setting_write(REG_CONTROL, CONTROL_RESET, "idle");

      test_idle_ring();
      test_idle_close();
      test_idle_delay();
    endtask

    // ------------------------------------------------------------------
    // Table write and core reset over the ring with the core asleep
    // ------------------------------------------------------------------

    task automatic table_write(input logic [8:0] address, input logic [63:0] word, input string context_name);
      setting_write(REG_WARP_ADDR, 32'(address), context_name);
      setting_write(REG_WARP_LO, word[31:0], context_name);
      setting_write(REG_WARP_HI, word[63:32], context_name);
    endtask

    // A request frame lasts 48 clk_ring cycles, far longer than the 16
    // quiet cycles, so a core access after a quiet stretch meets a closed
    // gate, and so does every frame that follows it.
    task automatic test_idle_ring();
      localparam logic [8:0] ENTRY = 9'd1;
      logic [63:0] correct;
      logic [63:0] wrong;
      logic [15:0] stale_base;

      load_case("small");
      send_frames();
      if (!table_known[ENTRY])
        bench_fail($sformatf("idle_ring: case %s leaves table word %0d unwritten", case_name, ENTRY));

      // copy 0 with E five pixels off
      correct = table_word[ENTRY];
      wrong   = {correct[63:32], correct[31:0] + 32'h0005_0000};
      table_write(ENTRY, wrong, "idle_ring, wrong entry");

      // state for the reset to clear: rows of another base, receiver on
      stale_base = load_start + 16'd77;
      load_command(stale_base, "idle_ring");
      stream_rows(0, 4);
      reg_expect(REG_LOAD, {16'h0, stale_base + 16'd4}, "idle_ring: rows of the old base");
      setting_write(REG_CONTROL, CONTROL_RESET, "idle_ring, both idle enables");

      #(ASLEEP_NS);
      table_write(ENTRY, correct, "idle_ring, entry written asleep");
      bench_ok($sformatf("idle_ring: table word %0d written with the core asleep", ENTRY));

      #(ASLEEP_NS);
      soft_reset(CTRL_CORE_RESET, 1'b1, "idle_ring");
      ring.expect_refused(OP_READ, REG_STROKE, 32'h0, "idle_ring");
      soft_reset(CTRL_CORE_RESET, 1'b0, "idle_ring");

      reg_expect(REG_STROKE, 32'h0, "idle_ring: core after release");
      reg_expect(REG_LOAD, 32'h0, "idle_ring: core after release");
      reg_expect(REG_RETIRED, 32'h0, "idle_ring: core after release");
      reg_expect(REG_HOST_STATUS, 32'h0, "idle_ring: core after release");
      settings_kept("idle_ring");
      bench_ok("idle_ring: core reset from asleep, settings kept, receiver stopped");

      // the stroke must use the new entry
      #(ASLEEP_NS);
      run_stroke("idle_ring, stroke after the reset");
    endtask

    // ------------------------------------------------------------------
    // Ring access around the closing of the core's main gate
    // ------------------------------------------------------------------

    // The request's last bit is sampled offset_ns after the last byte of
    // a band word on the host port. The band write is the core's last
    // activity before the access, so the offset sets how far the quiet
    // count has gone when the request reaches the core. That last byte
    // falls on a rising edge of clk_in at the given phase of clk_core
    // (within an eighth of a period), and one low phase of clk_ring is
    // stretched to bring a rising edge of clk_ring to the last bit.
    task automatic close_access(input logic [1:0] op, input logic [7:0] addr, input logic [31:0] data,
                                input real offset_ns, input real core_phase, input logic [31:0] expected,
                                input string context_name, inout int gap_min, inout int gap_max);
      logic [31:0] value;
      logic [5:0]  status;
      string       action;
      real         core_edge;
      real         ring_edge;
      real         last_byte;
      real         last_bit;
      real         first_bit;
      real         phase_error;
      int unsigned first_cycle;
      int          gap;

      // rising edges that fix the grid of each clock
      @(posedge vif.clk_core);
      core_edge = $realtime;
      @(posedge vif.ring_clock);
      ring_edge = $realtime;
      @(posedge vif.host_clock);
      last_byte = $realtime;

      // room for the stretch ahead of the 48 bits of the frame
      while (last_byte + offset_ns < ring_edge + 52.0 * RING_PERIOD) last_byte += IN_PERIOD;
      forever begin
        phase_error = (last_byte - core_edge) / core_period - core_phase;
        phase_error = phase_error - $floor(phase_error + 0.5);
        if (phase_error > -0.125 && phase_error < 0.125) break;
        last_byte += IN_PERIOD;
      end
      last_bit  = last_byte + offset_ns;
      first_bit = last_bit - 48.0 * RING_PERIOD;
      vif.ring_stretch = (last_bit - ring_edge) - RING_PERIOD * $floor((last_bit - ring_edge) / RING_PERIOD);
      #(first_bit - RING_PERIOD / 2.0 - $realtime);

      ring.lock.get();
      fork
        ring.transfer_locked(op, addr, data, value, status);
        begin
          @(posedge vif.ring_clock);
          if ($realtime < first_bit - 0.01 || $realtime > first_bit + 0.01)
            bench_fail($sformatf("%s: frame starts at %0.3f ns, expected %0.3f ns", context_name, $realtime, first_bit));
          #1;
          first_cycle = vif.ring_cycle;

          // one band word, a byte on each clk_in edge up to last_byte
          #(last_byte - 8.5 * IN_PERIOD / 2.0 - $realtime);
          for (int b = 0; b < 8; b++) host.send_byte(8'($urandom));
          host.quiet();
          if ($realtime - 2.0 < last_byte - 0.01 || $realtime - 2.0 > last_byte + 0.01)
            bench_fail($sformatf("%s: last host byte at %0.3f ns, expected %0.3f ns", context_name, $realtime - 2.0, last_byte));
        end
      join
      ring.lock.put();

      action = op == OP_WRITE ? "write" : "read";
      if (status != 6'h0 || value != expected)
        bench_fail($sformatf("%s: %s %s with its last bit %0.3f ns after the last host byte answered 0x%08h status 0x%02h, expected 0x%08h status 0x00",
                             context_name, action, reg_name(addr), offset_ns, value, status, expected));

      gap = int'(vif.rx_start) - int'(first_cycle) - 48;
      if (gap < gap_min) gap_min = gap;
      if (gap > gap_max) gap_max = gap;
    endtask

    // The closing point cannot be seen at the pins, so every kind of
    // access is swept over a wide range, from 16 clk_core periods before
    // the last host byte to 20 after it in steps of half a period. Each
    // kind keeps its own phase of clk_core, so that from one offset to the
    // next the request reaches the core at most one quiet cycle later and
    // no cycle is skipped. The table words are written in one pass and
    // read back in a second.
    task automatic test_idle_close();
      localparam logic [8:0]  FIRST_WORD    = 9'd384;
      localparam logic [15:0] BASE_ROW      = 16'd700;
      localparam int          EARLY_PERIODS = 16;
      localparam int          LATE_PERIODS  = 20;
      localparam int          STEPS         = 2 * (EARLY_PERIODS + LATE_PERIODS) + 1;
      logic [31:0] low  [STEPS];
      logic [31:0] high [STEPS];
      real         step;
      real         offset;
      int          gap_min [4];
      int          gap_max [4];

      foreach (gap_min[i]) begin
        gap_min[i] = 1 << 30;
        gap_max[i] = -1;
      end
      step = core_period / 2.0;

      // rows of 64 band words hold every host word of the sweep
      setting_write(REG_IMAGE, {setting[REG_IMAGE][31:13], 13'd4096}, "idle_close");
      load_command(BASE_ROW, "idle_close");
      setting_write(REG_CONTROL, CONTROL_RESET, "idle_close, both idle enables");

      // write pass
      setting_write(REG_WARP_ADDR, 32'(FIRST_WORD), "idle_close");
      for (int j = 0; j < STEPS; j++) begin
        offset  = real'(j - 2 * EARLY_PERIODS) * step;
        low[j]  = 32'h9E37_79B9 * 32'(j + 1);
        high[j] = ~low[j] ^ {16'(j), 16'h5AA5};
        close_access(OP_WRITE, REG_WARP_LO, low[j], offset, 0.125, low[j], "idle_close, plain write",
                     gap_min[0], gap_max[0]);
        close_access(OP_WRITE, REG_WARP_HI, high[j], offset, 0.375, high[j], "idle_close, table write",
                     gap_min[1], gap_max[1]);
        table_word[FIRST_WORD + 9'(j)]  = {high[j], low[j]};
        table_known[FIRST_WORD + 9'(j)] = 1'b1;
      end
      reg_expect(REG_WARP_ADDR, 32'(FIRST_WORD) + 32'(STEPS), "idle_close, after the writes");

      // read pass
      setting_write(REG_WARP_ADDR, 32'(FIRST_WORD), "idle_close");
      for (int j = 0; j < STEPS; j++) begin
        offset = real'(j - 2 * EARLY_PERIODS) * step;
        close_access(OP_READ, REG_WARP_HI, 32'h0, offset, 0.625, high[j], "idle_close, table read",
                     gap_min[2], gap_max[2]);
        close_access(OP_READ, REG_WARP_LO, 32'h0, offset, 0.875, low[j], "idle_close, plain read",
                     gap_min[3], gap_max[3]);
      end
      table_addr = FIRST_WORD + 9'(STEPS);
      setting[REG_WARP_ADDR] = 32'(table_addr);
      reg_expect(REG_WARP_ADDR, setting[REG_WARP_ADDR], "idle_close, after the reads");

      // every host word of the sweep reached the band
      reg_expect(REG_LOAD, {16'h0, BASE_ROW + 16'(4 * STEPS / 64)}, "idle_close, rows loaded");

      $display("info: idle_close response gaps in clk_ring cycles, plain write %0d to %0d, table write %0d to %0d, table read %0d to %0d, plain read %0d to %0d",
               gap_min[0], gap_max[0], gap_min[1], gap_max[1], gap_min[2], gap_max[2], gap_min[3], gap_max[3]);
      bench_ok($sformatf("idle_close: %0d accesses at %0d offsets from %0.3f to %0.3f ns after the last host byte, data and status exact",
                         4 * STEPS, STEPS, -real'(EARLY_PERIODS) * core_period, real'(LATE_PERIODS) * core_period));
    endtask

    // ------------------------------------------------------------------
    // Response delay with the main gates closed
    // ------------------------------------------------------------------

    typedef enum int {CORE_WRITE, CORE_READ, TABLE_WRITE, TABLE_READ, MOD_WRITE} delay_kind_t;

    localparam int DELAY_KINDS = 5;

    function automatic string delay_kind_name(input delay_kind_t kind);
      case (kind)
        CORE_WRITE:  return "core write THRESHOLD";
        CORE_READ:   return "core read THRESHOLD";
        TABLE_WRITE: return "table write WARP_HI";
        TABLE_READ:  return "table read WARP_HI";
        default:     return "mod write MOD_LINE";
      endcase
    endfunction

    // Sets a one-off stretch of clk_ring so that the edge that samples the
    // last bit of the next request comes at the given phase of the domain
    // clock. That request starts on the next clk_ring edge, so its last
    // bit is sampled 49 edges from here.
    task automatic align_last_bit(input domain_t domain, input real domain_phase);
      real period;
      real clock_edge;
      real position;

      period = domain == DOM_MOD ? MOD_PERIOD : core_period;
      if (domain == DOM_MOD) @(posedge vif.clk_mod);
      else                   @(posedge vif.clk_core);
      clock_edge = $realtime;
      @(posedge vif.ring_clock);
      position = ($realtime + 49.0 * RING_PERIOD - clock_edge) / period;
      position = domain_phase - (position - $floor(position));
      vif.ring_stretch = period * (position - $floor(position));
    endtask

    // One access of the given kind after a quiet stretch, returning the
    // delay of its response. A table access first sets the address, and
    // a table write its low half, in frames that are not measured.
    task automatic delay_access(input delay_kind_t kind, input logic [8:0] word_address, input real domain_phase,
                                input string context_name, output int delay);
      logic [31:0] low;
      logic [31:0] high;

      low  = 32'h6A09_E667 ^ 32'(word_address);
      high = 32'hBB67_AE85 ^ {word_address, 23'h0};
      if (kind == TABLE_WRITE || kind == TABLE_READ)
        setting_write(REG_WARP_ADDR, 32'(word_address), context_name);
      if (kind == TABLE_WRITE)
        setting_write(REG_WARP_LO, low, context_name);
      #(ASLEEP_NS);

      align_last_bit(kind == MOD_WRITE ? DOM_MOD : DOM_CORE, domain_phase);
      case (kind)
        CORE_WRITE:  setting_write(REG_THRESHOLD, setting[REG_THRESHOLD], context_name);
        CORE_READ:   reg_expect(REG_THRESHOLD, setting[REG_THRESHOLD], context_name);
        TABLE_WRITE: setting_write(REG_WARP_HI, high, context_name);
        TABLE_READ:  reg_expect(REG_WARP_HI, table_word[word_address][63:32], context_name);
        default:     setting_write(REG_MOD_LINE, setting[REG_MOD_LINE], context_name);
      endcase
      delay = ring.response_delay;

      // a table read loads WARP_LO and steps WARP_ADDR
      if (kind == TABLE_READ) begin
        table_lo               = table_word[word_address][31:0];
        table_addr             = word_address + 9'd1;
        setting[REG_WARP_LO]   = table_lo;
        setting[REG_WARP_ADDR] = 32'(table_addr);
      end
      $display("info: %s, %s at phase %0.3f, %0d clk_ring cycles", context_name, delay_kind_name(kind),
               domain_phase, delay);
    endtask

    // Every kind of access is measured at four phases of its domain clock,
    // first with both idle enables clear and then with both set. In the
    // second pass each measured request follows a quiet stretch far longer
    // than the 16 cycles that close the gate. The rule judged for each
    // kind is that the latest response with the gate closed starts at most
    // one clk_ring cycle after the earliest with the gate open. The
    // plusarg +wake_allowance=N replaces the one cycle.
    task automatic test_idle_delay();
      localparam logic [8:0] FIRST_WORD = 9'd480;
      localparam int         REPEATS    = 4;
      int          awake_min  [DELAY_KINDS];
      int          awake_max  [DELAY_KINDS];
      int          asleep_min [DELAY_KINDS];
      int          asleep_max [DELAY_KINDS];
      int          allowance;
      int          delay;
      real         domain_phase;
      logic        asleep;
      string       context_name;
      logic [8:0]  word_address;
      delay_kind_t kind;

      if (!$value$plusargs("wake_allowance=%d", allowance)) allowance = 1;
      foreach (awake_min[k]) begin
        awake_min[k]  = 1 << 30;
        awake_max[k]  = -1;
        asleep_min[k] = 1 << 30;
        asleep_max[k] = -1;
      end

      for (int pass = 0; pass < 2; pass++) begin
        asleep       = pass == 1;
        context_name = asleep ? "idle_delay asleep" : "idle_delay awake";
        setting_write(REG_CONTROL, asleep ? CONTROL_RESET : 32'h0, context_name);

        for (int r = 0; r < REPEATS; r++) begin
          domain_phase = (real'(r) + 0.5) / real'(REPEATS);
          word_address = FIRST_WORD + 9'(REPEATS * pass + r);
          for (int k = 0; k < DELAY_KINDS; k++) begin
            kind = delay_kind_t'(k);
            delay_access(kind, word_address, domain_phase, context_name, delay);
            if (asleep) begin
              if (delay < asleep_min[k]) asleep_min[k] = delay;
              if (delay > asleep_max[k]) asleep_max[k] = delay;
            end else begin
              if (delay < awake_min[k]) awake_min[k] = delay;
              if (delay > awake_max[k]) awake_max[k] = delay;
            end
          end
        end
      end

      // judged per kind
      for (int k = 0; k < DELAY_KINDS; k++) begin
        kind = delay_kind_t'(k);
        if (asleep_max[k] > awake_min[k] + allowance)
          bench_fail($sformatf("idle_delay: %s response starts %0d clk_ring cycles after the last request bit with the gate closed, %0d with it open, allowed %0d more",
                               delay_kind_name(kind), asleep_max[k], awake_min[k], allowance));
        else
          bench_ok($sformatf("idle_delay: %s response %0d to %0d clk_ring cycles awake, %0d to %0d asleep, allowed %0d more",
                             delay_kind_name(kind), awake_min[k], awake_max[k], asleep_min[k], asleep_max[k], allowance));
      end
    endtask

    // ------------------------------------------------------------------
    // Soft reset of the core
    // ------------------------------------------------------------------

    // Starts a stroke with half of its rows in the band and the rest on
    // the way, then waits a random part of the stroke. The ring accesses to
    // the domain, START included, leave the count with the given parity.
    task automatic start_for_reset(input string phase, input domain_t domain, input int parity);
      logic [31:0] value;
      int unsigned preload;
      int unsigned lead;

      load_command(load_start, phase);
      preload = case_rows < 32 ? case_rows / 2 : 16;
      stream_rows(0, preload);
      reg_read(REG_MOD_STATUS, value);
      mod_lines_before = value[31:16];
      underflow_before = value[0];
      mon.arm();
      set_parity(domain, domain == DOM_CORE ? parity ^ 1 : parity);
      ring.write_expect(REG_STROKE, 32'h1, STROKE_BUSY, phase);
      stream_begin(preload, case_rows);
      lead = $urandom % 24;
      ring.wait_cycles(lead);
      mon.cut_allowed = 1'b1;
      $display("info: %s: reset requested %0d clk_ring cycles after START, %0d words out, %0d bytes sent",
               phase, lead, mon.received, host.bytes_sent);
    endtask

    // ------------------------------------------------------------------
    // Soft reset of the core
    // ------------------------------------------------------------------

    task automatic core_reset_phase(input string phase, input int parity, input logic in_stroke);
      logic [31:0] dropped;
      int unsigned sent;

      if (in_stroke) begin
        start_for_reset(phase, DOM_CORE, parity);
      end else begin
        set_parity(DOM_CORE, parity);
        #3000;
      end

      soft_reset(CTRL_CORE_RESET, 1'b1, phase);
      stream_abort = 1'b1;
      mon.abandon();
      if (in_stroke)
        $display("info: %s: core in reset with %0d words out", phase, mon.received);
      stream_kill();

      // core registers, LOAD and START refused
      ring.expect_refused(OP_READ,  REG_STROKE,    32'h0, phase);
      ring.expect_refused(OP_WRITE, REG_THRESHOLD, setting[REG_THRESHOLD] ^ 32'h0155, phase);
      ring.expect_refused(OP_WRITE, REG_LOAD,      32'(load_start + 16'd7), phase);
      ring.expect_refused(OP_WRITE, REG_STROKE,    32'h1, phase);

      // bytes meet a stopped receiver
      reg_read(REG_HOST_DROP, dropped);
      flood(40, sent);
      reg_expect(REG_HOST_DROP, dropped + sent, $sformatf("%s: bytes in reset", phase));
      reg_expect(REG_HOST_STATUS, 32'h0, phase);
      #1000;

      soft_reset(CTRL_CORE_RESET, 1'b0, phase);
      reg_expect(REG_STROKE, 32'h0, $sformatf("%s: first frame after release", phase));
      reg_expect(REG_LOAD, 32'h0, phase);
      reg_expect(REG_RETIRED, 32'h0, phase);
      reg_expect(REG_UNDERRUNS, 32'h0, phase);
      reg_expect(REG_PERF_CYCLES, 32'h0, phase);
      reg_expect(REG_PERF_WORDS, 32'h0, phase);
      reg_expect(REG_HOST_STATUS, 32'h0, phase);
      settings_kept(phase);
      bench_ok($sformatf("%s: core cleared, settings kept, receiver stopped", phase));

      run_stroke($sformatf("%s, stroke after release", phase));
    endtask

    task automatic test_reset_core();
      load_case("small");
      send_frames();
      core_reset_phase("reset_core in stroke, even", 0, 1'b1);
      core_reset_phase("reset_core in stroke, odd", 1, 1'b1);
      core_reset_phase("reset_core idle, odd", 1, 1'b0);
      core_reset_phase("reset_core idle, even", 0, 1'b0);
    endtask

    // ------------------------------------------------------------------
    // Soft reset of the modulator domain
    // ------------------------------------------------------------------

    task automatic mod_reset_phase(input string phase, input int parity, input logic in_stroke);
      logic [31:0] value;
      int unsigned stop_line;
      int unsigned requests;
      int          min_lines;

      if (in_stroke) begin
        start_for_reset(phase, DOM_MOD, parity);
      end else begin
        set_parity(DOM_MOD, parity);
        #3000;
      end

      soft_reset(CTRL_MOD_RESET, 1'b1, phase);
      stop_line = mon.received / line_words;
      mon.abandon();
      if (in_stroke)
        $display("info: %s: modulator in reset with %0d words out", phase, mon.received);
      reg_expect(REG_ID, ID_VALUE, phase);
      ring.expect_refused(OP_READ,  REG_MOD_STATUS, 32'h0, phase);
      ring.expect_refused(OP_WRITE, REG_MOD_LINE,   setting[REG_MOD_LINE] ^ 32'h0003_0005, phase);
      #1000;

      // words may follow once the release request has been received
      requests = ring.requests_sent;
      if (in_stroke)
        fork
          begin
            while (ring.requests_sent == requests) #1;
            mon.start_resync();
          end
        join_none
      soft_reset(CTRL_MOD_RESET, 1'b0, phase);
      reg_read(REG_MOD_STATUS, value);
      if (value[0]) bench_fail($sformatf("%s: UNDERFLOW 1 after MOD_RESET", phase));
      if (!in_stroke && value != 32'h0)
        bench_fail($sformatf("%s: MOD_STATUS 0x%08h after MOD_RESET, expected 0", phase, value));
      underflow_before = 1'b0;
      reg_expect(REG_MOD_LINE, setting[REG_MOD_LINE], phase);

      if (in_stroke) begin
        wait_idle(phase);
        mon.wait_quiet(200, stroke_budget_ns(), phase);
        stream_end();
        min_lines = int'(case_lines) - int'(stop_line) - 2 - (OUT_DEPTH + int'(line_words) - 1) / int'(line_words);
        mon.finish_resync(min_lines > 0 ? min_lines : 0, phase);
        stroke_check(phase, 1'b0);
      end
      bench_ok($sformatf("%s: mod_valid low in reset, UNDERFLOW cleared, settings kept", phase));

      run_stroke($sformatf("%s, stroke after release", phase));
    endtask

    task automatic test_reset_mod();
      load_case("edges");
      send_frames();
      mod_reset_phase("reset_mod idle, even", 0, 1'b0);
      mod_reset_phase("reset_mod idle, odd", 1, 1'b0);
      mod_reset_phase("reset_mod in stroke, odd", 1, 1'b1);
      mod_reset_phase("reset_mod in stroke, even", 0, 1'b1);
    endtask

    // ------------------------------------------------------------------
    // Soft reset of the host receiver
    // ------------------------------------------------------------------

    // Stop, clear and reset each reach clk_in through two synchronizer
    // stages and are acknowledged before the next step, so with clk_in
    // given one pulse at a time the IN_RESET response needs six pulses.
    task automatic in_reset_stepped(input string phase);
      int unsigned requests;
      int unsigned responses;
      int unsigned pulses;
      logic        answered;

      vif.in_stepped = 1'b1;
      requests       = ring.requests_sent;
      responses      = vif.rx_count;
      answered       = 1'b0;
      fork
        begin
          soft_reset(CTRL_IN_RESET, 1'b1, phase);
          answered = 1'b1;
        end
      join_none

      while (ring.requests_sent == requests) ring.wait_cycles(1);
      pulses = 0;
      forever begin
        ring.wait_cycles(IN_STEP_CYCLES);
        if (vif.rx_count != responses || vif.rx_active) break;
        if (pulses == 2 * IN_RESET_PULSES)
          bench_fail($sformatf("%s: no IN_RESET response after %0d clk_in pulses", phase, pulses));
        vif.in_pulses_asked = vif.in_pulses_asked + 1;
        pulses++;
      end
      if (pulses < IN_RESET_PULSES)
        bench_fail($sformatf("%s: IN_RESET answered after %0d clk_in pulses, expected at least %0d",
                             phase, pulses, IN_RESET_PULSES));

      vif.in_stepped = 1'b0;
      while (!answered) ring.wait_cycles(1);
      bench_ok($sformatf("%s: IN_RESET answered after %0d clk_in pulses", phase, pulses));
    endtask

    // Bytes sent while the receiver is in reset must not reach the FIFO,
    // and the reset clears HOST_DROPPED.
    task automatic in_reset_window(input string phase, input logic stepped = 1'b0);
      logic [31:0] loaded;
      logic [31:0] earlier;
      logic [31:0] dropped;
      int unsigned sent;
      int unsigned in_reset;

      reg_read(REG_HOST_DROP, earlier);
      if (stepped)
        in_reset_stepped(phase);
      else
        soft_reset(CTRL_IN_RESET, 1'b1, phase);
      stream_abort = 1'b1;
      stream_kill();
      reg_read(REG_LOAD, loaded);
      flood(16 * row_words + 24, in_reset);
      ring.wait_cycles(4);
      reg_expect(REG_LOAD, loaded, $sformatf("%s: bytes in reset", phase));

      // receiver registers and LOAD refused
      ring.expect_refused(OP_READ,  REG_HOST_STATUS, 32'h0, phase);
      ring.expect_refused(OP_READ,  REG_HOST_DROP,   32'h0, phase);
      ring.expect_refused(OP_WRITE, REG_LOAD,        32'(loaded[15:0] + 16'd3), phase);

      soft_reset(CTRL_IN_RESET, 1'b0, phase);
      reg_expect(REG_HOST_STATUS, 32'h0, $sformatf("%s: first frame after release", phase));
      reg_read(REG_HOST_DROP, dropped);
      if (dropped != 0)
        bench_fail($sformatf("%s: HOST_DROPPED %0d after the release, expected 0 (%0d before, %0d bytes sent in reset)",
                             phase, dropped, earlier, in_reset));
      reg_expect(REG_LOAD, loaded, $sformatf("%s: LOAD refused in reset", phase));
      flood(24, sent);
      reg_expect(REG_HOST_DROP, dropped + sent, $sformatf("%s: bytes before LOAD", phase));
      bench_ok($sformatf("%s: receiver stopped, HOST_DROPPED %0d to %0d, bytes counted", phase, earlier, dropped));
    endtask

    task automatic test_reset_in();
      logic [31:0] value;
      logic [15:0] restart;
      int unsigned cut;
      int unsigned preload;
      int unsigned lead;

      load_case("small");
      send_frames();
      preload = case_rows < 32 ? case_rows : 32;

      // mid-row during the load, odd
      set_parity(DOM_IN, 1);
      load_command(load_start, "reset_in mid-row");
      byte_gap = 7;
      cut = preload * row_words * 8 * (byte_gap + 1);
      cut = cut > 400 ? $urandom % (cut - 400) : 0;
      stream_begin(0, preload);
      #(real'(cut) * IN_PERIOD / 2.0);
      $display("info: reset_in mid-row: IN_RESET requested after %0d byte slots", cut);
      in_reset_window("reset_in mid-row");
      byte_gap = 0;

      // LOAD restarts at the first row that the band lacks
      reg_read(REG_LOAD, value);
      restart = case_rows <= 32 ? value[15:0] : load_start;
      if (index_diff(restart, load_start) < 0 || index_diff(restart, load_start) > int'(preload))
        bench_fail($sformatf("reset_in mid-row: LOADED %0d outside the rows sent", restart));
      $display("info: reset_in mid-row: host restarts at row %0d", index_diff(restart, load_start));
      load_command(restart, "reset_in restart");
      stream_rows(index_diff(restart, load_start), preload);
      start_command("reset_in restart");
      stream_begin(preload, case_rows);
      stroke_wait("reset_in restart");
      stroke_check("reset_in restart");

      // during a stroke with every row in the band and bytes arriving, even
      if (case_rows <= 32) begin
        load_command(load_start, "reset_in in stroke");
        stream_rows(0, case_rows);
        reg_read(REG_MOD_STATUS, value);
        mod_lines_before = value[31:16];
        underflow_before = value[0];
        mon.arm();
        set_parity(DOM_IN, 0);
        ring.write_expect(REG_STROKE, 32'h1, STROKE_BUSY, "reset_in in stroke");
        stream_abort   = 1'b0;
        stream_running = 1'b1;
        fork
          begin
            int unsigned sent;
            flood(100000, sent);
            stream_running = 1'b0;
          end
        join_none
        lead = $urandom % 16;
        ring.wait_cycles(lead);
        $display("info: reset_in in stroke: reset requested %0d clk_ring cycles after START, %0d words out",
                 lead, mon.received);
        in_reset_window("reset_in in stroke");
        mon.wait_words(case_lines * line_words, stroke_budget_ns(), "reset_in in stroke");
        reg_expect(REG_STROKE, STROKE_DONE, "reset_in in stroke");
        bench_ok("reset_in in stroke: output exact across the reset");
      end

      // idle, both parities
      set_parity(DOM_IN, 0);
      #3000;
      in_reset_window("reset_in idle, even");
      set_parity(DOM_IN, 1);
      #3000;
      in_reset_window("reset_in idle, odd", 1'b1);
      run_stroke("reset_in, stroke after release");
    endtask

    // ------------------------------------------------------------------
    // Chip reset at stepped offsets
    // ------------------------------------------------------------------

    task automatic reset_values(input string context_name, input logic every = 1'b1);
      reg_expect(REG_ID,          ID_VALUE,        context_name);
      reg_expect(REG_CONTROL,     CONTROL_RESET,   context_name);
      reg_expect(REG_IMAGE,       32'h0,           context_name);
      reg_expect(REG_STROKE,      32'h0,           context_name);
      reg_expect(REG_LOAD,        32'h0,           context_name);
      reg_expect(REG_HOST_STATUS, 32'h0,           context_name);
      reg_expect(REG_HOST_DROP,   32'h0,           context_name);
      reg_expect(REG_MOD_LINE,    MOD_LINE_RESET,  context_name);
      reg_expect(REG_MOD_STATUS,  32'h0,           context_name);
      if (every) begin
        reg_expect(REG_PANEL,       32'h0,           context_name);
        reg_expect(REG_COPIES,      32'h0,           context_name);
        reg_expect(REG_THRESHOLD,   THRESHOLD_RESET, context_name);
        reg_expect(REG_RETIRED,     32'h0,           context_name);
        reg_expect(REG_UNDERRUNS,   32'h0,           context_name);
        reg_expect(REG_WARP_ADDR,   32'h0,           context_name);
        reg_expect(REG_WARP_LO,     32'h0,           context_name);
        reg_expect(REG_PERF_CYCLES, 32'h0,           context_name);
        reg_expect(REG_PERF_WORDS,  32'h0,           context_name);
      end
      bench_ok($sformatf("%s: %s registers at reset values", context_name, every ? "all" : "status"));
    endtask

    task automatic test_reset_all();
      int unsigned steps;
      real         step_ns;
      real         offset;
      string       phase;

      if (!$value$plusargs("resets=%d", steps)) steps = 6;
      step_ns = core_period * 0.85;
      load_case("small");

      for (int k = 0; k < steps; k++) begin
        phase = $sformatf("reset_all step %0d", k);
        send_frames();
        load_command(load_start, phase);
        start_command(phase);
        stream_begin(0, case_rows);
        mon.wait_words(line_words / 2 + $urandom % line_words, stroke_budget_ns(), phase);

        // rst_n falls at a stepped offset from a core edge, ring idle
        ring.lock.get();
        @(posedge vif.clk_core);
        offset = real'(k) * step_ns + real'($urandom % 1000) / 1000.0;
        #(offset);
        stream_abort      = 1'b1;
        mon.cut_allowed   = 1'b1;
        vif.judge         = 1'b0;
        vif.drive_rst_n   = 1'b0;
        #0.5;
        mon.abandon();
        mon.judge         = 1'b0;
        vif.in_chip_reset = 1'b1;
        #(RESET_NS - 0.5);
        vif.drive_rst_n   = 1'b1;
        vif.in_chip_reset = 1'b0;
        $display("info: %s: rst_n low for %0.1f ns from %0.3f ns after a core edge, %0d words out",
                 phase, RESET_NS, offset, mon.received);
        ring.lock.put();
        stream_kill();
        after_reset();
        reset_values(phase, k == 0 || k == steps - 1);
      end

      send_frames();
      run_stroke("reset_all, stroke after the last reset");

      core_mod_together("reset_all core and mod");
      core_in_together("reset_all core and in");
      all_together("reset_all all three");

      stalled_resets();
    endtask

    // ------------------------------------------------------------------
    // Soft resets together
    // ------------------------------------------------------------------

    // Stroke under way with the host sending rows at a quarter of the
    // port rate, so that the reset meets both a line and a row.
    task automatic start_for_pair(input string phase, input domain_t domain, input int parity);
      logic [31:0] value;

      load_command(load_start, phase);
      reg_read(REG_MOD_STATUS, value);
      mod_lines_before = value[31:16];
      underflow_before = value[0];
      mon.arm();
      mon.cut_allowed = 1'b1;
      set_parity(domain, domain == DOM_CORE ? parity ^ 1 : parity);
      ring.write_expect(REG_STROKE, 32'h1, STROKE_BUSY, phase);
      byte_gap = 3;
      stream_begin(0, case_rows);
      mon.wait_words(line_words / 2 + $urandom % line_words, stroke_budget_ns(), phase);
    endtask

    // One CONTROL write sets the resets. The case means nothing unless
    // the stroke and the host rows are still under way at its response.
    task automatic pair_set(input logic [31:0] bits, input string phase);
      int unsigned words_out;
      int unsigned rows_out;
      logic        sending;

      soft_reset(bits, 1'b1, phase);
      words_out = mon.received;
      rows_out  = rows_sent;
      sending   = stream_running;
      stream_abort = 1'b1;
      mon.abandon();
      stream_kill();
      byte_gap = 0;
      $display("info: %s: CONTROL 0x%08h answered with %0d words out and %0d rows sent",
               phase, control_value, words_out, rows_out);
      if (words_out >= case_lines * line_words)
        bench_fail($sformatf("%s: stroke over before the reset took effect", phase));
      if (!sending || rows_out >= case_rows)
        bench_fail($sformatf("%s: host rows over before the reset took effect", phase));
    endtask

    // Core state after CORE_RESET is released, receiver still stopped.
    task automatic core_released(input string phase);
      logic [31:0] dropped;
      int unsigned sent;

      reg_expect(REG_LOAD,        32'h0, $sformatf("%s: core after release", phase));
      reg_expect(REG_RETIRED,     32'h0, $sformatf("%s: core after release", phase));
      reg_expect(REG_UNDERRUNS,   32'h0, $sformatf("%s: core after release", phase));
      reg_expect(REG_HOST_STATUS, 32'h0, $sformatf("%s: core after release", phase));
      reg_read(REG_HOST_DROP, dropped);
      flood(24, sent);
      reg_expect(REG_HOST_DROP, dropped + sent, $sformatf("%s: bytes before LOAD", phase));
      settings_kept(phase);
    endtask

    // CORE_RESET and MOD_RESET in one write, MOD_RESET released first.
    task automatic core_mod_together(input string phase);
      start_for_pair(phase, DOM_MOD, 1);
      pair_set(CTRL_CORE_RESET | CTRL_MOD_RESET, phase);
      ring.expect_refused(OP_READ,  REG_STROKE,     32'h0, phase);
      ring.expect_refused(OP_WRITE, REG_LOAD,       32'(load_start), phase);
      ring.expect_refused(OP_READ,  REG_MOD_STATUS, 32'h0, phase);
      ring.expect_refused(OP_WRITE, REG_MOD_LINE,   setting[REG_MOD_LINE] ^ 32'h0003_0005, phase);
      reg_expect(REG_HOST_STATUS, 32'h0, phase);

      // The output FIFO stays stopped while CORE_RESET holds its write
      // side, so the monitor fails on any word from here on.
      soft_reset(CTRL_MOD_RESET, 1'b0, phase);
      reg_expect(REG_MOD_STATUS, 32'h0, $sformatf("%s: first frame after the MOD_RESET release", phase));
      reg_expect(REG_MOD_LINE, setting[REG_MOD_LINE], phase);
      ring.expect_refused(OP_READ, REG_UNDERRUNS, 32'h0, phase);
      #5000;
      reg_expect(REG_MOD_STATUS, 32'h0, $sformatf("%s: no line with CORE_RESET held", phase));
      bench_ok($sformatf("%s: modulator released, mod_valid low while CORE_RESET holds the output FIFO", phase));

      soft_reset(CTRL_CORE_RESET, 1'b0, phase);
      reg_expect(REG_STROKE, 32'h0, $sformatf("%s: first frame after the CORE_RESET release", phase));
      core_released(phase);
      bench_ok($sformatf("%s: core cleared, settings kept, receiver stopped", phase));
      run_stroke($sformatf("%s, stroke after release", phase));
    endtask

    // CORE_RESET and IN_RESET in one write during a row, IN_RESET
    // released first.
    task automatic core_in_together(input string phase);
      int unsigned sent;

      start_for_pair(phase, DOM_IN, 1);
      pair_set(CTRL_CORE_RESET | CTRL_IN_RESET, phase);
      ring.expect_refused(OP_READ,  REG_HOST_STATUS, 32'h0, phase);
      ring.expect_refused(OP_READ,  REG_HOST_DROP,   32'h0, phase);
      ring.expect_refused(OP_WRITE, REG_LOAD,        32'(load_start), phase);
      ring.expect_refused(OP_WRITE, REG_STROKE,      32'h1, phase);
      reg_expect(REG_MOD_LINE, setting[REG_MOD_LINE], phase);
      flood(40, sent);

      // receiver back, host FIFO still held by CORE_RESET
      soft_reset(CTRL_IN_RESET, 1'b0, phase);
      reg_expect(REG_HOST_DROP, 32'h0, $sformatf("%s: first frame after the IN_RESET release", phase));
      reg_expect(REG_HOST_STATUS, 32'h0, phase);
      flood(24, sent);
      reg_expect(REG_HOST_DROP, 32'(sent), $sformatf("%s: bytes with CORE_RESET held", phase));
      reg_expect(REG_HOST_STATUS, 32'h0, $sformatf("%s: bytes with CORE_RESET held", phase));
      ring.expect_refused(OP_WRITE, REG_LOAD, 32'(load_start), phase);
      bench_ok($sformatf("%s: receiver released, %0d bytes dropped and counted while CORE_RESET holds the host FIFO",
                         phase, sent));

      soft_reset(CTRL_CORE_RESET, 1'b0, phase);
      reg_expect(REG_STROKE, 32'h0, $sformatf("%s: first frame after the CORE_RESET release", phase));
      core_released(phase);
      bench_ok($sformatf("%s: core cleared, settings kept, receiver stopped", phase));
      run_stroke($sformatf("%s, stroke after release", phase));
    endtask

    // Every soft reset set in one write and cleared in one write.
    task automatic all_together(input string phase);
      logic [31:0] all_resets;
      int unsigned sent;

      all_resets = CTRL_CORE_RESET | CTRL_MOD_RESET | CTRL_IN_RESET;
      start_for_pair(phase, DOM_CORE, 0);
      pair_set(all_resets, phase);
      reg_expect(REG_CONTROL, control_value, phase);
      ring.expect_refused(OP_WRITE, REG_STROKE,     32'h1, phase);
      ring.expect_refused(OP_WRITE, REG_LOAD,       32'(load_start), phase);
      ring.expect_refused(OP_READ,  REG_HOST_DROP,  32'h0, phase);
      ring.expect_refused(OP_READ,  REG_MOD_STATUS, 32'h0, phase);
      flood(40, sent);

      soft_reset(all_resets, 1'b0, phase);
      reg_expect(REG_HOST_DROP, 32'h0, $sformatf("%s: first frame after the release", phase));
      reg_expect(REG_MOD_STATUS, 32'h0, phase);
      reg_expect(REG_STROKE, 32'h0, phase);
      core_released(phase);
      bench_ok($sformatf("%s: every domain cleared, settings kept, receiver stopped", phase));
      run_stroke($sformatf("%s, stroke after release", phase));
    endtask

    // ------------------------------------------------------------------
    // Soft resets in a stalled stroke, asleep and back to back
    // ------------------------------------------------------------------

    // Starts a stroke with the transmitter held and returns once the core
    // stands at the output FIFO threshold, with PERF_CYCLES and PERF_WORDS
    // unchanged across two samples. The monitor expects no word from here.
    task automatic stall_stroke(input string phase, output int unsigned words);
      logic [31:0] value;
      logic [31:0] cycles  [2];
      logic [31:0] written [2];
      int          tries;

      setting_write(REG_MOD_LINE, MOD_LINE_HOLD, phase);
      load_command(load_start, phase);
      reg_read(REG_MOD_STATUS, value);
      mod_lines_before = value[31:16];
      underflow_before = value[0];
      // words counted from this stroke, none expected
      mon.arm();
      mon.abandon();
      ring.write_expect(REG_STROKE, 32'h1, STROKE_BUSY, phase);
      stream_begin(0, case_rows);

      tries = 0;
      #10000;
      perf_sample(cycles[1], written[1]);
      do begin
        cycles[0]  = cycles[1];
        written[0] = written[1];
        #2000;
        perf_sample(cycles[1], written[1]);
        tries++;
      end while ((cycles[1] != cycles[0] || written[1] != written[0]) && tries < 20);
      if (cycles[1] != cycles[0] || written[1] != written[0] ||
          written[1] < OUT_DEPTH - OUT_MARGIN || written[1] > OUT_DEPTH)
        bench_fail($sformatf("%s: no stall at the output FIFO threshold, PERF_WORDS %0d to %0d, PERF_CYCLES %0d to %0d",
                             phase, written[0], written[1], cycles[0], cycles[1]));
      if (written[1] >= case_lines * line_words)
        bench_fail($sformatf("%s: %0d words fill the whole stroke, no stall inside it", phase, written[1]));
      words = written[1];
      $display("info: %s: core stalled with %0d of %0d words written, PERF_CYCLES held at %0d, %0d rows sent",
               phase, words, case_lines * line_words, cycles[1], rows_sent);
    endtask

    // The ring is held across both CONTROL frames, so the clearing request
    // follows the setting response at once and the reset is as short as
    // the sequence allows. With host_stop the host stops sending as soon
    // as the reset has taken effect.
    task automatic soft_pulse(input logic [31:0] bits, input logic host_stop, input string context_name,
                              output logic sending);
      logic [31:0] value [2];
      logic [5:0]  status [2];
      logic [31:0] held;

      held = control_value | bits;
      ring.lock.get();
      ring.access_locked(OP_WRITE, REG_CONTROL, held, value[0], status[0]);
      sending = stream_running;
      if (host_stop) stream_abort = 1'b1;
      ring.access_locked(OP_WRITE, REG_CONTROL, control_value, value[1], status[1]);
      ring.lock.put();
      if (status[0] != 6'h0 || value[0] != held || status[1] != 6'h0 || value[1] != control_value)
        bench_fail($sformatf("%s: CONTROL 0x%08h then 0x%08h answered 0x%08h status 0x%02h, 0x%08h status 0x%02h",
                             context_name, held, control_value, value[0], status[0], value[1], status[1]));
    endtask

    // Core state after CORE_RESET is released: stroke, loader and counters
    // cleared, receiver stopped.
    task automatic core_cleared(input string phase);
      string context_name;
      context_name = $sformatf("%s: core after release", phase);
      reg_expect(REG_STROKE,      32'h0, $sformatf("%s: first frame after release", phase));
      reg_expect(REG_LOAD,        32'h0, context_name);
      reg_expect(REG_RETIRED,     32'h0, context_name);
      reg_expect(REG_UNDERRUNS,   32'h0, context_name);
      reg_expect(REG_PERF_CYCLES, 32'h0, context_name);
      reg_expect(REG_PERF_WORDS,  32'h0, context_name);
      reg_expect(REG_HOST_STATUS, 32'h0, context_name);
    endtask

    task automatic mod_unchanged(input string context_name);
      reg_expect(REG_MOD_STATUS, {mod_lines_before, 15'h0, underflow_before}, context_name);
    endtask

    // CORE_RESET held in a stalled stroke. The transmitter is let go while
    // the core is still in reset, so a word left in the flushed output
    // FIFO would reach the monitor, which expects none.
    task automatic stalled_core(input string phase, input logic [31:0] line_setting);
      logic [31:0] dropped;
      int unsigned words;
      int unsigned sent;

      stall_stroke(phase, words);
      soft_reset(CTRL_CORE_RESET, 1'b1, phase);
      stream_abort = 1'b1;
      stream_kill();

      // no transfer on any port
      ring.expect_refused(OP_READ,  REG_PERF_WORDS, 32'h0, phase);
      ring.expect_refused(OP_WRITE, REG_LOAD,       32'(load_start), phase);
      ring.expect_refused(OP_WRITE, REG_STROKE,     32'h1, phase);
      reg_read(REG_HOST_DROP, dropped);
      flood(40, sent);
      reg_expect(REG_HOST_DROP, dropped + sent, $sformatf("%s: bytes in reset", phase));
      setting_write(REG_MOD_LINE, line_setting, phase);
      #2000;

      soft_reset(CTRL_CORE_RESET, 1'b0, phase);
      core_cleared(phase);
      settings_kept(phase);
      mod_unchanged($sformatf("%s: transmitter free since the reset", phase));
      bench_ok($sformatf("%s: core cleared from a stall at %0d words, no stale word, settings kept", phase, words));
      run_stroke($sformatf("%s, stroke after release", phase));
    endtask

    // Every soft reset in one write during a stalled stroke.
    task automatic stalled_all(input string phase, input logic [31:0] line_setting);
      logic [31:0] all_resets;
      int unsigned words;
      int unsigned sent;

      all_resets = CTRL_CORE_RESET | CTRL_MOD_RESET | CTRL_IN_RESET;
      stall_stroke(phase, words);
      soft_reset(all_resets, 1'b1, phase);
      stream_abort = 1'b1;
      stream_kill();

      ring.expect_refused(OP_WRITE, REG_STROKE,    32'h1, phase);
      ring.expect_refused(OP_WRITE, REG_LOAD,      32'(load_start), phase);
      ring.expect_refused(OP_READ,  REG_HOST_DROP, 32'h0, phase);
      ring.expect_refused(OP_WRITE, REG_MOD_LINE,  line_setting, phase);
      flood(40, sent);

      soft_reset(all_resets, 1'b0, phase);
      reg_expect(REG_HOST_DROP, 32'h0, $sformatf("%s: first frame after release", phase));
      core_cleared(phase);
      settings_kept(phase);
      setting_write(REG_MOD_LINE, line_setting, phase);
      #2000;
      reg_expect(REG_MOD_STATUS, 32'h0, $sformatf("%s: transmitter free after release", phase));
      bench_ok($sformatf("%s: every domain cleared from a stall at %0d words, no stale word, settings kept",
                         phase, words));
      run_stroke($sformatf("%s, stroke after release", phase));
    endtask

    // Every soft reset in one write with both main gates closed. Each
    // domain holds state for the reset to clear: DONE and the PERF values
    // of the last stroke check, rows in the band with the receiver on, and
    // the lines sent.
    task automatic asleep_all(input string phase);
      logic [31:0] all_resets;
      logic [31:0] lines;
      int unsigned sent;

      all_resets = CTRL_CORE_RESET | CTRL_MOD_RESET | CTRL_IN_RESET;
      load_command(load_start, phase);
      stream_rows(0, 4);
      reg_read(REG_MOD_STATUS, lines);
      reg_expect(REG_LOAD, {16'h0, load_start + 16'd4}, phase);
      if (lines[31:16] == 0)
        bench_fail($sformatf("%s: MOD_STATUS counts no line, nothing to clear", phase));
      if (control_value != CONTROL_RESET)
        bench_fail($sformatf("%s: CONTROL 0x%08h, expected both idle enables", phase, control_value));
      #(ASLEEP_NS);

      soft_reset(all_resets, 1'b1, phase);
      ring.expect_refused(OP_READ,  REG_STROKE,      32'h0, phase);
      ring.expect_refused(OP_WRITE, REG_LOAD,        32'(load_start), phase);
      ring.expect_refused(OP_READ,  REG_HOST_STATUS, 32'h0, phase);
      ring.expect_refused(OP_WRITE, REG_MOD_LINE,    setting[REG_MOD_LINE] ^ 32'h0003_0005, phase);
      flood(40, sent);
      soft_reset(all_resets, 1'b0, phase);

      reg_expect(REG_HOST_DROP,  32'h0, $sformatf("%s: first frame after release", phase));
      reg_expect(REG_MOD_STATUS, 32'h0, phase);
      reg_expect(REG_CONTROL, CONTROL_RESET, phase);
      core_cleared(phase);
      settings_kept(phase);
      bench_ok($sformatf("%s: every domain cleared with both gates closed, settings kept", phase));

      #(ASLEEP_NS);
      run_stroke($sformatf("%s, stroke after release", phase));
    endtask

    // CORE_RESET back to back in a stalled stroke, with the host rows
    // still on their way.
    task automatic pulse_core(input string phase, input logic [31:0] line_setting);
      logic [31:0] dropped;
      int unsigned words;
      int unsigned sent;
      logic        sending;

      stall_stroke(phase, words);
      soft_pulse(CTRL_CORE_RESET, 1'b1, phase, sending);
      stream_kill();
      $display("info: %s: reset set and cleared with %0d rows sent, host stream running %0b", phase, rows_sent,
               sending);
      core_cleared(phase);
      reg_read(REG_HOST_DROP, dropped);
      flood(24, sent);
      reg_expect(REG_HOST_DROP, dropped + sent, $sformatf("%s: bytes before LOAD", phase));
      setting_write(REG_MOD_LINE, line_setting, phase);
      #2000;
      mod_unchanged($sformatf("%s: transmitter free after release", phase));
      bench_ok($sformatf("%s: core cleared by the shortest reset from a stall at %0d words", phase, words));
      run_stroke($sformatf("%s, stroke after release", phase));
    endtask

    // MOD_RESET back to back in a stalled stroke. The flush lets the core
    // go on, and once the transmitter is free it must send exactly the
    // lines that start after the flushed words, then the stroke ends.
    task automatic pulse_mod(input string phase, input logic [31:0] line_setting);
      int unsigned words;
      int unsigned resumed;
      logic        sending;

      stall_stroke(phase, words);
      if (mod_lines_before == 0)
        bench_fail($sformatf("%s: MOD_STATUS counts no line, nothing to clear", phase));
      soft_pulse(CTRL_MOD_RESET, 1'b0, phase, sending);
      reg_expect(REG_MOD_STATUS, 32'h0, $sformatf("%s: first frame after release", phase));
      reg_expect(REG_MOD_LINE, MOD_LINE_HOLD, phase);
      underflow_before = 1'b0;

      resumed = case_lines - (words + line_words - 1) / line_words;
      mon.start_resync();
      setting_write(REG_MOD_LINE, line_setting, phase);
      wait_idle(phase);
      mon.wait_quiet(200, stroke_budget_ns(), phase);
      stream_end();
      mon.finish_resync(resumed, phase);
      if (mon.resync_count != resumed * line_words)
        bench_fail($sformatf("%s: %0d words after the flush, expected the %0d lines after word %0d",
                             phase, mon.resync_count, resumed, words));
      stroke_check(phase, 1'b0);
      reg_expect(REG_MOD_STATUS, {16'(resumed), 16'h0}, phase);
      bench_ok($sformatf("%s: modulator cleared by the shortest reset, %0d lines after the flush", phase, resumed));
      run_stroke($sformatf("%s, stroke after release", phase));
    endtask

    // IN_RESET back to back during a row.
    task automatic pulse_in(input string phase);
      logic [31:0] earlier;
      logic [31:0] loaded;
      int unsigned cut;
      int unsigned sent;
      logic        sending;

      reg_read(REG_HOST_DROP, earlier);
      if (earlier == 0) bench_fail($sformatf("%s: HOST_DROPPED 0, nothing to clear", phase));
      load_command(load_start, phase);
      stream_begin(0, case_rows);
      cut = $urandom % (16 * row_words * 8);
      #(real'(cut) * IN_PERIOD / 2.0);
      soft_pulse(CTRL_IN_RESET, 1'b1, phase, sending);
      stream_kill();
      if (!sending)
        bench_fail($sformatf("%s: host rows over before the reset took effect", phase));
      $display("info: %s: reset requested after %0d byte slots, set and cleared with %0d rows sent",
               phase, cut, rows_sent);

      reg_expect(REG_HOST_STATUS, 32'h0, $sformatf("%s: first frame after release", phase));
      reg_expect(REG_HOST_DROP, 32'h0, phase);
      reg_read(REG_LOAD, loaded);
      flood(24, sent);
      reg_expect(REG_HOST_DROP, 32'(sent), $sformatf("%s: bytes before LOAD", phase));
      reg_expect(REG_LOAD, loaded, $sformatf("%s: bytes before LOAD", phase));
      bench_ok($sformatf("%s: receiver cleared by the shortest reset, HOST_DROPPED %0d to 0, bytes counted",
                         phase, earlier));
      run_stroke($sformatf("%s, stroke after release", phase));
    endtask

    task automatic stalled_resets();
      logic [31:0] line_setting;

      load_case("edges");
      send_frames();
      line_setting = setting[REG_MOD_LINE];
      stalled_core("reset_all stalled, core", line_setting);
      stalled_all("reset_all stalled, all three", line_setting);
      asleep_all("reset_all asleep, all three");
      pulse_core("reset_all shortest, core", line_setting);
      pulse_mod("reset_all shortest, mod", line_setting);
      pulse_in("reset_all shortest, in");
    endtask

    // ------------------------------------------------------------------
    // Host overrun and band underrun
    // ------------------------------------------------------------------

    task automatic test_overrun_underrun();
      logic [31:0] value;
      logic [31:0] dropped;
      int unsigned sent;
      int unsigned total_sent;
      int unsigned accepted;
      int unsigned expected_accepted;
      logic [31:0] line_setting;

      load_case("small");
      send_frames();

      // overrun: no pacing, no stroke
      load_command(load_start, "overrun");
      total_sent   = 0;
      stream_abort = 1'b0;
      stream_running = 1'b1;
      fork
        begin
          flood(4 * (32 * row_words * 8 + 1024), total_sent);
          stream_running = 1'b0;
        end
      join_none
      do reg_read(REG_HOST_STATUS, value);
      while (!value[0] && stream_running);
      stream_kill();
      if (!value[0]) bench_fail("overrun: OVERFLOW not set after the FIFO filled");
      reg_expect(REG_HOST_STATUS, HOST_OVERFLOW, "overrun: sticky, reception stopped");
      reg_read(REG_HOST_DROP, dropped);
      accepted          = total_sent - dropped;
      expected_accepted = 32 * row_words * 8 + 4 * 256;
      $display("info: overrun: %0d bytes sent, %0d dropped, %0d accepted (32 rows and the FIFO hold %0d)",
               total_sent, dropped, accepted, expected_accepted);
      if (accepted + 8 < expected_accepted || accepted > expected_accepted + 16)
        bench_fail($sformatf("overrun: %0d bytes accepted, expected about %0d", accepted, expected_accepted));
      flood(20, sent);
      reg_expect(REG_HOST_DROP, dropped + sent, "overrun: bytes after OVERFLOW");
      reg_expect(REG_LOAD, {16'h0, load_start + 16'd32}, "overrun: band rows");
      bench_ok("overrun: OVERFLOW sticky, RECEIVING 0, bytes counted");

      // Recovery by LOAD, then a slow host. A line starts with its first
      // word in the output FIFO, so the FIFO runs empty inside lines.
      line_setting = setting[REG_MOD_LINE];
      setting_write(REG_MOD_LINE, (line_setting & 32'h7FF) | 32'h1_0000, "underrun");
      row_gap_ns    = 6000.0;
      gaps_expected = 1'b1;
      run_stroke("underrun, slow host");
      row_gap_ns    = 0.0;
      gaps_expected = 1'b0;
      reg_read(REG_UNDERRUNS, value);
      if (value == 0) bench_fail("underrun: UNDERRUNS 0 with a slow host");
      if (mon.gaps == 0) bench_fail("underrun: no gap inside a line with START_LEVEL 1 and a slow host");
      bench_ok($sformatf("underrun: %0d underruns, %0d gaps with UNDERFLOW, output exact", value, mon.gaps));
      setting_write(REG_MOD_LINE, line_setting, "underrun");

      // START clears the count; every row in the band before START
      if (case_rows <= 32) begin
        run_stroke("underrun, preloaded", case_rows);
        reg_expect(REG_UNDERRUNS, 32'h0, "underrun, preloaded");
      end

      // UNDERFLOW stays until MOD_RESET
      reg_read(REG_MOD_STATUS, value);
      if (!value[0]) bench_fail("underrun: UNDERFLOW not sticky");
      soft_reset(CTRL_MOD_RESET, 1'b1, "underrun");
      soft_reset(CTRL_MOD_RESET, 1'b0, "underrun");
      reg_read(REG_MOD_STATUS, value);
      if (value[0]) bench_fail("underrun: UNDERFLOW 1 after MOD_RESET");
      bench_ok("underrun: UNDERFLOW sticky, cleared by MOD_RESET");
    endtask

    // ------------------------------------------------------------------
    // Ring and registers
    // ------------------------------------------------------------------

    task automatic test_ring_regs();
      logic [7:0]  rw_regs  [7] = '{REG_IMAGE, REG_PANEL, REG_COPIES, REG_THRESHOLD,
                                    REG_WARP_ADDR, REG_WARP_LO, REG_MOD_LINE};
      logic [7:0]  ro_regs  [8] = '{REG_ID, REG_RETIRED, REG_UNDERRUNS, REG_PERF_CYCLES,
                                    REG_PERF_WORDS, REG_HOST_STATUS, REG_HOST_DROP, REG_MOD_STATUS};
      logic [31:0] ro_reset [8] = '{ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
      logic [7:0]  unknown  [6] = '{8'h02, 8'h1B, 8'h1F, 8'h22, 8'h32, 8'hFF};
      logic [31:0] pattern  [2] = '{32'hA5A5_5A5A, 32'h5A5A_A5A5};
      logic [8:0]  points   [11] = '{9'd0, 9'd1, 9'd2, 9'd4, 9'd8, 9'd16, 9'd32, 9'd64,
                                     9'd128, 9'd256, 9'd511};
      logic [63:0] word;
      logic [47:0] frame;
      logic [47:0] response;
      logic [31:0] value;
      logic [31:0] mask;
      logic [5:0]  status;
      int unsigned last;
      int unsigned start;
      int unsigned length;

      reset_values("ring_regs after rst_n");
      reg_read(REG_PERF, value);
      bench_ok("ring_regs: PERF answers a read");

      // read-write fields, every bit both ways
      foreach (rw_regs[r]) begin
        mask = rw_mask(rw_regs[r]);
        foreach (pattern[p]) begin
          ring.write_expect(rw_regs[r], pattern[p], pattern[p] & mask, "ring_regs");
          reg_expect(rw_regs[r], pattern[p] & mask, "ring_regs");
        end
      end
      ring.write_expect(REG_CONTROL, 32'hFFFF_FFF8, CONTROL_RESET, "ring_regs");
      foreach (pattern[p]) begin
        value = pattern[p] & ~32'h7;
        ring.write_expect(REG_CONTROL, value, value & CONTROL_RESET, "ring_regs");
        reg_expect(REG_CONTROL, value & CONTROL_RESET, "ring_regs");
      end
      ring.write_expect(REG_CONTROL, CONTROL_RESET, CONTROL_RESET, "ring_regs");
      bench_ok("ring_regs: read-write fields");

      // read-only registers ignore writes
      foreach (ro_regs[r])
        ring.write_expect(ro_regs[r], 32'hFFFF_FFFF, ro_reset[r], "ring_regs read-only");
      ring.write_expect(REG_STROKE, 32'h0, 32'h0, "ring_regs");
      bench_ok("ring_regs: read-only registers ignore writes");

      // unknown addresses
      for (int r = 0; r < 7; r++) begin
        ring.write(rw_regs[r], 32'h1234_5678 ^ (32'h1111_1111 * r), value);
        setting[rw_regs[r]] = (32'h1234_5678 ^ (32'h1111_1111 * r)) & rw_mask(rw_regs[r]);
      end
      foreach (unknown[u]) begin
        ring.access(OP_READ, unknown[u], 32'h0, value, status);
        if (status != 6'h01) bench_fail($sformatf("ring_regs: read of 0x%02h status 0x%02h", unknown[u], status));
        ring.access(OP_WRITE, unknown[u], 32'hFFFF_FFFF, value, status);
        if (status != 6'h01) bench_fail($sformatf("ring_regs: write of 0x%02h status 0x%02h", unknown[u], status));
      end
      foreach (rw_regs[r]) reg_expect(rw_regs[r], setting[rw_regs[r]], "ring_regs after unknown addresses");
      reg_expect(REG_CONTROL, CONTROL_RESET, "ring_regs after unknown addresses");
      bench_ok("ring_regs: unknown addresses flagged and without effect");

      // warp table: a burst across the top, then one word per address bit
      reg_write(REG_WARP_ADDR, 32'd510);
      for (int i = 0; i < 4; i++) begin
        word = {32'($urandom), 32'($urandom)};
        table_word[9'(510 + i)] = word;
        reg_write(REG_WARP_LO, word[31:0]);
        reg_write(REG_WARP_HI, word[63:32]);
      end
      reg_expect(REG_WARP_ADDR, 32'd2, "warp: address wraps");
      foreach (points[i]) begin
        word = {32'($urandom), 32'($urandom)};
        table_word[points[i]] = word;
        ring.write_expect(REG_WARP_ADDR, 32'(points[i]), 32'(points[i]), "warp");
        ring.write_expect(REG_WARP_LO, word[31:0], word[31:0], "warp");
        ring.write_expect(REG_WARP_HI, word[63:32], word[63:32], "warp");
      end
      reg_expect(REG_WARP_ADDR, 32'd0, "warp: auto-increment after a write");
      foreach (points[i]) begin
        reg_write(REG_WARP_ADDR, 32'(points[i]));
        reg_expect(REG_WARP_HI, table_word[points[i]][63:32], $sformatf("warp word %0d", points[i]));
        reg_expect(REG_WARP_LO, table_word[points[i]][31:0], $sformatf("warp word %0d", points[i]));
      end
      reg_expect(REG_WARP_ADDR, 32'd0, "warp: auto-increment after a read");
      reg_write(REG_WARP_ADDR, 32'd510);
      for (int i = 0; i < 4; i++)
        reg_expect(REG_WARP_HI, table_word[9'(510 + i)][63:32], "warp burst");
      reg_expect(REG_WARP_LO, table_word[9'd1][31:0], "warp burst");
      reg_expect(REG_WARP_ADDR, 32'd2, "warp: address wraps on reads");
      bench_ok("ring_regs: warp table write, read back and auto-increment");

      // frames that get no response
      ring.lock.get();
      frame = {2'b00, 6'b0, REG_THRESHOLD, 32'h0000_0123};
      ring.send_bits({16'h0, frame}, 48, last);
      ring.expect_silence(150, "op 00");
      frame = {2'b11, 6'b0, REG_THRESHOLD, 32'h0000_0123};
      ring.send_bits({16'h0, frame}, 48, last);
      ring.expect_silence(150, "op 11");
      frame = {OP_WRITE, 6'b0, REG_THRESHOLD, 32'h0000_0123};
      ring.send_bits({16'h0, frame} >> 1, 47, last);
      ring.expect_silence(150, "47-bit frame");
      ring.send_bits({15'h0, frame, 1'b1}, 49, last);
      ring.expect_silence(150, "49-bit frame");
      ring.send_bits({frame, 16'hFFFF}, 64, last);
      ring.expect_silence(150, "64-bit frame");
      ring.lock.put();
      reg_expect(REG_THRESHOLD, setting[REG_THRESHOLD], "ring_regs after ignored frames");
      bench_ok("ring_regs: ignored ops and frame lengths");

      // a second request during the first is ignored
      ring.lock.get();
      frame = {OP_WRITE, 6'b0, REG_THRESHOLD, 32'h0000_0456};
      ring.send_bits({16'h0, frame}, 48, last);
      frame = {OP_WRITE, 6'b0, REG_THRESHOLD, 32'h0000_0789};
      ring.send_bits({16'h0, frame}, 48, start);
      ring.take_response("overlapped write", response, start, length);
      if (length != 48 || response != {OP_WRITE, 6'b0, REG_THRESHOLD, 32'h0000_0456})
        bench_fail($sformatf("ring_regs: first of two overlapped writes answered 0x%012h", response));
      ring.expect_silence(150, "second of two overlapped requests");
      ring.lock.put();
      reg_expect(REG_THRESHOLD, 32'h0000_0456, "ring_regs after an overlapped request");
      bench_ok("ring_regs: request during a transfer ignored");
    endtask

    // ------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------

    task automatic test_edges();
      logic [31:0] value;
      load_case("edges");
      send_frames();
      load_command(load_start, "edges");
      start_command("edges");
      stream_begin(0, case_rows);

      // START while BUSY is ignored
      if (case_lines >= 4) begin
        mon.wait_words(line_words + line_words / 2, stroke_budget_ns(), "edges");
        ring.write(REG_STROKE, 32'h1, value);
        if (value != STROKE_BUSY)
          bench_fail($sformatf("edges: START while BUSY answered 0x%08h", value));
      end
      stroke_wait("edges");
      stroke_check("edges");
    endtask

    task automatic test_band();
      run_case("band_ok");
      run_case("band_over");
      test_band_pass2();
    endtask

    // The failing group's first pass reads the top row of the band and
    // its second pass is over the limit. Every other row is in the band
    // before START, so the first pass alone waits and counts an underrun
    // before the second pass raises BAND_ERROR.
    task automatic test_band_pass2();
      load_case("band_pass2");
      send_frames();
      load_command(load_start, "band_pass2");
      stream_rows(0, 31);
      start_command("band_pass2");
      #5000;
      reg_expect(REG_STROKE, STROKE_BUSY, "band_pass2, first pass waiting for row 31");
      reg_expect(REG_UNDERRUNS, 32'h1, "band_pass2, first pass waiting for row 31");
      stream_begin(31, case_rows);
      stroke_wait("band_pass2");
      stroke_check("band_pass2");
      reg_expect(REG_UNDERRUNS, 32'h1, "band_pass2");
    endtask

    task automatic test_rows3_edges();
      run_case("rows3");
      test_edges();
      run_case("lanes");
      run_case("gaps");
    endtask

    // ------------------------------------------------------------------
    // Test mode
    // ------------------------------------------------------------------

    task automatic test_pins(input logic test_mode, input logic scan_en);
      vif.drive_test_mode = test_mode;
      vif.drive_scan_en   = scan_en;
      #1;
    endtask

    task automatic scan_clock(input logic on);
      vif.scan_clock_on = on;
      if (!on) wait (vif.clk_scan == 1'b0);
    endtask

    // Waits for a point with clk_ring and clk_in low for at least 5 ns
    // more. The two clocks keep their phase, so a clk_in fall in the last
    // 5 ns of the clk_ring low half means that clk_in is low for 5 ns after
    // the next clk_ring fall.
    task automatic both_low();
      real ring_fall;
      @(negedge vif.clk_ring);
      ring_fall = $realtime;
      if (vif.clk_in) begin
        @(negedge vif.clk_in);
      end else begin
        @(negedge vif.clk_in);
        if ($realtime - ring_fall > RING_PERIOD / 2.0 - 5.0) @(negedge vif.clk_ring);
      end
    endtask

    // In test mode the host port runs on clk_scan, held low here. With
    // host_valid high across both mode switches, neither clk_in nor
    // clk_scan has an edge, so no byte may reach the receiver.
    task automatic mode_switch_bytes();
      logic [31:0] dropped;

      reg_read(REG_HOST_DROP, dropped);
      ring.lock.get();
      both_low();
      vif.drive_host_data  = 8'($urandom);
      vif.drive_host_valid = 1'b1;
      #1;
      test_pins(1'b1, 1'b0);
      #(4.0 * IN_PERIOD);
      both_low();
      test_pins(1'b0, 1'b0);
      vif.drive_host_valid = 1'b0;
      ring.lock.put();

      reg_expect(REG_HOST_DROP, dropped, "test_mode: host_valid high across the mode switches");
      reg_expect(REG_HOST_STATUS, 32'h0, "test_mode: host_valid high across the mode switches");
      bench_ok("test_mode: no host byte without a host clock edge");
    endtask

    // One scan_en pulse with clk_scan held low. The clk_mod OCC must give
    // mod_clk_out pulses at the fourth and fifth clk_mod edges after the
    // fall and none after them. Without the pulse the timing is the same.
    task automatic capture(input logic pulse, input string context_name);
      int unsigned start;
      int unsigned seen;
      int unsigned want;

      @(negedge vif.clk_mod);
      start = vif.mod_edges;
      if (pulse) vif.drive_scan_en = 1'b1;
      repeat (6) @(negedge vif.clk_mod);
      if (vif.mod_edges != start)
        bench_fail($sformatf("%s: %0d mod_clk_out edges with scan_en high", context_name, vif.mod_edges - start));
      #(MOD_PERIOD / 4.0);
      vif.drive_scan_en = 1'b0;
      for (int count = 1; count <= 16; count++) begin
        @(negedge vif.clk_mod);
        seen = vif.mod_edges - start;
        want = !pulse ? 0 : count >= 5 ? 2 : count == 4 ? 1 : 0;
        if (seen != want)
          bench_fail($sformatf("%s: %0d mod_clk_out pulses up to clk_mod edge %0d after the scan_en fall, expected %0d",
                               context_name, seen, count, want));
      end
    endtask

    // Core cycles counted by PERF_CYCLES across a stretch in capture mode
    // that holds the given number of scan_en pulses.
    task automatic frozen_cycles(input int unsigned captures, input int unsigned slots, input string context_name,
                                 output int unsigned cycles);
      logic [31:0] first_cycles;
      logic [31:0] last_cycles;
      logic [31:0] words;

      perf_sample(first_cycles, words);
      ring.lock.get();

      // switch while clk_ring, clk_in and clk_scan are all low
      @(negedge vif.clk_ring);
      if (vif.clk_in) @(negedge vif.clk_in);
      #1;
      test_pins(1'b1, 1'b0);
      for (int i = 0; i < slots; i++) capture(i < captures, context_name);
      @(negedge vif.clk_ring);
      if (vif.clk_in) @(negedge vif.clk_in);
      #1;
      test_pins(1'b0, 1'b0);

      ring.lock.put();
      perf_sample(last_cycles, words);
      cycles = last_cycles - first_cycles;
    endtask

    // The first request bit is sampled at the first clk_scan edge after
    // rst_n rises, which only a reset that follows rst_n directly sees.
    task automatic bypass_reset_read();
      logic [47:0] frame;
      logic [47:0] response;
      int unsigned start;
      int unsigned length;

      frame = {OP_READ, 6'b0, REG_ID, 32'h0};
      ring.lock.get();
      vif.judge = 1'b0;
      mon.judge = 1'b0;
      @(posedge vif.ring_clock);
      #2;
      vif.drive_rst_n   = 1'b0;
      vif.in_chip_reset = 1'b1;
      repeat (6) @(posedge vif.ring_clock);
      #2;
      vif.drive_ring_frame_in = 1'b1;
      vif.drive_ring_data_in  = frame[47];
      #(SCAN_PERIOD - 9.0);
      vif.drive_rst_n   = 1'b1;
      vif.in_chip_reset = 1'b0;
      vif.judge         = 1'b1;
      mon.judge         = 1'b1;
      ring.restart();
      for (int i = 46; i >= 0; i--) begin
        @(posedge vif.ring_clock);
        #2;
        vif.drive_ring_data_in = frame[i];
      end
      @(posedge vif.ring_clock);
      #2;
      vif.drive_ring_frame_in = 1'b0;
      vif.drive_ring_data_in  = 1'b0;
      ring.take_response("read ID in the first cycle after rst_n", response, start, length);
      ring.lock.put();
      if (length != 48 || response != {OP_READ, 6'b0, REG_ID, ID_VALUE})
        bench_fail($sformatf("test_mode: read ID right after rst_n answered 0x%012h in %0d bits", response, length));

      mon.abandon();
      control_value = CONTROL_RESET;
      for (int i = 0; i < 256; i++) setting[i] = 32'h0;
      setting[REG_THRESHOLD] = THRESHOLD_RESET;
      setting[REG_MOD_LINE]  = MOD_LINE_RESET;
      bench_ok("test_mode: ring out of reset as rst_n rises");
    endtask

    task automatic test_test_mode();
      localparam int unsigned CAPTURES = 8;
      int unsigned reference;
      int unsigned pulsed;
      int          extra;
      int unsigned edges;
      int unsigned sent;
      logic        chains;
      logic [31:0] all_resets;

      mode_switch_bytes();

      // stroke held by a missing row, so every core cycle counts
      load_case("small");
      send_frames();
      load_command(load_start, "test_mode");
      ring.write_expect(REG_STROKE, 32'h1, STROKE_BUSY, "test_mode");

      // capture: two clk_core and two clk_mod pulses per scan_en fall
      frozen_cycles(0, CAPTURES, "test_mode capture, no pulse", reference);
      frozen_cycles(CAPTURES, CAPTURES, "test_mode capture", pulsed);
      extra = int'(pulsed) - int'(reference);
      $display("info: test_mode: %0d core cycles across the frozen stretch, %0d with %0d captures",
               reference, pulsed, CAPTURES);
      if (extra < 2 * int'(CAPTURES) - 3 || extra > 2 * int'(CAPTURES) + 3)
        bench_fail($sformatf("test_mode: %0d more core cycles with %0d captures, expected %0d",
                             extra, CAPTURES, 2 * CAPTURES));
      reg_expect(REG_STROKE, STROKE_BUSY, "test_mode after capture");
      bench_ok($sformatf("test_mode: %0d captures give two clk_core and two mod_clk_out pulses each", CAPTURES));

      // capture mode with clk_scan running: ring on clk_scan, resets follow rst_n
      ring.lock.get();
      @(negedge vif.clk_ring);
      if (vif.clk_in) @(negedge vif.clk_in);
      #1;
      vif.pads_held = 1'b1;
      test_pins(1'b1, 1'b0);
      scan_clock(1'b1);
      ring.lock.put();
      ring.wait_cycles(4);
      edges = vif.mod_edges;
      bypass_reset_read();
      reg_expect(REG_CONTROL, CONTROL_RESET, "test_mode capture");
      setting_write(REG_CONTROL, CTRL_CORE_IDLE, "test_mode capture");
      setting_write(REG_CONTROL, CONTROL_RESET, "test_mode capture");
      if (vif.mod_edges != edges)
        bench_fail($sformatf("test_mode: %0d mod_clk_out edges in capture with scan_en low", vif.mod_edges - edges));

      // Shift with scan_in held high. A netlist with scan chains shows
      // them at scan_out and shifts its state away, so its outputs are
      // not judged here and the chip leaves test mode through rst_n.
      vif.judge = 1'b0;
      mon.judge = 1'b0;
      scan_clock(1'b0);
      test_pins(1'b1, 1'b1);
      scan_clock(1'b1);
      vif.drive_scan_in = 4'hF;
      chains = 1'b0;
      for (int i = 0; i < 4096 && !chains; i++) begin
        @(negedge vif.clk_scan);
        chains = vif.scan_out != 4'h0;
      end
      vif.drive_scan_in = 4'h0;
      if (chains) begin
        scan_clock(1'b0);
        test_pins(1'b0, 1'b0);
        vif.pads_held = 1'b0;
        chip_reset(RESET_NS);
        reset_values("test_mode, back in func");
        $display("info: test_mode: scan_out shows scan chains, functional shift checks left to the RTL");
        return;
      end
      chip_reset(RESET_NS);
      bench_ok("test_mode: scan_out 0 in shift");

      // Shift: every domain on clk_scan and every clock gate open. The
      // open lane gates hold no lane, so no stroke is run in shift.
      edges = vif.mod_edges;
      reset_values("test_mode shift after rst_n");
      send_frames();
      flood(24, sent);
      reg_expect(REG_HOST_DROP, 32'(sent), "test_mode shift, bytes before LOAD");
      load_command(load_start, "test_mode shift");
      stream_rows(0, case_rows);
      reg_expect(REG_LOAD, 32'(load_start + 16'(case_rows)), "test_mode shift, rows loaded");
      reg_write(REG_WARP_ADDR, 32'd2);
      reg_expect(REG_WARP_HI, table_word[2][63:32], "test_mode shift, warp word 2");
      reg_expect(REG_WARP_LO, table_word[2][31:0], "test_mode shift, warp word 2");
      reg_expect(REG_WARP_ADDR, 32'd3, "test_mode shift");
      reg_expect(REG_MOD_LINE, setting[REG_MOD_LINE], "test_mode shift");
      bench_ok($sformatf("test_mode shift: ring, %0d rows loaded and the warp table on clk_scan", case_rows));

      // soft resets held off
      all_resets = CONTROL_RESET | CTRL_CORE_RESET | CTRL_MOD_RESET | CTRL_IN_RESET;
      ring.write_expect(REG_CONTROL, all_resets, all_resets, "test_mode soft resets");
      ring.write_expect(REG_CONTROL, CONTROL_RESET, CONTROL_RESET, "test_mode soft resets");
      reg_expect(REG_LOAD, 32'(load_start + 16'(case_rows)), "test_mode soft resets held off");
      reg_expect(REG_RETIRED, 32'(load_start), "test_mode soft resets held off");
      reg_expect(REG_WARP_ADDR, 32'd3, "test_mode soft resets held off");
      reg_expect(REG_HOST_DROP, 32'(sent), "test_mode soft resets held off");
      settings_kept("test_mode soft resets held off");
      bench_ok("test_mode: soft resets have no effect");

      if (vif.mod_edges != edges)
        bench_fail($sformatf("test_mode: %0d mod_clk_out edges in shift", vif.mod_edges - edges));
      bench_ok("test_mode: mod_clk_out quiet in shift");
    endtask

    task automatic test_abut_stress();
      int unsigned checked;
      run_case("abut");

      // warp table reads between prefetches
      load_case("stress");
      send_frames();
      load_command(load_start, "stress");
      start_command("stress");
      stream_begin(0, case_rows);
      checked = 0;
      for (int a = 0; a < 512 && checked < 8; a++)
        if (table_known[a] && mon.received < case_lines * line_words) begin
          reg_write(REG_WARP_ADDR, a);
          reg_expect(REG_WARP_HI, table_word[a][63:32], $sformatf("stress: warp word %0d in the stroke", a));
          reg_expect(REG_WARP_LO, table_word[a][31:0], $sformatf("stress: warp word %0d in the stroke", a));
          checked++;
        end
      $display("info: stress: %0d warp words read back during the stroke", checked);
      stroke_wait("stress");
      stroke_check("stress");
    endtask

    // ==================================================================
    // Main
    // ==================================================================

    task automatic run();
      // the interface sets its own members at time 0
      #0.1;
      deadline_ns    = 1.0e6;
      stream_stop    = 1'b0;
      stream_abort   = 1'b0;
      stream_running = 1'b0;
      rows_sent      = 0;
      row_gap_ns     = 0.0;
      byte_gap       = 0;
      gaps_expected  = 1'b0;
      loaded_base    = 16'h0;
      retired_view   = 16'h0;
      control_value  = CONTROL_RESET;
      table_addr     = 9'h0;
      table_lo       = 32'h0;
      for (int i = 0; i < 512; i++) begin
        table_word[i]  = 64'h0;
        table_known[i] = 1'b0;
      end

      if (!$value$plusargs("test=%s", test_name)) bench_fail("no +test given");
      if (!$value$plusargs("period_ns=%f", core_period)) bench_fail("no +period_ns given");
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (core_period < 1.0 || core_period > 100.0)
        bench_fail($sformatf("clk_core period %0.3f ns out of range", core_period));
      void'($urandom(seed));
      $display("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period);

      start_clocks();
      fork
        mon.run();
      join_none
      chip_reset(400.0 - 0.1);

      case (test_name)
        "workload":         begin deadline_ns = 3.0e6; test_workload();         end
        "idle":             begin deadline_ns = 4.0e6; test_idle();             end
        "idle_ring":        begin deadline_ns = 1.0e6; test_idle_ring();        end
        "idle_close":       begin deadline_ns = 3.0e6; test_idle_close();       end
        "idle_delay":       begin deadline_ns = 1.0e6; test_idle_delay();       end
        "reset_core":       begin deadline_ns = 3.0e6; test_reset_core();       end
        "reset_mod":        begin deadline_ns = 3.0e6; test_reset_mod();        end
        "reset_in":         begin deadline_ns = 3.0e6; test_reset_in();         end
        "reset_all":        begin deadline_ns = 5.0e6; test_reset_all();        end
        "overrun_underrun": begin deadline_ns = 3.0e6; test_overrun_underrun(); end
        "rows3_edges":      begin deadline_ns = 3.0e6; test_rows3_edges();      end
        "band":             begin deadline_ns = 3.0e6; test_band();             end
        "ring_regs":        begin deadline_ns = 3.0e6; test_ring_regs();        end
        "abut_stress":      begin deadline_ns = 3.0e6; test_abut_stress();      end
        "test_mode":        begin deadline_ns = 3.0e6; test_test_mode();        end
        default:            bench_fail($sformatf("unknown test %s", test_name));
      endcase

      // nothing more leaves the modulator port
      ring.wait_cycles(50);
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

endpackage
