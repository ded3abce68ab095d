.. ====================================================================
.. eco1_revision2.rst   functional ECO 1 on the released database
.. ====================================================================

=================================================================
Run record: Functional ECO 1: revision 2 on the released database
=================================================================

Revision 2 ('Starflower-SRE interface', section 6) refuses the core
writes that would change a running stroke. It was built as a functional
ECO on the final database of release 1.5. The released RTL, bench and
flow scripts are unchanged, so ``make`` still rebuilds release 1.5's
databases. ``make eco1`` patches a copy of the RTL and bench
(eco/rtl.patch, eco/tb.patch), synthesizes the copy with the released
synthesis script, and applies the logic difference to the released
final database in a stage of its own (flow/eco1.mk). Its sign-off
configuration is sre_chip_eco1, with a frozen table against the released
final database and goals on the size of the change.

The scratch build of this record ran in a build folder whose base stages
were copied from the clean run of release 1.5 (run record 'clean make
signoff run at a074079'). Their content stamps matched, so no base stage
ran again. Figures below name the step that gave them.

1 The patch and its bench
=========================

The RTL patch adds five flops and changes six files (sre_pkg, sre_core,
sre_core_regs, sre_engine, sre_ring_port, sre_ring). The bench patch adds
the test write_protect in a file of its own. Revision 2's design
description (eco/sre_chip_eco1.json) runs it with ring_regs as
``+test=ring_regs_protect``, so that the bench stays within its twelve
runs.

.. table:: Function checks of revision 2 (signoff run sre_chip_eco1 --only ...)

   ==========  ============================================================  ========
   Check       Result                                                        Time
   ==========  ============================================================  ========
   lock        pass                                                          0 s
   design      pass, 14 of 14                                                1 s
   bench       pass, 19 of 19                                                47 s
   coverage    pass, 3 of 3                                                  45 s
   mutants     90% (27 of 30), control 100% (20 of 20)                       305 s
   ==========  ============================================================  ========

The first mutant run left one new survivor, a control mutant that kept
STATUS bit 42 set past the ring's decode state. No bench case read a
ring register right after a refusal. Each refusal in write_protect is
now followed by an ID read that must answer status 0, and the mutant is
caught. The three survivors that remain are those of release 1.5, which
``make mutant-proofs`` proves change no output. Run on the released RTL,
write_protect fails at its first part (ID read 0x53520110, expected
0x53520210), and each part fails alone on revision 1.

2 The ECO stage
===============

The stage runs these steps, each with the released cells locked.

1. Synthesis of the patched copy with flow/synth.tcl and the released
   settings.
2. Logic difference (scripts/eco_patch.py). Every input pin of a named
   cell (register, pad, SRAM, clock gate) is an endpoint. An endpoint
   whose fan-in cone differs in structure is compared in function,
   first over 4,096 random patterns on the shared leaves and then by ABC
   on a miter of the two cones. Only endpoints that differ count as
   changed. Their new cones are copied, down to nets that the released
   netlist already has with the same structure, or the same function
   proved by ABC.
3. Edit (scripts/eco_apply.py). Fill cells come out, the copied gates
   and the new flops go in, the changed endpoints are rewired, and the
   gates left without loads are swept. Each released net that the patch
   reads gets a tap buffer beside its driver. Each new flop joins the
   clock net of the nearest flop of its branch that has room under the
   fanout limit of 8, and the reset and scan enable nets, which are all
   full, are split with one buffer each.
4. Legal places (flow/eco1_place.tcl). Every released cell is set
   LOCKED, and detailed placement moves only the new cells.
5. Scan stitching. Each new flop goes in after the nearest flop of its
   clock domain, in the assignment to chains with the least scan wire
   that keeps the chains within one flop of each other. The chain
   description is written anew.
6. Repair of the patch's nets (flow/eco1_repair.tcl), with every other
   net and every released cell held: repair_design, then setup repair
   by sizing the new cells alone, in each mode.
7. Routing of the changed nets (flow/eco_route.tcl, as in the release's
   ECO), then closing rounds that read every mode and corner on the
   result's own extraction and add delay cells, diodes and load buffers
   in free sites.
8. The released cells are placed again (PLACED), and the final step of
   the release (flow/final.tcl) adds fill and writes the database, DEF,
   netlist and GDS.

3 Synthesized difference and the goals
======================================

The synthesis of the patched RTL gives 31,684 instances against the
release's 31,665, with 6,407 flops against 6,402. The flat synthesis
maps the whole netlist anew, so 3,251 endpoints differ in structure.
Random patterns alone would have missed 98 of the 179 changed endpoints,
whose difference shows only under a rare decode (a core access while
BUSY is 1, for example). ABC's single-output proof found each of them.
The table gives what the difference step made of them.

.. table:: Logic difference (build/eco1/patch/patch.rpt)

   ===========================================  =========
   Item                                         Count
   ===========================================  =========
   Endpoints that differ in structure           3,251
   Different over 4,096 random patterns         81
   Alike over the random patterns               3,170
   of them proved equal by the shared miter     3,072
   of them shown different by a lone miter      98
   Endpoints changed                            179
   Flops added                                  5
   Gates copied                                 544
   Released nets reused                         505
   of them matched in function                  71
   Gates left dead                              451
   ===========================================  =========

The goals in sre_chip_eco1.toml follow from these counts.

.. table:: Goals and their derivation

   ================  =======  ===================================================================
   Figure            Bound    Derivation
   ================  =======  ===================================================================
   cells_added       1,224    (544 gates + 5 flops + 505 taps + 10 split buffers) x 1.15, the 15%
                              for the buffering of the patch's nets and the closing cells
   cells_removed     613      451 dead gates x 1.359, the release's placed cells (42,989) per
                              synthesized cell (31,632)
   cells_moved       0        every released cell stays where it is
   nets_rerouted     1,918    a new net for each added cell (1,224), the 179 rewired endpoints,
                              the 505 tapped released nets and the 10 scan and split nets
   ================  =======  ===================================================================

The first form of the stage had no taps and no repair step, and its
bounds (577 cells added, 1,299 nets) were written for it. Its routed
result failed the closing readings (section 4), and the bounds above
replaced them before any sign-off had measured the figures.

4 Layout trials
===============

Five forms of the stage were built in the scratch build, four of them
routed. Each was stopped for the causes below, and each fix went into
the stage. The fifth is the stage as committed.

First form: the copied gates went in as synthesized, the patch's loads
hung directly on the released nets, and no repair followed. The router
finished with 0 violations after 12 passes (1,472 s), and then
repair_antennas stopped with a segmentation fault in
``grt::RepairAntennas::setDiodeLoc`` (``odb::dbInst::getBBox``) while
placing its first diode, with the released cells locked. The closing
readings on the routed result listed 748 items:

.. table:: Closing readings of the first form (close/round_1/items.rpt)

   ========  =====  ===============================================================
   Kind      Items  Worst
   ========  =====  ===============================================================
   setup     255    -13.187 ns, capture, slow, u_core.core_reg_rdata[15]_reg/D
   slew      351    released gate inputs on nets that gained far loads
   load      47     _41369_/Y 497.2 fF against 300 fF (nor2_1)
   fanout    44
   antenna   51
   ========  =====  ===============================================================

The copied gates came from an unbuffered netlist, and released drivers
such as _41509_ (a22oi_1) drove new loads up to 160 um away, with a slew
of 1.689 ns. The second form puts a tap buffer beside the driver of each
released net that the patch reads, splits the full reset and scan enable
nets of the new flops, and repairs the patch's nets with every released
cell and net held (108 to 110 buffers, worst func setup 0 ns at
placement, the lockup latch's borrowing). The router's antenna repair is
left out, and the closing rounds' diodes take its place.

Second form: the detailed router stalled at 2 shorts from its 40th pass
on, between net4296 (pin A2 of the new o21ai eco1_cell_267) and
clock_tree_net_1359 on Metal2. The clock wires keep their shapes through
the routing (eco_route.tcl holds them), and the new cell stood in a
former fill site under a clock wire. The third form puts keep-outs over
every clock wire on Metal1 and Metal2 and their vias (34,088 boxes,
0.2 um margin) while the new cells are legalized, and takes them out
before the placement check.

Third form: the router finished with 0 violations after 1,572 s. The
closing readings still listed 407 items (89 setup, 182 slew, 58 load, 69
antenna, 6 hold, 3 fanout), the worst setup -17.722 ns in capture at
u_core.core_reg_rdata[14]_reg/D and the worst hold -0.009 ns at the
warp table's A_DIN[14] (capture, fast). The repair had read placement
estimates, and the router took the patch's nets far round the released
wires: the output of the copied mux eco1_cell_345 stands 578 um from its
load, u_core.u_engine.panel_groups[8]_reg, and was routed at 1,823 um
(441 fF against the mux's limit of 300 fF). The fourth form repairs on
parasitics from a global route that sees the released wires. On the same
placement it buffered 87 nets with 212 buffers, against 43 nets and 110
buffers on placement estimates.

Fourth form: the edit took 212 repair buffers, and the router finished
with 0 violations. The first closing reading listed 195 items.

.. table:: First closing reading of the fourth form (close/round_1/items.rpt)

   ========  =====  ===============================================================
   Kind      Items  Worst
   ========  =====  ===============================================================
   setup     66     -5.465 ns, capture, slow, u_core.core_reg_rdata[14]_reg/D
   slew      55
   load      17     eco1_cell_345/X 445.7 fF against 300 fF (mux2_1)
   antenna   49
   hold      5      capture, fast (worst not kept)
   fanout    3      9 loads against 8 (two ring flops and one released gate)
   ========  =====  ===============================================================

The reading lists each endpoint once, under capture here, and the
func readings of that round were not kept. The worst path runs through
the new gates
eco1_cell_374 (a221oi_1, 3.31 ns of slew on 170 fF) and eco1_cell_375
(nand4_1, 2.50 ns on 140 fF), single-strength cells on routed wires that
global routing had put shorter. The closing rounds had repaired hold,
loads, slews and antennas but no setup, so that no released cell would
change size. They now size the ECO's own cells for setup on each round's
extraction, with every released cell held (eco1_size.tcl).

Sizing alone, in the first closing round of the fourth form, resized 88
of the ECO's cells and left -2.010 ns: the copied gates stood at the
centre of everything they connect to, so the cones were spread between
their endpoints and the taps of their far inputs, with long wires
between gates of single strength. The same placement read -0.234 ns on
global-routing parasitics after repair, 5 ns better than its routed
result.

Fifth form: each copied gate is placed at the centre of its loads,
spreading back from the endpoints, so that a cone gathers at the flops it
feeds and the taps carry the distance from the released drivers. The
edit also takes the wires off every net whose pins it changes, since
global routing in the repair could not build a tree from a wire that
misses a pin (RSZ-0074 on u_core.u_engine.u_core_regs.access_addr[7]).
On the same patch, legalization moved the new cells 7,165 um in all
against 31,883 um, repair buffered 29 nets with 81 buffers, and global
routing parasitics left no setup miss in func or capture.

The fifth form routed to 0 violations (global route 67 s). Its first
closing reading listed 192 items: 87 setup endpoints, the same in func
and capture, the worst -1.738 ns at u_core.u_engine.image_height[6]_reg/D; 24 slew; 7 load;
68 antenna; 6 hold, the worst -0.009 ns at the new flop
access_refused_reg's SCD pin (capture, fast). The round sized 8 of the
ECO's cells (worst setup after sizing -0.190 ns on that round's
extraction), added 6 delay cells and 68 diodes, and routed the 88
changed nets again.

The second closing reading listed 33 items: 22 setup endpoints, the
same in func and capture, the worst -0.214 ns at
u_core.u_engine.u_sequencer.work_dy[1]_reg/D; 10 antennas; one load
(fanout4289, 313.6 fF against 300 fF); no hold item. The worst endpoint
is a released path (the release read +0.036 ns there) whose cells the
closing rounds may not size. Its slack fell where nets of the path were
routed again, and the ECO's sizing of its own cells cannot reach it.

.. table:: The five forms at their last reading

   ======  ===========================================  ==================================================
   Form    Change                                       Last reading
   ======  ===========================================  ==================================================
   1       cones as synthesized, no repair              routed; 748 closing items, setup -13.187 ns
   2       taps, split nets, repair on placement        detailed route stalled at 2 shorts with a clock wire
   3       keep-outs over clock wires                   routed; 407 closing items, setup -17.722 ns
   4       repair on global-routing parasitics          routed; 195 closing items, setup -5.465 ns
   5       cones at their loads, touched nets unrouted  routed; 192 closing items, setup -1.738 ns; after
                                                        one closing round 33 items, setup -0.214 ns
   ======  ===========================================  ==================================================


5 Sign-off readings so far
==========================

Sign-off ran on revision 2 in parts, each with its own output folder.
The table lists every part that ran and what it read. The crossings
check is open on the scan_en tool row alone, as for sre_chip (the
capture-pulses bench stands in, run record 'scan_en crossing into the
OCC synchronizers'). Revision 2 adds no path from scan_en.

.. table:: Partial sign-off runs of sre_chip_eco1

   ====================================  ===============================  ==========================================================
   Checks                                Database                         Result
   ====================================  ===============================  ==========================================================
   lock, design, bench                   patched RTL                      pass, bench 19 of 19 (47 s)
   coverage, mutants                     patched RTL                      pass, mutants 90% and control 100%
   equiv, structure, size, crossings     edited database, first form      pass; crossings open on the tool row
   equiv, structure, size, crossings,    edited database, fifth form      pass; frozen 7 of 7 with 556 names excepted; goals
   frozen, goals                                                          cells_added 1,139, cells_removed 551, cells_moved 0,
                                                                          nets_rerouted 1,066, each within its bound
   ====================================  ===============================  ==========================================================

The goals read on the edited database before routing. The last part
ran on the routed database of the fifth form after its first closing
round (build/eco1/route/rerouted.odb, copied aside, no fill, no GDS), at
the second round's reading.

.. table:: Partial sign-off of the fifth form after one closing round

   ==========  ===================================================================================
   Check       Result
   ==========  ===================================================================================
   structure   pass
   equiv       pass
   frozen      pass, 7 of 7
   routing     pass, 6 of 6
   crossings   open, the scan_en tool row
   slack       setup -0.250 ns in func and capture at the slow corner, walk_row[5]_reg to
               work_dy[1]_reg, 20 endpoints, -1.061 ns in all; hold +0.043 ns (fast)
   electrical  fanout4289/X 316.2 fF against 300 fF, in every mode
   antenna     8 nets, the worst u_core.u_engine.s1_frac_x[40] on Metal3 (ratio 347.78)
   goals       cells_added 1,154 (at most 1,224), cells_removed 551 (613), cells_moved 0 (0),
               nets_rerouted 3,374 against 1,918: missed
   ==========  ===================================================================================

The worst setup path is a released one, +0.036 ns in the release. The
output net of its gate _42404_ reads 64.3 fF against 52.1 fF in the
release, routed again, and the path lost 0.286 ns. The closing rounds
size only the ECO's own cells, so they cannot mend it. The second round
puts diodes on the antenna nets and a buffer on the load, and was still
routing when this record was written.

The nets_rerouted bound missed. Its derivation counted the nets whose
pins the patch changes (at most 1,918). The router also took up and
routed again neighbouring nets of the released layout, 3,374 nets in
all. The bound is kept as derived, and the miss stands.

6 The mended patch
==================

Three faults of release 1.5 were then found at the chip's ports: START
accepted while IN_RESET is set, modulator lines framed by LINE_WORDS
instead of the FIFO's first and last marks, and PERF_CYCLES leaving out
cycles that the FIFO threshold does not hold alone (release notes,
section 1). Revision 2's RTL patch mends them ('Starflower-SRE
interface', section 6, and 'Starflower-SRE expander specification',
section 15.2), and its bench patch adds a test for each that fails
before the mend. The build folder of this section was rebuilt from the
committed files on a new machine, base stages included, since the
earlier scratch tree was gone; the base stages' scripts are those of
release 1.5.

6.1 Bench and function checks
-----------------------------

The tests start_refused (reset_in run), line_start (overrun_underrun
run) and perf_settle (workload run) were written from the rules alone.
On revision 2 before the mends they fail with these lines, and pass
after them:

::

   BENCH FAIL start_refused, IN_RESET: START with CONTROL 0x00000034 answered
     0x00000001 status 0x00, expected 0x00000000 status 0x02
   BENCH FAIL line_start, LINE_WORDS 10, START_LEVEL 150: 250 of 256 words out
     with 24 gaps inside lines, MOD_STATUS counts 25 lines with UNDERFLOW 0,
     expected 8 lines of 32 words without a gap
   BENCH FAIL perf_settle: PERF_CYCLES 26374, expected at least 26398 for
     25600 passes and 798 settle cycles

The review of the mends (design review, section 9) led to two RTL
changes (a line starts only with three entries or the whole line
queued, and the PERF copy waits for the registered tick) and to the
cases of test_short_lines, test_line_queue and line_cut
(overrun_underrun run) and test_idle_lines (idle run). The function
checks of the mended revision 2 read:

.. table:: Function checks of the mended revision 2 (signoff run sre_chip_eco1 --only ...)

   ==========  ============================================================  ============  ============
   Check       Result                                                        First RTL     Final RTL
   ==========  ============================================================  ============  ============
   bench       pass, 19 of 19                                                133 s         197 s
   coverage    pass, 3 of 3                                                  134 s         188 s
   mutants     pass, 2 of 2                                                  800 s         1,111 s
   survivors                                                                 11, 14, 15,   14, 15, 26
                                                                             26
   ==========  ============================================================  ============  ============

The first RTL is the mended patch of commit 89d0472, before the timing
changes of section 6.2. The final RTL is that of commit e4189a5 and
later (run at 63f7fc1, bench runs 83 s in all, workload figure 14.29).
Survivors 14, 15 and 26 are those of release 1.5, which ``make
mutant-proofs`` proves change no output. Survivor 11 of the first RTL
inverted the first three terms of the transmitter's activity output
(``in_line || start_ready || read_pending``), which only tells the
modulator's idle control when the domain may sleep, so no port or
register shows it. The final RTL's draw does not hold it, but the same
mutant would survive there too, since its effect is the same. No test
was added for it, and it stands as a weakness of the bench.

6.2 Timing of the patch at placement
------------------------------------

Trials of the edit and its repair on the routed database of the rebuilt
base (before its ECO stage, so released paths that the release's ECO
mends read worse there) found two deep paths in the first form of the
mended RTL, which were changed before the layout run:

.. table:: Worst setup of the patch's own paths, trial edits, slow corner, placement parasitics

   ============================================  ===========  ===========================================
   Path                                          Before       After
   ============================================  ===========  ===========================================
   queue head through the start compare into     -4.121 ns    +0.366 ns (queue shifts to place 0, the
   lines_sent (clk_mod)                                       threshold compare registered)
   perf_tick through an adder into perf_cycles   -3.66 ns     not in the list (copy one cycle after the
   (clk_core)                                                 PERF write)
   output FIFO read enable into its pointers     -0.618 ns    -0.026 ns (read room one cycle ahead)
   ============================================  ===========  ===========================================

The worst setup after the edit's repair on global-routing parasitics
then read -0.313 ns, on the revision 2 settings registers
(image_width[12]).

A trial of the routing with every released wire held as a special net,
so that the router would touch the changed nets alone and keep the
nets_rerouted count to them, stopped at once with DRT-0222 ("Pin
clock_tree_buffer_1463/X is not visited by any guide"), a changed clock
net whose driver pin the held neighbours cover. The stage routes as
before, with the released wires free.

6.3 The layout run
------------------

``make eco1 THREADS=14`` then ran on the rebuilt release database. Its
base final step read setup 0 ns and hold +0.233 ns at the slow corner
in func, as release 1.5 did. Three faults of the stage showed on the
way, each mended before the run went on:

- The edit stopped on a new flop's output net whose synthesized name
  (``_00250_``) is also a released net's name. Such a net takes the prefix
  ``eco1_``.
- The router stopped with DRT-0222 on clock_tree_net_1463, whose flops
  were all among the eleven removed, so its buffer drove nothing. The
  sweep now takes such a clock leaf buffer too (after clearing its
  dont_touch), and it joins the frozen exceptions.
- Equivalence failed on one register,
  u_core.u_engine.g_resample[1].u_resample.pixels[0]_reg. The chain
  balancing had moved a run of 18 flops from behind
  u_core.u_engine.u_fetch.g_pick[1].left[0]_reg, and with the scan link
  it moved a fanout buffer that also fed that lane's functional loads.
  A moved link now takes only the buffers that serve it alone.

The edit then read as below (``signoff --only
equiv,structure,size,crossings,frozen,goals`` on build/eco1/edit, own
output folder).

.. table:: The edited database of the mended patch

   ====================  ============================================================
   Item                  Result
   ====================  ============================================================
   Patch                 1,371 gates copied, 85 flops added, 11 removed, 757 taps,
                         41 split buffers, 1,167 cells swept, 318 endpoints rewired
   Chains                1,617 / 1,617 / 1,616 / 1,616; 48 clk_core flops moved from
                         chain 0 in three runs (19, 18 and 11)
   Repair                216 cells, worst setup 0 ns on global-routing parasitics
   equiv                 pass, 6,480 registers, 21 outputs, 2,040 macro inputs
   frozen                pass, 7 of 7, 1,245 names excepted
   goals                 cells_added 2,470 (2,747), cells_removed 1,160 (1,369),
                         cells_moved 0 (0), nets_rerouted 1,979 (3,998)
   structure, size       pass
   crossings             open, the scan_en tool row
   ====================  ============================================================

The routing of the changed nets then ran (make eco1 THREADS=14 at
4d084a0, started again on the same edit): global route 248 s and
detailed route 5,168 s, 21 passes from 25,200 violations to 0.

6.4 Setup after the first routing
---------------------------------

The first closing round read the routed database with its own
extraction. Setup at the slow corner missed by up to 2.565 ns on 71
endpoints, where the edit's repair had reported a worst slack of 0 ns.
That 0 ns was the lockup latch scan_lockup_1_1 borrowing, as in every
run of this design, and it hid the flop-to-flop paths. A timing script
on the edited database with global routing, which leaves out the
latches' D pins, read only three misses there (cycle_count[29] to [31],
down to -1.185 ns), so global routing also read these paths about
1.4 ns better than the routed layout.

.. table:: Worst setup after the first routing, slow corner, by register group (first closing round)

   ========================================================  ========  ===========
   Registers                                                 Misses    Worst (ns)
   ========================================================  ========  ===========
   u_core.u_engine.u_core_regs.cycle_count                   16        -2.565
   u_core.u_out_fifo_ctrl.rd_empty_raw                       1         -0.542
   u_core.mod_fifo_count (func)                              2         -0.391
   u_core.u_engine.u_sequencer.issuing                       1         -0.309
   u_core.u_engine.g_resample[0].u_resample.threshold        5         -0.287
   u_core.u_out_fifo_ctrl.rd_gray                            1         -0.276
   u_core.u_engine.u_sequencer.work_dy                       8         -0.256
   u_core.u_engine.panel_height, image_height                14        -0.167
   others (reg_wdata, panel_groups, mod_tx, walk_row, ...)   23        -0.088
   ========================================================  ========  ===========

The worst path runs from u_core.u_engine.start_reg through released
gates (3.4 ns with the clock) into the patch's new cycle counter: its
carry runs between the counter's released flops, which stand in three
places up to 700 um apart (bits 0 to 14 near y = 1,370 um, 15 to 24
near 960 um, 25 to 30 near 690 um), and the patch's gates sit at the
centres of their loads, so the carry crosses twice. The patch's nets
were routed round the released wires, at up to 2.5 times their
bounding box (for example 1,375 um of wire on a net of 412 um), with
250 to 350 fF on the chain's nets. In the release the same start path
met with +2.601 ns into a different carry structure.

Two trials of the edit with a second placement pass, which sets each
patch gate at the mean of the centres of its nets (nets of at most 16
pins, released cells and new flops held), read worse on global-routing
parasitics: 37 failing endpoints, down to -4.354 ns at
u_core.u_mod_tx.threshold_met with the edit's sizing-only repair, and
27 down to -1.354 ns (image_width[11]) with buffers and clones allowed.
Neither was taken.

The closing rounds were mended instead, on the routed database:

- The round's setup step (eco1_size.tcl) stopped with ODB-0368 when it
  tried a released gate that it had itself held as dont_touch. The hold
  is now lifted for the trial swap alone.
- Sizing alone took the first round from -2.565 to -1.496 ns. The step
  now also swaps pins and inserts buffers, on the patch's own nets only
  (every net without a pin on an ECO cell is held). The resizer builds
  a buffer tree along a net's global route, and global routing leaves a
  routed net alone (RSZ-0074, EST-0005), so the patch's nets on the
  failing paths (224 in the trial) lose their wires first; they are
  routed again in any case. A trial on the first routed database read
  -0.044 ns after 50 buffers, 16 gates sized and 30 released gates
  sized in place, on global-routing parasitics for the changed nets and
  the routed ones for the rest.
- The first routing is now a target of its own (build/eco1/route/
  routed.odb), so that a change to the closing rounds starts from it,
  and the rounds are three.

The routed database of the first routing was seeded as routed.odb
(the same file, compared byte for byte with a copy taken when the route
ended), and ``make eco1 THREADS=14`` at 4da37ce ran the closing rounds
from it.

6.5 Goals after the first routing, and the first closing round
--------------------------------------------------------------

``signoff --only goals,frozen`` on routed.odb (scratch copy of the
configuration, own output folder) read:

- frozen: pass, 7 of 7 (1,160 placement and 97 clock-tree changes
  allowed by the exception list);
- nets_rerouted: 6,198 against its bound of 3,998, missed. The router
  took up and routed again the released neighbours of the new cells and
  nets, as in the fifth form (3,374 against 1,918). With the trial of
  held wires (section 6.2), that is the third attempt that missed the
  bound, so it is in signoff/pending with this figure, and the bound is
  kept as derived.

The first closing round's check of the routed database listed 233 items
under the closing margins: 74 setup endpoints (55 in func, -26.4 ns in
all; 51 in capture, -24.9 ns), 15 hold endpoints (worst
u_core.u_mod_tx.queue_entry[8]_reg/SCD, -0.248 ns at the typical corner
in capture, -0.236 ns at the fast corner in func), 129 antenna gates, 9
loads and 6 slews. The round then added 52 buffers (12 in capture,
40 in func), sized 16 gates of the patch and 30 released gates in
place, buffered 11 loads over their limits, put in 15 delay cells and 129 diodes, and took the wires off 226
nets. Its setup step read -0.047 ns on global-routing parasitics for
the changed nets.

The round's detailed route read 8,120, 1,687, 1,366, 718, 611, 592, 572
and 531 violations after its first eight passes, at 5 to 10 minutes a
pass. 512 of the 531 lay in one strip near y = 1,200 to 1,300 um, round
x = 1,500 um (462 shorts and 69 spacing errors, on Metal2 to Metal5),
among released flops at 57% density, and most involved the patch's tap
nets (eco1_tap_net_*) and the released net u_core.core_bus_wdata[13],
with 22 against VDD. The tap nets carry the distance from a released
driver to the patch's cone, up to about 1 mm, and cross that strip.
The ninth and tenth passes read 511 and 508, the eighth had taken over
40 minutes on a few threads, and the run was stopped there, since it was
not converging and the rounds after it could not end in the time left.

6.6 Sign-off of the first routing
---------------------------------

To read the figures that the closing rounds do not change much, the
first routing (routed.odb) was taken through the stage's own last steps
by hand, in a scratch folder: eco1_release.tcl, final.tcl (84,730
fillers, 63% utilization), the seal ring, stream_gds.py and
fill_gds.py, with the arguments of the eco1 targets. ``signoff run`` on
a scratch copy of signoff/sre_chip_eco1.toml with odb and gds pointed at
it (-j 8, own output folder) ended:

::

   SIGNOFF FAIL sre_chip_eco1 (not signed off): 24 passed; failed: antenna,
   slack, clocks, electrical, record; open: crossings, goals; not
   applicable: rebuilt, levels, faults

.. table:: Sign-off of the first routing of revision 2, no closing round

   ===========  =================================================================================
   Check        Result
   ===========  =================================================================================
   pass         lock, design, size, structure, bench (19 of 19, 14.29 px/cycle), placement,
                parasitics, corners, equiv, grid, coverage (lines 99.6%, branches 99.4%),
                exceptions, sdc, frozen, constrained, macros, routing (0 violations), power,
                ir, lvs, drc (0; the kit's extra rules not run), rtl, gatesim, mutants (90% /
                100%)
   slack        setup -2.634 ns at the slow corner in func and capture (start_reg to
                cycle_count[31]; 61 endpoints in func, -28.29 ns in all); hold -0.193 / -0.248 /
                -0.274 ns at the slow, typical and fast corners, mod_data_c2p[9]_reg/Q to
                u_core.u_mod_tx.queue_entry[8]_reg/SCD (10 endpoints at the fast corner)
   clocks       clock-pin slew 833.2 ps at the typical corner (limit 150 ps), 53 of 6,483 pins,
                worst u_core.u_mod_tx.queue_entry[8]_reg/CLK; clock skew 3.252 ns
   electrical   6 slews over at the slow corner (worst _40943_/A2, 2.681 ns against 2.507), 8
                loads over (worst u_core.u_engine.s1_frac_y[41]_reg/Q, 409.4 fF against 300)
   antenna      114 nets, worst 218.76 against 200 (net4412 at eco1_cell_706/A_N)
   crossings    open, the scan_en tool row
   goals        open, nets_rerouted 6,198 (the pending row); cells_added 2,470, cells_removed
                1,160, cells_moved 0 pass
   record       runs/signoff.csv has no row for sre_chip_eco1 (the run was not a --record run)
   ===========  =================================================================================

Other figures of that run: power 49.77 mW over revision 2's workload
test (release 1.5 read 44.05 mW over its own, different workload
test), of which clock 14.91 mW and pads 16.37 mW;
static drop 0.05% (0.617 mV) on the worst net; port skew 0.162 ns;
placed cells 44,281; wire 4,400,448 um.

The port figures of that run: the modulator outputs have +0.166 ns of
setup at the slow corner (mod_data[1]) and +0.102 ns of hold at the
fast corner (mod_data[11]); the worst input hold is +0.086 ns at the
fast corner (scan_in[1] into a SCD pin); every port figure passes.

The clock-pin slew is a fault of the edit step, and no closing round
sees it (the round's check reads signal nets only). A new flop takes
the clock net of the nearest flop of its branch whose net has room
under the fanout limit of 8. The modulator transmitter's queue flops
stand near the right edge, where every clk_mod leaf net was full, so
they joined leaf nets whose buffers stand up to 2 mm away:
clock_tree_net_1464 (driver at x = 1,287 um, y = 971 um) runs 2,650
um of wire to queue_entry[6] to [9], [68] and [69] near x = 2,350 um,
y = 1,950 um, and clock_tree_net_1465 2,227 um. Such a flop needs a new
leaf buffer beside it, as the reset and scan enable nets get a split
buffer.

The edit step was then changed (scripts/eco_apply.py): where the leaf
buffer of the clock net that a new flop would join stands more than
150 um from it, the flop gets a new leaf buffer beside it, of the cell
of the nearest leaf buffer of its branch whose input net has room under
the fanout limit, on that input net, and later new flops within 150 um
share it. The scan stitching finds such a flop's clock domain through
the leaf nets beside it. On a trial of the edit, placement and stitching
with the committed patch (scratch folder), 13 leaf buffers were added,
the distance from a new flop to its clock leaf buffer fell from at most
2,128 um (median 834 um; 78 of 85 flops over 150 um) to at most 229 um
(median 120 um; 23 over 150 um), the new leaf buffers stand 300 to
697 um from their drivers (sg13g2_buf_16), and the chains kept their
lengths. The frozen exception list gains the 13 buffers (1,258 names).
On the trial's edited database, after its repair step (207 cells),
``signoff --only frozen,equiv,structure`` (scratch copy of the
configuration, own output folder) passed: frozen 7 of 7 (110 clock-tree
changes allowed), equiv and structure. That form of the edit has not
been routed.

The layout picture of this database, with the cells that the ECO added
marked, is runs/sre_chip_eco1_first_route.png. It was drawn by
scripts/layout_picture.py with the arguments of the eco1-picture
target, on the scratch final database. The added cells stand in the
channels above and beside u_warp_table and along the right edge of the
core.

6.7 Second layout run: clock leaf buffers and a buffered edit repair
-------------------------------------------------------------------

This run was made on a new machine, with every base stage rebuilt from
the committed files (``make build/final/sre_chip.odb THREADS=10``,
base scripts of release 1.5, 15:04 to 17:25), then ``make eco1
THREADS=14`` at a0b7c9c for the edit and the first routing. Two changes
of the stage went into it, each from a reading of section 6:

- the clock leaf buffers of section 6.6 (commit 131adb3);
- the edit's setup repair also swaps pins, buffers and clones on the
  patch's own nets, to a margin of 1.0 ns on global-routing parasitics
  (ECO1_EDIT_SETUP_MARGIN), where it had sized the new cells alone to
  the closing margin. On trial edits of the base's routed database
  (before its ECO stage; scratch folders, four threads) the clk_core
  flop endpoints read at least +0.98 ns after this repair with 248
  repair cells in 190 s; with a margin of 1.5 ns, 292 cells, and the
  worst of them still +0.94 ns, limited by released cells. The margin
  of 1.0 ns was kept.

The edit read (build/eco1/edit, edit.rpt and repair.log):

.. table:: The edited database of the second layout run

   ====================  ============================================================
   Item                  Result
   ====================  ============================================================
   Patch                 1,371 gates copied, 85 flops added, 11 removed, 757 taps,
                         36 reset and scan enable splits, 13 clock leaf buffers,
                         1,167 cells swept, 318 endpoints rewired
   Repair                232 cells; func worst setup -3.903 ns before it, the
                         clk_core flop endpoints at least +0.98 ns after it
                         (global-routing parasitics, slow corner)
   equiv, frozen         pass; pass, 7 of 7 (1,160 placement and 110 clock-tree
                         changes allowed)
   goals                 cells_added 2,494 (2,747), cells_removed 1,160 (1,369),
                         cells_moved 0 (0), nets_rerouted 1,953 (3,998)
   frozen exceptions     equal to eco/sre_chip_eco1_except.toml (1,258 names)
   ====================  ============================================================

equiv, frozen and goals were read by ``signoff run --only
goals,frozen,equiv`` on a scratch copy of the configuration pointing at
the edited database (own output folder, -j 1); goals failed there only
on the two figures that only a full run measures.

The first routing (build/eco1/route/routed.odb) took 132 s of global
routing and 5,359 s of detailed routing, 29 passes from 24,286
violations to 0. ``signoff --only goals,frozen`` on it (scratch copy of
the configuration) read frozen pass, 7 of 7, cells_added 2,494 and
nets_rerouted 6,165 against 3,998.

The first closing round's check of routed.odb (its own extraction,
build/eco1/route/close/round_1) listed 257 items:

.. table:: Closing check of the second first routing, by mode (slow corner setup, every corner hold)

   ======  ===========================  ================================================
   Mode    Setup misses, worst, TNS     Hold
   ======  ===========================  ================================================
   func    70, -1.789 ns, -24.00 ns     6 items under the margin, none below 0
   capture 90, -1.789 ns, -34.47 ns     6 items under the margin, none below 0
   shift   20, -1.156 ns, -10.47 ns     6 items under the margin, none below 0
   ======  ===========================  ================================================

The other items were 125 antenna gates, 14 loads and 22 slews. Against
the first routing of section 6.5 (-2.565 ns on 74 endpoints, hold
-0.248 ns at queue_entry[8] SCD), setup is 0.78 ns better and hold is
met: the hold items are the warp table's A_DIN pins at +0.003 to
+0.029 ns.

The worst path (``report_checks`` on routed.odb with the round's slow
extraction, func) runs from u_core.u_engine.start_reg into
cycle_count[19]. Its released part is as in the release: start_reg/Q
drives 0.426 pF over a released net of 1,741 um (1,747 um after the
ECO), and the path reaches the patch's tap at 7.22 ns. The patch's
part then takes 5.6 ns, against 3.8 ns of room. Two of its nets each
cost about 0.8 ns: net4307 (fanout4308, sg13g2_buf_2, 0.354 pF) and
net4478 (rebuffer4479, sg13g2_buf_2, 0.321 pF). Each has loads on both
sides of the warp table SRAM (x = 1,558 to 2,342 um, y = 1,047 to
1,238 um), near y = 1,290 to 1,376 um and near y = 960 um, and each is
routed at about 2.3 times its bounding box (1,503 um of wire on a
bounding box of 640 um; 1,426 um). The counter's released flops stand
above and below that SRAM (section 6.4), so the carry crosses it, and
the routes go round it. The buffers that the edit's repair put on these
nets were sized and placed on global-routing estimates, which read the
crossing short.

Twenty of the misses in capture, and all 20 in shift, are recovery
checks at the reset pins of the modulator transmitter's new queue flops
(worst queue_entry[9] RESET_B, -1.156 ns). The edit splits the full reset net of the nearest flop with
one buffer for each new flop, and where new flops stand together each
split hangs on the one before: the path to mod_data_c2p[11] RESET_B
runs through eight eco1_tap_split buffers (sg13g2_buf_2, 0.6 to 0.8 ns
each) in series. In func those checks meet (+0.625 ns at
mod_data_c2p[11]).

The first closing round on this routing stopped in its setup step
(eco1_size.tcl) with RSZ-0074 on u_core.u_engine.u_core_regs.
access_addr[6], a routed net that the step had not unrouted: the
resizer builds buffer trees along global routes when the parasitics
come from global routing. The step now estimates the nets that repair
changes from placement (the routed nets keep their extraction), and a
round's detailed route ends after a set number of passes (20 in this
run, eight since), after which the nets named
by the remaining violations lose their wires and are routed again, up
to three times (scripts/eco_ripup.py; ECO1_CLOSE_ROUTE_ITERATIONS,
ECO1_RIPUP_ROUNDS). With that, the round's setup step took capture,
the one mode that it was given to repair, from -1.755 to -0.330 ns on
placement estimates for the changed nets (15 gates sized, 12 buffers,
2 pin swaps, 25 released cells sized in place).

The round then buffered 16 loads and slews, put in 6 delay cells (at the
warp table's A_DIN pins) and 125 diodes, and took the wires off 230
nets (211 cells added, resized or moved). Its detailed route, limited
to 20 passes in this run, read 7,434, 1,490, 1,269, 734, 589 and 558
violations after its first six passes. The router's report after the
sixth pass lists 527 violations, 468 of them in the same strip as in
section 6.5 (x = 1,400 to 1,650 um, y = 1,150 to 1,350 um): the gap between the corners of u_bank_11 (x up to 1,462 um,
y from 1,297 um) and the warp table (x from 1,558 um, y up to
1,238 um). Most of them name the patch's tap nets (eco1_tap_net_*),
which run from released drivers to the patch's cones, and the round's
delay cells there. The run was stopped with that route still running, so
the round's rip-up (after the 20th pass) was not reached, and ``make
eco1`` has written no final database. After these two stalls at the
eighth and sixth passes, a round's route now ends after eight passes
before its rip-up.

The layout picture of the second run's first routing, with the cells
that the ECO added marked, is runs/sre_chip_eco1_second_route.png,
drawn by scripts/layout_picture.py (arguments of the eco1-picture
target) from a DEF written from routed.odb. The patch's cells stand in
two groups, one left of and below u_bank_11 above the host FIFO, the
other above the warp table and along the right edge, and the nets
between them pass the gap where the closing routes stall.

7 What is not settled
=====================

- The mended patch's layout is not closed. In both layout runs the
  first routing ended clean, and the first closing round's routing
  stalled in one strip, the gap between u_bank_11 and the warp table
  (508 violations after ten passes, section 6.5; 558 after six, section
  6.7). The sign-off of the first run's first routing fails slack,
  clocks, electrical and antenna (section 6.6). The stage's final
  database, its full sign-off and its own checks (make eco1-checks)
  were not reached, and the idle ratio of revision 2 has not been read.
- The second run's first routing still misses setup by up to 1.789 ns
  in the patch's cycle counter, whose carry crosses the warp table SRAM
  over nets routed round it, and by 1.156 ns at the new queue flops'
  reset pins in capture and shift, behind reset splits in series
  (section 6.7). The edit's splitting hangs each new flop's split on
  the one before, and its repair reads the crossing nets on
  global-routing estimates; neither has been changed yet.
- The clock leaf buffers (section 6.6) took the new flops' hold misses
  away in the second run (section 6.7); its clock-pin slews have not
  been read by a sign-off run, and the closing rounds still have no
  check of clock nets.
- The closing rounds' rip-up of the nets named by a stalled route
  (section 6.7) has not yet run.
- The patch's placement puts each copied gate at the centre of its
  loads, with a tap buffer at each released driver, so the tap nets run
  up to about 1 mm and the routed nets up to 2.5 times their bounding
  box. The one alternative tried (a second pass to the centres of the
  nets, section 6.4) read worse at global routing. No better placement
  of the patch has been found.
- Global routing read the patch's worst path 1.4 ns better than the
  routed layout (section 6.4), so ideas for this stage cannot be judged
  at global routing alone.
- The release run of revision 2 (release 1.6) has not been made.
- The router's antenna repair crashed with the released cells locked
  (section 4), and the closing rounds' diodes stand in for it.
- nets_rerouted missed its bound in three attempts: the fifth form's
  routing read 3,374 nets against 1,918, holding the released wires
  stopped the router (section 6.2), and the mended patch's first
  routing read 6,198 against 3,998 (section 6.5). It stays in
  signoff/pending; the second run's first routing read 6,165 (section
  6.7).
- Survivor 11 of the first mended RTL (section 6.1) has no test.
- In the own checks, OpenSTA's VCD reader took an identifier that starts
  with '#' in the revision 2 bench's dump as a time stamp and stopped
  (stoll). idle_power.py renames such identifiers before reading; the
  release's dumps have none.
