.. ====================================================================
.. interface.rst   ports, protocols and registers of sre_chip
.. ====================================================================

===========================
Starflower-SRE interface
===========================

1 Ports
=======

The interface has two revisions. Revision 1 is the released design and
reads version 1 in ID. Revision 2 reads version 2 and differs from it
in the write protection of section 6, which is marked where it changes a
table below, in the three mends listed at the end of section 6, and in
the start of a modulator line (section 3). Ports, pins and pin timing
are the same in both.

Every port is a pad cell in ``sre_chip``. Inputs use sg13g2_IOPadIn and
outputs sg13g2_IOPadOut16mA. The table gives the signal ports.

.. table:: Signal ports

   ==============  ===  =====  ========  ===================================
   Port            Dir  Width  Clock     Function
   ==============  ===  =====  ========  ===================================
   clk_core        in   1                core clock, 118 MHz
   clk_mod         in   1                modulator clock, 100 MHz
   clk_in          in   1                host clock, 50 MHz, both edges
   clk_ring        in   1                ring clock, 25 MHz
   clk_scan        in   1                scan shift clock, 25 MHz
   rst_n           in   1      async     chip reset, active low
   test_mode       in   1      static    1 selects scan shift and capture
   scan_en         in   1      clk_scan  1 shifts, 0 captures
   scan_in         in   4      clk_scan  chain inputs
   scan_out        out  4      clk_scan  chain outputs (0 outside test mode)
   host_data       in   8      clk_in    image bytes, both edges
   host_valid      in   1      clk_in    byte qualifier, both edges
   mod_data        out  16     mod_clk   output pixels, lane k at bit k
   mod_valid       out  1      mod_clk   word qualifier
   mod_line_sync   out  1      mod_clk   first word of a panel row
   mod_clk_out     out  1                forwarded clk_mod
   ring_data_in    in   1      clk_ring  frame bits, MSB first
   ring_frame_in   in   1      clk_ring  high during a request frame
   ring_data_out   out  1      clk_ring  response bits, MSB first
   ring_frame_out  out  1      clk_ring  high during a response frame
   ==============  ===  =====  ========  ===================================

2 Host port
===========

host_data and host_valid are sampled on both edges of clk_in. Every edge
at which host_valid is 1 carries one byte, the byte of a rising edge
before that of the following falling edge. The receiver packs four bytes
into a FIFO word, the first at bits 7:0. Byte k of a row carries pixels 8k
to 8k + 7, the lowest pixel at bit 0. A row is sent as
8 x ceil(IMAGE_W / 64) bytes, and rows follow each other with no gap or
marker.

Bytes are dropped and counted in HOST_DROPPED, without entering the FIFO,
while reception is stopped: after rst_n, after any flush of the host FIFO
(IN_RESET or CORE_RESET), after an overflow, and until a LOAD command
completes (in revision 2, a LOAD command that is not refused). A byte that
meets a full FIFO is dropped and sets OVERFLOW, which stops reception.
With the loader reading nothing, the host FIFO takes 1,024 bytes (256
words), and the next byte overflows. The host sends row L only after it
has read RETIRED > L - 32.

3 Modulator port
================

mod_data, mod_valid and mod_line_sync change after the rising edge of
clk_mod and are forwarded with mod_clk_out, which leaves ahead of the main
gate and runs in idle. At the board they arrive 1.0 to 6.0 ns after a
mod_clk_out rising edge, which gives the receiver 4.0 ns of setup and 1.0
ns of hold. Each cycle with mod_valid high carries one word. mod_line_sync
is high with the first word of every panel row and is 0 while mod_valid
is 0. A line is PANEL_W / 16 words. A line starts only on a FIFO entry
marked first and only when the FIFO holds at least
min(LINE_WORDS, START_LEVEL) entries, and never on an empty FIFO. In
revision 2 a line also waits until three of its entries, or the whole
line if it is shorter, are held, and it starts once all of these hold;
the entries that the transmitter has read ahead count as held. Revision 1
starts a line when the FIFO holds at least min(LINE_WORDS, START_LEVEL)
entries, whatever the marks, and never while LINE_WORDS is 0 (section 6).
The interface gives no bound on the delay from the write of the entry
that completes the condition to the start of the line. Once a
line has started, mod_valid stays high until its last word unless the
output FIFO runs empty (UNDERFLOW). Lines are separated by at least one
cycle with mod_valid low. mod_valid is low while the modulator
domain is in reset and while its FIFO side is stopped. A line cut by a
flush of the output FIFO is not counted in the lines sent of MOD_STATUS
and may set UNDERFLOW.

