.. ====================================================================
.. specification.rst   Starflower-SRE expander specification
.. ====================================================================

=====================================
Starflower-SRE expander specification
=====================================

1 Design
========

Starflower-SRE is the step-and-repeat image expander of a laser direct
imaging exposure controller, one chip per optical head, built in IHP
SG13G2. The host loads a rasterized board image (1 bit per pixel, rows up
to 4,096 pixels) into a 32-row source band. For each panel row the copy
sequencer finds the copy under every group of LANES output pixels, the
coordinate generator steps each lane's source coordinate through that
copy's affine warp, and each lane weights its 2x2 source neighbourhood
bilinearly and thresholds it to one output bit. The packer streams 16-bit
words to the modulator. A serial register ring on its own clock carries
panel geometry, lane setup, the warp table and idle control.

The chip is one flat level, ``sre_chip``, with a pad ring on all four
sides. The core hierarchy ``sre_core`` is not hardened. Ports, registers
and protocols are given in the interface specification
(*Starflower-SRE interface*). The sizing parameter ``LANES`` lives in
package ``sre_pkg`` and is 16. The source window width is
W = LANES + 8 = 24 bits.

2 Units
=======

The units are listed in data-flow order. Each is one module in its own
file. SRAMs, clock gates, clock muxes and synchronizers stand behind
wrappers.

.. table:: Units

   ==================  ==================  ==============================================
   Module              Clock               Function
   ==================  ==================  ==============================================
   ``sre_host_rx``     clk_in              DDR capture, byte packing into 32-bit words
   ``sre_async_fifo``  clk_in / clk_core   host FIFO on a 2P 256x32 macro
   ``sre_loader``      clk_core            FIFO read, band words, row tracking
   ``sre_band``        clk_core            four 1P 512x64 banks, write arbitration
   ``sre_sequencer``   clk_core            panel walk, copy select, warp prefetch, limits
   ``sre_warp_table``  clk_core            1P 512x64 macro, ring and prefetch ports
   ``sre_coord``       clk_core            lane accumulators, span compare, pass control
   ``sre_lane_coord``  clk_core            one lane's x and y accumulator
   ``sre_fetch``       clk_core            bank addresses, read capture, funnels, pick
   ``sre_resample``    clk_core            one lane's bilinear sum and threshold
   ``sre_packer``      clk_core            output words, line framing, back-pressure
   ``sre_async_fifo``  clk_core / clk_mod  output FIFO on a 2P 512x32 macro
   ``sre_mod_tx``      clk_mod             FIFO read, output registers, line start
   ``sre_ring``        clk_ring            frames, ring registers, soft-reset sequencer
   ``sre_ring_port``   per domain          register access by toggle handshake
   ``sre_occ``         clk_core, clk_mod   on-chip clock controller
   ``sre_idle_ctrl``   clk_core, clk_mod   main clock gate enable
   ``sre_clock_gate``  any                 wrapper of sg13g2_slgcp_1
   ``sre_clock_mux``   any                 wrapper of the test clock mux
   ``sre_reset_sync``  per domain          asynchronous assert, synchronous release
   ``sre_sync``        any                 two-stage synchronizer
   ==================  ==================  ==============================================

3 Geometry and arithmetic
=========================

3.1 Source image
----------------

The source image is ``IMAGE_W`` pixels wide (1 to 4,096) and ``IMAGE_H``
rows high (1 to 16,383). Pixel (x, y) has value 0 or 1. A pixel outside
0 <= x < IMAGE_W or 0 <= y < IMAGE_H reads as 0.

Rows reach the chip in load order. Every row that the host sends gets the
next *load index*, a 16-bit count that runs on across image passes and
wraps. Each copy names the load index of its image row 0 (its ``BASE``),
so image row y of that copy is load index BASE + y (mod 2^16). All
comparisons of load indices are taken modulo 2^16 as signed differences.
A host that sends the image once for every row of copies gives each row
of copies the base of its own pass, and rows of different passes never
share a band slot unless they lie 32 load indices apart.

3.2 Panel and copies
--------------------

The panel is ``PANEL_W`` pixels wide (a multiple of LANES, 16 to 16,384)
and ``PANEL_H`` rows high (1 to 65,535). Panel pixel (X, P) is produced
once per stroke in raster order. Group g of panel row P covers pixels
X = 16g to 16g + 15, and lane k serves X = 16g + k.

