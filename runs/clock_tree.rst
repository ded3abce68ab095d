.. ====================================================================
.. clock_tree.rst   clock tree rebuilt for global routing
.. ====================================================================

===================================================
Run record: clock tree rebuilt for global routing
===================================================

The first tree (run record 'clock tree and the first global routes') met its skew with placement
estimates but lost it at global route. Its clk_core report read 0.92 ns
of skew after the tree and 1.82 ns with global-route parasitics, on the
clock-tree database of f0c1779 routed again without other changes. The
latest sink's clock path showed the cause:

::

   Fanout  Cap    Slew   Delay  Time
        7  0.820  0.183  0.284  2.951 ^ clock_tree_buffer_385/X (sg13g2_buf_16)
        3  0.072  0.117  1.180  4.131 ^ clock_tree_buffer_384/X (sg13g2_buf_8)

The net below the pass-stage gate's first buffer reached 0.82 pF after
global routing against 0.37 pF estimated, because the builder grouped
upper-level branches without a limit on their spread. Lone branches also
walked to the root through a buf_8 every 150 um, up to 15 in a row.

Two trials of the flow's own tree builder (TritonCTS) were run from the
same placement, with every gated net listed. Each gated net got a tree
of its own that was not balanced against the others, so the main gate's
flops sat 14 levels deep and the skew grew rather than fell.

.. table:: clk_core at the slow corner, derated late arrival

   =================================  ========  ========  ========
   Tree                               min (ns)  max (ns)  skew (ns)
   =================================  ========  ========  ========
   First tree, placement              2.379     3.295     0.916
   First tree, global route           2.485     4.309     1.824
   TritonCTS, buffers 100 um apart    2.464     5.644     3.180
   TritonCTS, buffers 400 um apart    2.402     4.928     2.527
   New tree, placement                3.057     3.456     0.399
   New tree, balanced, placement      3.205     3.456     0.251
   New tree, balanced, global route   3.298     3.847     0.548
   =================================  ========  ========  ========

The builder now keeps the inputs under one leaf buffer within 350 um and
under an upper buffer within 700 um, steps lone branches to the root
through a buf_16 every 400 um, keeps buffers off the SRAMs, and lets the
root drive nothing farther than 400 um. After the tree, STA measures
every sink and puts delay cells ahead of the leaf drivers that end more
than 0.15 ns before the latest sink of their domain (109 cells in
clk_core, 8 in clk_mod). The SRAM clock pins end at the early end of
that window.

With global-route parasitics the func mode at the slow corner read -4.358
ns before repair and -0.131 ns (TNS -1.15 ns) after it, with hold at
+0.041 ns. The latest clk_core sink reads 3.85 ns there, over the 3.5 ns
insertion target. Whether extraction brings it back under is read from
the routed database.

Third attempt: shallower trees
==============================

The routed layout of 4b580cd read 4.668 ns of clk_core insertion and
1.484 ns of skew (run record 'first sign-off of the routed layout'). The slow-corner path showed where
the delay goes. The scan mux output arrives at 0.84 ns and the main gate
at 1.24 ns, at the bottom core edge, while the sinks' centroid lies near
(1,790, 1,330) um. Flops sit 14 to 17 cells below the gate and the free
flops 22, and up to 16 buf_16 stand in a row at the root only to wait
for the gated branches.

Two changes were built on the placement of 4b580cd and judged after the
tree and after global routing (one global route each). The first (b1)
kept the builder but let the root take the last eight nodes within
400 um without padding them to equal latency, and placed the delay
cells of the balance as high up a branch as possible, in two passes.
The second (a region tree) built the tree top-down from regions, hung
the large sub-gates at the depth of their latency and drove one trunk
from the root to the sinks' centre.

.. table:: clk_core at the slow corner (ns), derated late arrival

   ===========================  =====  =====  =====  =========  =============  ================
   Tree                         early  late   skew   fast skew  buffers/delay  func WNS, global
   ===========================  =====  =====  =====  =========  =============  ================
   Current, after tree          2.854  3.456  0.251  0.182      1,612 / 117
   Current, global route        2.905  3.806  0.542  0.386                     -4.358
   b1, after tree               2.720  3.370  0.311  0.193      1,586 / 387
   b1, global route             2.821  4.076  0.902  0.687                     -4.950
   Region tree, after tree      2.947  3.248  0.302             1,287 / 1,279
   Region tree, global route    2.633  3.998  1.043  0.865                     -3.201
   ===========================  =====  =====  =====  =========  =============  ================

Both were better after the tree and worse after global routing, so
neither was kept. Clock wires that cross the lowest band bank
(u_bank_11) or run through the narrow gap between the band and the warp
table lost 0.3 to 1.3 ns each at global route. The worst was a leaf net
that read 0.06 ns with placement estimates and 1.31 ns (2.5 ns slew)
after global routing. Repeaters every 450 to 600 um and splitting groups
at the SRAMs still left 1.0 to 1.3 ns of skew. The b1 tree also left
hold at -0.234 ns on host_data into the clk_in falling-edge flops.

The clk_core insertion and skew targets have now missed in three
attempts (the first tree, the flow's own tree builder, and these two
reworks), so they stay open with their best figure, 4.295 ns of
insertion and 0.900 ns of skew at the slow corner on the layout of the
clean ``make signoff`` run at 4dde993 (run record 'make signoff from a clean clone'), where the
fast corner passes with 1.936 and 0.528 ns. What limits them is
the routing of clock wires across and beside the band SRAMs; a next tree
must keep its trunk and the large sub-gates to the right of x = 1,560 um
and feed each band strip from its right end, judged at global route.

