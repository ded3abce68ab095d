.. ====================================================================
.. design_review.rst   plan review findings and their coverage
.. ====================================================================

=====================
Design review results
=====================

1 Plan review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below carries its failing case,
its severity, the fix taken into the specification, and the bench run,
script or flow run that covers it. Bench runs are named as in the bench
(``+test=NAME``), and scripts by their make targets.

.. list-table:: Findings of the first plan review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes at y = 9.99 and 10.02 need rows 9, 10 and 11. A one-cycle hold gave no read of the third row, so lanes took the wrong row in about 3% of groups.
     - high
     - Two passes from held accumulators, each with a lane mask. Per-lane gates hold S5 and S6, and S7 writes after the last pass.
     - bench ``rows3_edges``, every lane against the model
   * - R2
     - A soft reset cleared one side of a FIFO asynchronously. The other side then saw 724 entries and sent stale words.
     - high
     - Only rst_n clears asynchronously. Both sides stop by handshake, then clear in their own clocks.
     - bench ``reset_core``, ``reset_mod``, ``reset_in`` at several pointer values
   * - R3
     - An OCC pulse gate with its test enable on scan_en was open in shift, so scan_en falling in a high phase added a pulse of 0 to 4.2 ns.
     - high
     - The pulse gate's test enable is tied low, so only the pulse counter opens it.
     - ``make capture-pulses`` with scan_en falling in each phase
   * - R4
     - The OCC flops had no clock in shift mode, so scan_en ended unconstrained at the synchronizer.
     - medium
     - Shift defines clk_core and clk_mod on their pads, with case analysis on the OCC mux select.
     - ``make ci-early`` (``signoff run --early``), shift mode
   * - R5
     - rst_n reaches every reset pin through the test bypass, so a reset entry without modes fails in the test modes.
     - medium
     - The rst_n crossing entry has modes = func, and the test modes get their own entry.
     - full sign-off crossings check, all modes
   * - R6
     - The core makes 14.3 pixels a cycle and the port takes 13.56, so a FIFO without back-pressure lost words.
     - high
     - An almost-full threshold stops issue. The figure is the production rate over the stroke.
     - bench ``workload`` (figure, no lost word, steady mod_valid)
   * - R7
     - A gated clk_in or clk_ring could not wake, so host bytes in idle were lost and the ring could not end idle.
     - high
     - Only clk_core and clk_mod have main gates.
     - bench ``idle`` with host data in idle
   * - R8
     - Coordinates outside the image wrapped to stale rows, and a lane in the last row waited for a row that never came.
     - high
     - Pixels outside the image read as 0, and rows outside it are neither waited for nor retired.
     - bench ``rows3_edges``
   * - R9
     - Four copies of 4,096 pixels at 2 mrad need 34.8 band rows and the stroke hung.
     - medium
     - The band limit is checked per pass and raises BAND_ERROR instead of waiting.
     - bench ``band`` (at the limit and one row over)
   * - R10
     - Early-clocked idle and OCC registers gave 2.4 to 2.9 ns of skew.
     - high
     - The idle enable register is clocked through a balanced branch, and the OCC flops are out of the skew set.
     - ``make clock-tree-report``
   * - R11
     - Below 16 lanes the 13.6 pixels a cycle of the specification cannot be reached.
     - high
     - LANES stays 16. The first synthesis record gives the count and the decision.
     - runs/ first synthesis record
   * - R12
     - Two banks side by side with a channel needed more than the core width, and clk_mod's pad sat under a bank.
     - medium
     - Banks in one left column of face-to-face pairs, FIFOs along the bottom edge.
     - floorplan run and ``make check-floorplan``

2 Second review of the plan
===========================

A second reading of the plan gave five cases. Each held for the plan and
was fixed in the specification.

.. list-table:: Cases of the second review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Copy rows one above the other with an image of 1,000 rows: rows 992 and 0 of the next pass share slot 0 and the stroke hangs.
     - high
     - Rows are numbered by a 16-bit load index that runs across passes, and each copy names its BASE.
     - bench ``abut_stress`` (height 45, two passes)
   * - S2
     - A core soft reset cleared the core's handshake toggle while the ring's stayed set, so the last transfer (the soft reset itself) repeated without end.
     - high
     - Both ends of every ring handshake are cleared by rst_n alone, and the ring handles one frame at a time.
     - bench ``reset_core`` at both toggle parities
   * - S3
     - An in-domain soft reset in mid-row left the loader counting the old row, so every later row was shifted.
     - high
     - Every flush stops reception and clears the packing and the loader's position. The LOAD command restarts at a stated row.
     - bench ``reset_in`` in mid-row
   * - S4
     - A soft reset could not finish while the neighbouring domain's main gate was closed.
     - high
     - The soft-reset sequence holds every main gate open until its release completes.
     - bench ``reset_core``, ``reset_mod``, ``reset_in`` with the domains idle
   * - S5
     - Nineteen 16 mA outputs on one IOVDD and IOVSS pair give about 0.8 V of ground bounce beside the clk_mod input.
     - medium
     - Four supply pairs on the right edge, at most five outputs each. The pad frame is widened around the core.
     - floorplan run and ``make check-floorplan`` (pad order)

