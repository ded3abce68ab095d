diff -ruN a/rtl/sre_core.sv b/rtl/sre_core.sv
--- a/rtl/sre_core.sv
+++ b/rtl/sre_core.sv
@@ -149,6 +149,7 @@
   logic [2:0]  port_acknowledge;
   logic [2:0]  port_unknown;
   logic [31:0] core_response;
+  logic        core_response_refused;
   logic [31:0] in_response;
   logic [31:0] mod_response;
   logic        core_idle_enable;
@@ -178,6 +179,7 @@
     .in_rdata         (in_response),
     .mod_rdata        (mod_response),
     .port_unknown     (port_unknown),
+    .core_refused     (core_response_refused),
     .core_idle_enable (core_idle_enable),
     .mod_idle_enable  (mod_idle_enable),
     .wake             (wake),
@@ -303,6 +305,7 @@
   logic        core_reg_ack;
   logic [31:0] core_reg_rdata;
   logic        core_reg_unknown;
+  logic        core_reg_refused;
   logic        core_active;
 
   sre_engine u_engine (
@@ -323,6 +326,7 @@
     .reg_ack         (core_reg_ack),
     .reg_rdata       (core_reg_rdata),
     .reg_unknown     (core_reg_unknown),
+    .reg_refused     (core_reg_refused),
     .active          (core_active)
   );
 
@@ -416,6 +420,7 @@
     .acknowledge_toggle (port_acknowledge[0]),
     .response_data      (core_response),
     .response_unknown   (port_unknown[0]),
+    .response_refused   (core_response_refused),
     .pending            (core_port_pending),
     .awake              (core_awake),
     .reg_req            (core_reg_req),
@@ -424,7 +429,8 @@
     .reg_wdata          (core_bus_wdata),
     .reg_ack            (core_reg_ack),
     .reg_rdata          (core_reg_rdata),