A copy is a rectangle of the panel, x_start <= X < x_end and
y_start <= P < y_end, with an affine warp to the source image. Copies
0 to COPY_COUNT - 1 are valid. Consecutive copies with equal y_start and
y_end form a *copy row*. The host must keep these rules:

- copy rows appear in increasing y_start and their row ranges do not
  overlap;
- inside a copy row, copies appear in increasing x_start, do not overlap,
  are at least 64 pixels wide and end at or before PANEL_W;
- 0 < A <= 1.4375, \|C\| <= 1/64, 0 < D <= 2 (terms of section 3.3);
- the copies of a copy row read down to the image's last row by their
  last panel row, because rows of a pass that no panel row passes are
  never retired and the next pass can then meet the band limit.

A panel pixel that lies in no copy is 0. The rules on x bind only copy
rows with y_start < PANEL_H, and y_end may lie past PANEL_H. A panel
narrower than 64 pixels therefore takes only copy rows with
y_start >= PANEL_H and is output as 0.

A stroke may read a row that an earlier stroke read only while the row's
load index is at least LOADED - 32, because the slot of an older row has
been rewritten.

3.3 Warp
--------

Each copy has six terms. A, B, C and D are 24-bit two's complement numbers
with 16 fraction bits. E and F are 32-bit two's complement numbers with 16
fraction bits. For panel pixel (X, P) in copy c, with dx = X - x_start and
dy = P - y_start, the source coordinate is

   x = E + A * dx + B * dy   (mod 2^32)

   y = F + C * dx + D * dy   (mod 2^32)

taken as 32-bit two's complement numbers with 16 fraction bits. The
hardware reaches the same numbers by accumulation (section 5), and every
sum is exact modulo 2^32, so the closed form above is the reference.

3.4 Resampling
--------------

With xi = floor(x) (bits 31:16, arithmetic), yi = floor(y),
fx = x[15:10] and fy = y[15:10]:

   p00 = pixel(xi, yi), p01 = pixel(xi + 1, yi),
   p10 = pixel(xi, yi + 1), p11 = pixel(xi + 1, yi + 1)

   v = (64 - fx)(64 - fy) p00 + fx (64 - fy) p01 + (64 - fx) fy p10 + fx fy p11

v lies between 0 and 4,096. The output bit is 1 when v >= THRESHOLD
(13 bits). Pixels are looked up with the image row's load index
BASE + yi, so a pixel of a row that is outside the image is 0 whatever the
band holds.

3.5 Bounds that keep the window
-------------------------------

Lane k of a group has xi_k - xi_0 <= ceil(15 A) <= 22 for A <= 1.4375, so
every neighbourhood of one group lies in W = 24 bits starting at xi_0, and
that window lies in the 128 bits of two adjacent band words. With
\|C\| <= 1/64 the lanes of one group span under 0.24 rows, so a group
needs at most three source rows.

4 Source band and loader
========================

The band holds the row of load index L in slot L mod 32. Bank
{slot[0], word[0]} holds word ``word`` (0 to 63) of the row at address
{slot[4:1], word[5:1]}. Rows are ceil(IMAGE_W / 64) words long; pixel x
is bit x mod 64 of word x / 64.

The loader reads the host FIFO in pairs. FIFO word 2j is bits 31:0 and
word 2j + 1 bits 63:32 of band word j. It writes row L only while
L - RETIRED < 32, so a slot is rewritten only after the sequencer has
retired its previous row. LOADED is the load index of the next row to be
written. A band write takes one cycle in which the sequencer issues no
pass.

The host port has no back-pressure. The host paces itself by reading
RETIRED over the ring and sends row L only after RETIRED > L - 32. A full
host FIFO drops the byte, counts it, sets the sticky OVERFLOW flag and
stops reception. Reception restarts only through the LOAD command
(interface specification, section 5), which names the load index of the
next row that the host sends.

5 Pipeline
==========

5.1 Stages
----------

The core pipeline takes one pass per cycle. A group needs one pass per
copy that it touches, or two where its lanes span three source rows.