3 Review of the changed plan
============================

The specification that carries the fixes above was reviewed again by a
reviewer who had only the requirements and the changed plan. Twenty-seven
candidate faults were examined and seventeen dropped as unproven. The ten
that held are below, with the fix taken into the specification.

.. list-table:: Findings of the review of the changed plan
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Copies 64 pixels wide give 4 cycles for a prefetch of about 40, and no issue condition waited for it.
     - high
     - Issue waits for the next copy's lane values. Copies of 768 pixels or more run at full rate.
     - bench ``abut_stress`` (narrow copies) and ``rows3_edges``
   * - V2
     - Lanes served by no pass kept stale bits, and a group or row touching no copy got no word.
     - high
     - S7 ANDs the word with the OR of the masks, and a group with no copy is one empty pass.
     - bench ``rows3_edges`` (gaps case) and ``abut_stress``
   * - V3
     - With scan_en free, shift mode timed clk_scan against clk_core on every scan path.
     - medium
     - Case analysis on the OCC mux select pin in shift mode. scan_en stays a timed input.
     - ``make ci-early``, shift mode
   * - V4
     - The insertion budget summed to 3.37 ns, 3.54 ns with the 5% late derate, over the 3.5 ns limit.
     - medium
     - Three buffer levels after the main gate, and the limit is measured on the derated slow corner.
     - ``make clock-tree-report``
   * - V5
     - Two soft resets sharing a FIFO, and a LOAD during CORE_RESET, had no stated outcome and could hang.
     - medium
     - Resets are sequenced core, mod, in. A FIFO stays stopped until its last reset is released, and an access to a domain in reset returns at once.
     - bench reset runs and ``reset_all`` (resets together)
   * - V6
     - A stopped clk_in or clk_mod holds every ring access that needs its acknowledge.
     - medium
     - Every clock must run while the ring is used. A stopped clock delays the response.
     - stated in the specification, no test
   * - V7
     - LOAD started reception before its response, while the interface said all earlier bytes were dropped.
     - medium
     - Bytes before step 3 are dropped. Bytes between step 3 and the response may go either way.
     - bench ``overrun_underrun`` (LOAD restart)
   * - V8
     - The bounce budget called 0.25 V an eighth of 3.3 V and used typical edges.
     - medium
     - A budget of 0.3 V at the fast corner, 54 mV per output, five outputs per pair.
     - floorplan run (pad order), ``make check-floorplan``
   * - V9
     - Band writes in cycles held by the FIFO threshold looked free, so the figure could read 15.5.
     - low
     - A held cycle is left out only when no band write is made in it.
     - bench ``workload``
   * - V10
     - LINE_WORDS reset to 0 started a line on an empty FIFO, the stroke length after BAND_ERROR disagreed, and clk_in stood on the left edge without a reason.
     - low
     - A line starts only on an entry marked first. The BAND_ERROR line count and the clk_in edge are stated.
     - bench ``ring_regs`` and ``reset_all``

4 Status of the covering runs
=============================

The table gives the result of each covering run at the commit named in
the README. A finding whose run belongs to a later stage of the flow is
marked open.

.. list-table:: Results
   :header-rows: 1
   :widths: 10 45 45

   * - ID
     - Run
     - Result
   * - R1
     - bench ``rows3_edges`` (cases rows3, edges, lanes, gaps)
     - passes, every word against the model
   * - R2, S2
     - bench ``reset_core``, ``reset_mod``, ``reset_in``
     - pass at several pointer values and both parities
   * - R3
     - ``make capture-pulses`` on the final netlist
     - passes: two pulses per capture with scan_en falling in each of 64 phases of each pad clock, in clk_core and clk_mod and at mod_clk_out, narrowest pulse equal to the half period
   * - R4, V3
     - ``make ci-early``, and the full sign-off run on the routed database
     - sdc, constrained and exceptions pass in func, shift and capture at every corner, on the placed and on the routed database
   * - R5
     - full sign-off crossings check on the routed database, all modes
     - the reset entries (func, and the test modes apart) pass; 18 of 19 items pass, and the 19th is the tool row for scan_en in signoff/pending
   * - R6, V9
     - bench ``workload``
     - passes, 15.07 pixels per cycle, no lost word
   * - R7
     - bench ``idle``
     - passes, host data wakes the core
   * - R8
     - bench ``rows3_edges``
     - passes
   * - R9
     - bench ``band`` (band_ok, band_over, band_pass2)
     - passes, BAND_ERROR at the model's row
   * - R10, V4
     - ``make clock-tree-report`` on the final database with extracted parasitics, every register and SRAM clock pin behind each OCC output
     - ``make signoff`` at 1b25ca1: clk_mod passes (2.587 ns, 0.174 ns slow; 1.101 ns, 0.077 ns fast) and clk_core passes at the fast corner (1.664 ns, 0.272 ns); clk_core misses at the slow corner with 3.869 ns and 0.692 ns (at 284a45e 3.662 ns and 0.490 ns) after four attempts at the tree, and stays open
   * - R11
     - runs/ first synthesis record
     - LANES stays 16, planned size corrected
   * - R12, S5
     - ``make check-floorplan``
     - passes, with its fault target
   * - S1
     - bench ``abut_stress``
     - passes
   * - S3
     - bench ``reset_in`` (mid-row reset, LOAD restart)
     - passes
   * - S4
     - bench reset runs with idle domains
     - pass
   * - V1, V2
     - bench ``rows3_edges``, ``abut_stress``
     - pass
   * - V5
     - bench reset runs and ``reset_all`` (STATUS bit 41, core with mod, core with in, all three together)
     - pass; the release order inside one write is not observable at the ports and is not checked
   * - V6
     - none
     - stated in the specification only
   * - V7
     - bench ``overrun_underrun``
     - passes
   * - V8
     - ``make check-floorplan`` (pad order)
     - passes; no simultaneous-switching simulation was run
   * - V10
     - bench ``ring_regs``, ``reset_all``
     - pass