-    .reg_unknown        (core_reg_unknown)
+    .reg_unknown        (core_reg_unknown),
+    .reg_refused        (core_reg_refused)
   );
 
   sre_ring_port u_port_in (
@@ -438,6 +444,7 @@
     .acknowledge_toggle (port_acknowledge[1]),
     .response_data      (in_response),
     .response_unknown   (port_unknown[1]),
+    .response_refused   (),
     .pending            (),
     .awake              (1'b1),
     .reg_req            (in_reg_req),
@@ -446,7 +453,8 @@
     .reg_wdata          (in_bus_wdata),
     .reg_ack            (in_reg_ack),
     .reg_rdata          (in_reg_rdata),
-    .reg_unknown        (in_reg_unknown)
+    .reg_unknown        (in_reg_unknown),
+    .reg_refused        (1'b0)
   );
 
   sre_ring_port u_port_mod (
@@ -460,6 +468,7 @@
     .acknowledge_toggle (port_acknowledge[2]),
     .response_data      (mod_response),
     .response_unknown   (port_unknown[2]),
+    .response_refused   (),
     .pending            (mod_port_pending),
     .awake              (mod_awake),
     .reg_req            (mod_reg_req),
@@ -468,7 +477,8 @@
     .reg_wdata          (mod_bus_wdata),
     .reg_ack            (mod_reg_ack),
     .reg_rdata          (mod_reg_rdata),
-    .reg_unknown        (mod_reg_unknown)
+    .reg_unknown        (mod_reg_unknown),
+    .reg_refused        (1'b0)
   );
 
   sre_idle_ctrl u_idle_core (
diff -ruN a/rtl/sre_core_regs.sv b/rtl/sre_core_regs.sv
--- a/rtl/sre_core_regs.sv
+++ b/rtl/sre_core_regs.sv
@@ -17,6 +17,7 @@
   output logic                 reg_ack,
   output logic [31:0]          reg_rdata,
   output logic                 reg_unknown,
+  output logic                 reg_refused,
 
   // settings
   output logic [12:0]          image_width,
@@ -66,6 +67,7 @@
   access_state_t access_state;
   logic [15:0]   panel_width;
   logic          access_write;
+  logic          access_refused;
   logic [7:0]    access_addr;
   logic [31:0]   access_wdata;
   logic [8:0]    warp_addr;
@@ -74,10 +76,14 @@
   logic [31:0]   cycle_count;
   logic [31:0]   word_count;
   logic [31:0]   perf_cycles;
+  logic          perf_copy;
   logic [31:0]   perf_words;
   logic          accept;
   logic          accept_write;
   logic          stroke_start;
+  logic          protect;
+  logic          refuse;
+  logic          refused;
 
   assign panel_groups = panel_width[15:4];
   assign accept       = (access_state == ACCESS_IDLE) && reg_req;
@@ -104,27 +110,60 @@
   assign stroke_start = start && !busy;
 
   // ------------------------------------------------------------------
+  // Writes refused during a stroke
+  // ------------------------------------------------------------------
+
+  always_comb begin
+    case (reg_addr)
+      REG_IMAGE:      protect = 1'b1;
+      REG_PANEL:      protect = 1'b1;
+      REG_COPIES:     protect = 1'b1;
+      REG_THRESHOLD:  protect = 1'b1;
+      REG_LOAD_CHECK: protect = 1'b1;
+      REG_WARP_HI:    protect = {1'b0, warp_addr[8:2]} < copy_count;
+      default:        protect = 1'b0;
+    endcase
+  end
+
+  assign refuse = accept_write && busy && protect;
+
+  // REFUSED, sticky until a stroke starts
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      refused <= 1'b0;
+    end else if (soft_rst) begin
+      refused <= 1'b0;
+    end else if (stroke_start) begin
+      refused <= 1'b0;
+    end else if (refuse) begin
+      refused <= 1'b1;
+    end
+  end
+
+  // ------------------------------------------------------------------
   // Access sequence
   // ------------------------------------------------------------------
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      access_state <= ACCESS_IDLE;
-      access_write <= 1'b0;
-      access_addr  <= '0;
-      access_wdata <= '0;
+      access_state   <= ACCESS_IDLE;
+      access_write   <= 1'b0;
+      access_refused <= 1'b0;
+      access_addr    <= '0;
+      access_wdata   <= '0;
     end else if (soft_rst) begin
       access_state <= ACCESS_IDLE;
     end else begin
       case (access_state)
         ACCESS_IDLE: begin
           if (reg_req) begin
-            access_write <= reg_write;
-            access_addr  <= reg_addr;
-            access_wdata <= reg_wdata;
+            access_write   <= reg_write;
+            access_refused <= refuse;
+            access_addr    <= reg_addr;
+            access_wdata   <= reg_wdata;
             if (reg_write && reg_addr == REG_LOAD) begin
               access_state <= ACCESS_LOAD;
-            end else if (reg_addr == REG_WARP_HI) begin
+            end else if (reg_addr == REG_WARP_HI && !refuse) begin
               access_state <= ACCESS_TABLE;
             end else begin
               access_state <= ACCESS_SETTLE;
@@ -181,7 +220,7 @@
       warp_low     <= '0;
       warp_high    <= '0;
     end else begin
-      if (accept_write) begin
+      if (accept_write && !refuse) begin
         case (reg_addr)
           REG_IMAGE: begin
             image_width  <= reg_wdata[12:0];
@@ -231,11 +270,13 @@
       word_count  <= '0;
       perf_cycles <= '0;
       perf_words  <= '0;
+      perf_copy   <= 1'b0;
     end else if (soft_rst) begin
       cycle_count <= '0;
       word_count  <= '0;
       perf_cycles <= '0;
       perf_words  <= '0;
+      perf_copy   <= 1'b0;
     end else begin
       if (stroke_start) begin
         cycle_count <= '0;
@@ -248,9 +289,14 @@
           word_count <= word_count + 1'b1;
         end
       end
-      if (accept_write && reg_addr == REG_PERF) begin
+      // The cycle count is copied one cycle after the PERF write, once the
+      // registered tick of the cycle before the write has reached it.
+      perf_copy <= accept_write && reg_addr == REG_PERF;
+      if (perf_copy) begin
         perf_cycles <= cycle_count;
-        perf_words  <= word_count;
+      end
+      if (accept_write && reg_addr == REG_PERF) begin
+        perf_words <= word_count;
       end
     end
   end
@@ -270,8 +316,9 @@
       REG_PANEL:       read_value = {panel_height, panel_width};
       REG_COPIES:      read_value = {24'd0, copy_count};
       REG_THRESHOLD:   read_value = {19'd0, threshold};
-      REG_STROKE:      read_value = {29'd0, done, band_error, busy};
+      REG_STROKE:      read_value = {28'd0, refused, done, band_error, busy};
       REG_LOAD:        read_value = {16'd0, loaded};
+      REG_LOAD_CHECK:  read_value = {16'd0, loaded};
       REG_RETIRED:     read_value = {16'd0, retired};
       REG_UNDERRUNS:   read_value = underruns;
       REG_WARP_ADDR:   read_value = {23'd0, warp_addr};
@@ -289,12 +336,15 @@
       reg_ack     <= 1'b0;
       reg_rdata   <= '0;
       reg_unknown <= 1'b0;
+      reg_refused <= 1'b0;
     end else if (soft_rst) begin
       reg_ack     <= 1'b0;
       reg_unknown <= 1'b0;
+      reg_refused <= 1'b0;
     end else begin
       reg_ack     <= access_state == ACCESS_RESPOND;
       reg_unknown <= (access_state == ACCESS_RESPOND) && !known;
+      reg_refused <= (access_state == ACCESS_RESPOND) && access_refused;
       if (access_state == ACCESS_RESPOND) begin
         reg_rdata <= read_value;
       end
diff -ruN a/rtl/sre_engine.sv b/rtl/sre_engine.sv
--- a/rtl/sre_engine.sv
+++ b/rtl/sre_engine.sv
@@ -28,6 +28,7 @@
   output logic        reg_ack,
   output logic [31:0] reg_rdata,
   output logic        reg_unknown,
+  output logic        reg_refused,
 
   output logic        active
 );
@@ -157,6 +158,7 @@
     .reg_ack          (reg_ack),
     .reg_rdata        (reg_rdata),
     .reg_unknown      (reg_unknown),
+    .reg_refused      (reg_refused),
     .image_width      (image_width),
     .image_height     (image_height),
     .panel_groups     (panel_groups),
diff -ruN a/rtl/sre_mod_tx.sv b/rtl/sre_mod_tx.sv
--- a/rtl/sre_mod_tx.sv
+++ b/rtl/sre_mod_tx.sv
@@ -33,23 +33,113 @@
   output logic        reg_unknown
 );
 
+  localparam int QUEUE_DEPTH = 4;
+
   logic [10:0] line_words;
   logic [9:0]  start_level;
   logic [10:0] line_start_count;
   logic        in_line;
-  logic [10:0] word_count;
-  logic        last_word;
   logic        underflow;
   logic [15:0] lines_sent;
   logic        read_pending;
   logic        capture_valid;
 
+  // look-ahead queue, head first: {last, first, data}
+  logic [17:0] queue_entry [QUEUE_DEPTH];
+  logic [2:0]  queue_count;
+  logic [2:0]  queue_reserved;
+  logic        queue_room;
+  logic [2:0]  write_slot;
+  logic        head_valid;
+  logic        head_first;
+  logic        head_last;
+  logic        line_queued;
+  logic [10:0] held;
+  logic        threshold_met;
+  logic        start_ready;
+  logic        send;
+
+  // ------------------------------------------------------------------
+  // FIFO read and look-ahead queue
+  // ------------------------------------------------------------------
+
+  // The FIFO data arrives two cycles after the read, so the transmitter
+  // reads ahead into a queue and sees the marks of the next entry before
+  // it sends it. Four places cover the reads in flight at one word per
+  // cycle, and the read decision uses registers only.
+  assign queue_reserved = queue_count + 3'(read_pending) + 3'(capture_valid);
+  assign fifo_read      = !fifo_empty && queue_room;
+
+  // Room for one more read in the next cycle, registered so that the
+  // read enable into the FIFO pointers is one gate deep.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      queue_room <= 1'b1;
+    end else if (soft_rst || fifo_stopped) begin
+      queue_room <= 1'b1;
+    end else begin
+      queue_room <= queue_reserved + 3'(fifo_read) - 3'(send) < 3'(QUEUE_DEPTH);
+    end
+  end
+
+  assign head_valid = queue_count != '0;
+  assign head_first = queue_entry[0][16];
+  assign head_last  = queue_entry[0][17];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_pending  <= 1'b0;
+      capture_valid <= 1'b0;
+    end else if (soft_rst || fifo_stopped) begin
+      read_pending  <= 1'b0;
+      capture_valid <= 1'b0;
+    end else begin
+      read_pending  <= fifo_read;
+      capture_valid <= read_pending;
+    end
+  end
+
+  // The head is always place 0, so its marks come straight from flops.
+  // An arriving word goes behind the last entry, one place lower when
+  // the head leaves in the same cycle.
+  assign write_slot = queue_count - 3'(send);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int i = 0; i < QUEUE_DEPTH; i++) begin
+        queue_entry[i] <= '0;
+      end
+    end else begin
+      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
+        if (capture_valid && write_slot == 3'(i)) begin
+          queue_entry[i] <= fifo_rdata[17:0];
+        end else if (send) begin
+          queue_entry[i] <= queue_entry[i + 1];
+        end
+      end
+      if (capture_valid && write_slot == 3'(QUEUE_DEPTH - 1)) begin
+        queue_entry[QUEUE_DEPTH - 1] <= fifo_rdata[17:0];
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      queue_count <= '0;
+    end else if (soft_rst || fifo_stopped) begin
+      queue_count <= '0;
+    end else begin
+      queue_count <= queue_count + 3'(capture_valid) - 3'(send);
+    end
+  end
+
   // ------------------------------------------------------------------
-  // Line start
+  // Line framing
   // ------------------------------------------------------------------
 
-  // A line starts on min(LINE_WORDS, START_LEVEL) words but never on an
-  // empty FIFO, and LINE_WORDS of 0 sends nothing.
+  // A line starts on an entry marked first once the FIFO holds
+  // min(LINE_WORDS, START_LEVEL) entries, at least one. Entries in the
+  // queue and in flight count as held by the FIFO.
   always_comb begin
     line_start_count = line_words;
     if (11'(start_level) < line_words) begin
@@ -60,70 +150,76 @@
     end
   end
 
-  assign fifo_read = in_line && !fifo_empty;
-  assign last_word = word_count == line_words - 11'd1;
+  // The threshold compare is registered. Outside a line the held count
+  // only grows, and the cycle after a word has left (mod_valid high) is
+  // skipped, so the late compare never starts a line early.
+  assign held = 11'(fifo_count) + 11'(queue_reserved);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      threshold_met <= 1'b0;
+    end else if (soft_rst || fifo_stopped) begin
+      threshold_met <= 1'b0;
+    end else begin
+      threshold_met <= held >= line_start_count;
+    end
+  end
+
+  // A line starts only with three entries queued, or with the whole line
+  // queued, so that the words after the head arrive in time and the line
+  // leaves without a gap.
+  assign line_queued = queue_count >= 3'd3 || head_last || (queue_count == 3'd2 && queue_entry[1][17]);
+  assign start_ready = !in_line && !mod_valid && head_valid && head_first && line_queued && threshold_met;
+  assign send        = (in_line && head_valid) || start_ready;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       in_line    <= 1'b0;
-      word_count <= '0;
       underflow  <= 1'b0;
       lines_sent <= '0;
     end else if (soft_rst) begin
       in_line    <= 1'b0;
-      word_count <= '0;
       underflow  <= 1'b0;
       lines_sent <= '0;
     end else if (fifo_stopped) begin
-      in_line    <= 1'b0;
-      word_count <= '0;
-    end else if (!in_line) begin
-      if (line_words != '0 && 11'(fifo_count) >= line_start_count) begin
-        in_line    <= 1'b1;
-        word_count <= '0;
-      end
-    end else if (fifo_empty) begin
-      underflow <= 1'b1;
-    end else if (last_word) begin
-      in_line    <= 1'b0;
-      word_count <= '0;
-      lines_sent <= lines_sent + 16'd1;
+      in_line <= 1'b0;
     end else begin
-      word_count <= word_count + 11'd1;
+      if (send && head_last) begin
+        in_line    <= 1'b0;
+        lines_sent <= lines_sent + 16'd1;
+      end else if (start_ready) begin
+        in_line <= 1'b1;
+      end
+      if (in_line && !head_valid) begin
+        underflow <= 1'b1;
+      end
     end
   end
 
   // ------------------------------------------------------------------
-  // Read pipeline and output registers
+  // Output registers
   // ------------------------------------------------------------------
 
-  // The FIFO data is valid in the second cycle after the read, and the
-  // output registers take it one cycle later. mod_data holds its value
-  // between words so that idle outputs do not switch.
+  // mod_data holds its value between words so that idle outputs do not
+  // switch.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      read_pending  <= 1'b0;
-      capture_valid <= 1'b0;
       mod_valid     <= 1'b0;
       mod_line_sync <= 1'b0;
       mod_data      <= '0;
     end else if (soft_rst || fifo_stopped) begin
-      read_pending  <= 1'b0;
-      capture_valid <= 1'b0;
       mod_valid     <= 1'b0;
       mod_line_sync <= 1'b0;
     end else begin
-      read_pending  <= fifo_read;
-      capture_valid <= read_pending;
-      mod_valid     <= capture_valid;
-      mod_line_sync <= capture_valid && fifo_rdata[16];
-      if (capture_valid) begin
-        mod_data <= fifo_rdata[15:0];
+      mod_valid     <= send;
+      mod_line_sync <= send && head_first;
+      if (send) begin
+        mod_data <= queue_entry[0][15:0];
       end
     end
   end
 
-  assign active = in_line || read_pending || capture_valid || mod_valid;
+  assign active = in_line || start_ready || read_pending || capture_valid || mod_valid;
 
   // ------------------------------------------------------------------
   // Registers
diff -ruN a/rtl/sre_pkg.sv b/rtl/sre_pkg.sv
--- a/rtl/sre_pkg.sv
+++ b/rtl/sre_pkg.sv
@@ -49,4 +49,7 @@
   localparam logic [7:0] REG_MOD_LINE    = 8'h30;
   localparam logic [7:0] REG_MOD_STATUS  = 8'h31;
 
+  // LOAD check step, outside the ring's core range
+  localparam logic [7:0] REG_LOAD_CHECK  = 8'h95;
+
 endpackage
diff -ruN a/rtl/sre_ring.sv b/rtl/sre_ring.sv
--- a/rtl/sre_ring.sv
+++ b/rtl/sre_ring.sv
@@ -24,6 +24,7 @@
   input  logic [31:0] in_rdata,
   input  logic [31:0] mod_rdata,
   input  logic [2:0]  port_unknown,
+  input  logic        core_refused,
 
   // idle control
   output logic        core_idle_enable,
@@ -50,7 +51,7 @@
   localparam int PORT_IN   = 1;
   localparam int PORT_MOD  = 2;
 
-  localparam logic [31:0] ID_VALUE      = {16'h5352, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE      = {16'h5352, 8'h02, 8'(LANES)};
   localparam logic [31:0] CONTROL_MASK  = 32'h0000_0037;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0030;
 
@@ -155,8 +156,10 @@
   logic [31:0] request_data;
   logic [31:0] result_data;
   logic        result_unknown;
+  logic        result_refused;
   logic        result_in_reset;
   logic        target_in_reset;
+  logic        load_or_start;
   logic [1:0]  access_port;
   logic        load_command;
   logic [1:0]  load_step;
@@ -167,10 +170,14 @@
 
   assign control_written = request_data & CONTROL_MASK;
 
+  // The LOAD command and START need both the core and the in domain.
+  assign load_or_start = request_op == OP_WRITE
+                      && (request_addr == REG_LOAD || (request_addr == REG_STROKE && request_data[0]));
+
   // domain of the request held in soft reset
   always_comb begin
     target_in_reset = 1'b0;
-    if (request_addr == REG_LOAD && request_op == OP_WRITE) begin
+    if (load_or_start) begin
       target_in_reset = control[0] || control[2];
     end else if (request_addr[7:4] == 4'h1) begin
       target_in_reset = control[0];
@@ -208,6 +215,7 @@
       request_data   <= '0;
       result_data    <= '0;
       result_unknown <= 1'b0;
+      result_refused <= 1'b0;
       result_in_reset <= 1'b0;
       access_port    <= '0;
       load_command   <= 1'b0;
@@ -250,6 +258,7 @@
         // --------------------------------------------------------------
         S_DECODE: begin
           result_unknown <= 1'b0;
+          result_refused <= 1'b0;
           result_in_reset <= 1'b0;
           load_command   <= 1'b0;
           load_step      <= '0;
@@ -276,10 +285,10 @@
             result_in_reset <= 1'b1;
             state           <= S_REPLY;
           end else if (request_addr == REG_LOAD && request_op == OP_WRITE) begin
-            // LOAD step 1: stop the host receiver
+            // LOAD check: the core refuses it during a stroke
             load_command <= 1'b1;
-            access_port  <= 2'(PORT_IN);
-            reg_wdata    <= 32'd0;
+            access_port  <= 2'(PORT_CORE);
+            reg_addr     <= REG_LOAD_CHECK;
             state        <= S_ACCESS;
           end else if (request_addr[7:4] == 4'h1) begin
             access_port <= 2'(PORT_CORE);
@@ -310,18 +319,31 @@
             if (!load_command) begin
               result_data    <= port_rdata;
               result_unknown <= port_unknown[access_port];
+              result_refused <= access_port == 2'(PORT_CORE) && core_refused;
+              state          <= S_REPLY;
+            end else if (load_step == 2'd0 && core_refused) begin
+              // refused check, answered with LOADED
+              result_data    <= port_rdata;
+              result_refused <= 1'b1;
               state          <= S_REPLY;
             end else if (load_step == 2'd0) begin
-              // LOAD step 2: the loader takes the start index
+              // LOAD step 1: stop the host receiver
               load_step   <= 2'd1;
+              access_port <= 2'(PORT_IN);
+              reg_addr    <= REG_LOAD;
+              reg_wdata   <= 32'd0;
+              state       <= S_ACCESS;
+            end else if (load_step == 2'd1) begin
+              // LOAD step 2: the loader takes the start index
+              load_step   <= 2'd2;
               access_port <= 2'(PORT_CORE);
               reg_wdata   <= request_data;
               state       <= S_ACCESS;
-            end else if (load_step == 2'd1) begin
+            end else if (load_step == 2'd2) begin
               // LOAD step 3: the host receiver starts
               result_data    <= port_rdata;
               result_unknown <= port_unknown[access_port];
-              load_step      <= 2'd2;
+              load_step      <= 2'd3;
               access_port    <= 2'(PORT_IN);
               reg_wdata      <= 32'd1;
               state          <= S_ACCESS;
@@ -362,7 +384,7 @@
         // Response frame
         // --------------------------------------------------------------
         S_REPLY: begin
-          tx_shift <= {request_op, 4'd0, result_in_reset, result_unknown, request_addr, result_data};
+          tx_shift <= {request_op, 3'd0, result_refused, result_in_reset, result_unknown, request_addr, result_data};
           tx_count <= 6'(FRAME_BITS);
           state    <= S_SEND;
         end
diff -ruN a/rtl/sre_ring_port.sv b/rtl/sre_ring_port.sv
--- a/rtl/sre_ring_port.sv
+++ b/rtl/sre_ring_port.sv
@@ -15,6 +15,7 @@
   output logic        acknowledge_toggle,
   output logic [31:0] response_data,
   output logic        response_unknown,
+  output logic        response_refused,
 
   // idle control
   output logic        pending,
@@ -27,7 +28,8 @@
   output logic [31:0] reg_wdata,
   input  logic        reg_ack,
   input  logic [31:0] reg_rdata,
-  input  logic        reg_unknown
+  input  logic        reg_unknown,
+  input  logic        reg_refused
 );
 
   logic request_level;
@@ -58,6 +60,7 @@
       acknowledge_toggle <= 1'b0;
       response_data      <= '0;
       response_unknown   <= 1'b0;
+      response_refused   <= 1'b0;
     end else begin
       reg_req <= 1'b0;
       if (!waiting) begin
@@ -76,6 +79,7 @@
         acknowledge_toggle <= request_level;
         response_data      <= reg_rdata;
         response_unknown   <= reg_unknown;
+        response_refused   <= reg_refused;
       end
     end
   end
diff -ruN a/rtl/sre_sequencer.sv b/rtl/sre_sequencer.sv
--- a/rtl/sre_sequencer.sv
+++ b/rtl/sre_sequencer.sv
@@ -731,7 +731,26 @@
     end
   end
 
-  assign perf_tick = busy && !(issuing && fifo_full);
+  // Left out of PERF_CYCLES: cycles in which the FIFO threshold alone
+  // holds issue. A settle cycle, a band write or a group that could not
+  // issue anyway is counted. The tick is registered, one cycle late, to
+  // keep the late pass terms away from the counter.
+  logic room_but_full;
+  logic would_issue;
+
+  assign room_but_full = issuing && fifo_full && (settle == 2'd0) && !band_write_pending;
+  assign would_issue   = error_row || (!active_here && empty_group)
+                      || (active_here && (pass_fault || (pass_ready && (split_now || final_allowed))));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      perf_tick <= 1'b0;
+    end else if (soft_rst) begin
+      perf_tick <= 1'b0;
+    end else begin
+      perf_tick <= busy && !(room_but_full && would_issue);
+    end
+  end
 
   // ------------------------------------------------------------------
   // Row limits for the span compare