.. table:: Pipeline stages

   =========  =========================================================================
   Stage      Work
   =========  =========================================================================
   S0 SEQ     group position, copy select, next copy's lane values ready
   S1 COORD   span compare of lanes 0 and 15, pass and lane mask, step
   S2 ADDR    slot, word pair and four bank addresses, registered at the macros
   S3 RAM     SRAM read; data captured by registers at the macro pins
   S4 SHIFT   two funnel shifters (even and odd slots) cut 24 bits from 128
   S5 PICK    each lane picks its 2x2 bits and masks pixels outside the image
   S6 WEIGHT  bilinear sum in two register stages (S6a row sums, S6b sum and threshold)
   S7 PACK    16-bit word after the group's last pass, FIFO write
   =========  =========================================================================

5.2 Coordinates
---------------

Lane k holds x_k and y_k. At the first group of a copy (g0 = 16 *
floor(x_start / 16)), lane k holds the closed form of section 3.3 at
X = g0 + k. The sequencer computes these values for the next copy while
the current one runs (prefetch: four table reads, a 16-step shift-add
multiply of B and D by dy, a 4-step one of A and C by x_start - g0, then
16 steps that add A and C lane by lane). After the group's last pass of a
copy every lane adds 16 A and 16 C.

5.3 Passes
----------

Let r = min(floor(y_0), floor(y_15)) and s = max(floor(y_0), floor(y_15)).
Lanes 0 and 15 are taken as they are, also where they lie outside the
copy or the image, so the span can only be larger than needed.

- s = r: one pass reads rows r and r + 1 and serves every lane of the
  copy.
- s = r + 1: the first pass reads rows r and r + 1 and serves the lanes
  with floor(y_k) = r; the second reads rows r + 1 and r + 2 and serves
  the lanes with floor(y_k) = r + 1. The span compare holds every lane
  accumulator on the next edge.

Rows r and r + 1 have opposite parity, so a pass reads every bank once.
A group that straddles a copy boundary is issued for the left copy first
and then, after the lanes load the right copy's prefetched values, for
the right copy. Each pass carries a lane mask, and per-lane clock gates
hold the S5 and S6 registers of lanes outside it. S7 writes the word
after the group's last pass, ANDed with the OR of the group's masks, so a
lane that no pass served is 0. A group that touches no copy, and every
group of a panel row outside every copy row, is issued as one pass with an
empty mask and no reads.

The table gives a three-row group (lanes 0 to 10 on row r, 11 to 15 on
row r + 1) followed by a plain group. Cycle t is the S1 cycle of the
first pass.

.. table:: Three-row group

   =====  =========================  ==================  ================
   Cycle  S1                         S3 banks read       S6 lanes written
   =====  =========================  ==================  ================
   t      pass 1, mask 0x07FF, hold  rows r, r+1 at t+2  0 to 10 at t+5
   t+1    pass 2, mask 0xF800, step  rows r+1, r+2       11 to 15 at t+6
   t+2    next group, pass 1, step   next group          all at t+7
   =====  =========================  ==================  ================

A copy boundary at X = 16g + 6 gives the same table with masks 0x003F
(left copy) and 0xFFC0 (right copy), the right copy's lane values loaded
at t + 1 instead of a hold.

5.4 Issue conditions
--------------------

A pass is issued at S1 when all of the following hold. Otherwise S1 issues
nothing that cycle and the accumulators hold.

- No band write is pending for that cycle.
- The lane values of the copy that the pass starts are ready. The
  prefetch takes about 45 cycles and overlaps the previous copy, so copies
  of at least 768 pixels run at full rate and narrower ones wait for the
  difference.
- The output FIFO has room: its write side counts fewer than 512 - 32
  entries, which covers eight stages, two passes a group and the pointer
  synchronizer lag.
- Every row that the pass reads and that lies inside the image
  (0 <= row < IMAGE_H) has arrived: BASE + row < LOADED. A group that
  waits counts one underrun.

Rows outside the image are neither waited for nor used, so the edges of a
rotated copy are blank and the last row never waits.

5.5 Retirement and the band limit
---------------------------------

At the end of every panel row that touched a copy, RETIRED takes the
smallest BASE + clamp(r, 0, IMAGE_H) over that row's passes that read the
band. These are all passes issued for a copy, whether or not their rows
lie in the image. S1 issues nothing for two cycles after such a row while
RETIRED and the limit thresholds settle. Because D > 0, no later panel
row needs a row below it. A pass whose highest in-image row
has BASE + row - RETIRED >= 32 can never be served. The check comes before the
wait for arrival. The sequencer sets BAND_ERROR, and the word of that
group and every later word of the panel row are 0 (issued with no reads).
The stroke ends with that row, so the stroke gives P + 1 lines. The panel row P therefore fits when its rows, from the
lowest row of panel row P - 1 to its own highest, span at most 32 load
indices: at 2 mrad that is W_panel x 0.002 + 3 rows, about 14,500 pixels.
Three copies of 4,096 pixels need 27.6 rows and fit. Four need 35.8 and
raise BAND_ERROR.