Fourth attempt: clock wires on Metal4 and Metal5
================================================

The record above names the cause: clock wires that cross or skirt the
band SRAMs on Metal2 and Metal3. The fourth attempt kept the builder and
moved the wires. Clock nets route on Metal4 and Metal5 only
(CLOCK_LAYERS), which pass over the SRAMs (their obstructions end at
Metal4) at about a quarter of Metal2's resistance, and the estimate uses
the same layers. The clk_mod and clk_scan pad nets, about 1 mm long, get
a buffer at the nearest core point and one beside each far group of
loads, and every pad clock net is marked as a clock. The leaf balance
counts clk_in's falling-edge flops into its target, so the rising-edge
port flops are delayed to them. No non-default rule was added and clock
nets are not routed ahead of signals.

The table gives clk_core at the slow corner (derated late arrival) on the
same placement, and the own check on the extracted final database.

.. table:: clk_core, slow corner (ns)

   ======================================  =====  =====  =====
   Tree                                    early  late   skew
   ======================================  =====  =====  =====
   Metal2 to Metal5, global route          3.507  4.079  0.572
   Metal4 and Metal5, global route         3.194  3.543  0.348
   Final, 4dde993, extracted (own check)          4.295  0.900
   Final, 284a45e, extracted (own check)          3.662  0.490
   Final, 1b25ca1, extracted (own check)          3.869  0.692
   ======================================  =====  =====  =====

The skew now meets its target at both corners and clk_mod meets both
targets, but the clk_core insertion misses by 0.162 ns at the slow
corner (run record 'clean make signoff run at 284a45e'). The OCC mux output arrives at 0.73 ns (pad 0.33 ns,
pulse gate and mux 0.40 ns), and the builder still pads the ungated
branches to wait for the gated ones: the core reset synchronizer hangs
below 17 buf_16 in a row, each loaded with about 20 fF, and ends at
3.21 ns. The latest sinks lie behind the main gate and the stall gates. The same change closed the clk_in port skew (0.582 ns
against 0.6) and the clock slew at the clk_mod OCC pins. With four
well-founded attempts recorded, the insertion target stays on the
pending list with its best figure, 3.662 ns.

Fifth form: OCC logic and lockup-latch leaves
=============================================

Two misses of the release run at 284a45e came from the roots and the
leaf balance, not from the wires.

- Slew: u_core.u_occ_mod.capture_armed_reg/D was driven by its
  next-state gate _48660_ (sg13g2_o21ai_1) from (1,641, 699) um, about
  900 um away (2.808 ns against 2.507). clock_tree.py moves each OCC's
  registers and gates to its pad's entry after placement, and the
  OCC's next-state logic, synthesised flat, stayed where placement had
  put the registers before the move.
- Port skew: one clk_in leaf arrived 0.6 ns before the others (1.53
  against 2.14 ns in func, slow corner), which set the clk_in port skew
  (0.582 ns against 0.6) and the clk_scan port skew in shift (1.322 ns
  against 1.2, u_core.u_host_rx.rise_data[3]_reg at 1.836 against a
  mean of 3.157). The leaf also drives the lockup latches
  scan_lockup_1_1 and scan_lockup_1_2, and the leaf balance delayed
  only leaves that drive flip-flops alone, so it was skipped.

Fixes (bc52c74): clock_tree.py moves with each OCC every gate that
feeds only the OCC, up to four levels back (nine gates for each OCC,
among them _48660_); clock_balance.tcl counts lockup latches
(sg13g2_dllrq) among the registers a delayed leaf may drive, since a
latch on that leaf moves with its flip-flops and keeps its half-cycle
window. In a scratch build of that commit (8 threads, the placement of
284a45e), at the clock-tree stage (func, slow corner, placement
parasitics, derated late arrival) and after routing (extracted):

.. table:: clk_in at the slow corner before and after (ns)

   ==============================  =========  =========  =========
   Build                           min        max        skew
   ==============================  =========  =========  =========
   284a45e, clock-tree stage       1.697      2.362      0.665
   bc52c74, clock-tree stage       2.306      2.362      0.055
   bc52c74, routed, extracted      2.227      2.278      0.051
   ==============================  =========  =========  =========

