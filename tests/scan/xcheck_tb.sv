// ====================================================================
// xcheck_tb.sv   four-state check of the control outputs after reset
// ====================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real MOD_PERIOD  = 10.0;
  localparam real IN_PERIOD   = 20.0;
  localparam real RING_PERIOD = 40.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real RESET_TIME  = 200.0;
  localparam int  TIMEOUT     = 400;
  localparam int  OUTPUTS     = 9;

  logic        clk_core      = 1'b0;
  logic        clk_mod       = 1'b0;
  logic        clk_in        = 1'b0;
  logic        clk_ring      = 1'b0;
  logic        clk_scan      = 1'b0;
  logic        rst_n         = 1'b0;
  logic        ring_data_in  = 1'b0;
  logic        ring_frame_in = 1'b0;
  wire  [3:0]  scan_out;
  wire  [15:0] mod_data;
  wire         mod_valid;
  wire         mod_line_sync;
  wire         mod_clk_out;
  wire         ring_data_out;
  wire         ring_frame_out;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(MOD_PERIOD / 2)  clk_mod  = ~clk_mod;
  always #(IN_PERIOD / 2)   clk_in   = ~clk_in;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  sre_chip dut (
    .clk_core       (clk_core),
    .clk_mod        (clk_mod),
    .clk_in         (clk_in),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'b0000),
    .scan_out       (scan_out),
    .host_data      (8'h00),
    .host_valid     (1'b0),
    .mod_data       (mod_data),
    .mod_valid      (mod_valid),
    .mod_line_sync  (mod_line_sync),
    .mod_clk_out    (mod_clk_out),
    .ring_data_in   (ring_data_in),
    .ring_frame_in  (ring_frame_in),
    .ring_data_out  (ring_data_out),
    .ring_frame_out (ring_frame_out)
  );

  // ------------------------------------------------------------------
  // Control outputs, watched from the release of rst_n
  // ------------------------------------------------------------------

  wire [OUTPUTS-1:0] control = {scan_out, ring_data_out, ring_frame_out,
                                mod_clk_out, mod_line_sync, mod_valid};

  function automatic string output_name(int index);
    case (index)
      0: return "mod_valid";
      1: return "mod_line_sync";
      2: return "mod_clk_out";
      3: return "ring_frame_out";
      4: return "ring_data_out";
      default: return $sformatf("scan_out[%0d]", index - 5);
    endcase
  endfunction

  logic checking = 1'b0;
  int   unknown  [OUTPUTS];
  real  first_unknown [OUTPUTS];
  logic last_value [OUTPUTS];

  task automatic sample;
    for (int index = 0; index < OUTPUTS; index++)
      if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
          last_value[index]    = control[index];
        end
        unknown[index]++;
      end
  endtask

  always @(control)
    if (checking) sample();

  // ------------------------------------------------------------------
  // Ring access
  // ------------------------------------------------------------------

  int responses = 0;

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [47:0] frame;
    int wait_cycles;
    frame = {2'b10, 6'd0, address, 32'd0};
    for (int bit_index = 47; bit_index >= 0; bit_index--) begin
      @(negedge clk_ring);
      ring_frame_in = 1'b1;
      ring_data_in  = frame[bit_index];
    end
    @(negedge clk_ring);
    ring_frame_in = 1'b0;
    ring_data_in  = 1'b0;

    wait_cycles = 0;
    while (ring_frame_out !== 1'b1 && wait_cycles < TIMEOUT) begin
      @(negedge clk_ring);
      wait_cycles++;
    end
    if (ring_frame_out !== 1'b1) begin
      $display("no response to a read of 0x%02h", address);
      data = 'x;
      return;
    end
    frame = '0;
    while (ring_frame_out === 1'b1) begin
      frame = {frame[46:0], ring_data_out};
      @(negedge clk_ring);
    end
    data = frame[31:0];
    responses++;
    $display("read 0x%02h: 0x%08h", address, data);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  logic [7:0]  addresses [7] = '{8'h00, 8'h01, 8'h10, 8'h14, 8'h20, 8'h30, 8'h31};
  logic [31:0] data;
  logic [31:0] identity;
  logic [31:0] expected_id = 32'h53520110;
  int          failed;

  // +id=HEX gives another revision's ID register value
  initial void'($value$plusargs("id=%h", expected_id));

  initial begin
    foreach (unknown[index]) unknown[index] = 0;

    #(RESET_TIME);
    rst_n = 1'b1;
    checking = 1'b1;
    sample();

    // the ring domain leaves reset through its own two-stage synchronizer
    repeat (8) @(negedge clk_ring);
    foreach (addresses[index]) begin
      ring_read(addresses[index], data);
      if (index == 0) identity = data;
    end
    #(100 * RING_PERIOD);
    checking = 1'b0;

    // ----------------------------------------------------------------
    // Verdict
    // ----------------------------------------------------------------

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown[index] != 0) begin
        failed++;
        $display("%s is %b at %.3f ns (%0d times): FAIL", output_name(index),
                 last_value[index], first_unknown[index], unknown[index]);
      end
    if (responses != $size(addresses) || identity !== expected_id) begin
      failed++;
      $display("%0d of %0d ring reads answered, ID 0x%08h (0x%08h expected): FAIL", responses,
               $size(addresses), identity, expected_id);
    end

    if (failed != 0)
      $fatal(1, "xcheck: FAIL");
    $display("xcheck: PASS, %0d control outputs known from %.0f to %.0f ns, %0d ring reads",
             OUTPUTS, RESET_TIME, $realtime, responses);
    $finish;
  end

endmodule