6 Output
========

S7 writes one FIFO entry per group: bits 15:0 are the lanes (lane k at
bit k), bit 16 marks the first group of a panel row and bit 17 the last.
The modulator transmitter starts a line under the condition of the
*Starflower-SRE interface*, section 3, which differs between the two
revisions, and then sends one word per clk_mod cycle. Once a line has
started, mod_valid stays high to its end unless the FIFO runs empty, which sets UNDERFLOW.

7 Throughput
============

Peak output is 16 pixels per core cycle. The budget for one panel row of
three copies of 4,096 pixels (768 groups) at 2 mrad with D = 1 is given
below.

.. table:: Throughput budget of one panel row

   ==================================  ======
   Item                                Cycles
   ==================================  ======
   Groups                              768
   Second passes (0.03 row per group)  23
   Copy boundaries off a group edge    2
   Band writes (64 words a row)        64
   Row-end settle                      2
   Total                               859
   ==================================  ======

That is 12,288 / 859 = 14.3 pixels per core cycle, 0.89 x LANES, above the
0.85 x LANES (13.6) of the specification. The modulator port carries 16
bits at 100 MHz, 13.56 pixels per core cycle, so the port sets the
delivered rate and the output FIFO fills. The measured figure is the
production rate: words written to the output FIFO times 16, over core
cycles of the stroke (PERF registers). A cycle is left out only when the
FIFO threshold alone holds issue and no band write is made in it, so a
band write always costs one counted cycle.

8 Memories
==========

All seven SRAMs are kit macros behind wrappers. A_DLY and B_DLY are tied
to 1, the BIST inputs are tied inactive and the bit masks to full words.

.. table:: SRAM instances

   =============  ===============================  ===============  ===============  ============
   Instance       Macro                            Port A           Port B           Content
   =============  ===============================  ===============  ===============  ============
   u_host_fifo    RM_IHPSG13_2P_256x32_c2_bm_bist  write, clk_in    read, clk_core   host words
   u_bank_00..11  RM_IHPSG13_1P_512x64_c2_bm_bist  clk_core                          band
   u_warp_table   RM_IHPSG13_1P_512x64_c2_bm_bist  clk_core                          copy records
   u_out_fifo     RM_IHPSG13_2P_512x32_c2_bm_bist  write, clk_core  read, clk_mod    output words
   =============  ===============================  ===============  ===============  ============

The slow Liberty gives 6.42 ns from clock to read data for the 1P 512x64
at its smallest load, 6.74 ns with the 5% derate. That leaves about 1.2 ns
of the 8.474 ns period, so every core-side read is captured by a register
at the macro pins with no logic in between, and the macro clock pins sit
at the early end of the skew window.

9 Clocks and modes
==================

.. table:: Clocks

   ===========  ===========  ========  ================================================
   Clock        Period (ns)  Pad edge  Root structure
   ===========  ===========  ========  ================================================
   clk_core     8.474        bottom    sre_occ, then the main gate
   clk_mod      10.0         bottom    sre_occ, then the main gate
   clk_in       20.0 (DDR)   left      sre_clock_mux to clk_scan in test mode
   clk_ring     40.0         bottom    sre_clock_mux to clk_scan in test mode
   clk_scan     40.0         bottom    into both OCCs and both test muxes
   mod_clk_out  10.0         right     OCC pulse gate of clk_mod, ahead of its scan mux
   ===========  ===========  ========  ================================================

The OCC passes its pad clock while test_mode is 0 and clk_scan while
test_mode and scan_en are both 1. Its mux select is test_mode AND scan_en.
When scan_en falls in test mode, a two-stage synchronizer on the pad clock
sees the fall, and the pulse counter then opens the pulse gate
(sg13g2_slgcp_1 with its test enable tied low) for exactly two pad-clock
cycles. The gate stays closed until scan_en has risen and fallen again.
Both mux inputs are therefore low whenever the select changes, provided
the tester holds clk_scan low during capture. The synchronizer needs two
pad-clock edges and the counter one more, so the pulses come at the
fourth and fifth pad-clock edges after the fall, and scan_en must stay
low for at least six pad-clock periods. mod_clk_out is taken from the
clk_mod pulse gate ahead of the scan mux, so it carries clk_mod in func
mode and only the two capture pulses in test mode, and it runs while the
main gate is closed. The synchronizer and counter flops generate the
clock ahead of the mux. They are kept off the scan chains and out of the
skew set, and the capture pulse simulation covers them.