_48660_ now stands at (2,365, 937) um, 12 um from its register. The
clk_core tree at the clock-tree stage ends at 3.500 ns against 3.422 at
284a45e (placement parasitics), so the insertion target is not nearer.
In the clean run of 1b25ca1 (run record 'clean make signoff run at 1b25ca1') the clk_in port
skew reads 0.125 ns (func, slow corner) and the clock slew and load
limits pass at every pin, but the clk_scan port skew in shift still
misses, now on the clk_ring port registers: 1.276 ns, rx_count[3] at
1.978 ns against the mean of all clk_scan registers, 3.254 ns. With the
clk_in leaf balanced that mean rose by 0.1 ns, and in shift clk_scan
reaches the ring, host and modulator trees about 1.2 ns before the
clk_core tree, which holds 5,617 of the 6,418 clock pins. A delay on
clk_scan's path into the ring, host and modulator muxes, which acts in
the test modes only, is the next step. The own check on that run reads
clk_core 3.869 ns and 0.692 ns at the slow corner (earliest the host
FIFO's write-pointer synchronizer, latest the loader), so the clk_core
tree is later and wider than at 284a45e; clk_mod passes (2.587 ns,
0.174 ns).

Sixth form: the test clock into the early trees
===============================================

In shift, clk_scan reaches all four trees: the clk_core tree through the
core OCC's scan mux, and the clk_mod, clk_in and clk_ring trees through
the modulator OCC's scan mux and the two test muxes. The sign-off window
for registers on port paths counts from the mean of all clk_scan
registers, which the 5,624 clk_core pins set. The flow now runs a
test-clock balance after the functional balance (flow/cts_test.tcl,
a915dbd): in the shift mode at the slow corner it measures the mean
derated late arrival of the flop and SRAM pins below each root, and puts
delay cells, one at a time and re-timed after each, on the A1 (test)
input of each early root until its mean lies within a cell's step of
the mean of all. The cells act only where the mux selects clk_scan, in
the test modes; func timing does not see them. At the clock-tree stage
of that commit (placement parasitics):

.. table:: Mean clk_scan arrival at the slow corner, shift (ns)

   ==========  =====  ======  =====  =====  =====================
   Root        Pins   Before  After  Cells  Mean of all, after it
   ==========  =====  ======  =====  =====  =====================
   clk_mod     248    2.350   3.238  3      3.279
   clk_in      206    2.627   3.308  2      3.301
   clk_ring    323    2.141   3.322  2      3.360
   ==========  =====  ======  =====  =====  =====================

The roots are taken in that order, and the mean of all pins rises a
little with each. In capture, clk_scan still clocks the clk_in and
clk_ring registers, now about 1.2 ns later; the stage's hold passes in
capture ended at +0.043 ns at both corners, as before.

The clean run at a915dbd stopped in the route stage (run record
'Release 1.2 trial', section 1), so the sign-off figures come from the
scratch build of that record: clk_scan port skew in shift 0.172 ns at
the slow corner (was 1.276 ns), 0.114 ns typical and 0.106 ns fast, no
port register over; the worst register is now
u_core.u_host_rx.rise_data[4] at 3.141 ns against a mean of 3.313 ns.
The func port skews stay as they were (clk_in 0.117 ns, clk_ring
0.232 ns, clk_mod 0.082 ns, clk_core 0.156 ns), and the clock slew is
127.0 ps. The own clock tree report on that database reads clk_core
3.940 ns and 0.742 ns at the slow corner, still over its targets.

Seventh form: regression since 284a45e
======================================

The own check on the final database read clk_core at 3.662 ns of
insertion and 0.490 ns of skew at 284a45e (slow corner, extracted), and
3.869/0.692, 3.884/0.691, 3.942/0.743 and 3.892/0.699 ns in the clean
runs of 1b25ca1, 13c5372, 69e421f and 33588f7. Between 284a45e and
33588f7 no RTL, synthesis, floorplan or placement file changed, and the
placement of release 1.3 gives the clock-tree stage figures recorded at
284a45e exactly (3.149 to 3.422 ns after balance with the tree scripts
of 284a45e). The placement is therefore not what moved. The tree scripts
changed twice, at bc52c74 (clock_tree.py, clock_balance.tcl) and at
8e6acd8 (clock_balance.tcl, cts_test.tcl), and are the same from 8e6acd8
to 33588f7.

Tree stage on one placement
---------------------------

The tree scripts of each commit were run on the placement of release 1.3
(clock_tree.py, then cts.tcl up to and including the leaf balance, then
cts_test.tcl where it exists). The setup and hold repair of the stage
was left out. The table gives clk_core and clk_mod in the func mode at
the slow corner, with placement parasitics and derated late arrival.
Depth counts the cells between the main gate (u_core.u_gate_core.u_cell)
and the latest clk_core sink.

.. table:: Clock-tree stage, func, slow corner, placement parasitics

   ========  =========  =========  =========  =========  =======  =====  ==============  =====
   Scripts   clk_core   clk_core   clk_mod    clk_mod    Buffers  Delay  Latest          Depth
             max (ns)   skew (ns)  max (ns)   skew (ns)           cells  clk_core sink
   ========  =========  =========  =========  =========  =======  =====  ==============  =====
   284a45e   3.422      0.273      2.694      0.188      1,653    171    end_row[27]     14
   bc52c74   3.500      0.246      2.619      0.192      1,652    138    s3_shift[0]     14
   8e6acd8   3.500      0.246      2.619      0.192      1,652    145    s3_shift[0]     14
   ========  =========  =========  =========  =========  =======  =====  ==============  =====

Of the delay cells, 146, 111 and 111 are in clk_core and 25, 27 and 27
in clk_in, and 8e6acd8 adds 7 test-clock cells. Depth is 14 cells in
each tree, 10, 8 and 8 of them buf_16. The func figures of 8e6acd8 equal
those of bc52c74, since the test-clock cells sit on the A1 inputs of the
clk_mod, clk_in and clk_ring muxes. Before the balance, clk_core read
2.930 to 3.422 ns at 284a45e and 3.041 to 3.500 ns at bc52c74, so the
tree below the main gate starts later (the earliest by 0.111 ns, the
latest by 0.078 ns), and the balance then adds fewer delay cells (111
against 146 in clk_core). The release 1.3 build's own clock-tree stage
report is equal to the bc52c74 row.

Cause
-----

bc52c74 moves with each OCC the gates that feed only it. clock_tree.py
lays the root cells in rows sorted by name, and the nine new gates
(names such as _48660_) sort ahead of the OCC cells, so the main gate
lands 20.6 um further right (1,636.6 against 1,616.0 um before
legalization). The builder's last merge under the main gate then comes
out differently. Two nodes remain there, the chain of buf_16 that waits
at the gate and the trunk to the north. At 284a45e they lie 710 um
apart, over the 700 um trunk span, so each steps toward the gate and the
gate's root buffer drives both. At bc52c74 they lie 690 um apart, so one
buf_16 joins them at their centre, 345 um from the gate, and the root
buffer sees a single input. The builder's own trace of that step:

::

   284a45e  ITER [(1844, 1168, 2.189), (1624, 678, 2.192)] low 2.189 reach 710
            ROOT (1624, 678) [(1624, 678, 2.327), (1720, 892, 2.362)] load 0.0644
   bc52c74  ITER [(1852, 1160, 2.189), (1644, 678, 2.194)] low 2.189 reach 690
            ROOT (1644, 678) [(1748, 919, 2.376)] load 0.0521

With 0.052 pF modelled, under the 0.06 pF trunk load, the root buffer
became a buf_8 (clock_tree_buffer_1426) in place of a buf_16, and the
waiting chain now goes 345 um out to clock_tree_buffer_1425 and back.
The builder's model puts this at 0.014 ns (2.376 against 2.362 ns). STA
puts it at about 0.11 ns. The loader's clock path shows it (arrival at
each output, ns):

