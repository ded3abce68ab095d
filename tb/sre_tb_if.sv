// ====================================================================
// sre_tb_if.sv   chip pins, edge samplers and pin checks
// ====================================================================

`timescale 1ns / 1ps

interface sre_tb_if;

  import sre_tb_pkg::*;

  // ==================================================================
  // Pins
  // ==================================================================

  logic        clk_core;
  logic        clk_mod;
  logic        clk_in;
  logic        clk_ring;
  logic        clk_scan;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [7:0]  host_data;
  logic        host_valid;
  logic [15:0] mod_data;
  logic        mod_valid;
  logic        mod_line_sync;
  logic        mod_clk_out;
  logic        ring_data_in;
  logic        ring_frame_in;
  logic        ring_data_out;
  logic        ring_frame_out;

  // outputs are judged once reset has acted
  logic        judge;
  logic        in_chip_reset;

  // ==================================================================
  // Pin drivers
  // ==================================================================

  // The bench classes write these copies and the processes below move
  // them to the pins, because Verilator does not always re-evaluate chip
  // logic after a class writes an interface member. For the same reason
  // the classes never read a pin. The classes set every member that they
  // write, after time 0.
  logic        drive_rst_n;
  logic [7:0]  drive_host_data;
  logic        drive_host_valid;
  logic        drive_ring_data_in;
  logic        drive_ring_frame_in;
  logic        drive_test_mode;
  logic        drive_scan_en;
  logic [3:0]  drive_scan_in;

  initial forever begin
    wait (rst_n != drive_rst_n);
    rst_n = drive_rst_n;
  end

  initial forever begin
    wait (host_data != drive_host_data || host_valid != drive_host_valid);
    host_data  = drive_host_data;
    host_valid = drive_host_valid;
  end

  initial forever begin
    wait (ring_data_in != drive_ring_data_in || ring_frame_in != drive_ring_frame_in);
    ring_data_in  = drive_ring_data_in;
    ring_frame_in = drive_ring_frame_in;
  end

  initial forever begin
    wait (test_mode != drive_test_mode || scan_en != drive_scan_en || scan_in != drive_scan_in);
    test_mode = drive_test_mode;
    scan_en   = drive_scan_en;
    scan_in   = drive_scan_in;
  end

  // Clocks start once the bench has set their phases. clk_in and
  // clk_ring stop low while pads_held is set, clk_scan runs only while
  // scan_clock_on is set. While in_stepped is set, clk_in stays low and
  // gives one full period for every pulse that in_pulses_asked adds.
  // A nonzero ring_stretch lengthens the next low phase of clk_ring by
  // that many ns, once, which moves clk_ring against the other clocks.
  real         core_period;
  real         phase [5];
  real         ring_stretch;
  logic        clocks_on;
  logic        pads_held;
  logic        scan_clock_on;
  logic        in_stepped;
  int unsigned in_pulses_asked;
  int unsigned in_pulses_given;

  initial begin
    clocks_on       = 1'b0;
    pads_held       = 1'b0;
    scan_clock_on   = 1'b0;
    in_stepped      = 1'b0;
    in_pulses_asked = 0;
    in_pulses_given = 0;
    ring_stretch    = 0.0;
    clk_core      = 1'b0;
    clk_mod       = 1'b0;
    clk_in        = 1'b0;
    clk_ring      = 1'b0;
    clk_scan      = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 4'b0;
    wait (clocks_on);
    fork
      begin
        #(phase[0] * core_period);
        forever #(core_period / 2.0) clk_core = ~clk_core;
      end
      begin
        #(phase[1] * MOD_PERIOD);
        forever #(MOD_PERIOD / 2.0) clk_mod = ~clk_mod;
      end
      begin
        #(phase[2] * IN_PERIOD);
        forever begin
          #(IN_PERIOD / 2.0);
          if (pads_held || (in_stepped && clk_in)) begin
            clk_in = 1'b0;
          end else if (!in_stepped) begin
            clk_in = ~clk_in;
          end else if (in_pulses_given != in_pulses_asked) begin
            clk_in          = 1'b1;
            in_pulses_given = in_pulses_given + 1;
          end
        end
      end
      begin
        #(phase[3] * RING_PERIOD);
        forever begin
          #(RING_PERIOD / 2.0);
          if (!clk_ring && ring_stretch > 0.0) begin
            #(ring_stretch);
            ring_stretch = 0.0;
          end
          clk_ring = pads_held ? 1'b0 : ~clk_ring;
        end
      end
      begin
        #(phase[4] * SCAN_PERIOD);
        forever begin
          #(SCAN_PERIOD / 2.0);
          clk_scan = scan_clock_on ? ~clk_scan : 1'b0;
        end
      end
    join_none
  end

  // clocks of the ring and host domains, clk_scan in test mode
  logic        ring_clock;
  logic        host_clock;
  logic        scan_shift;

  assign ring_clock = test_mode ? clk_scan : clk_ring;
  assign host_clock = test_mode ? clk_scan : clk_in;
  assign scan_shift = test_mode && scan_en;

  // ==================================================================
  // Ring response collector
  // ==================================================================

  int unsigned ring_cycle;
  int unsigned rx_count;
  logic [47:0] rx_frame;
  int unsigned rx_start;
  int unsigned rx_length;
  logic        rx_active;
  logic [47:0] rx_shift;
  int unsigned rx_bits;
  int unsigned rx_first;

  always @(posedge ring_clock) ring_cycle <= ring_cycle + 1;

  // Responses are launched on the rising edge and sampled half a period
  // later, inside the 20 ns output budget.
  always @(negedge ring_clock) begin
    if (!judge) begin
      rx_active <= 1'b0;
    end else if (ring_frame_out) begin
      if (!rx_active) begin
        rx_active <= 1'b1;
        rx_first  <= ring_cycle;
        rx_bits   <= 1;
        rx_shift  <= {47'h0, ring_data_out};
      end else begin
        rx_bits   <= rx_bits + 1;
        rx_shift  <= {rx_shift[46:0], ring_data_out};
      end
    end else if (rx_active) begin
      rx_active <= 1'b0;
      rx_frame  <= rx_shift;
      rx_start  <= rx_first;
      rx_length <= rx_bits;
      rx_count  <= rx_count + 1;
    end
  end

  // ==================================================================
  // Modulator port samples
  // ==================================================================

  // Only words and the first edge after a word are kept, which is
  // enough to find a gap inside a line. In scan shift the modulator
  // domain runs on clk_scan and mod_clk_out is quiet, so the port is
  // sampled on the falling edge of clk_scan instead.
  logic [17:0] mod_sample      [0:1023];
  int unsigned mod_sample_edge [0:1023];
  int unsigned mod_count;
  int unsigned mod_edges;
  logic        mod_valid_last;

  always @(posedge mod_clk_out) mod_edges <= mod_edges + 1;

  always @(posedge mod_clk_out or negedge clk_scan) begin
    if (scan_shift ? !clk_scan : mod_clk_out) begin
      if (mod_valid || mod_valid_last) begin
        mod_sample[mod_count % 1024]      <= {mod_valid, mod_line_sync, mod_data};
        mod_sample_edge[mod_count % 1024] <= mod_edges;
        mod_count                         <= mod_count + 1;
      end
      mod_valid_last <= mod_valid;
    end
  end

  // ==================================================================
  // Pin checks
  // ==================================================================

  always @(posedge clk_core)
    if (judge && !test_mode && scan_out != 4'b0)
      bench_fail($sformatf("scan_out 0x%h outside test mode", scan_out));

  always @(negedge ring_clock)
    if (in_chip_reset && ring_frame_out)
      bench_fail("ring_frame_out high while rst_n is low");

  always @(posedge mod_clk_out)
    if (in_chip_reset && mod_valid)
      bench_fail("mod_valid high while rst_n is low");

  // rst_n falls just after time 0, so that the reset acts through an edge
  // even in a netlist that starts from random state
  initial begin
    rst_n               = 1'b1;
    host_data           = 8'h00;
    host_valid          = 1'b0;
    ring_data_in        = 1'b0;
    ring_frame_in       = 1'b0;
    drive_rst_n         = 1'b1;
    drive_host_data     = 8'h00;
    drive_host_valid    = 1'b0;
    drive_ring_data_in  = 1'b0;
    drive_ring_frame_in = 1'b0;
    drive_test_mode     = 1'b0;
    drive_scan_en       = 1'b0;
    drive_scan_in       = 4'b0;
    judge               = 1'b0;
    in_chip_reset       = 1'b0;
    ring_cycle          = 0;
    rx_count            = 0;
    rx_frame            = '0;
    rx_start            = 0;
    rx_length           = 0;
    rx_active           = 1'b0;
    rx_shift            = '0;
    rx_bits             = 0;
    rx_first            = 0;
    mod_edges           = 0;
    mod_count           = 0;
    mod_valid_last      = 1'b0;
  end

endinterface
