// ====================================================================
// sre_tb_bfm.sv   ring host, host sender and modulator checker
// ====================================================================

`timescale 1ns / 1ps

package sre_tb_bfm;

  import sre_pkg::*;
  import sre_tb_pkg::*;

  // ==================================================================
  // Ring host
  // ==================================================================

  class sre_tb_ring;

    virtual sre_tb_if vif;
    semaphore         lock;
    int unsigned      domain_count [5];
    int unsigned      accesses;
    int unsigned      requests_sent;
    int unsigned      rx_taken;
    int               response_delay;

    function new(virtual sre_tb_if bus);
      vif            = bus;
      lock           = new(1);
      accesses       = 0;
      requests_sent  = 0;
      rx_taken       = 0;
      response_delay = 0;
      foreach (domain_count[i]) domain_count[i] = 0;
    endfunction

    function automatic void restart();
      rx_taken = vif.rx_count;
      foreach (domain_count[i]) domain_count[i] = 0;
    endfunction

    function automatic logic pending();
      return vif.rx_count != rx_taken || vif.rx_active;
    endfunction

    task automatic wait_cycles(input int count);
      repeat (count) @(posedge vif.ring_clock);
    endtask

    // Drives bits[length-1:0] MSB first, 2 ns after the rising edges.
    task automatic send_bits(input logic [63:0] bits, input int length, output int unsigned last_cycle);
      for (int i = length - 1; i >= 0; i--) begin
        @(posedge vif.ring_clock);
        #2;
        vif.drive_ring_frame_in = 1'b1;
        vif.drive_ring_data_in  = bits[i];
      end
      last_cycle = vif.ring_cycle;
      requests_sent++;
      @(posedge vif.ring_clock);
      #2;
      vif.drive_ring_frame_in = 1'b0;
      vif.drive_ring_data_in  = 1'b0;
    endtask

    task automatic expect_silence(input int count, input string context_name);
      repeat (count) @(negedge vif.ring_clock);
      if (pending())
        bench_fail($sformatf("ring: response frame to an ignored request (%s)", context_name));
    endtask

    task automatic take_response(input string what, output logic [47:0] frame,
                                 output int unsigned start, output int unsigned length);
      int waited;
      waited = 0;
      while (vif.rx_count == rx_taken) begin
        @(negedge vif.ring_clock);
        waited++;
        if (waited > RING_TIMEOUT)
          bench_fail($sformatf("ring: no response to %s within %0d clk_ring cycles", what, RING_TIMEOUT));
      end
      if (vif.rx_count - rx_taken > 1)
        bench_fail($sformatf("ring: %0d response frames to %s", vif.rx_count - rx_taken, what));
      rx_taken = vif.rx_count;
      frame    = vif.rx_frame;
      start    = vif.rx_start;
      length   = vif.rx_length;
    endtask

    // One request and its response, with the lock held by the caller.
    task automatic transfer_locked(input logic [1:0] op, input logic [7:0] addr, input logic [31:0] data,
                                   output logic [31:0] value, output logic [5:0] status);
      logic [47:0] response;
      int unsigned last;
      int unsigned start;
      int unsigned length;
      string       what;

      what = {op == OP_WRITE ? "write " : "read ", reg_name(addr)};
      if (pending())
        bench_fail($sformatf("ring: response frame with no request before %s", what));

      send_bits({16'h0, op, 6'b0, addr, data}, 48, last);
      take_response(what, response, start, length);

      if (length != 48)
        bench_fail($sformatf("ring: %s response frame has %0d bits, expected 48", what, length));
      // clk_ring cycles from the edge that samples the last request bit
      // to the edge that launches the first response bit
      response_delay = int'(start) - int'(last) - 1;
      if (response_delay < 2)
        bench_fail($sformatf("ring: %s response starts %0d cycles after the last request bit, expected at least 2",
                             what, response_delay));
      if (response[47:46] != op || response[39:32] != addr)
        bench_fail($sformatf("ring: %s response echoes op %b addr 0x%02h", what, response[47:46], response[39:32]));

      value  = response[31:0];
      status = response[45:40];
      accesses++;
    endtask

    task automatic access_locked(input logic [1:0] op, input logic [7:0] addr, input logic [31:0] data,
                                 output logic [31:0] value, output logic [5:0] status);
      transfer_locked(op, addr, data, value, status);
      if (status[5:1] != 5'b0)
        bench_fail($sformatf("ring: %s %s response status 0x%02h", op == OP_WRITE ? "write" : "read",
                             reg_name(addr), status));
      domain_count[domain_of(addr)]++;
    endtask

    // A register of a domain in soft reset answers with STATUS bit 41 alone.
    task automatic expect_refused(input logic [1:0] op, input logic [7:0] addr, input logic [31:0] data,
                                  input string context_name);
      logic [31:0] value;
      logic [5:0]  status;
      lock.get();
      transfer_locked(op, addr, data, value, status);
      lock.put();
      if (status != 6'h02)
        bench_fail($sformatf("%s: %s %s in soft reset answered status 0x%02h, expected 0x02", context_name,
                             op == OP_WRITE ? "write" : "read", reg_name(addr), status));
    endtask

    task automatic access(input logic [1:0] op, input logic [7:0] addr, input logic [31:0] data,
                          output logic [31:0] value, output logic [5:0] status);
      lock.get();
      access_locked(op, addr, data, value, status);
      lock.put();
    endtask

    // Known registers answer with status 0.
    task automatic write(input logic [7:0] addr, input logic [31:0] data, output logic [31:0] value);
      logic [5:0] status;
      access(OP_WRITE, addr, data, value, status);
      if (status != 6'b0)
        bench_fail($sformatf("ring: write %s status 0x%02h", reg_name(addr), status));
    endtask

    task automatic read(input logic [7:0] addr, output logic [31:0] value);
      logic [5:0] status;
      access(OP_READ, addr, 32'h0, value, status);
      if (status != 6'b0)
        bench_fail($sformatf("ring: read %s status 0x%02h", reg_name(addr), status));
    endtask

    task automatic read_expect(input logic [7:0] addr, input logic [31:0] expected, input string context_name);
      logic [31:0] value;
      read(addr, value);
      if (value != expected)
        bench_fail($sformatf("%s: %s read 0x%08h, expected 0x%08h", context_name, reg_name(addr), value, expected));
    endtask

    task automatic write_expect(input logic [7:0] addr, input logic [31:0] data,
                                input logic [31:0] expected, input string context_name);
      logic [31:0] value;
      write(addr, data, value);
      if (value != expected)
        bench_fail($sformatf("%s: %s write 0x%08h answered 0x%08h, expected 0x%08h",
                             context_name, reg_name(addr), data, value, expected));
    endtask

  endclass

  // ==================================================================
  // Host byte sender, one byte slot per clk_in edge
  // ==================================================================

  class sre_tb_host;

    virtual sre_tb_if vif;
    int unsigned      bytes_sent;

    function new(virtual sre_tb_if bus);
      vif        = bus;
      bytes_sent = 0;
    endfunction

    // Driven 2 ns after an edge so that the next edge samples it. Idle
    // slots carry random data to expose a receiver that ignores
    // host_valid.
    task automatic slot(input logic valid, input logic [7:0] data);
      @(vif.host_clock);
      #2;
      vif.drive_host_valid = valid;
      vif.drive_host_data  = valid ? data : 8'($urandom);
      if (valid) bytes_sent++;
    endtask

    task automatic send_byte(input logic [7:0] data);
      slot(1'b1, data);
    endtask

    task automatic quiet(input int slots = 1);
      repeat (slots) slot(1'b0, 8'h00);
    endtask

  endclass

  // ==================================================================
  // Modulator word checker
  // ==================================================================

  class sre_tb_mon;

    virtual sre_tb_if vif;

    // bit 16 marks an entry that the case file did not fill
    logic [16:0] expected    [0:MAX_EXPECTED];
    logic [15:0] resync_word [0:MAX_EXPECTED];

    int unsigned line_words;
    int unsigned total;
    int unsigned received;
    int unsigned resync_count;
    int unsigned taken;
    int unsigned edges;
    int unsigned gaps;
    int unsigned last_word_edge;
    logic        judge;
    logic        armed;
    logic        in_line;
    logic        gaps_allowed;
    logic        cut_allowed;
    logic        resync;

    function new(virtual sre_tb_if bus);
      vif            = bus;
      line_words     = 1;
      total          = 0;
      received       = 0;
      resync_count   = 0;
      taken          = 0;
      edges          = 0;
      gaps           = 0;
      last_word_edge = 0;
      judge          = 1'b0;
      armed          = 1'b0;
      in_line        = 1'b0;
      gaps_allowed   = 1'b0;
      cut_allowed    = 1'b0;
      resync         = 1'b0;
    endfunction

    // Takes every sample of the interface in order.
    task automatic run();
      taken = vif.mod_count;
      forever begin
        @(vif.mod_count);
        while (taken != vif.mod_count) begin
          edges = vif.mod_sample_edge[taken % 1024];
          take(vif.mod_sample[taken % 1024]);
          taken++;
        end
      end
    endtask

    function automatic void take(input logic [17:0] sample);
      if (!judge) return;
      if (sample[17]) word(sample[15:0], sample[16]);
      else if (in_line) begin
        gaps++;
        if (!gaps_allowed && !cut_allowed)
          bench_fail($sformatf("mod: mod_valid low inside line %0d after word %0d",
                               received / line_words, received % line_words));
      end
    endfunction

    function automatic void word(input logic [15:0] data, input logic sync);
      int unsigned position;
      int unsigned line;
      logic [15:0] want;

      if (!armed)
        bench_fail($sformatf("mod: word 0x%04h with no stroke output expected", data));
      last_word_edge = edges;

      if (resync) begin
        position = resync_count % line_words;
        if (sync != (position == 0))
          bench_fail($sformatf("mod: mod_line_sync %0b on word %0d of a line after the FIFO flush", sync, position));
        if (resync_count >= total)
          bench_fail("mod: more words after the FIFO flush than the stroke holds");
        resync_word[resync_count] = data;
        resync_count++;
        in_line = (position + 1 != line_words);
        return;
      end

      if (received >= total)
        bench_fail($sformatf("mod: extra word 0x%04h after the %0d words of the stroke", data, total));
      position = received % line_words;
      line     = received / line_words;
      if (sync != (position == 0))
        bench_fail($sformatf("mod: mod_line_sync %0b on line %0d word %0d", sync, line, position));
      want = expected[received][15:0];
      if (data != want)
        bench_fail($sformatf("mod: line %0d word %0d expected 0x%04h got 0x%04h (lanes 0x%04h differ)",
                             line, position, want, data, want ^ data));
      received++;
      in_line = (position + 1 != line_words);
    endfunction

    task automatic load(input string path, input int unsigned words, input int unsigned words_per_line);
      if (words > MAX_EXPECTED)
        bench_fail($sformatf("case: %0d expected words exceed the bench limit", words));
      if (words_per_line == 0 || words % words_per_line != 0)
        bench_fail($sformatf("case: %0d expected words are not whole lines of %0d", words, words_per_line));
      for (int i = 0; i <= words; i++) expected[i] = 17'h1_0000;
      $readmemh(path, expected);
      for (int i = 0; i < words; i++)
        if (expected[i][16]) bench_fail($sformatf("case: %s ends after %0d of %0d words", path, i, words));
      if (!expected[words][16])
        bench_fail($sformatf("case: %s holds more than %0d words", path, words));
      line_words = words_per_line;
      total      = words;
    endtask

    // New stroke from its first word.
    function automatic void arm();
      received     = 0;
      gaps         = 0;
      in_line      = 1'b0;
      resync       = 1'b0;
      cut_allowed  = 1'b0;
      gaps_allowed = 1'b0;
      armed        = 1'b1;
    endfunction

    // Output stops: any later word fails until the next arm.
    function automatic void abandon();
      armed       = 1'b0;
      in_line     = 1'b0;
      cut_allowed = 1'b0;
    endfunction

    // Output resumes at some later line start of the same stroke.
    function automatic void start_resync();
      resync       = 1'b1;
      resync_count = 0;
      gaps         = 0;
      in_line      = 1'b0;
      cut_allowed  = 1'b0;
      armed        = 1'b1;
    endfunction

    // The words after the flush must be the last whole lines of the stroke.
    function automatic void finish_resync(input int unsigned min_lines, input string context_name);
      int unsigned lines;
      int unsigned first;
      if (resync_count % line_words != 0)
        bench_fail($sformatf("%s: %0d words after the flush are not whole lines", context_name, resync_count));
      lines = resync_count / line_words;
      if (lines < min_lines)
        bench_fail($sformatf("%s: %0d lines after the flush, expected at least %0d", context_name, lines, min_lines));
      first = total - resync_count;
      if (first < received)
        bench_fail($sformatf("%s: output after the flush repeats line %0d", context_name, first / line_words));
      for (int unsigned i = 0; i < resync_count; i++)
        if (resync_word[i] != expected[first + i][15:0])
          bench_fail($sformatf("%s: line %0d word %0d expected 0x%04h got 0x%04h after the flush",
                               context_name, (first + i) / line_words, (first + i) % line_words,
                               expected[first + i][15:0], resync_word[i]));
      $display("check %s: %0d whole lines after the output FIFO flush, words %0d to %0d exact ok at %s",
               context_name, lines, first, total - 1, now());
      received = total;
      resync   = 1'b0;
    endfunction

    task automatic wait_words(input int unsigned count, input real timeout_ns, input string context_name);
      real deadline;
      deadline = $realtime + timeout_ns;
      while (received < count) begin
        #(POLL_NS);
        if ($realtime > deadline)
          bench_fail($sformatf("%s: %0d of %0d words after %0.0f ns", context_name, received, count, timeout_ns));
      end
    endtask

    // Returns once no word has come for the given number of edges.
    task automatic wait_quiet(input int unsigned quiet_edges, input real timeout_ns, input string context_name);
      real deadline;
      deadline = $realtime + timeout_ns;
      while (vif.mod_edges - last_word_edge < quiet_edges || in_line) begin
        #(POLL_NS);
        if ($realtime > deadline)
          bench_fail($sformatf("%s: output does not settle within %0.0f ns", context_name, timeout_ns));
      end
    endtask

  endclass

endpackage