.. table:: Top of the loader's clock path, placement parasitics

   ===============================  =======  =======
   Point                            284a45e  bc52c74
   ===============================  =======  =======
   OCC scan mux output              0.837    0.874
   Main gate output                 1.205    1.222
   Root buffer output               1.393    1.404
   clock_tree_buffer_1409 output    2.039    2.148
   low_half[11]_reg/CLK             3.213    3.324
   ===============================  =======  =======

Below clock_tree_buffer_1409 the two trees are equal, buffer for buffer
and place for place.

Global route
------------

Each balanced tree was routed globally on its own (route.tcl's settings,
without the repair that follows). The table gives the same figures with
global-route parasitics.

.. table:: After global routing, func, slow corner

   ==================  ========  ========  =========  ===========
   Database            min (ns)  max (ns)  skew (ns)  loader (ns)
   ==================  ========  ========  =========  ===========
   Tree of 284a45e     3.221     3.547     0.327      3.487
   Tree of bc52c74     3.302     3.613     0.311      3.572
   Release 1.3, cts    3.303     3.673     0.371      3.631
   ==================  ========  ========  =========  ===========

The last row starts from the stage's output database (after its repair
and the test-clock cells) and repeats the route stage's own report.

Release 1.3 from tree to sign-off
---------------------------------

The following table follows clk_core and the loader through the stages
of release 1.3. The routed and ECO rows use the flow's extraction, the
final row the sign-off extraction.

.. table:: clk_core through the stages, func, slow corner

   ============================  ========  ========  =========  ======  =============
   Stage                         min (ns)  max (ns)  skew (ns)  loader  above / below
                                                                (ns)    buffer 1409
   ============================  ========  ========  =========  ======  =============
   Tree, placement               3.254     3.500     0.246      3.324   2.148 / 1.176
   Global route                  3.303     3.673     0.371      3.631   2.213 / 1.418
   Routed, extracted             3.199     3.938     0.739      3.938   2.150 / 1.788
   ECO result, extracted         3.199     3.923     0.723      3.923   2.156 / 1.767
   Final, sign-off extraction    3.192     3.892     0.699      3.892   2.152 / 1.740
   ============================  ========  ========  =========  ======  =============

The loader gains 0.57 ns between the tree and sign-off, all of it below
clock_tree_buffer_1409. There its branch crosses the lowest band bank
(u_bank_11, y = 1,297 to 1,488 um) three times, between the row below
the bank and the gap above it. The three crossings are the largest
steps: clock_tree_buffer_1365 (0.160 to 0.307 ns),
clock_tree_buffer_1339 (0.162 to 0.270 ns) and clock_tree_buffer_1101
(0.123 to 0.215 ns). The earliest sinks move little, so the skew grows
with the loader. The leaf balance measures on placement parasitics and
cannot see this.

Clock cells after the tree
--------------------------

Every instance on a clock net or in the fan-out cone from the five clock
pads to register and SRAM clock pins was listed in each database of
release 1.3 (name, master, origin, orientation, clock pin nets) and the
lists were compared stage by stage. The test-clock balance's output was
rebuilt from the same placement to split the stage's repair from its
tree.

.. table:: Clock network changes after the tree

   ========================  =================================================================
   Stage, pass               Changes
   ========================  =================================================================
   cts, repair passes        clock_test_7 moved 7.56 um by legalization, 10 registers sized
                             from sdfrbpq_1 to sdfrbpq_2 and 2 moved by 0.48 um
   route, repair at global   38 clock cells moved by the legalization after repair_design and
   route                     repair_timing (clock_test_7 29.7 um, clock_tree_buffer_1353
                             19.6 um, 32 cells under 6 um) and 20 flipped, 189 registers
                             sized and 100 moved
   route, antenna repair     diode ANTENNA_152 added on clock_tree_net_727
   route, detailed routing   diode ANTENNA_214 added on clk_in_p2c (antenna round)
   eco, all passes           no clock cell added, sized or moved, 2 registers sized
                             (panel_height[1] and start), 88 clock nets partly rerouted
                             (19 um less wire in all)
   final                     none (cells and clock wires equal to the ECO result)
   ========================  =================================================================

No buffer was added to a clock net after the tree, and no tree buffer,
gate or delay cell was sized. The electrical round and the slew buffers
skip clock nets and held cells by their own rules, and the ECO moved the
loader 0.015 ns earlier on the flow's extraction.