4 Ring
======

4.1 Frames
----------

A request frame is 48 bits sent MSB first on ring_data_in while
ring_frame_in is high, sampled on the rising edge of clk_ring. A response
frame has the same layout on ring_data_out with ring_frame_out high,
launched on the rising edge of clk_ring. The table gives the layout.

.. table:: Frame layout

   =====  ======  ===============================================================
   Bits   Field   Meaning
   =====  ======  ===============================================================
   47:46  OP      01 write, 10 read, and in a response the OP of its request;
                  00 and 11 are ignored and get no response
   45:40  STATUS  0 in requests; in responses bit 41 is 1 for an address in the
                  block of a domain held in soft reset (below), bit 40 for any
                  other unknown address, and in revision 2 bit 42 for a write
                  refused during a stroke (section 6)
   39:32  ADDR    register address
   31:0   DATA    write data; in a response the register's value after the
                  access, or 0 with STATUS bit 40 or 41
   =====  ======  ===============================================================

While a domain is in soft reset, every address of its block (0x10 to 0x1F
core, 0x20 to 0x2F in, 0x30 to 0x3F mod) is answered with STATUS bit 41,
whether it holds a register or not.

A response starts at least two clk_ring cycles after the last bit of its
request, and after the access has completed in the register's own domain.
The host sends the next request only after the response has ended. A
request that starts while another is still in progress is ignored. A
frame shorter or longer than 48 bits is ignored. The ring passes no frame
while rst_n is low.

4.2 Registers
-------------

Every register is 32 bits. Unused bits read 0 and ignore writes. A write
to a read-only register (access R) has no effect and is answered with
STATUS 0 and the register's value. The domain column says where the
register lives. Registers of clk_core and clk_mod are reached while their
domain is awake: the access wakes it first. The table gives the map.

.. table:: Register map

   ====  ============  ======  ======  ==========  ===========================================================
   Addr  Name          Access  Domain  Reset       Fields
   ====  ============  ======  ======  ==========  ===========================================================
   0x00  ID            R       ring    0x53520110  [31:16] 0x5352, [15:8] version 1, [7:0] LANES;
                                                   revision 2 reads 0x53520210 (version 2)
   0x01  CONTROL       RW      ring    0x00000030  [0] CORE_RESET, [1] MOD_RESET, [2] IN_RESET,
                                                   [4] CORE_IDLE_EN, [5] MOD_IDLE_EN
   0x10  IMAGE         RW      core    0           [12:0] IMAGE_W, [29:16] IMAGE_H
   0x11  PANEL         RW      core    0           [15:0] PANEL_W, [31:16] PANEL_H
   0x12  COPIES        RW      core    0           [7:0] COPY_COUNT (1 to 128)
   0x13  THRESHOLD     RW      core    0x00000800  [12:0] THRESHOLD
   0x14  STROKE        RW      core    0           write [0] START; read [0] BUSY, [1] BAND_ERROR, [2] DONE;
                                                   revision 2: read [3] REFUSED
   0x15  LOAD          RW      core    0           write [15:0] start index (LOAD command); read [15:0] LOADED
   0x16  RETIRED       R       core    0           [15:0] RETIRED
   0x17  UNDERRUNS     R       core    0           [31:0] groups that waited for a row, cleared by START
   0x18  WARP_ADDR     RW      core    0           [8:0] table word address
   0x19  WARP_LO       RW      core    0           [31:0] low half of the table word
   0x1A  WARP_HI       RW      core    0           [31:0] high half of the table word (see 4.3)
   0x1C  PERF          W       core                write: copy both counters into PERF_CYCLES and PERF_WORDS;
                                                   read: 0
   0x1D  PERF_CYCLES   R       core    0           [31:0] stroke cycles, less those held by the FIFO threshold
   0x1E  PERF_WORDS    R       core    0           [31:0] words written to the output FIFO in the stroke
   0x20  HOST_STATUS   R       in      0           [0] OVERFLOW (sticky), [1] RECEIVING
   0x21  HOST_DROPPED  R       in      0           [31:0] bytes dropped
   0x30  MOD_LINE      RW      mod     0x01000000  [10:0] LINE_WORDS, [25:16] START_LEVEL
   0x31  MOD_STATUS    R       mod     0           [0] UNDERFLOW (sticky), [31:16] lines sent (wraps)
   ====  ============  ======  ======  ==========  ===========================================================