clk_core and clk_mod each have a main gate after the OCC. The clk_mod gate
stands beside its OCC. About two thirds of the clk_core loads lie above
the warp table, so the clk_core gate stands at the table's upper edge,
and the OCC's root buffer reaches it through one buffered wire round the
table's left side. A stall gate whose registers lie at least two thirds
beyond an SRAM stands at that SRAM's edge on their side in the same way
(the fetch gates of stages 2 and 4). Each main gate's enable comes from
a register in ``sre_idle_ctrl`` that is clocked through a branch
balanced with the domain's flops. The enable path to the clk_core gate
is the longer one, with 3.879 ns of setup slack at the slow corner on
the scratch build of the run record 'ECO closing rounds' (section 3).
The idle controller, the host FIFO's write-pointer synchronizer on the
core side, the output FIFO's write-pointer synchronizer on the mod side
and the ring port's request synchronizers sit on the ungated OCC output,
so new data, a ring access or a soft reset wakes the domain. The gate
closes after 16 quiet cycles when IDLE_EN of that domain is set. While
the clk_core gate is closed, the OCC, the ungated branch and the wire
round the warp table with its buffers still toggle. clk_in and clk_ring
run free.

A ring access to a register of a domain whose main gate is closed, a
warp-table write included, opens the gate and then completes as it would
with the gate open. The wake adds one cycle of the domain clock, so the
response frame starts at most one clk_ring cycle later. A soft reset opens
both main gates in its wake step (section 10) and runs the same way
whether the domains were idle or not. The gate closes again 16 quiet
cycles after the access or the release has completed.

.. table:: Modes

   =======  =========  =======  =============================================================
   Mode     test_mode  scan_en  Timed
   =======  =========  =======  =============================================================
   func     0          0        everything at functional periods
   shift    1          free     shift paths at clk_scan, scan_en, OCC flops on the pad clocks
   capture  1          0        at-speed paths of clk_core and clk_mod, OCC flops
   =======  =========  =======  =============================================================

The insertion delay from the pad pin to every register and SRAM clock pin
behind each OCC, OCC and gates included, is at most 3.5 ns, and the skew
at most 0.6 ns. The limit is measured on the derated slow corner, where
the budget for clk_core is pad and OCC 0.8 ns, the buffered wire round
the warp table 0.45 ns, main gate 0.2 ns and the tree below the main gate
(stall gates, buffer stages of about 0.14 ns and balance cells) 2.0 ns,
3.45 ns in all. On the scratch build of the run record 'ECO closing
rounds' (section 3) the latest clk_core path reads 0.755 ns at the OCC
mux, 1.199 ns after the wire's three buffers, 1.391 ns at the main gate
and 3.360 ns at its sink.

10 Resets
=========

The pad rst_n (active low) feeds one ``sre_reset_sync`` per domain, two
stages with asynchronous assert and synchronous release. In test mode each
domain reset follows rst_n directly. Only rst_n clears anything
asynchronously.

.. table:: Resets

   ==========  =========================================  =========================================  ===========================
   Reset       Clears                                     Keeps                                      Minimum length
   ==========  =========================================  =========================================  ===========================
   rst_n       every flop of every domain                 nothing                                    200 ns, every clock running
   CORE_RESET  sequencer, pipeline, loader, packer,       IMAGE, PANEL, COPIES, THRESHOLD,           set by the ring sequence
               LOADED, RETIRED, UNDERRUNS, PERF_CYCLES,   WARP_ADDR, WARP_LO, the WARP_HI holding
               PERF_WORDS                                 register, the table, ring handshakes
   MOD_RESET   modulator transmitter                      settings, ring handshakes                  set by the ring sequence
   IN_RESET    host receiver                              ring handshakes                            set by the ring sequence
   ==========  =========================================  =========================================  ===========================