Outcome
-------

bc52c74 moved the tree. On one placement it raises the latest clk_core
sink by 0.078 ns at the clock-tree stage and by 0.066 ns after global
routing, and the loader by 0.111 and 0.085 ns. The flip comes from the
builder's 700 um trunk span and 0.06 pF trunk load meeting a main gate
20 um further right, not from the OCC logic itself. The test-clock cells
do not act in the func mode, and the later passes only moved clock cells
(by 30 um at most, most under 6 um) and added two diodes.

The tree change explains about 0.1 ns of the 0.23 ns rise in insertion
at sign-off. The rest was not attributed. The tree of 284a45e was not
routed and extracted here, and the own check of 284a45e does not name
its latest sink, so whether the loader's band branch grew as much in
that run is not known. The same scripts gave 3.869 to 3.942 ns across
four runs, so routing alone moves the figure by about 0.07 ns. The
route-stage changes of 24b550e and 310e113 came after 1b25ca1, which
already read 3.869 ns, so they are not the cause.

Since 49c9be4 clock_tree.py lays each OCC's owned gates after its root
cells, so the main gate stands at 1,616.0 um again. On the placement of
release 1.3 its tree stage then reads 2.930 to 3.422 ns before the
balance and 3.149 to 3.422 ns after it, with 146 delay cells, equal to
the row of 284a45e above.

Fifth attempt: a distribution below the main gate
=================================================

The specification (section 9) budgets clk_core as the pad, the OCC, the
main gate, a stall gate and buffer levels at fanout 8, about 3.1 ns
derated, and the merging builder spends 15 to 18 cells below the OCC mux
on it (23 for the mux's own free registers). The fifth attempt builds the tree below each main gate top-down
(clock_tree.py --distribute, CLOCK_DISTRIBUTION in the Makefile):

- every clock gate below the main gate gets a subtree of its own, its
  registers in leaf buffers of eight and the levels above them equally
  deep, with the subtree's root buffer beside the gate;
- the free registers of the main gate get leaf buffers of eight;
- the builder estimates each of these units' latency, and a
  distribution from the main gate (one trunk buffer beside the gate,
  then buffers at the centre of their loads) hangs the latest units at
  the top and each earlier unit one level lower for every 0.19 ns it
  ends earlier, with at most eight loads a buffer;
- a branch longer than 600 um gets one buf_16 halfway;
- the free registers of the OCC mux get a tree of the same kind, and the
  leaf balance delays them into the window.

No buffer chain waits for another branch. The leaf balance after the
tree and the route stage's second balance (below) apply to it as to the
merging builder.

Three further forms were built and dropped. Gate copies, one for each
region of about 64 registers or 700 um (73 copies in clk_core), were
placed at their registers. The copies took the gate's enable and test
enable, and the gate moved to its own group. The setup repair after the
tree then met the enable of a coordinate lane gate at -1.810 ns (117
endpoints), and stopped when it tried to buffer the enable of a copy,
which is fixed:

::

   -1.810 | -55.0 | -91.0 | 117 | u_core.u_engine.u_coord.g_lane\[2\].u_lane.u_lane_gate.u_cell/GATE
   [ERROR ODB-0370] Attempt to disconnect term GATE of dont_touch instance
                    u_core.u_engine.u_coord.g_lane\[2\].u_lane.u_lane_gate.u_cell_region_2

The same happened with the free registers grouped into small trees of
64 like the copies. Leaf groups held to 350 um made the tree a level
deeper. clk_mod built with the same code read 1.808 to 3.008 ns before
its balance, against 2.427 to 2.619 ns from the merging builder, so
clk_mod keeps the merging builder.

The forms were judged on the placement of release 1.3. The table gives
clk_core in the func mode at the slow corner (derated late arrival). The
tree stage runs the tree, the leaf balance and the setup repair
(cts.tcl); global route is the route stage's global route, before its
repair and without the rule and balance below.

.. table:: clk_core, func, slow corner (ns)

   ======================================  =====  =====  =====  =====  ===========
   Tree                                    min    max    skew   slew   delay cells
   ======================================  =====  =====  =====  =====  ===========
   Merging builder, tree stage             3.254  3.500  0.246  0.080  111
   Merging builder, global route           3.303  3.673  0.371  0.176
   Distribution, no repeaters, tree        2.569  2.946  0.376  0.249  275
   Distribution, no repeaters, global      2.612  3.362  0.750  0.823
   Distribution, tree stage                2.604  3.073  0.468  0.226  598
   Distribution, global route              2.672  3.372  0.700  0.491
   Gate copies, tree stage                 2.647  3.078  0.431  0.349  592
   Leaf groups of 350 um, tree stage (1)   2.768  3.313  0.544  0.101  1,080
   ======================================  =====  =====  =====  =====  ===========

(1) With a tree-stage balance target of 0.3 ns; the other rows use 0.15.

Without repeaters the gate subtrees' root buffers drove up to six
branches across the core (5.4 mm of star length, 1.4 mm to the farthest)
and the slew reached 0.823 ns at global route. With repeaters the
insertion is 0.30 ns below the merging builder's at global route, but
the skew is twice as large, and 0.70 ns against 0.37.

Route stage: wide clock nets and a second balance
-------------------------------------------------

Two route-stage changes were judged at global route for both trees
(65628a4). Clock nets that drive no register or SRAM pin (483 to 988
nets: the trunks, upper levels and delay cells) got a non-default rule
of double width and double spacing on Metal4 and Metal5. The global
router builds such nets first and keeps them on the clock layers
(CLOCK_LAYERS), while nets that drive registers may use every signal
layer; the detailed router has no net order, so it routes clock nets
with the rest. Metal4 and Metal5 carried 5.7% and 3.1% of their capacity
at global route, so the rule cost no overflow. After the global route,
the leaves of clk_core are balanced again on global-route parasitics,
with the 0.15 ns target of the tree stage, and the new delay cells are
placed and routed incrementally with repair_design's cells (cb874a5;
placed ahead of repair_design, it stopped with EST-0104).

