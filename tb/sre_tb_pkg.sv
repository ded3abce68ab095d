// ====================================================================
// sre_tb_pkg.sv   testbench constants and failure reporting
// ====================================================================

`timescale 1ns / 1ps

package sre_tb_pkg;

  import sre_pkg::*;

  // ==================================================================
  // Bench clocks and limits
  // ==================================================================

  localparam real MOD_PERIOD    = 10.0;
  localparam real IN_PERIOD     = 20.0;
  localparam real RING_PERIOD   = 40.0;
  localparam real SCAN_PERIOD   = 40.0;

  // chip reset length, specification section 10
  localparam real RESET_NS      = 200.0;

  // ring response limit in clk_ring cycles, soft reset sequences included
  localparam int  RING_TIMEOUT  = 4000;

  // IN_RESET entry with clk_in stepped: three steps of two clk_in stages
  // (specification section 10), and enough clk_ring cycles after each pulse
  // for the ring to finish the steps that need no clk_in edge
  localparam int  IN_RESET_PULSES = 6;
  localparam int  IN_STEP_CYCLES  = 24;

  // wait loops look at the modulator checker this often
  localparam real POLL_NS       = 200.0;

  // The main gates cannot be seen at the pins, so a step that must meet a
  // closed gate waits for many times the 16 quiet cycles that close it.
  localparam real ASLEEP_NS     = 3000.0;

  // ==================================================================
  // Case files
  // ==================================================================

  localparam int MAX_FRAMES     = 4096;
  localparam int MAX_IMAGE      = 1 << 18;
  localparam int MAX_EXPECTED   = 1 << 20;

  localparam int META_FRAMES     = 0;
  localparam int META_ROWS       = 1;
  localparam int META_ROW_WORDS  = 2;
  localparam int META_LOAD_START = 3;
  localparam int META_LINE_WORDS = 4;
  localparam int META_LINES      = 5;
  localparam int META_BAND_ERROR = 6;
  localparam int META_PANEL_H    = 7;

  // ==================================================================
  // Register map
  // ==================================================================

  localparam logic [1:0]  OP_WRITE          = 2'b01;
  localparam logic [1:0]  OP_READ           = 2'b10;

  localparam logic [31:0] ID_VALUE          = 32'h5352_0110;
  localparam logic [31:0] CONTROL_RESET     = 32'h0000_0030;
  localparam logic [31:0] THRESHOLD_RESET   = 32'h0000_0800;
  localparam logic [31:0] MOD_LINE_RESET    = 32'h0100_0000;

  // A start level above the output FIFO depth holds the transmitter, so
  // the FIFO fills and the core stalls at its threshold.
  localparam logic [31:0] MOD_LINE_HOLD     = 32'h03FF_07FF;

  localparam logic [31:0] CTRL_CORE_RESET   = 32'h01;
  localparam logic [31:0] CTRL_MOD_RESET    = 32'h02;
  localparam logic [31:0] CTRL_IN_RESET     = 32'h04;
  localparam logic [31:0] CTRL_CORE_IDLE    = 32'h10;
  localparam logic [31:0] CTRL_MOD_IDLE     = 32'h20;

  localparam logic [31:0] STROKE_BUSY       = 32'h1;
  localparam logic [31:0] STROKE_BAND_ERROR = 32'h2;
  localparam logic [31:0] STROKE_DONE       = 32'h4;

  localparam logic [31:0] HOST_OVERFLOW     = 32'h1;
  localparam logic [31:0] HOST_RECEIVING    = 32'h2;

  typedef enum int {DOM_RING, DOM_CORE, DOM_IN, DOM_MOD, DOM_NONE} domain_t;

  function automatic domain_t domain_of(logic [7:0] addr);
    case (addr)
      REG_ID, REG_CONTROL:                          return DOM_RING;
      REG_IMAGE, REG_PANEL, REG_COPIES, REG_THRESHOLD,
      REG_STROKE, REG_LOAD, REG_RETIRED, REG_UNDERRUNS,
      REG_WARP_ADDR, REG_WARP_LO, REG_WARP_HI, REG_PERF,
      REG_PERF_CYCLES, REG_PERF_WORDS:              return DOM_CORE;
      REG_HOST_STATUS, REG_HOST_DROP:               return DOM_IN;
      REG_MOD_LINE, REG_MOD_STATUS:                 return DOM_MOD;
      default:                                      return DOM_NONE;
    endcase
  endfunction

  // fields of the plain read-write registers
  function automatic logic [31:0] rw_mask(logic [7:0] addr);
    case (addr)
      REG_IMAGE:     return 32'h3FFF_1FFF;
      REG_PANEL:     return 32'hFFFF_FFFF;
      REG_COPIES:    return 32'h0000_00FF;
      REG_THRESHOLD: return 32'h0000_1FFF;
      REG_WARP_ADDR: return 32'h0000_01FF;
      REG_WARP_LO:   return 32'hFFFF_FFFF;
      REG_WARP_HI:   return 32'hFFFF_FFFF;
      REG_MOD_LINE:  return 32'h03FF_07FF;
      default:       return 32'h0;
    endcase
  endfunction

  function automatic string reg_name(logic [7:0] addr);
    case (addr)
      REG_ID:          return "ID";
      REG_CONTROL:     return "CONTROL";
      REG_IMAGE:       return "IMAGE";
      REG_PANEL:       return "PANEL";
      REG_COPIES:      return "COPIES";
      REG_THRESHOLD:   return "THRESHOLD";
      REG_STROKE:      return "STROKE";
      REG_LOAD:        return "LOAD";
      REG_RETIRED:     return "RETIRED";
      REG_UNDERRUNS:   return "UNDERRUNS";
      REG_WARP_ADDR:   return "WARP_ADDR";
      REG_WARP_LO:     return "WARP_LO";
      REG_WARP_HI:     return "WARP_HI";
      REG_PERF:        return "PERF";
      REG_PERF_CYCLES: return "PERF_CYCLES";
      REG_PERF_WORDS:  return "PERF_WORDS";
      REG_HOST_STATUS: return "HOST_STATUS";
      REG_HOST_DROP:   return "HOST_DROPPED";
      REG_MOD_LINE:    return "MOD_LINE";
      REG_MOD_STATUS:  return "MOD_STATUS";
      default:         return $sformatf("0x%02h", addr);
    endcase
  endfunction

  // ==================================================================
  // Reporting
  // ==================================================================

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void bench_fail(string message);
    $display("BENCH FAIL %s at %s", message, now());
    $finish;
  endfunction

  function automatic void bench_ok(string message);
    $display("check %s ok at %s", message, now());
  endfunction

  // signed distance a - b of two load indices
  function automatic int index_diff(logic [15:0] a, logic [15:0] b);
    logic signed [15:0] diff;
    diff = signed'(a - b);
    return int'(diff);
  endfunction

endpackage