The 200 ns of rst_n cover five clk_ring periods, the slowest clock. A soft
reset is the CONTROL bit of its domain. Setting it runs the sequence
below, and the write's response frame returns only when the domain is in
reset. Clearing it runs the sequence backwards, and the response returns
when the domain runs again. The reset lasts from the one response to the
next, so no further minimum applies.

1. Wake: the main gates of clk_core and clk_mod are held open until the
   release completes.
2. Stop: both sides of each FIFO on the domain's boundary stop. A stopped
   write side drops its input (the host receiver counts the bytes, the
   packer sees a full FIFO). A stopped read side shows an empty FIFO.
   Each side acknowledges.
3. Clear: each side clears its own pointers, binary and Gray, in its own
   clock, and acknowledges.
4. Reset: the domain's logic is held in synchronous reset and
   acknowledges.

The release sequence is reset, clear, stop and wake removed in that order,
each acknowledged. Every flush of the host FIFO leaves the receiver
stopped, with its byte packing cleared, until the next LOAD command. A
flush of the output FIFO makes the modulator transmitter abandon its line.
After the flush the FIFO's write side drops entries until one marked
first, so the first word it holds again starts a line, and a line of
which no word had been written is kept whole.

The toggle flops of every ring handshake, on both ends, and the settings
registers are cleared by rst_n alone. The ring handles one frame at a
time, so no transfer is in flight when a soft reset starts.

One CONTROL write may set or clear several soft resets. They are
sequenced in the order core, mod, in. A FIFO side stays stopped and
cleared while any reset that holds it is set, so releasing one domain
leaves a FIFO shared with a domain still in reset stopped. A ring access
to a register of a domain in soft reset returns at once with STATUS bit
41 set and has no effect, and the LOAD command and START are refused the
same way while CORE_RESET or IN_RESET is set.

The ring waits for acknowledges from clk_core, clk_mod and clk_in, so
every clock must run while the ring is in use. A stopped clock holds the
response until it runs again. clk_in stands on the left edge with the
host group, because it is forwarded with the host data and the DDR budget
holds only within that group.

11 Crossings
============

Every crossing goes through ``sre_sync``, a FIFO, or a ring port.

.. table:: Crossings

   =========================  =========================  ===============================  ================================
   From                       To                         Signal                           Scheme
   =========================  =========================  ===============================  ================================
   clk_in, clk_core           the other                  host FIFO Gray pointers          synchronizer, 2 stages
   clk_core, clk_mod          the other                  output FIFO Gray pointers        synchronizer, 2 stages
   FIFO write side            read side                  SRAM words                       qualified by the pointers
   clk_ring                   clk_core, clk_mod, clk_in  request toggle, address, data    toggle handshake, data qualified
   clk_core, clk_mod, clk_in  clk_ring                   acknowledge toggle, read data    toggle handshake, data qualified
   clk_ring                   each FIFO side, domains    stop, clear, reset, wake levels  synchronizer, 2 stages
   each FIFO side, domain     clk_ring                   stop, clear, reset acknowledges  synchronizer, 2 stages
   rst_n                      every domain               chip reset                       reset synchronizer (func)
   scan_en                    OCC pad clocks             capture start                    synchronizer in sre_occ
   =========================  =========================  ===============================  ================================

Every crossing is bounded by set_max_delay -ignore_clock_latency of at most
8.474 ns with set_false_path -hold. No clock groups and no full false
paths are used.

12 Scan and test
================

Scan replaces every flop except the OCC synchronizer and counter flops
(section 9) and stitches four chains by location, balanced within one
flop, from scan_in[i] to scan_out[i]. A chain changes clock domain only
through a lockup latch (sg13g2_dllrq_1) and never ends on the first stage
of a synchronizer. The scan ports stand in the RTL, with outputs tied low.
In test mode the soft resets are held inactive.

13 Pads and floorplan
=====================

13.1 Pad order
--------------

Pads are placed in the order below (left to right on the bottom and top
edges, bottom to top on the left and right edges), with the kit's corner
cells, bond pads and seal ring around them.