.. table:: clk_core at global route, func, slow corner (ns)

   ==============================================  =====  =====  =====  =====
   Tree and route stage                            min    max    skew   slew
   ==============================================  =====  =====  =====  =====
   Release 1.3 tree                                3.303  3.673  0.371  0.176
   Release 1.3 tree, second balance (222 cells)    3.410  3.674  0.264  0.175
   Release 1.3 tree, wide rule                     3.287  3.590  0.303  0.176
   Release 1.3 tree, wide rule, second balance     3.352  3.609  0.256  0.175
   49c9be4 tree                                    3.206  3.577  0.371  0.173
   49c9be4 tree, second balance (245)              3.326  3.599  0.274  0.173
   49c9be4 tree, wide rule                         3.177  3.478  0.301  0.173
   49c9be4 tree, wide rule, second balance (46)    3.246  3.478  0.233  0.173
   Distribution, wide rule                         2.661  3.183  0.523  0.509
   ==============================================  =====  =====  =====  =====

On the distribution the second balance added 429 cells and left the
earliest sink where it was, because the earliest registers share leaf
buffers with late ones (u_core.u_engine.u_fetch.s3_flags[4] at 2.630 ns
on a leaf that also ends at 3.0 ns), and a leaf driver moves all of its
registers.

The wide rule was taken out again (8720f6f). In the clean run of cb874a5
(run record 'clean make signoff run at cb874a5') the ECO's electrical
round routed one net and found 743 violations, 685 of them Min Area,
spacing and shorts on Metal4 and Metal5 of clock tree nets that the
route stage had routed under the rule, and the router stopped after its
third pass:

::

   [INFO DRT-0199]   Number of violations = 743.
   [INFO DRT-0199]   Number of violations = 711.
   [INFO DRT-0199]   Number of violations = 695.
   [ERROR DRT-0206] checkConnectivity error.

The electrical round of release 1.3 started at 23 violations. With the
rule taken off every net in that round's session, on the same database,
the first pass still read 455 violations, the router reported 181 guides
of clock tree nets with a pin not visited, and it stopped with DRT-0206
after three passes as well. What in the later sessions trips on the
wires drawn under the rule was not found. Without the rule, the 49c9be4
tree with the second balance reads 3.599 ns and 0.274 ns at global
route (table above).

Fifth attempt routed
--------------------

The fifth attempt was then built through the route stage in a scratch
build of 49c9be4 with the route-stage change of cb874a5
(CLOCK_DISTRIBUTION=clk_core, CLOCK_CORE_SKEW_TARGET=0.3, 5 threads),
from the same global placement and place stage as the clean run of
cb874a5, which are equal byte for byte. Both routed with the wide rule.
The own clock tree report was run on its routed database with the
flow's extraction at the slow corner. The ECO, final and sign-off stages were not run on it.

.. table:: clk_core, func, slow corner (ns), placement of cb874a5

   ==============================  =====================  =====================
   Stage                           Merging builder        Fifth attempt
                                   (clean run, cb874a5)   (scratch)
   ==============================  =====================  =====================
   Tree stage, before balance      3.080 / 3.454 / 0.374  1.353 / 3.118 / 1.765
   Tree stage, balanced            3.204 / 3.454 / 0.251  2.583 / 3.118 / 0.534
   Global route                    3.255 / 3.545 / 0.289  2.588 / 3.247 / 0.659
   Global route, second balance    3.277 / 3.545 / 0.268  2.711 / 3.247 / 0.536
   Routed, flow's extraction       3.234 / 3.578 / 0.344  2.758 / 3.555 / 0.797
   Final, sign-off extraction      not reached            not run
   ==============================  =====================  =====================

Each cell gives min / max / skew. The tree-stage balance added 135 delay
cells to the merging tree and 83 to the distribution (target 0.3 ns),
the second balance 163 and 862. The distribution has 1,227 tree buffers
in all domains against 1,658, 483 wide clock nets against 780, and no
chain of one-load buffers longer than two in clk_core, against 19 in the
merging tree, on the branch from the OCC mux's root buffer to its free
registers. The report's depth histogram counts the
cells below the OCC mux to each clk_core sink:

.. table:: Cells below the OCC mux, clk_core sinks, routed fifth attempt

   =====  =====
   Cells  Sinks
   =====  =====
   7      31
   8      7
   9      32
   10     1,571
   11     2,300
   12     1,446
   13     240
   =====  =====

The merging tree of cb874a5, routed, puts 944, 3,013 and 1,639
sinks at 16, 17 and 18 cells below the mux, and the 31 free registers of
the mux at 23. Its latest sink (u_core.u_engine.band_write_data[41])
reads 0.738 ns at the mux output, 1.054 ns after the main gate, and
then 2.519 ns through 14 buffers. Twelve of them drive one to three
loads: the builder merges a branch only with branches of equal latency,
so the free registers wait for the gated ones.

