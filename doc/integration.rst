.. ====================================================================
.. integration.rst   notes for chip and board integration
.. ====================================================================

=====================================
Starflower-SRE integration notes
=====================================

These notes describe sre_chip at revision 2, the release 1.5 layout
with one functional ECO (section 7). Its port timing, power, static drop
and the checks not run (sections 2.3, 4, 5 and 6.1) are read on
revision 2's trimmed final database: the third layout run of ``make
eco1`` at e4d2ca5 with the trimming stage of 8f6728e, signed off by
``make eco1-signoff`` (run record 'Functional ECO 1: revision 2 on the
released database', section 6.9). That sign-off ended SIGNOFF OPEN, with
the scan_en crossing into the OCC synchronizers (a tool row) and the
nets-rerouted goal of the ECO open on their pending rows, so revision 2
is not signed off. It is not a release either: no clean ``make
signoff`` run of it has been made, and release 1.5 (commit a074079)
stays the release. Section 3 gives the scan chains of the release, and
section 7 what revision 2 changes at the ports, with release 1.5's own
figures. A figure read on another run names that run.

1 Hand-off
==========

``sre_chip`` is one flat level with its own pad ring, seal ring and fill.
It is signed off flat: the sign-off timing reads the whole layout, so no
timing model of an inner level stands between the pads and the registers.
The Makefile builds the views below from a clean checkout.

.. table:: Hand-off views

   =================================  ==========================================
   View                               Make target
   =================================  ==========================================
   GDS with seal ring and fill        ``make views`` (sre_chip.gds)
   LEF abstract of the die            ``make views`` (sre_chip.lef)
   Liberty of the die, per corner     ``make views`` (sre_chip_CORNER.lib)
   Scan-inserted netlist              ``make views`` (sre_chip.v)
   SPEF, per corner                   ``make views`` (sre_chip_CORNER.spef)
   SDC of func, shift and capture     ``make views`` (sre_chip_MODE.sdc)
   Pad order                          ``make views`` (sre_chip_pads.csv)
   =================================  ==========================================

The views are written to build/views. The SDC files are written by the
timing tool from the committed constraints, one mode each, with the port
budgets inline. The pad order is read from the final database, edge by
edge, and follows the Starflower-SRE specification, section 13. Each
Liberty view is written in a session of its own, because with several
corners loaded the fast view takes the slow clock-to-output.

2 Board
=======

The core runs from VDD and VSS at 1.2 V and the pad ring from IOVDD and
IOVSS at 3.3 V. Inputs are sg13g2_IOPadIn cells and outputs
sg13g2_IOPadOut16mA cells, and every output drives 10 pF. Sign-off timed
the chip at the three corners below, each with the core and I/O voltages
of its pad library.

.. table:: Sign-off corners

   ================  ======  =====  ===========
   Corner            VDD     IOVDD  Temperature
   ================  ======  =====  ===========
   slow_1p08V_125C   1.08 V  3.0 V  125 C
   typ_1p20V_25C     1.20 V  3.3 V  25 C
   fast_1p32V_m40C   1.32 V  3.6 V  -40 C
   ================  ======  =====  ===========

2.1 Pads and I/O supplies
-------------------------

The die is 3,080 um square, with 74 pads in the order of the
Starflower-SRE expander specification, section 13.1. Each pad cell is
80 um wide and 180 um deep, its outer side 140 um from the die edge. Its
70 um bond pad stands in front of it, centred on the pad and 105 um from
the die edge, inside the 70 um seal ring. Pads are numbered left to
right on the bottom and top edges and bottom to top on the left and right
edges. The centre is measured along the edge from the lower left corner
of the die. The positions below are those of the pad order view
(sre_chip_pads.csv) written by ``make views`` from the final database of
the clean run of commit 284a45e.

.. table:: Pads

   ======  ===  ===========  ==============  ===================  =====
   Edge    No.  Centre (um)  Pad             Cell                 Group
   ======  ===  ===========  ==============  ===================  =====
   Bottom  1    378          VDD             sg13g2_IOPadVdd
   Bottom  2    494          VSS             sg13g2_IOPadVss
   Bottom  3    610          clk_ring        sg13g2_IOPadIn
   Bottom  4    727          rst_n           sg13g2_IOPadIn
   Bottom  5    843          test_mode       sg13g2_IOPadIn
   Bottom  6    959          scan_en         sg13g2_IOPadIn
   Bottom  7    1,075        scan_in[0]      sg13g2_IOPadIn
   Bottom  8    1,191        scan_in[1]      sg13g2_IOPadIn
   Bottom  9    1,308        scan_in[2]      sg13g2_IOPadIn
   Bottom  10   1,424        scan_in[3]      sg13g2_IOPadIn
   Bottom  11   1,540        clk_scan        sg13g2_IOPadIn
   Bottom  12   1,656        clk_core        sg13g2_IOPadIn
   Bottom  13   1,772        VDD             sg13g2_IOPadVdd
   Bottom  14   1,889        VSS             sg13g2_IOPadVss
   Bottom  15   2,005        scan_out[0]     sg13g2_IOPadOut16mA
   Bottom  16   2,121        scan_out[1]     sg13g2_IOPadOut16mA
   Bottom  17   2,237        scan_out[2]     sg13g2_IOPadOut16mA
   Bottom  18   2,353        scan_out[3]     sg13g2_IOPadOut16mA
   Bottom  19   2,470        IOVDD           sg13g2_IOPadIOVdd
   Bottom  20   2,586        IOVSS           sg13g2_IOPadIOVss
   Bottom  21   2,702        clk_mod         sg13g2_IOPadIn
   Left    1    396          IOVSS           sg13g2_IOPadIOVss
   Left    2    549          host_data[0]    sg13g2_IOPadIn
   Left    3    701          host_data[1]    sg13g2_IOPadIn
   Left    4    854          host_data[2]    sg13g2_IOPadIn
   Left    5    1,006        host_data[3]    sg13g2_IOPadIn
   Left    6    1,159        clk_in          sg13g2_IOPadIn
   Left    7    1,311        host_valid      sg13g2_IOPadIn
   Left    8    1,464        host_data[4]    sg13g2_IOPadIn
   Left    9    1,616        host_data[5]    sg13g2_IOPadIn
   Left    10   1,769        host_data[6]    sg13g2_IOPadIn
   Left    11   1,921        host_data[7]    sg13g2_IOPadIn
   Left    12   2,074        IOVDD           sg13g2_IOPadIOVdd
   Left    13   2,226        VDD             sg13g2_IOPadVdd
   Left    14   2,379        VSS             sg13g2_IOPadVss
   Left    15   2,531        VDD             sg13g2_IOPadVdd
   Left    16   2,684        VSS             sg13g2_IOPadVss
   Right   1    365          IOVSS           sg13g2_IOPadIOVss    1
   Right   2    456          IOVDD           sg13g2_IOPadIOVdd    1
   Right   3    546          mod_data[0]     sg13g2_IOPadOut16mA  1
   Right   4    636          mod_data[1]     sg13g2_IOPadOut16mA  1
   Right   5    727          mod_data[2]     sg13g2_IOPadOut16mA  1
   Right   6    817          mod_data[3]     sg13g2_IOPadOut16mA  1
   Right   7    907          mod_data[4]     sg13g2_IOPadOut16mA  1
   Right   8    998          IOVSS           sg13g2_IOPadIOVss    2
   Right   9    1,088        IOVDD           sg13g2_IOPadIOVdd    2
   Right   10   1,179        mod_data[5]     sg13g2_IOPadOut16mA  2
   Right   11   1,269        mod_data[6]     sg13g2_IOPadOut16mA  2
   Right   12   1,359        mod_data[7]     sg13g2_IOPadOut16mA  2
   Right   13   1,450        mod_valid       sg13g2_IOPadOut16mA  2
   Right   14   1,540        IOVSS           sg13g2_IOPadIOVss    3
   Right   15   1,630        IOVDD           sg13g2_IOPadIOVdd    3
   Right   16   1,721        mod_clk_out     sg13g2_IOPadOut16mA  3
   Right   17   1,811        mod_line_sync   sg13g2_IOPadOut16mA  3
   Right   18   1,901        mod_data[8]     sg13g2_IOPadOut16mA  3
   Right   19   1,992        mod_data[9]     sg13g2_IOPadOut16mA  3
   Right   20   2,082        mod_data[10]    sg13g2_IOPadOut16mA  3
   Right   21   2,173        IOVSS           sg13g2_IOPadIOVss    4
   Right   22   2,263        IOVDD           sg13g2_IOPadIOVdd    4
   Right   23   2,353        mod_data[11]    sg13g2_IOPadOut16mA  4
   Right   24   2,444        mod_data[12]    sg13g2_IOPadOut16mA  4
   Right   25   2,534        mod_data[13]    sg13g2_IOPadOut16mA  4
   Right   26   2,624        mod_data[14]    sg13g2_IOPadOut16mA  4
   Right   27   2,715        mod_data[15]    sg13g2_IOPadOut16mA  4
   Top     1    442          VDD             sg13g2_IOPadVdd
   Top     2    686          VSS             sg13g2_IOPadVss
   Top     3    930          IOVDD           sg13g2_IOPadIOVdd
   Top     4    1,174        ring_data_in    sg13g2_IOPadIn
   Top     5    1,418        ring_frame_in   sg13g2_IOPadIn
   Top     6    1,662        ring_data_out   sg13g2_IOPadOut16mA
   Top     7    1,906        ring_frame_out  sg13g2_IOPadOut16mA
   Top     8    2,150        IOVSS           sg13g2_IOPadIOVss
   Top     9    2,394        VSS             sg13g2_IOPadVss
   Top     10   2,638        VDD             sg13g2_IOPadVdd
   ======  ===  ===========  ==============  ===================  =====

The core supply has six VDD and six VSS pads, two pairs each on the
bottom, left and top edges, and none on the right. The I/O supply has
seven IOVDD and seven IOVSS pads. All IOVDD pads are one net and all
IOVSS pads another, joined by the pad cells, fillers and corners of the
ring, so a group names the pair that stands next to its outputs and
carries most of their current.

The 19 outputs of the right edge switch together on mod_clk_out, so they
are split into the four groups below, at most five outputs beside each
IOVDD and IOVSS pair. The bounce figures are the estimate of the
Starflower-SRE expander specification, section 13.2, with 3 nH of bond
wire and package lead per bonded supply pad. That is 48 mV for each
output switching at once at the typical corner and 54 mV at the fast
corner, against a budget of 0.3 V.

.. table:: Output groups of the right edge

   =====  ===============  ===========================================  =====  ===============  ============
   Group  Supply pads      Outputs                                      Count  Bounce, typical  Bounce, fast
   =====  ===============  ===========================================  =====  ===============  ============
   1      right 1 and 2    mod_data[0..4]                               5      240 mV           270 mV
   2      right 8 and 9    mod_data[5..7], mod_valid                    4      192 mV           216 mV
   3      right 14 and 15  mod_clk_out, mod_line_sync, mod_data[8..10]  5      240 mV           270 mV
   4      right 21 and 22  mod_data[11..15]                             5      240 mV           270 mV
   =====  ===============  ===========================================  =====  ===============  ============

The other outputs have one pair each. The four scan_out pads stand beside
bottom 19 and 20 and switch only in test mode. The two ring outputs stand
between top 3 and 8. The left edge carries inputs only.

2.2 Clocks and resets
---------------------

The clocks below must be applied from the board. clk_scan is used only
in test mode (section 3) and may be held low in functional operation.

.. table:: Board clocks

   ========  ===========  =========  =============================================
   Clock     Period (ns)  Frequency  Needed
   ========  ===========  =========  =============================================
   clk_core  8.474        118 MHz    functional operation, and in test mode
   clk_mod   10.0         100 MHz    functional operation, and in test mode
   clk_in    20.0         50 MHz     functional operation (data on both edges)
   clk_ring  40.0         25 MHz     functional operation
   clk_scan  40.0         25 MHz     test mode only
   ========  ===========  =========  =============================================

At power-up the board follows the steps below. The specification sets no
order between the core and I/O supplies.

1. With both supplies up, test_mode and scan_en are held at 0 and rst_n
   at 0.
2. clk_core, clk_mod, clk_in and clk_ring are started.
3. rst_n stays low for at least 200 ns after the last of them runs, which
   is five clk_ring periods (Starflower-SRE expander specification,
   section 10).
4. rst_n rises. Each domain leaves reset on the second edge of its own
   clock after the rise (for clk_in, the second rising edge), through its
   own two-stage reset synchronizer. The ring passes no frame while rst_n
   is low.

After reset every soft reset is clear, both idle enables are set and the
host receiver is stopped. The host then loads the settings and the warp
table over the ring, issues the LOAD command and sends the image rows,
and starts a stroke with START (Starflower-SRE interface, section 4.3).
Bytes that arrive before the LOAD command completes are dropped and
counted.

clk_core, clk_mod and clk_in must run whenever the ring is used, because
the LOAD command, the soft resets and the registers of those domains wait
for acknowledges from them. A stopped clock holds the ring response until
it runs again. clk_in may stop while the ring is unused, but only after a
rising edge has followed the last host byte.

The soft resets and idle enables are bits of CONTROL (address 0x01), as
below.

.. table:: CONTROL bits

   ===  ============  =====  =========================================================
   Bit  Name          Reset  Effect when 1
   ===  ============  =====  =========================================================
   0    CORE_RESET    0      sequencer, pipeline, loader and packer held in reset
   1    MOD_RESET     0      modulator transmitter held in reset
   2    IN_RESET      0      host receiver held in reset
   4    CORE_IDLE_EN  1      clk_core main gate closes after 16 quiet cycles
   5    MOD_IDLE_EN   1      clk_mod main gate closes after 16 quiet cycles
   ===  ============  =====  =========================================================

A write that sets a soft reset returns its response only once the domain
is in reset, and a write that clears it only once the domain runs again,
so a soft reset needs no minimum length of its own. Several soft resets in
one write are sequenced core, mod, in. Each flushes the FIFOs on its
domain's boundary, and a flush of the host FIFO leaves the receiver
stopped until the next LOAD command. While a domain is in soft reset, a
ring access to one of its registers returns at once with STATUS bit 41
set, and LOAD and START are refused while CORE_RESET or IN_RESET is set.
In test mode the soft resets are held off.

The idle gates sit on chip behind the OCCs, so clk_core and clk_mod must
keep running at the pads in idle. New host data, a new output word, a
ring access or a soft reset wakes the domain. mod_clk_out is taken ahead
of the clk_mod main gate and keeps running in idle. clk_in and clk_ring
have no gate.

2.3 Port timing
---------------

Every interface is constrained at the pins, with 10 pF on each output and
each input driven as by an sg13g2_buf_8. The budgets are given below.
The delays count from the rising edge of the reference clock at its pin,
and the host delays from both edges of clk_in.

.. table:: Port budgets

   ===========  ====================================  =======  ===========  ===================  ===================
   Interface    Ports                                 Mode     Reference    Input delay (ns)     Output delay (ns)
   ===========  ====================================  =======  ===========  ===================  ===================
   Host         host_data[7:0], host_valid            func     clk_in       0.5 to 4.5
   Modulator    mod_data[15:0], mod_valid,            func     mod_clk_out                       -1.0 to 4.0
                mod_line_sync
   Ring         ring_data_in, ring_frame_in,          func     clk_ring     0.0 to 16.0          0.0 to 20.0
                ring_data_out, ring_frame_out
   Scan         scan_in[3:0], scan_out[3:0]           shift    clk_scan     0.0 to 16.0          0.0 to 16.0
   ===========  ====================================  =======  ===========  ===================  ===================

The host data must therefore arrive 0.5 to 4.5 ns after either edge of
clk_in at the pins. The modulator outputs leave 1.0 to 6.0 ns after a
rising edge of mod_clk_out at the pins, which gives the receiver 4.0 ns
of setup and 1.0 ns of hold. mod_clk_out is a generated clock at its own
pin, so the delay of its pad is part of the analysis. The ring is
system-synchronous at 25 MHz against clk_ring at the pins.

The results below are revision 2's, from its sign-off and from ``make
eco1-port-slack`` on the same final database with the sign-off's
extraction (runs/sre_chip_eco1_port_slack.rpt; run record 'Functional
ECO 1: revision 2 on the released database', section 6.9). Setup is the
worst path of the group at the slow corner and hold at the fast corner,
which are the worst of the slow and fast corners read. The typical
corner was read by the sign-off alone, which passes it. Port skew is the
sign-off's skew check of the registers at the pads of that clock, at the
slow corner, against its limit.

.. table:: Port timing, revision 2

   =================  =====  ================================  ================================  ================================
   Interface          Mode   Setup slack (ns)                  Hold slack (ns)                   Port skew (ns)
   =================  =====  ================================  ================================  ================================
   Host inputs        func   +1.774 (host_data[0])             +0.743 (host_data[1])             clk_in 0.157, limit 0.6
   Modulator outputs  func   +0.181 (mod_line_sync)            +0.083 (mod_data[11])             clk_mod 0.082, limit 0.5
   Ring inputs        func   +18.300 (ring_frame_in)           +0.662 (ring_data_in)             clk_ring 0.062, limit 1.2
   Ring outputs       func   +11.088 (ring_data_out)           +2.450 (ring_data_out)            clk_ring 0.062, limit 1.2
   Scan inputs        shift  +19.674 (scan_in[3])              +0.071 (scan_in[1])               clk_scan 0.170, limit 1.2
   Scan outputs       shift  +11.422 (scan_out[0])             +3.045 (scan_out[3])              clk_scan 0.170, limit 1.2
   =================  =====  ================================  ================================  ================================

Every port figure passes. In shift the host inputs, timed on clk_scan,
have +0.142 ns of setup at the slow corner and +0.070 ns of hold at the
fast corner. The modulator outputs have +3.521 ns of setup at the fast
corner. clk_core's own port registers (the output FIFO's read-pointer
synchronizer) have 0.123 ns of skew at the slow corner, against 0.5.

Away from the pads, recovery has +3.299 ns at the slow corner and
removal +0.490 ns at the fast corner. The sign-off reads setup as 0 ns in
every mode and corner, because the lockup latches scan_lockup_1_1 and
scan_lockup_1_0 borrow at their D pins. The worst other setup endpoint
at the slow corner is +0.116 ns in func and capture (between two
flip-flops of the lane coordinates) and +0.142 ns in shift (host_data[0]).
Hold has +0.070 ns at the slow corner, +0.069 ns at the typical corner
and +0.036 ns at the fast corner in every mode. The worst hold endpoint
is band_write_data[52] into A_DIN[52] of u_bank_10 at the slow corner
and table_write_data[9] into A_DIN[9] of the warp table at the typical
and fast corners.

3 Test
======

test_mode selects scan. While test_mode and scan_en are 1, clk_scan shifts
four chains from scan_in[i] to scan_out[i]. When scan_en falls, each OCC
gives exactly two pulses of its pad clock, and the tester must hold
clk_scan low during capture. The clk_in and clk_ring domains are captured
on clk_scan. The OCC synchronizer and counter flops are not on a chain.
In test mode every domain reset follows rst_n and the soft resets are held
off.

3.1 Scan chains
---------------

Every flop outside the two OCCs is on one of the four chains below. The
figures are those of the final database of the clean run of commit
284a45e. Shift cycles count the rising edges of clk_scan from scan_in to
scan_out. Chain 1 needs one cycle fewer than it has flops, because its
clk_in_fall segment shifts on the falling edge.

.. table:: Scan chains

   =====  ==========  ===========  =====  ============  =======  ==========================================================
   Chain  Scan in     Scan out     Flops  Shift cycles  Lockups  Clock segments from scan_in
   =====  ==========  ===========  =====  ============  =======  ==========================================================
   0      scan_in[0]  scan_out[0]  1,598  1,598         2        clk_core 1,270, clk_mod 247, clk_ring 81
   1      scan_in[1]  scan_out[1]  1,598  1,597         3        clk_core 1,312, clk_in_fall 9, clk_in 196, clk_ring 81
   2      scan_in[2]  scan_out[2]  1,598  1,598         1        clk_core 1,517, clk_ring 81
   3      scan_in[3]  scan_out[3]  1,598  1,598         1        clk_core 1,518, clk_ring 80
   =====  ==========  ===========  =====  ============  =======  ==========================================================

A chain changes clock only through a lockup latch (sg13g2_dllrq_1). The
latches are listed below with the flop count from scan_in ahead of each.
A latch between clocks of the same edge is gated by the clock ahead of it,
and one between opposite edges by the clock after it.

.. table:: Lockup latches

   ===============  =====  ===========  ===========  ===========  ===========
   Latch            Chain  After flop   From         To           GATE_N
   ===============  =====  ===========  ===========  ===========  ===========
   scan_lockup_0_0  0      1,270        clk_core     clk_mod      clk_core
   scan_lockup_0_1  0      1,517        clk_mod      clk_ring     clk_mod
   scan_lockup_1_0  1      1,312        clk_core     clk_in_fall  clk_in_fall
   scan_lockup_1_1  1      1,321        clk_in_fall  clk_in       clk_in
   scan_lockup_1_2  1      1,517        clk_in       clk_ring     clk_in
   scan_lockup_2_0  2      1,517        clk_core     clk_ring     clk_core
   scan_lockup_3_0  3      1,518        clk_core     clk_ring     clk_core
   ===============  =====  ===========  ===========  ===========  ===========

Each chain ends in an AND gate with test_mode ahead of its scan_out pad,
so scan_out is low outside test mode.

3.2 Test procedure
------------------

test_mode and rst_n are held at 1 for the whole test. clk_core and clk_mod
run at their functional periods throughout, because each OCC arms its
pulse counter on its own pad clock while scan_en is 1. Every pattern
follows the steps below.

1. Load: with scan_en at 1, clk_scan runs 1,598 cycles of 40 ns, the
   length of the longest chain. scan_in changes after each falling edge
   and scan_out is strobed before each rising edge.
2. Capture start: scan_en falls after the last falling edge of clk_scan.
   clk_scan stays low until scan_en has risen again in step 4.
3. Pulses: each OCC passes the fall through its two-stage synchronizer
   on its pad clock and loads its pulse counter on the third edge. It
   then gives exactly two pulses of the pad clock, launch and capture, at
   the fourth and fifth edges.
4. Wait: scan_en stays low for 120 ns in all (three clk_scan periods)
   and then rises, with clk_scan still low.
5. Unload: the next 1,598 shift cycles unload the response while the next
   pattern is loaded.

The pulse times of each OCC are given below. They count from the fall of
scan_en, which is asynchronous to the pad clocks, so each pulse lies in a
window of one pad-clock period. scan_en must stay low for at least six
pad-clock periods (Starflower-SRE expander specification, section 9).

.. table:: Capture pulses after the fall of scan_en

   =====================  ========  ===========  ==================  ==================  ==============
   OCC                    Clock     Period (ns)  Launch pulse (ns)   Capture pulse (ns)  scan_en low,
                                                                                         minimum (ns)
   =====================  ========  ===========  ==================  ==================  ==============
   u_core.u_occ_core      clk_core  8.474        25.4 to 33.9        33.9 to 42.4        50.8
   u_core.u_occ_mod       clk_mod   10.0         30.0 to 40.0        40.0 to 50.0        60.0
   =====================  ========  ===========  ==================  ==================  ==============

The 120 ns of step 4 cover the 60 ns of clk_mod and are the low time that
the capture pulse simulation checks at 32 phases of each pad clock. The
clk_in and clk_ring domains have no OCC, so they hold their state while
clk_scan is low.

``make scan-description`` writes these figures for the tester to
build/test/sre_chip_scan.json: each chain with its ports, its cells in
order from scan_in, its lockup latches and clocks, the OCC timing and the
steps above. The chains are traced in the final netlist from the scan_in
pad to the scan_out pad, through SCD and Q, the lockup latches and the
output gate, and the target fails where the trace differs from the chains
as stitched.

4 Power
=======

Supplies enter through the VDD and VSS pads of the bottom, left and top
edges and the IOVDD and IOVSS pads of every edge. The core ring and straps
are on TopMetal1 and TopMetal2. The ring is 10 um wide on each layer, and
the straps are 5 um wide at a pitch of 75.6 um. Metal1 rails feed the
rows, and Metal5 stripes of 2 um at a pitch of 20 um join the SRAMs'
Metal4 supply pins to the TopMetal1 straps. The I/O supplies have no
core grid and run only in the pad ring. The static drop limit is 3% on
each rail of this level. A package or board level above it must allow
for its own drop within its share of the supply tolerance, because the
drops add.

4.1 Idle and full load
----------------------

The idle ratio of revision 2 is measured by ``make eco1-checks`` (the
idle power check of ``make idle-power``, on revision 2's final database
and bench). Activity comes from two bench simulations of the final
netlist, and power is computed at the typical corner (1.20 V, 25 C) with
the sign-off's extracted parasitics. The requirement on the idle ratio
names no corner. The simulations carry no cell delays, so glitch power
is not counted.

- Full load: a stretch of whole lines of modulator words in the workload
  test.
- Idle: a window that opens after the last ring frame, host byte and
  modulator word, with every pad clock running and the idle enables at
  their reset value.

The power of revision 2 at the typical corner is given below (run record
'Functional ECO 1: revision 2 on the released database', section 6.9).
The workload test row is the sign-off power check, the average over the
whole test of standard cells, SRAMs and pads together; its split is the
sign-off's.

.. table:: Power at the typical corner, revision 2

   =============  ===========  ===================  ==========  =========  ==========
   Window         Length (ns)  Standard cells (mW)  SRAMs (mW)  Pads (mW)  Total (mW)
   =============  ===========  ===================  ==========  =========  ==========
   Full load      30,920       54.54                33.10       26.74      114.38
   Idle           10,000       3.05                 0.00        12.41      15.46
   Workload test  1,316,729    28.78                4.46        16.37      49.61
   =============  ===========  ===================  ==========  =========  ==========

Idle standard-cell power is 5.59% of full load, against a limit of 15%.
In idle the pads' power is that of the running pad clocks and of
mod_clk_out.

4.2 Static IR drop
------------------

The sign-off of revision 2 gives a static drop of 0.048% (0.576 mV) on
VDD and 0.051% (0.614 mV) on VSS, against the limit above (run record
'Functional ECO 1: revision 2 on the released database', section 6.9).
It is computed with ideal supplies at the grid's TopMetal2 pin shapes
(110 on VDD, 137 on VSS), without the pads' own current. IOVDD and IOVSS
are not analysed, since they feed no logic cell or SRAM.

5 Checks outside the sign-off
=============================

The sign-off leaves the kit's extra DRC rule deck out of a design of
over 10,000 cells. On revision 2 the deck was run after the sign-off by
``signoff run -j 4 --only drc``, with a scratch copy of the
configuration that sets extra_rules, in an output folder of its own and
reading the trimmed final database's GDS. Its 863 KLayout rules with
density gave 0 markers in 2,030 s, and drc passes (run record
'Functional ECO 1: revision 2 on the released database', section 6.9).
The 992 Pad.fR markers where a bond pad meets its I/O cell are noted and
not counted, as in every drc run.

The following were not run on revision 2 or its views. The README,
section 3, lists the first two among the open items.

- Simultaneous switching. No simulation of the right edge's outputs was
  run, with or without a package model. The bounce figures of section 2.1
  are the specification's estimate only.
- Test patterns. No ATPG was run, so there is no tester pattern set and
  no fault coverage figure. ``make scan-description`` gives the chains,
  the OCC timing and the procedure of section 3.2, without patterns.
- Dynamic IR drop. Only the static drop of section 4.2 was computed.
- A clean ``make signoff`` run of revision 2 from the committed files
  (its release run).

6 Conflicts in the requirements
===============================

Two pairs of requirements conflict. They are stated here for their
owner, without a choice between them. The chip also deviates from one
requirement on the pad order (section 6.3).

6.1 Throughput and the modulator port
-------------------------------------

The specification asks for a sustained throughput of 0.85 x LANES, 13.6
pixels per core cycle (Starflower-SRE expander specification, section 7).
The modulator port carries one 16-bit word per clk_mod cycle, 16 pixels
at 100 MHz, which is 13.56 pixels per cycle of the 118 MHz core clock.
The rate delivered at the pins over a stroke cannot exceed 13.56.

On revision 2 the workload test measures 14.29 pixels per core cycle on
the RTL (the sign-off's bench) and on the final netlist (``make
eco1-checks``), with every copy at 2 mrad and the rows arriving during
the stroke, the worst case of the Starflower-SRE expander specification,
section 7 (run record 'Functional ECO 1: revision 2 on the released
database', section 6.9). The figure is the expander's production rate,
the words written to the output FIFO, times 16, over the core cycles
that PERF_CYCLES counts in the stroke, which leaves out only the cycles
that the FIFO threshold alone holds. It can exceed the port's 13.56
because a cycle in which the full output FIFO alone stops issue is not
counted, so the figure measures the expander and not the port. Release 1.5 read 15.07
on a workload with copies at 0.5, 1 and 2 mrad and a counter that also
left out settle cycles and cycles with a band write pending ('Release
notes', section 1).

6.2 Copies per panel row and the source band
--------------------------------------------

The requirement asks for three or more copies per panel row at rotations
up to 2 mrad. The source band holds 32 rows. A panel row fits when its
rows, from the lowest row of the panel row before it to its own highest,
span at most 32 load indices, which at 2 mrad is W_panel x 0.002 + 3
rows (Starflower-SRE expander specification, section 5.5). Three copies
of 4,096 pixels need 27.6 rows and fit. Four need 35.8. Where a panel
row does not fit, the sequencer sets BAND_ERROR instead of waiting, the
rest of that panel row is output as 0, and the stroke ends with it. At
2 mrad the widest panel row that fits is about 14,500 pixels.

6.3 Host clock pad
------------------

The requirements place the clock, reset and test pads on the bottom edge.
The clk_in pad stands on the left edge with the host group (left 6),
because clk_in is forwarded with the host data and the DDR budget holds
only within that group (Starflower-SRE expander specification, sections
10 and 13.1). This is a deviation, and the requirement is not met for
clk_in.

7 Revision 2
============

Revision 2 is the released layout with one functional ECO
('Starflower-SRE interface', section 6). It has the same ports, pad
cells, pin shapes, pin order, die, clock tree and port timing
constraints as the release. What changes at the ports is listed below.

.. table:: Changes of revision 2 seen at the ports

   ==============================  ==============================  =====================================================
   Item                            Release                         Revision 2
   ==============================  ==============================  =====================================================
   ID register                     0x53520110                      0x53520210
   Ring response STATUS bit 42     always 0                        1 for a write refused during a stroke
   STROKE read bit 3               0                               REFUSED, sticky, cleared by START and CORE_RESET
   Writes during a stroke          undefined image                 IMAGE, PANEL, COPIES, THRESHOLD, WARP_HI below
                                                                   COPY_COUNT and LOAD refused without effect
   LOAD command response           after three steps               after a check step, then the three steps; a
                                                                   refused one after the check step alone
   START while IN_RESET is set     accepted, stroke starts         STATUS bit 41, no effect
   Modulator line framing          LINE_WORDS words a line;        first to last FIFO mark, PANEL_W / 16 words a line;
                                   nothing sent at LINE_WORDS 0    LINE_WORDS only in the start threshold
   PERF_CYCLES                     leaves out every cycle with     leaves out only cycles that the threshold alone
                                   the FIFO threshold set          holds
   Scan chain lengths              1,598 flops each                1,617, 1,617, 1,616 and 1,616 flops
   ==============================  ==============================  =====================================================

Host software that never writes these registers during a stroke, sets
LINE_WORDS to PANEL_W / 16 and starts strokes only with IN_RESET clear
sees no difference but the ID and a PERF_CYCLES count that is slightly
higher. Software that polls STATUS should treat bit 42 as
a refusal and rewrite the setting after BUSY has fallen. A tester loads
and unloads each chain with 1,617 shift cycles, the longest chain's
length, and takes the chain order from ``make scan-description`` on the
revision 2 netlist. The hand-off views of revision 2 are written from its
own final database.

Release 1.5's own figures, which sections 2.3 to 5 gave before
revision 2 reached its sign-off, are below (run record 'clean make
signoff run at a074079', sections 3, 5 and 6). Its hold, recovery and
power differ from revision 2's: the ECO's cells and routes changed the
layout, and revision 2's workload test differs from the release's.

.. table:: Release 1.5, commit a074079

   ==============================  ============================================================
   Item                            Figure
   ==============================  ============================================================
   Modulator outputs               setup +0.300 ns (slow, mod_data[12]), +3.523 ns (fast);
                                   hold +0.100 ns (fast, no port named in the record)
   Port skew, slow corner          clk_in 0.160 ns (limit 0.6), clk_scan in shift 0.140 ns
                                   (limit 1.2); clk_mod and clk_ring not read
   Setup between two flip-flops    +0.036 ns in func and capture, +7.037 ns in shift (slow)
   Hold, every mode                +0.233 / +0.128 / +0.060 ns at the slow, typical and fast
                                   corners (band_write_data[2] into u_bank_00 and u_bank_01)
   Recovery, removal               +4.228 ns (slow), +0.485 ns (fast)
   Power, workload test, typical   44.05 mW; idle standard-cell power 5.77% of full load
   Static drop                     0.05% on the worst net
   DRC with the kit's extra rules  0 markers (863 rules with density, 1,505 s)
   ==============================  ============================================================

The setup and hold of the release's host, ring and scan ports and the
lengths and power of its idle and full-load windows were not read. The
release has the three faults that revision 2 mends ('Release notes',
section 1).