.. table:: Pad order

   ======  ======================================================================================
   Edge    Order
   ======  ======================================================================================
   Bottom  VDD, VSS, clk_ring, rst_n, test_mode, scan_en, scan_in[0..3], clk_scan, clk_core,
           VDD, VSS, scan_out[0..3], IOVDD, IOVSS, clk_mod
   Left    IOVSS, host_data[0..3], clk_in, host_valid, host_data[4..7], IOVDD, VDD, VSS, VDD, VSS
   Right   IOVSS, IOVDD, mod_data[0..4], IOVSS, IOVDD, mod_data[5..7], mod_valid, IOVSS, IOVDD,
           mod_clk_out, mod_line_sync, mod_data[8..10], IOVSS, IOVDD, mod_data[11..15]
   Top     VDD, VSS, IOVDD, ring_data_in, ring_frame_in, ring_data_out, ring_frame_out,
           IOVSS, VSS, VDD
   ======  ======================================================================================

13.2 Output supply pairs
------------------------

The right edge has 19 outputs that drive 10 pF each. A 16 mA driver
charges 10 pF through 3.3 V in about 2 ns, so its current rises at about
16 mA/ns. With 3 nH of bond wire and package lead per supply pad, each
output that switches at once adds 3 nH x 16 mA/ns = 48 mV of ground
bounce on its pair. At the fast corner (3.6 V, a full swing of about
2.0 ns) the slope is about 18 mA/ns and the bounce 54 mV per output. A
budget of 0.3 V, under the 0.4 V noise margin of a 3.3 V CMOS input such
as the clk_mod pad in the same corner, allows five outputs per IOVDD and
IOVSS pair (270 mV), so the right edge carries four pairs, each next to
its group of at most five outputs. mod_clk_out stands first in its group, beside the
pair. The pads of the right edge set the die side, and the pad frame is
widened around the core rather than moving any pair off this edge.

13.3 Macros and regions
-----------------------

The four banks stand in one column against the left core edge, from the
top down: u_bank_00 (R0, pins down), a strip of at least 100 um,
u_bank_01 (MX, pins up), then u_bank_10 (R0, pins down), a strip, and
u_bank_11 (MX, pins up). Each strip holds its pair's read-capture
registers in front of the pins and the pair's funnel shifter. The host
FIFO stands at the bottom left and the output FIFO at the bottom right
(both MX, pins up), with at least 150 um between them at the bottom centre
for the clk_core OCC. The clk_core main gate stands at the warp table's
upper edge, and its wire from the OCC runs round the table's left side
(section 9). The output FIFO leaves a channel at
the right core edge for clk_mod, whose OCC sits above it. The warp table
stands above the output FIFO (MX, pins up). Macros have halos of 40 um on
their pin sides and 10 um elsewhere. Signals route on Metal1 to Metal5.
The grid uses Metal1 rails, Metal5 stripes across the SRAMs' Metal4
supply pins, TopMetal1 and TopMetal2 straps and a core ring on TopMetal1
and TopMetal2. TopMetal2 lines wider than 5 um that run beside another
for over 50 um stand 5 um apart.

14 Sizes
========

The sizes below are derived from the first synthesis at 16 lanes. The
table gives the main figures.

.. table:: Sizes and margins

   ==================================  ================  =================================================
   Item                                Value             Derivation
   ==================================  ================  =================================================
   Standard cells after synthesis      31,299            flat synthesis at the slow corner
   Standard-cell area after synthesis  0.574 mm2
   Macro area                          0.997 mm2         four 1P 512x64, one 1P 512x64 table, two 2P FIFOs
   Core area at 53% utilization        2.968 mm2         (0.574 + 0.997) / 0.53
   Core side                           1,722 x 1,724 um  square, on the row and site grid
   Pads on the right edge              27                19 outputs and four supply pairs
   Die side                            3,080 um          27 x 80 um pads, 28 gaps of 10 um, 2 x 320 um of
                                                         seal ring (70), bond pad (70) and pad depth (180)
   Placed instances                    39,237            standard cells, repair buffers, pads and macros
   ==================================  ================  =================================================

The die is set by the pad frame of the right edge and not by the core,
so the frame stands about 360 um away from the core ring on every side.

15 Revision 2
=============

Revision 2 is the first functional change after the release. It makes
host writes during a stroke defined: while BUSY is 1 the core refuses
every write that would change what the running stroke reads
('Starflower-SRE interface', section 6). It is delivered as an ECO. The
released RTL stays as it is, the RTL and bench changes are patches that
make applies to a copy, and the layout change is a scripted stage on the
final database of the base flow. That flow has since release 1.5 put an
antenna diode beside each SRAM pin, so its final database differs from
release 1.5's in those diodes (run record 'diodes at the SRAM pins, and
GDS antennas').