The latest sink of the routed fifth attempt is a free register of the
engine (u_core.u_engine.table_write_data[36]), ten cells below the mux.
Its path against the budget of the specification (section 9), arrival
at each cell output:

.. table:: Latest clk_core path of the routed fifth attempt (ns)

   ==========================  ========  =====  ===========================
   Stage                       Arrival   Delay  Budget
   ==========================  ========  =====  ===========================
   Pad, pulse gate, OCC mux    0.759     0.759  0.15 to 0.37 + 0.5
   Root buffer                 0.911     0.152
   Main gate                   1.154     0.243  0.35
   Trunk buffer                1.327     0.173
   Distribution, 6 levels      3.237     1.910  0.8 to 1.4 (buffer levels)
   Leaf buffer                 3.551     0.314  (with the levels)
   Register clock pin          3.555     0.004  0.4 (wire, in all)
   ==========================  ========  =====  ===========================

The free registers hang six distribution levels deep because the
coordinate lane gates' subtrees (45 registers spread over about 1 mm,
gate, root buffer, repeater and leaf) are the latest units, and every
earlier unit is tapped one level lower for each 0.19 ns it ends
earlier. Two levels of that path cost 0.43 ns each once routed
(clock_tree_buffer_1018, the top node with eight loads across the core,
and clock_tree_buffer_964), against about 0.2 ns on placement
parasitics. The routed database also reads setup -1.444 ns and hold
-0.201 ns (func, fast corner, TNS -16.4 ns) before the ECO, against
-1.349 ns and -0.106 ns (TNS -1.8 ns) in release 1.3, so the ECO's hold
work would grow; that was not run.

The fifth attempt therefore misses too: 3.555 ns of insertion (0.055 ns
over) and 0.797 ns of skew (0.197 ns over) after routing, before the
ECO. The merging tree of cb874a5 read 3.578 ns and 0.344 ns at the same
point, so the skew passes there and the insertion misses by 0.078 ns;
the ECO and the sign-off extraction took release 1.3's tree from 3.938
to 3.892 ns. What limits the fifth attempt is the spread of the gated
registers. A gate whose 45 to 367 registers span the core needs a
subtree three to four buffers deep from one point, and copies of the
gate at its registers, which would shorten those subtrees, put its
enable 1 to 2 ns past its required time. The merging builder stays the
flow's tree, with the main gate back in its place and the second
balance.

The wide rule after its removal
-------------------------------

The clean run of 08df5fb (run record 'clean make signoff run at
08df5fb') routed the same clock tree database as the clean run of
cb874a5 (the two tree-stage databases are equal byte for byte) without
the rule. The own clock tree report on its routed database, with the
flow's extraction at the slow corner, before the ECO, read clk_core
2.936 to 3.816 ns (skew 0.541 ns), against 2.898 to 3.578 ns (skew
0.344 ns) with the rule. The latest path of cb874a5 passes the same
cells in both; without the rule each buffer level ends later:

.. table:: One clk_core path with and without the wide rule, routed, flow's extraction (ns)

   ======================  ==============  ==============
   Cell output             Rule (cb874a5)  No rule (08df5fb)
   ======================  ==============  ==============
   clock_tree_buffer_1429  1.474           1.482
   clock_tree_buffer_1428  1.664           1.696
   clock_tree_buffer_1425  1.810           1.846
   clock_tree_buffer_1357  3.000           3.157
   clock_tree_buffer_1340  3.243           3.441
   ======================  ==============  ==============

The rule is thus worth about 0.2 ns of clk_core insertion on the routed
database, which is more than the 0.078 ns that the tree of cb874a5
missed by at that point.

Readings on the clean run of cb874a5's databases then showed what goes
wrong after the route stage. Each was a scratch OpenROAD session with
cb874a5's eco_route.tcl (the ECO's routing session), and each result was
extracted with the flow's extraction at the slow corner and read by the
own clock tree report; a short script also traced each clock tree net's
resistor network in the SPEF from its driver to its pins.

.. table:: ECO routing sessions on databases with the wide rule

   ==============================  ===========  ===========  ================================
   Input and change                Router       Open clock   clk_core, own report
                                   violations   tree nets
   ==============================  ===========  ===========  ================================
   Route stage's database, as      --           0            2.898 to 3.578 ns, skew 0.344
   routed (no session)
   The ECO's first round, in the   3,627 to 0   244          report refused: "222 clock nets
   clean run                                                 lack parasitics in the SPEF"
   Route stage's database, no      655 to 0     245          report refused as above
   cell changed (3 threads)
   Same, rule taken off the nets   8 to 0       3            report refused (3 nets)
   first (3 threads)
   Electrical round's input, the   4,798 to 0   not traced   2.917 to 5.376 ns, skew 2.121
   rule nets' wires taken off
   (5 threads)
   Route stage's database, rule    --           --           none: pin_access stopped on
   nets marked special first                                 signal 11 (segmentation fault)
   (3 threads)
   ==============================  ===========  ===========  ================================

The ECO routing sessions read thus rewrote the wires of nets under the
rule with pieces missing, even where they changed no cell, while their own
violation counts ended at 0. On clock_tree_net_1429, the route stage's
database holds a Metal5 path from (1,677.26, 987.42) with a segment to
x = 1,739.72 um; after the session with no change, a path starts at
(1,679.54, 987.42) with no segment, and the net's two loads lie in two
unconnected parts. In the clean run of cb874a5 the electrical round
then read 743 violations on those wires and stopped with DRT-0206.
Taking the rule off the nets first makes the session redraw them at
the default width, which gives up the rule's gain and still left three
nets open. Taking their wires off makes the global router, with every
other net's wires in place, send rule nets around the core
(clock_tree_net_221 2,329 um against 377 um, clock_tree_net_217 2,456
against 420, clock_tree_net_216 2,419 against 169).