PERF_CYCLES and PERF_WORDS change only on a PERF write, apart from rst_n
and CORE_RESET, and START restarts the counters behind them. The cycle
counter counts the clk_core cycles with BUSY at 1, less those left out,
and a PERF write copies it up to the cycle before the write is taken. DONE is set
at the end of a stroke and cleared by START. BAND_ERROR is cleared by
START. OVERFLOW is cleared by the LOAD command. MOD_RESET clears
MOD_STATUS (UNDERFLOW and lines sent). IN_RESET clears HOST_STATUS
(OVERFLOW included) and HOST_DROPPED. CORE_RESET keeps OVERFLOW and
HOST_DROPPED.

The host must keep START_LEVEL at 480 or below, the output FIFO's
threshold. A higher level can never be reached by a line longer than the
FIFO holds, and the stroke then never ends. The host must also keep
min(LINE_WORDS, START_LEVEL) at PANEL_W / 16 or below, or the last lines
of a stroke wait in the FIFO until the next stroke fills it.

4.3 Commands
------------

START (STROKE bit 0 written as 1) starts a stroke when BUSY is 0 and is
ignored otherwise. A START that starts a stroke is answered with BUSY 1,
so a START answered with BUSY 0 was ignored. The stroke produces PANEL_H
lines of PANEL_W / 16 words, or P + 1 lines when BAND_ERROR is raised in
panel row P, and clears BUSY after the last word has been written to the
output FIFO.

A write to LOAD is the LOAD command. It runs three steps, and its response
returns after the last:

1. The host receiver stops and clears its byte packing.
2. The loader discards what the host FIFO still holds, sets LOADED and
   RETIRED to the written index and clears its word position.
3. The host receiver clears OVERFLOW and starts receiving.

In revision 1 a LOAD command while BUSY is 1 is a host error and leaves
the image undefined. Revision 2 refuses it (section 6). Bytes that arrive before step 3 are dropped and counted. The
host sends its first row only after the response has ended, and bytes
sent between step 3 and the end of the response may be either taken or
dropped (the order is free).

Writing WARP_HI writes {WARP_HI, WARP_LO} to the table word at WARP_ADDR
and then adds 1 to WARP_ADDR. Reading WARP_HI reads the table word at
WARP_ADDR, returns its high half, loads its low half into WARP_LO and adds
1 to WARP_ADDR. Reading WARP_LO returns WARP_LO.

4.4 Warp table
--------------

Copy c occupies table words 4c to 4c + 3. The table gives the layout.