15.1 Function
-------------

``sre_core_regs`` decides in the cycle in which it takes an access, from
the address, the write flag, BUSY, WARP_ADDR and COPY_COUNT of that
cycle. A refused write leaves every register, the access sequence's table
write and the WARP_ADDR increment out, sets the sticky REFUSED flop, and
returns its response with a refused flag beside the unknown-address flag.
The core's ring port carries that flag with the response data, and
``sre_ring`` places it in STATUS bit 42. REFUSED is cleared by a START
that starts a stroke, by the core's soft reset and by rst_n.

The ring's LOAD sequence gains a check step ahead of its three steps. It
is a core write to the internal address 0x95, which the core answers
with LOADED. While BUSY is 1 the core refuses it like any other
protected write, so it sets REFUSED and returns the refused flag. The
ring forwards only addresses 0x10 to 0x1F to the core port, so the host
cannot reach 0x95. On a refused check the ring replies at once, and the
host receiver and the loader see no access. START comes only through the
ring, so BUSY stays 0 from an accepted check until the command's last
step.

CORE_RESET clears the sequencer, so it ends a running stroke with BUSY,
BAND_ERROR and DONE at 0, as in revision 1. It also clears REFUSED,
although the other flops of ``sre_core_regs`` that hold settings keep
their values through a soft reset.

ID reads 0x53520210. No other unit, port, clock or memory changes.

15.2 Mends of revision 1
------------------------

Revision 2 also mends three faults of revision 1 ('Starflower-SRE
interface', section 6).

``sre_ring`` answers a START, a STROKE write with bit 0 set, as it
answers the LOAD command: with STATUS bit 41 while CORE_RESET or
IN_RESET is set. A STROKE write with bit 0 clear still sees CORE_RESET
alone.

``sre_mod_tx`` reads the output FIFO ahead into a queue of four entries,
each the word with its first and last marks. The FIFO's read data
arrives two cycles after the read, so four places keep one word a cycle
flowing, and the read is issued from registers alone (FIFO not empty and
room for one more entry, worked out one cycle ahead). The queue shifts toward
place 0, so the head and its marks come straight from flops. The entries
in the queue and in flight count as held by the FIFO. Outside a line,
the head of the queue is sent and starts a line when it is marked first,
the FIFO holds at least min(LINE_WORDS, START_LEVEL) entries, at least
one, and three entries are queued or the whole line is (a line of one or
two words). The words after the head then arrive in time, and the line
leaves without a gap. The threshold compare is registered. Outside a
line the held count can only grow, and no line starts in the cycle after
a word has left, so the late compare never starts a line early and lines
are separated by at least one cycle with mod_valid low. A line starts
within six clk_mod cycles of the read side seeing the entry that
completes these conditions. In a line,
the head is sent in every cycle in which the queue has one, and the
entry marked last ends the line and advances the lines-sent count. An
entry marked both first and last is a line of one word, which starts and
ends in the same cycle. A cycle in a line with the queue empty sets
UNDERFLOW and leaves mod_valid low for that cycle. A stopped FIFO side or
a soft reset empties the queue, drops the reads in flight and ends the
line uncounted. The transmitter is active for the idle control while a
line runs, while reads are in flight and while the head could start a
line. Entries still in the FIFO keep the domain awake through the FIFO's
pending flag, which is computed on the free-running clock, so entries
that wait for the threshold never stall behind a closed gate.

``sre_sequencer`` leaves a cycle out of PERF_CYCLES only when issue is
held by the FIFO threshold while no settle cycle and no band write holds
it, and the group could issue with the threshold clear. The tick is
registered, so each cycle is counted one cycle late, and the late pass
terms of S1 reach only that flop. A PERF write copies the cycle counter
one cycle after the write is taken, once the tick of the cycle before
the write has reached it, so the copy counts every cycle up to the one
before the write is taken, as in revision 1.

15.3 Size
---------

The change adds the REFUSED flop, the held refusal of the access in
flight, and the refused flag of the core's response in ``sre_core_regs``,
its copy in the core's ring port and the result flag in ``sre_ring``,
with their decode and compare logic. The mends add the transmitter's
queue (72 flops and its count, in place of the 11-bit word counter), its
registered threshold compare and the registered PERF tick. The settings registers keep their
flops and gain a term in their write enable. The bounds of the layout
change are derived from the synthesized difference in the run record of
the ECO.