A scratch build of 08df5fb with the rule restored and the last change
in eco_route.tcl, started from cb874a5's routed database, was stopped in
its first ECO round once the electrical-round session had read
5.376 ns. The flow therefore stays without the rule. A rule whose wires
survive the ECO's routing sessions, or an ECO that leaves them alone,
is the open step. Marking the rule's nets special, so that the router
would leave their wires alone, made the session crash in pin_access
(drt::io::Writer::updateDb, signal 11). Beyond these sessions, the
router's treatment of those wires was not looked into.

The wide rule's wires held through the ECO's routing
----------------------------------------------------

Every ECO routing session (flow/eco_route.tcl) now holds the wires of
nets under a non-default rule. Before global routing, each such net with
a wire becomes a special net whose special wires repeat its shapes box
for box (segments and patches as boxes of the same size, vias at the
same origins), and its own wire is detached but kept in the block. The
global router leaves special nets out, and the detailed router reads
their special wires as fixed shapes of the net, so the changed nets are
routed around them. Before each write of the session's output the held
wires are attached again and the special wires removed, and the hold is
set up again for the antenna rounds that follow. The wire that comes
back is the same object with the same encoding, rule included
(flow/rule_wires.tcl).

Marking the nets special first made pin_access stop on signal 11 in
dbITerm::setAccessPoint (drt::io::Writer::updateDbAccessPoints), as in
section 'The wide rule after its removal', also with the wires detached.
Clearing the stored access points of the held nets' pins cured it. Their
guides are cleared too. Neither is needed by a net that is not routed,
but the output database keeps neither for those nets. The likely cause
of the missing pieces is in OpenROAD's router, which reads a routed path
at the layer's default width whatever its rule, and rewrites every wire
that is not FIXED when it writes the database. That was read in the
source and not traced further.

Three sessions were run with eco_route.tcl of this change, the
Makefile's settings and 3 threads. Tests A and B started from the route
stage's database of the clean run of cb874a5 (780 nets under the rule).
Test A changed nothing. Test B took the wires off 50 signal nets with a
pin within 2 um of a held wire (scripts/rule_wire_neighbours.tcl, spread
over the 25,927 such nets in name order), and the global router routed
the 50 nets with 4,874 um. The third session ran on Test A's output,
again without change. Each result was extracted at the slow corner with
flow/extract.tcl and read by scripts/clock_spef_trace.py, which traces
each clock net's resistors in the SPEF from its driver to every load,
and by the own clock tree report. The held wires were dumped before and
after (scripts/rule_wire_dump.tcl, 23,308 shapes) and compared net by
net with the route stage's (scripts/rule_wire_compare.py). The tracer
was seen to fail on Test A's SPEF with the resistor from
clock_tree_net_1429 to clock_tree_buffer_1428/A deleted ("1 of 2 loads
not joined"), and the comparison on a dump with one Metal5 coordinate
moved by 10 nm.

The sessions compare with the route stage's database and the session
without the hold as follows.

.. table:: ECO routing sessions with the rule's wires held (slow corner, own report)

   ====================  ================  ==========  ==========  ==========================  =======
   Input and change      Router            Held wires  Open clock  clk_core (ns)               Session
                         violations        differing   nets                                    time
   ====================  ================  ==========  ==========  ==========================  =======
   Route stage's         --                --          0 of 2,098  2.898 to 3.578, skew 0.344  --
   database, no session
   No change, no hold    655 to 0          --          245         report refused              --
   (previous section)
   Test A, no change     0, then 683 to 0  0 of 780    0 of 2,098  2.897 to 3.575, skew 0.341  37 min
                         and 22 to 0
   Test B, 50 nets       178 to 0, then    0 of 780    0 of 2,098  2.897 to 3.575, skew 0.341  28 min
   unrouted              733 to 0
   Test A's output,      0                 0 of 780    0 of 2,098  2.897 to 3.575, skew 0.341  13 min
   no change
   ====================  ================  ==========  ==========  ==========================  =======

The later figures in each row of router violations are those of the
antenna rounds. Test A needed two rounds (26 diodes, then 1) and Test B
one (26 diodes). Tests A and B started from the route stage's 17 antenna
nets, of which 16 are checked in the session and repaired there. The
seventeenth, clock_tree_net_591 (cumulative ratio 244.8 against 200 on
Metal4), is under the rule, so the session neither checks nor repairs
it. The route stage must therefore leave the rule's nets free of antenna
violations. The third session found nothing to repair. clk_mod read
2.091 to 2.533 ns in every database.

The held wires do not carry the rule's double spacing into the session.
Of the Metal4 and Metal5 shapes of the nets that Test A rerouted (101
nets), 3 lie closer than the rule's 0.42 um to a held wire, the nearest
at 0.275 um, and in Test B (112 nets) 1 at 0.28 um. The route stage's
database already has 2 such shapes among all 50,936, at 0.28 um.

The route stage still routes without the rule. Taking it back means the
block of cb874a5's route.tcl that creates clock_double (double width and
spacing on Metal4 and Metal5) and assigns it to every clock net that
drives no register, SRAM or pad pin, ahead of pin_access and
global_route, together with a route stage that leaves those nets free of
antenna violations.