.. table:: Copy record

   ====  =====  =====================================
   Word  Bits   Field
   ====  =====  =====================================
   0     15:0   x_start
   0     31:16  x_end (exclusive)
   0     47:32  y_start
   0     63:48  y_end (exclusive)
   1     31:0   E, two's complement, 16 fraction bits
   1     63:32  F, two's complement, 16 fraction bits
   2     23:0   A, two's complement, 16 fraction bits
   2     47:24  B, two's complement, 16 fraction bits
   2     63:48  BASE, load index of image row 0
   3     23:0   C, two's complement, 16 fraction bits
   3     47:24  D, two's complement, 16 fraction bits
   3     63:48  reserved, write 0
   ====  =====  =====================================

5 Requests that meet
====================

The table gives the outcome wherever two requests can meet on one address
or resource.

.. table:: Conflicts and their outcome

   ===================================  ======================================================================
   Requests                             Outcome
   ===================================  ======================================================================
   band write and group read            the write takes a cycle in which no pass issues; a pass never reads a
                                        slot that is being written, because it waits for LOADED and the loader
                                        waits for RETIRED
   ring table access and prefetch read  the prefetch read goes first and the ring access takes the next free
                                        cycle; revision 1: a copy record rewritten during a stroke that uses
                                        it gives an undefined image (the host must not do this); revision 2:
                                        a WARP_HI write to a copy below COPY_COUNT is refused while BUSY is 1
   setting write and running stroke     revision 1: undefined image; revision 2: IMAGE, PANEL, COPIES and
                                        THRESHOLD writes are refused while BUSY is 1 (section 6)
   CORE_RESET and running stroke        the stroke ends: BUSY, BAND_ERROR and DONE read 0, and in revision 2
                                        REFUSED reads 0
   LOAD command and running stroke      revision 1: host error, undefined image; revision 2: refused while
                                        BUSY is 1, and the host receiver keeps its state (section 6)
   access and end of stroke             revision 2: BUSY in the clk_core cycle in which the core takes the
                                        access decides; see section 6
   two ring requests                    the second is ignored until the first response has ended
   soft reset and a ring transfer       the soft reset is itself a frame, so no transfer is in flight
   soft reset and a FIFO transfer       both FIFO sides stop before either clears; a word is either fully
                                        transferred or dropped, never seen twice
   LOAD command and host bytes          bytes before step 3 are dropped and counted; bytes between step 3 and
                                        the end of the response may be taken or dropped (the order is free)
   START while BUSY                     ignored
   two soft resets on one FIFO          the FIFO stays stopped until the last of them is released
   ring access to a domain in reset     answered at once with STATUS bit 41 at every address of its block,
                                        no effect (section 4.1)
   rst_n and anything                   every domain resets at once
   ===================================  ======================================================================

6 Revision 2: writes during a stroke
====================================

While STROKE.BUSY is 1, revision 2 refuses every ring write that would
change what the running stroke reads. The table lists the writes that are
refused. Every other access behaves as in revision 1, reads included, and
no write is refused while BUSY is 0.