5 Review of the routed layout
=============================

A review of the routed layout of 4dde993 and its records, which ran no
flow, gave thirteen findings. Those that changed the flow or the plan
are below with their outcome in the clean runs of 1b25ca1 (release 1.1)
and 69e421f (release 1.2; run records 'clean make signoff run at
1b25ca1' and 'clean make signoff run at 69e421f'); that of 284a45e is in
the run record 'clean make signoff run at 284a45e'.

.. list-table:: Findings of the layout review
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Failing case
     - Fix or reason for none
     - Run and result
   * - L1
     - The band read multiplexers' select lines were buffered into one 50 um tile at 92%, and the router left 199 violations there after a bound of five passes.
     - High-fanout nets are buffered by location (fanout_tree.py) instead of by gain, and the router runs to its own end. The funnel shifters were not fenced into the strips, since the area then routed clean.
     - routing and drc pass, 0 router violations (run record 'high-fanout nets buffered by location'); lvs reports one short at two Via1 cuts 0.22 um apart, which the check's Magic reading joins (run record 'LVS short at two Via1 cuts'); the ECO's via round came after; the clean run of 68ebebf stopped in detailed routing with DRT-0206, and detailed routing now runs in a session of its own (run record 'Release 1.2 trial', section 7); release 1.2 and release 1.3: routing, drc and lvs pass, no via pair, detailed routing to 0 violations in its own session; closed
   * - L2
     - Clock wires across and beside the band SRAMs lost up to 1.3 ns at global route.
     - Clock nets route on Metal4 and Metal5 only, over the SRAMs; the global router takes the nets that drive no register first, and the detailed router has no net order. A double width and spacing rule on those nets (cb874a5) was taken out again after the ECO stopped on its wires (8720f6f). The route stage balances clk_core a second time on global-route parasitics.
     - clk_core 3.869 ns and 0.692 ns at the slow corner in release 1.1 and 3.942 ns and 0.743 ns in release 1.2 and 3.892 ns and 0.699 ns in release 1.3, all over (3.662 ns and 0.490 ns at 284a45e); the routed database of cb874a5 read 3.578 ns and 0.344 ns before the ECO, the fifth attempt 3.555 ns and 0.797 ns; the clean run of 08df5fb, without the rule, 3.790 ns and 0.521 ns on its final database (skew passes); the rule's wires lost pieces in the two ECO routing sessions read (run record 'clock tree rebuilt for global routing', the wide rule after its removal); release 1.4: 3.790 ns and 0.521 ns; the sixth attempt (the ECO holds the rule's wires, clk_core round the SRAMs with its main gate and two fetch gates moved past the warp table) read 3.370 ns and 0.338 ns on a scratch build's ECO result, whose sign-off failed hold on two SRAM data inputs, one load and one antenna net; it stands behind CLOCK_AROUND and CLOCK_RULE (run record 'clock tree rebuilt for global routing', sixth attempt); open
   * - L3
     - clk_in port skew 0.681 ns at the falling-edge flops; clk_scan port skew 1.639 ns in shift.
     - The leaf balance counts the falling-edge flops into the clk_in target, and balances a leaf that drives lockup latches.
     - release 1.1: clk_in 0.125 ns passes; clk_scan 1.276 ns in shift, 58 of 102 registers over (the clk_ring port registers against the clk_core mean). A test-clock balance came after (run record 'clock tree rebuilt for global routing', sixth form); release 1.2: clk_in 0.117 ns and clk_scan 0.172 ns in shift, both pass; closed
   * - L4
     - Clock slew 194.7 ps at the clk_mod OCC pins, driven by the pad over 1.1 mm.
     - Buffers at the nearest core point of the clk_mod and clk_scan pad nets.
     - clock slew passes at every corner
   * - L5
     - Global-route estimates 2 ns optimistic on the worst extracted paths.
     - A uniform RC scale was tried and withdrawn; slew and load margins at the repair at global route instead.
     - the run record 'global-route estimate against the extraction'; setup -0.425 ns after the ECO in release 1.1; with slew buffers and a late round in the ECO (run record 'Release 1.2 trial'), setup 0 ns in release 1.2, and hold +0.036 ns at the fast corner once the late round kept 0.08 ns (the clean run of 13c5372 missed by 0.009 ns with 0.04 ns); every slack item passes; release 1.3: setup 0 ns, hold +0.050 ns at the fast corner, every slack item passes; closed
   * - L6
     - The ECO's design pass built buf_1 chains loaded with 620 to 790 fF.
     - The ECO sizes cells, trims the output delay, repairs hold with the slow corner in view, buffers nets over a limit after rerouting, and stands only where no figure worsens.
     - release 1.1: ECO kept, setup -1.667 to -0.401 ns, hold closed, electrical passes (run record 'repair of the routed layout'); release 1.2: the ECO takes setup from -1.343 to 0 ns and hold from -0.093 to +0.067 ns on the flow's extraction, electrical passes, sign-off's slack passes; closed
   * - L7
     - Recovery -5.019 ns at 46 endpoints of the core reset.
     - Reset nets buffered by location from their synchronizers.
     - recovery +4.244 ns, passes
   * - L8
     - mod_data[5] missed its 4.0 ns budget by 0.195 ns.
     - Output delay chains trimmed on the extracted layout in the ECO.
     - +0.138 ns (slow) and +3.567 ns (fast), passes
   * - L9
     - 312 antenna nets.
     - One antenna round after the router converges; the ECO's antenna rounds repeat up to three times (after the run).
     - 3 nets in release 1.1; 0 in the clean run of 13c5372; 11 in release 1.2, where the late round's antenna repair stopped with DRT-0352; rounds that stop run again in a session of their own (a71d876), which repaired all 11 on release 1.2's database; release 1.3 (clean run of 33588f7): 0 antenna nets, no round stopped, so that session did not run there; clean run of 08df5fb: the late round's antenna repair stopped with DRT-0352 at 10 nets, the session of its own took them to 1 and 0, antenna passes; closed
   * - L10
     - 48 port pins on TopMetal2 against the Metal5 limit.
     - Port pins on the Metal5 shape of each pad's pad pin.
     - top_layer passes
   * - L11
     - From equal input, optimize_mirroring flipped one register differently in two clean runs, and every later stage followed.
     - The place stage leaves optimize_mirroring out, at 1.7% more HPWL.
     - three place stages at 10 threads equal byte for byte, and the clean run of cb874a5 and a scratch build at 5 threads equal too (run record 'repeatable placement'); closed
   * - L12
     - clk_core grew by about 0.1 ns after bc52c74, which moved the main gate 20 um away from the pad entry.
     - The owned gates are laid after each OCC's root cells, so the main gate keeps its place.
     - the tree stage reads 3.422 ns on release 1.3's placement, as at 284a45e (run record 'clock tree rebuilt for global routing', regression section); closed
   * - L13
     - Sign-off failed electrical on one SRAM address pin (u_core.u_engine.u_band.u_bank_01.u_macro/A_ADDR[0], slew 0.6003 ns against 0.5952 ns) that the ECO's electrical round had listed and skipped without a line: its lookup escaped the brackets, which finds no macro bus pin.
     - The round looks the plain name up first, and stops on a listed pin that no lookup finds (347903a).
     - clean run of 08df5fb: SIGNOFF FAIL on electrical alone (run record 'clean make signoff run at 08df5fb', section 4); a scratch ECO of 347903a on that run's routed database buffered the pin's driver, and sign-off electrical (28 of 28), slack, antenna, routing and clocks passed on its final database; release 1.4 (clean run of 424a07e): the round buffered the pin's driver, and electrical passes, 28 of 28 items (run record 'clean make signoff run at 424a07e'); closed

6 Review of the clock-gate placement change
===========================================

The change that moves the clk_core main gate from the pad entry to the
warp table's upper edge, moves stall gates past an SRAM in the same way
and counts the way round an SRAM in the clk_core tree (section 9 of the
specification, run record 'clock tree rebuilt for global routing', sixth
attempt) was reviewed by a reviewer who had only the requirements and
the changed plan. The twelve findings are below. The measurements in
the fourth column come from the scratch build of the sixth attempt
(main gate moved), routed before the ECO on the flow's extraction at the
slow corner. The change is now in the default flow (``CLOCK_AROUND`` and
``CLOCK_RULE``, with release 1.4's tree still reachable by ``make
CLOCK_AROUND= CLOCK_RULE=0``), and the specification describes it. The
last column names the runs that cover each finding: the scratch
sign-off of the main-gate form with the ECO's closing rounds (run record
'ECO closing rounds', section 3, called the scratch sign-off below) and
its own checks. The clean run of release 1.5 (run record 'clean make
signoff run at a074079') repeated each of them with the same figures,
since its databases equal the scratch build's.

.. list-table:: Findings of the review of the clock-gate placement change
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or measurement
     - Covered by
   * - G1
     - The wire from the OCC's root buffer round the table to the main gate has no line in the insertion budget, which leaves 0.1 ns at its top.
     - high
     - Measured: OCC mux 0.755 ns, main gate output 1.394 ns (three buffers up the wire), latest sink 3.371 ns.
     - scratch sign-off, own clock tree report: clk_core 3.360 / 0.335 ns at the slow corner (OCC mux 0.755 ns, main gate 1.391 ns); the specification's budget now has a line for the wire (0.45 ns); closed
   * - G2
     - Loads below the table (FIFO core sides, loader) now take the wire up and back, may become the latest sinks, and push the SRAM clock pins late.
     - high
     - Measured: the latest sink is u_core.u_engine.band_write_data[43], above the table; the latest SRAM clock pin reads 3.269 ns against 3.765 ns before.
     - scratch sign-off: latest sink u_core.u_engine.band_write_data[43] (3.360 ns), hold +0.062 ns and setup met on every path in every mode and corner, FIFO core sides included; closed
   * - G3
     - The ungated OCC branch (idle controller, write-pointer synchronizers) no longer shares the wire with the gated flops, so paths between them lose common path under OCV.
     - medium
     - Measured before the ECO: hold TNS at the fast corner -0.25 ns in func against -2.04 ns before; the worst hold is a ring input port.
     - scratch sign-off: hold +0.236 / +0.130 / +0.062 ns at the slow, typical and fast corners, equal in every mode; closed
   * - G4
     - The wire and its buffers toggle in idle, and the plan's sentence that the gate follows the OCC no longer holds.
     - medium
     - The specification keeps the gate at the pad entry while the change stands behind its switches; the sentence changes with the default.
     - specification, section 9 (the wire and its buffers toggle while the gate is closed); own idle power check on the scratch final database 5.77% (limit 15%); closed
   * - G5
     - The plan's enable-path figure (about 5.9 ns) no longer follows.
     - low
     - Measured: the enable from ``sre_idle_ctrl`` keeps 3.879 ns of setup slack at the slow corner, routed (4.413 ns with the gate at the pad entry).
     - specification, section 9; the enable keeps 3.879 ns of setup slack at the slow corner on the scratch final database (sign-off's extraction), and sign-off's slack passes; closed
   * - G6
     - A stall gate with loads on both sides of an SRAM fits no rule, and a moved gate lengthens its enable path.
     - medium
     - A gate moves only with two thirds of its loads beyond one SRAM; on this placement the fetch gates s2 and s4 move and no other.
     - scratch sign-off: setup met in func and capture (0 ns, lockup latch borrowing), stall gate enables included; closed
   * - G7
     - The plan does not say how the builder counts the way round, and Metal5 crosses SRAMs, so counting every wire would overstate horizontal runs.
     - medium
     - Only a vertical run past an SRAM gets the extra length; a horizontal run over one costs its plain length.
     - routed clock nets (11 over 1.5 times their spanning tree, none round an SRAM); closed
   * - G8
     - The long wire may give slow edges and narrow the capture pulses.
     - medium
     - Measured: clock slew 0.085 ns (slow, worst domain) before the ECO.
     - scratch sign-off: clock slew 126.7 ps (limit 150); capture pulses with the SDF, see run record 'ECO closing rounds', section 3; closed
   * - G9
     - The plan gives no place for the gate and the wire, and the wire could share the clk_mod channel or crowd Metal4 beside the table.
     - medium
     - clock_tree.py places the gate at the table's upper edge at its own x and routes the wire round the table's left side; global route 0 overflow, Metal4 6.4% used.
     - route stage of the scratch build: global route 0 overflow; scratch sign-off: router violations 0, drc passes; closed
   * - G10
     - Whether the main gate's test enable is on scan_en, and shift hold between ungated and gated flops.
     - low
     - The main gate's test enable is test_mode, so the gate is open in shift and capture.
     - scratch own checks: scan flush passes (4 chains of 1,598 flops); scratch sign-off: shift hold +0.062 ns at the fast corner; closed
   * - G11
     - The load split (1,134 of 1,691) is stated before synthesis.
     - low
     - The split comes from the placement; clock_tree.py counts it and prints it in every run.
     - the tree stage's log; closed
   * - G12
     - Whether a warp-table write or a soft reset sent over the ring in idle completes (not caused by the change).
     - low
     - Not examined here.
     - bench case idle_ring (run at the end of the idle test): a warp-table write and a core soft reset over the ring with both idle enables set, then the small stroke exact; the specification, section 9, states what the access and the reset do with the gate closed; closed

7 Review of the specification for the moved gates
=================================================

Once the moved gates became the default, sections 9 and 13.3 of the
specification were rewritten (main gate at the warp table's upper edge,
the wire round the table, stall gates, the insertion budget with a line
for the wire, and what a ring access and a soft reset do while a main
gate is closed). Those sections were reviewed against the requirements
alone, with no other document, and the review gave the twelve findings
below, each with the runs that cover it. "Scratch sign-off" is the run of
section 6. The one-cycle response delay that section 9 gives for an
access to a closed domain is judged by the bench (H7).

.. list-table:: Findings of the review of the rewritten clock sections
   :header-rows: 1
   :widths: 6 38 8 48

   * - ID
     - Failing case
     - Severity
     - Covered by
   * - H1
     - The 3.360 ns sink might not carry the 5% late derate, and no earliest sink is given, so the skew limit cannot be checked.
     - high
     - The own clock tree report reads the derated slow corner on the final database with sign-off's extraction: earliest 2.708 ns (the host FIFO's write-pointer synchronizer, ungated), latest 3.360 ns, skew 0.335 ns; closed
   * - H2
     - Ungated sinks near 0.755 ns against gated sinks near 3.36 ns need about 2 ns of balance, which may not hold at the fast corner or under OCV.
     - high
     - The ungated sinks are balanced into the tree (earliest sink 2.708 ns at the slow corner, skew 0.150 ns at the fast corner), and sign-off's hold with OCV passes at every corner (+0.062 ns at the fast corner); closed
   * - H3
     - The wire, the ungated branch and the longer clk_in and clk_ring trees toggle in idle and could push idle power over 15%.
     - high
     - Own idle power check on the scratch final database, clocks running in idle: 5.77% of full load; closed
   * - H4
     - The gates' test enables are not stated, so a gate could close during shift or pass one pulse in capture.
     - high
     - The main gates' test enable is test_mode (review finding G10); scan flush passes on all four chains and the capture pulse check counts exactly two pulses at a gated register in 64 captures; closed
   * - H5
     - The moved stall gates clock earlier than their registers, which shortens the stall enable path.
     - medium
     - Scratch sign-off: setup and hold met in func and capture at every corner, stall gate enables included; throughput 15.07 pixels per core cycle on the RTL and on the final netlist; closed
   * - H6
     - The enable slack and the latencies come from different builds.
     - medium
     - Both are now read on the scratch final database with sign-off's extraction: 3.879 ns of setup slack at the slow corner, and sign-off's hold passes at the fast corner; the specification quotes that build; closed
   * - H7
     - A ring access that arrives in the cycle the gate closes could be lost if the synchronized request is a single pulse.
     - high
     - Bench sweep idle_close (run in the idle test): after one host word, ring accesses to the core (plain and table, writes and reads) end at 73 offsets from -135.6 to +169.5 ns after the last host byte in steps of half a clk_core period, 292 accesses, each with status 0 and the exact word; the gate closes at an offset of about +34 to +42 ns (seen once with an uncommitted probe inside the design), so the sweep covers the quiet counts before, at and after the closing cycle; passes on the RTL. The bench case idle_delay, run after the sweep in the idle test, judges the response delay of section 9 of the specification. A THRESHOLD write and read, a table write and read (WARP_HI) and a MOD_LINE write are each placed at four phases of their domain clock, once with both idle enables clear and once after a quiet stretch with both set, and for every kind the latest response with the gate closed must start at most one clk_ring cycle after the earliest with it open. On the RTL the table read takes 10 to 11 clk_ring cycles from the last request bit to the first response bit awake and 11 asleep, and every other kind 10 in both passes, so the check passes. An uncommitted probe inside the design showed both gates closed at the end of every measured request of the asleep pass and open in the awake pass. With the allowance tightened to -1 cycle (+wake_allowance=-1) the check fails on every kind; closed
   * - H8
     - A soft reset that starts with a gate closed could leave gated flops short of reset edges.
     - medium
     - The bench's reset tests and the idle_ring case (core reset with the gate closed, then an exact stroke) pass, and the four-state run leaves no control output unknown. The reset_all run adds six cases on the edges image. CORE_RESET alone and all three resets together are held while the core stands stalled at the output FIFO threshold, with the transmitter held by a start level above the FIFO depth. All three are set together with both main gates closed after a quiet stretch. Each soft reset is set and cleared in back-to-back frames (CORE_RESET and MOD_RESET in the stall, IN_RESET during a row). After every release the bench reads the registers that section 10 of the specification clears, and during each held reset it checks that ring accesses are refused, host bytes are dropped and no stale word leaves the modulator port. Every release is followed by an exact stroke, and after the MOD_RESET the rest of the stalled stroke is also exact. The gated flops themselves are judged only through those strokes; passes on the RTL, and in sign-off's gate-level runs on the final netlist of the first closing-rounds scratch build (gatesim 24 of 24, the reset_all run 293 s); closed
   * - H9
     - The strips between bank pairs leave little room for the read registers, funnels and stall gates, and the main gate sits in the table's halo.
     - high
     - Scratch sign-off: placement passes (legal, no overlap), router violations 0; the core utilization is 62.09% at the end; closed
   * - H10
     - The nets under the double-width rule are not named, and they may crowd the region beside the table.
     - medium
     - The rule covers clock nets that drive no register or SRAM (route.tcl); global route 0 overflow, router violations 0 and drc passes on the scratch build; closed
   * - H11
     - Longer and more different trees could break shift hold at chain stitches between clock trees.
     - medium
     - Every clock change along a chain has a lockup latch (7 in the scan description), and sign-off's shift hold passes at every corner (+0.062 ns at the fast corner); closed
   * - H12
     - clk_mod goes round the SRAMs too, and its latency sets the modulator data offset against mod_clk_out.
     - low
     - Scratch sign-off: output budgets +0.300 ns (slow) and +3.523 ns (fast), output hold +0.100 ns; clk_mod 2.555 / 0.138 ns at the slow corner; closed

8 Review of revision 2
======================

Revision 2 ('Starflower-SRE interface', section 6, and 'Starflower-SRE
expander specification', section 15) was reviewed before its RTL patch
was written, against the requirements and those sections alone. The
review gave the twelve findings below. Each names the part of the bench
test write_protect that covers it (run with ring_regs as
``+test=ring_regs_protect`` in revision 2's bench, or alone as
``+test=write_protect +part=NAME``).

.. list-table:: Findings of the review of revision 2
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - A stroke that waits for rows after the host receiver stopped on an overflow keeps BUSY at 1, and the LOAD command that would restart reception is refused, so the chip could not move on. The text also gave the receiver after a refused LOAD three ways.
     - high
     - Section 6 gives the recovery (CORE_RESET set and cleared ends the stroke, then LOAD), a refused LOAD leaves the receiver in its state, and sections 2 and 5 name an accepted LOAD.
     - part stall: overflow in a stalled stroke, LOAD refused with RECEIVING 0, CORE_RESET ends the stroke, LOAD accepted and a second stroke exact
   * - J2
     - What CORE_RESET does to BUSY, BAND_ERROR, DONE and REFUSED was not given, and "every write is accepted while BUSY is 0" contradicted the STATUS bit 41 answer in a soft reset.
     - medium
     - CORE_RESET ends a stroke and clears the four bits (interface section 5 and 6, specification 15.1). The sentence now reads "no write is refused while BUSY is 0".
     - part reset: refusal and CORE_RESET with and without BAND_ERROR, STROKE 0 after the release, IMAGE accepted, new stroke exact; part status: bit 41 alone during a soft reset
   * - J3
     - COPY_COUNT 0 protects no word, values above 128 were open, and a seven-bit compare would protect nothing at 128.
     - medium
     - The compare is {1'b0, WARP_ADDR[8:2]} < COPY_COUNT on eight bits. COPY_COUNT outside 1 to 128 stays a host error.
     - part table: COPY_COUNT 1, 127 and 128, words 3 and 4, 507 and 508, 511 and the wrap to 0. Strokes with COPY_COUNT 0 or above 128 are host errors and are not run.
   * - J4
     - The DATA of a WARP_HI write response was not defined, since WARP_HI holds no value of its own.
     - medium
     - DATA is the WARP_HI holding register, the high half last written or read, which a refused write leaves unchanged.
     - part table: refused writes after a read of the word and right after an accepted write to word 511
   * - J5
     - The LOAD check step might not set REFUSED, since the specification described it like a read.
     - medium
     - Specification 15.1: the check is a core write to 0x95 and a refused check sets REFUSED.
     - part load: REFUSED set, LOADED, RETIRED and HOST_DROPPED unchanged
   * - J6
     - An IMAGE write between the LOAD command and START is accepted while the band is loading.
     - medium
     - None. Revision 2 protects the running stroke only, and the host writes IMAGE before the LOAD command as in revision 1.
     - not covered by a bench case, since the outcome stays a host error
   * - J7
     - REFUSED can be cleared only by START or CORE_RESET, so a host cannot confirm a setting rewritten after BUSY fell.
     - low
     - None. REFUSED reports refusals since the last START. The host confirms a rewritten setting from the DATA of that write's response (section 6).
     - part settings: REFUSED kept after BUSY falls and across DONE, cleared by the next START
   * - J8
     - An ignored START answers like an accepted one.
     - low
     - None. START while BUSY is 1 stays ignored with STATUS 0 as in revision 1, since it changes nothing that the stroke reads.
     - part settings: START while BUSY answered with status 0
   * - J9
     - A queued line still depends on MOD_LINE after BUSY falls.
     - low
     - Section 6 states that MOD_LINE is not protected and that the output has left the chip once the lines-sent count has advanced by PANEL_H.
     - parts status and table: MOD_LINE, WARP_ADDR and WARP_LO writes and WARP_HI reads during a stroke are accepted
   * - J10
     - Loading the next stroke's table during a stroke only adds copies above COPY_COUNT.
     - low
     - Section 6 words the purpose as loading copies that the running stroke does not read.
     - part table: copies 1 and 2 (words 4 to 11) written during a stroke with COPY_COUNT 1, then the case band_ok run on them, exact
   * - J11
     - The response timing of revision 2 gave no figure a bench could check, and a wake could repeat within the LOAD command.
     - low
     - Section 6 gives the two-cycle minimum, that a refused LOAD returns after its check step, and that each core access of the command may add one clk_core cycle for a wake.
     - part timing: response starts of accepted and refused LOAD commands and IMAGE writes, gate open and closed
   * - J12
     - The register map's revision 2 ID line ran past its column, and the table did not build.
     - medium
     - The line moved into the fields column. Both documents build with docutils at warning level.
     - part id: ID reads 0x53520210

9 Review of the mends of revision 2
===================================

The three mends of revision 2 ('Starflower-SRE interface', section 6,
and 'Starflower-SRE expander specification', section 15.2) were reviewed
after their RTL was first written, against the requirements and the
changed sections alone. The review gave the eleven findings below. Two
changed the RTL (K2, K6) and five the documents. Cases named are bench
tests of revision 2's bench, with the run that holds them.

.. list-table:: Findings of the review of the mends
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Entries that wait in the queue for the start threshold could sleep behind the modulator's main gate, so that the held count never rises and the stroke stalls.
     - high
     - None in the RTL. Entries still in the FIFO keep the domain awake through the FIFO's pending flag, which is computed on the free-running clock, and a head that can start a line is an activity term. Section 15.2 now says so.
     - test_idle_lines (idle run): lines that wait for their last words with MOD_IDLE_EN set and slow rows, every line whole and counted
   * - K2
     - A short line whose words were all in the FIFO when it started left with a gap, because the words after the head were still being read (two-word line: two empty cycles and UNDERFLOW).
     - medium
     - A line starts only with three entries queued or with the whole line queued (specification section 15.2).
     - test_short_lines and test_line_queue (overrun_underrun run): lines of one to three words at LINE_WORDS 1 and at their length, and a line held with two entries queued
   * - K3
     - With min(LINE_WORDS, START_LEVEL) above PANEL_W / 16, the last lines of a stroke never reach their threshold and wait for the next stroke.
     - medium
     - Interface section 4.2 gives the host rule min(LINE_WORDS, START_LEVEL) <= PANEL_W / 16.
     - not covered by a bench case, since the outcome is a host error
   * - K4
     - A START after reception has stopped (flush or overflow) and before a LOAD command starts a stroke that waits for rows, and the LOAD that would restart reception is refused while BUSY is 1.
     - medium
     - Interface section 6 states that the host sends the LOAD command first, and gives the recovery by CORE_RESET, as for J1.
     - write_protect part stall (ring_regs_protect run): the recovery by CORE_RESET; the host rule itself has no case
   * - K5
     - A flush with reads in flight could leave a stale mid-line word at the head of the queue after the release.
     - medium
     - None in the RTL. A stopped FIFO side empties the queue and drops the reads in flight in the same cycle. Section 15.2 now says so.
     - line_cut with CORE_RESET and with MOD_RESET (overrun_underrun run): cut line never counted, later lines whole
   * - K6
     - With the registered PERF tick, a PERF write taken in the first cycle after BUSY falls copied one cycle less than the count, and the plan did not define the count at the stroke's ends.
     - medium
     - The cycle counter is copied one cycle after the PERF write, once the tick still on its way has reached it. Interface section 4.2 defines the count as the cycles with BUSY at 1, less those left out, up to the cycle before the write is taken.
     - perf_settle (workload run) and the workload's PERF samples; the write in that exact cycle is not reached by a bench case
   * - K7
     - A table access during a stroke meets the sequencer's prefetch read on the single-port table, with no stated outcome.
     - medium
     - None. The conflicts table of interface section 5 gives it: the prefetch read goes first and the ring access takes the next free cycle. Issue is not held, so PERF_CYCLES is not touched.
     - write_protect part table (ring_regs_protect run): copies loaded during a stroke, then run exact
   * - K8
     - MOD_RESET during a stroke: whether the core is held and how lines sent ends were not stated in the changed sections.
     - medium
     - None. Revision 2 keeps revision 1's behaviour (specification section 10), which the mends do not change.
     - reset_mod run and line_cut with MOD_RESET
   * - K9
     - An entry marked both first and last (PANEL_W 16) was not said to start and end a line in one cycle.
     - low
     - Section 15.2 states it.
     - test_short_lines (overrun_underrun run): PANEL_W 16
   * - K10
     - The reset table of section 10 does not list REFUSED or the transmitter's queue.
     - low
     - None. Section 15.1 gives REFUSED, and MOD_RESET clears the whole transmitter, its queue included.
     - write_protect part reset; reset_mod run
   * - K11
     - 14.3 pixels per core cycle is 0.89 x LANES, not 0.90.
     - low
     - Section 7 corrected.
     - not a design change