.. table:: Writes refused while BUSY is 1

   =========  ========================================================================
   Register   Refused write
   =========  ========================================================================
   IMAGE      every write
   PANEL      every write
   COPIES     every write
   THRESHOLD  every write
   WARP_HI    a write to a table word of a copy below COPY_COUNT, that is one for
              which {1'b0, WARP_ADDR[8:2]} < COPY_COUNT at the time of the access
   LOAD       every write (the LOAD command)
   =========  ========================================================================

A refused write has no effect. The registers, the table word, WARP_ADDR,
LOADED, RETIRED, the host receiver (reception, byte packing, OVERFLOW and
HOST_DROPPED) and the loader keep their state. The response carries
STATUS bit 42 and, in DATA, the register's unchanged value. For a refused
LOAD command DATA is LOADED, as the core holds it when it answers the
check step. For a WARP_HI write DATA is the WARP_HI holding register,
which holds the high half last written or read through WARP_HI. An
accepted write leaves the written DATA there, and a refused one leaves
it unchanged. STATUS bit 42 is 0
in every other response, and is never set together with bit 40 or 41.

A refusal also sets REFUSED, STROKE read bit 3. REFUSED stays set until a
START that starts a stroke, a CORE_RESET or rst_n clears it, so it reports
every refusal since the last START. A host that rewrites a refused
setting after BUSY has fallen can confirm it from the DATA of that
write's response.

The compare for WARP_HI is made on eight bits, so COPY_COUNT 0 protects
no table word and a value above 128 protects every word. COPY_COUNT
outside 1 to 128 stays a host error, as in revision 1. Table writes to
copies at or above COPY_COUNT are accepted during a stroke, so copies
that the running stroke does not read can be loaded for the next one.
WARP_ADDR and WARP_LO writes, WARP_HI reads, START (ignored while BUSY is
1, as in revision 1), PERF, CONTROL and the registers of clk_in and
clk_mod are never refused. MOD_LINE in particular is not protected, and
the output of a stroke has left the chip only when the lines-sent count
of MOD_STATUS has advanced by PANEL_H (P + 1 after BAND_ERROR), so the
host writes MOD_LINE only then.

The value of BUSY in the clk_core cycle in which the core takes the
access decides. The core takes an access in the second clk_core cycle
after its ring port has seen the request, and one cycle later if the
main gate was closed. BUSY is unchanged while the gate is closed, so the
wake does not change the decision. A write that the core takes in the
first cycle after BUSY has fallen is accepted. BUSY rises only through
START, and the ring handles one frame at a time, so BUSY cannot rise
while another access is in progress.

The LOAD command of revision 2 starts with a check step, ahead of the
three steps of section 4.3. The ring asks the core whether a stroke is
running. If BUSY is 1, the core sets REFUSED, the command ends with
STATUS bit 42, and the host receiver is never stopped. Otherwise the
three steps follow as in revision 1, and BUSY stays 0 until they have
completed. A LOAD command while CORE_RESET or IN_RESET is set is answered
with STATUS bit 41 as in revision 1, and sets neither STATUS bit 42 nor
REFUSED.

A stroke that cannot finish, for example one that waits for rows after
the host receiver has stopped on an overflow, is ended by setting and
clearing CORE_RESET. A START while reception is stopped (after a flush
of the host FIFO or an overflow, section 2) and before the next LOAD
command can start such a stroke, because the receiver takes no byte until
that LOAD, so the host sends the LOAD command first. The stroke then stops, BUSY, BAND_ERROR, DONE and
REFUSED read 0, and the next LOAD command is accepted.

Every response starts at least two clk_ring cycles after the last
request bit, as in revision 1. A refused LOAD command returns after its
check step. An accepted one makes one core access more than in revision
1, and each core access of the command may wake the core, which adds at
most one clk_core cycle to that access.

Revision 2 also mends three faults of revision 1, each a departure from
a rule of this document or of the *Starflower-SRE expander
specification*. In each case revision 2 follows the rule. The table gives
the rule and what revision 1 does instead.

.. table:: Faults of revision 1 mended in revision 2

   ==========================================  ==============================================================
   Rule                                        Revision 1
   ==========================================  ==============================================================
   START is answered with STATUS bit 41 and    START while IN_RESET alone is set is accepted and starts a
   has no effect while CORE_RESET or           stroke, which gets no rows until a LOAD command
   IN_RESET is set (section 4.1)
   A line starts on a FIFO entry marked first  a line ends after LINE_WORDS words and the next starts on
   and ends on the entry marked last, and      whatever entry follows, so a line longer than LINE_WORDS is
   LINE_WORDS enters only the start threshold  sent with gaps and counted more than once, and nothing is sent
   min(LINE_WORDS, START_LEVEL) (section 3)    while LINE_WORDS is 0
   PERF_CYCLES leaves out a cycle only when    every cycle in which the threshold flag is set is left out,
   the output FIFO threshold alone holds       settle cycles and cycles with a band write pending included,
   issue (specification, section 7)            so the production rate reads high
   ==========================================  ==============================================================
