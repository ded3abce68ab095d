.. ====================================================================
.. release_notes.rst   releases and clean runs of sre_chip
.. ====================================================================

=============
Release notes
=============

A release of sre_chip is one commit built by one ``make signoff`` from a
clean clone with build/ empty. Six releases (1.0 to 1.5) have been made,
and none of them is signed off. Clean runs that did not become a release
are kept here too, since the flow changes between releases were decided
by them. Each run is cited by the title of its run record, and each flow
change by its commit.

Revision 2, the first functional ECO, with the mends of the three
faults listed in section 1, is built on the final database of the base
that the committed files build (since 3d8e06f, with the SRAM pin
diodes), not on release 1.5's. Its last signed-off database, a trimmed
final database on a base without those diodes, has a sign-off that ends
SIGNOFF OPEN, with the scan_en crossing
and the ECO's nets-rerouted goal open on their pending rows. It is not
released: it becomes release 1.6 only through a clean run of its own.
Its status and records are in the README and the run record
'Functional ECO 1: revision 2 on the released database'.

Since 3d8e06f the flow puts an antenna diode beside each SRAM pin, so
the base that the committed files build differs from release 1.5's
layout. That base has had a scratch sign-off and the GDS antenna check,
no clean run (run record 'diodes at the SRAM pins, and GDS antennas').

The table lists the releases and runs, newest first.

.. table:: Releases and clean runs

   =======  ==========================  ===========  ========================================
   Section  Commit                      Release      Result
   =======  ==========================  ===========  ========================================
   1        a074079                     1.5          SIGNOFF OPEN on crossings
   2        424a07e                     1.4          SIGNOFF OPEN on crossings
   3        08df5fb                     none         SIGNOFF FAIL on electrical
   4        cb874a5                     none         stopped in the ECO with DRT-0206
   5        49c9be4                     none         stopped in the route stage with EST-0104
   6        33588f7                     1.3          SIGNOFF OPEN on crossings
   7        69e421f                     1.2          SIGNOFF FAIL on antenna
   8        13c5372                     none         SIGNOFF FAIL on one hold endpoint
   9        a915dbd, 8aa13a6, 4021014,  none         stopped, no figures
            68ebebf
   10       1b25ca1                     1.1          SIGNOFF FAIL on lvs, stale electrical row
   11       284a45e                     1.0          not signed off
   =======  ==========================  ===========  ========================================

1 Release 1.5
=============

Release 1.5 is commit a074079, built by one ``make signoff
THREADS=10`` from a clean clone with build/ and HOME empty, from 19:24
to 22:06 (run record 'clean make signoff run at a074079'). The
sign-off run ended:

::

   SIGNOFF OPEN sre_chip (not signed off): 28 passed; open: crossings;
   not applicable: frozen, rebuilt, levels, faults, record

The crossings item is the scan_en tool row, tried again in this run
with the same result. Every own check passes, the clock tree report
among them: clk_core reads 3.360 ns of insertion and 0.335 ns of skew at
the slow corner, against 3.790 and 0.521 ns in release 1.4. The kit's
extra DRC rules gave 0 markers on its GDS. The release is not signed
off.

Release 1.5 was laid out with no diode at the SRAM pins, whose nets the
sign-off's antenna check reads only through the SRAMs' abstracts. Its
own GDS has not been read by the project's GDS antenna check (``make
antenna-strict``), which came later. The layout that its flow builds
(from 097cbf2, whose base flow files are release 1.5's) breaks the
kit's antenna rule in the GDS on one net: the host FIFO's A_ADDR[0]
(net2185) reads 238 on Metal3 against the limit of 200, when a diode or
driver counts only from the metal that joins it. That is a fault of
release 1.5's layout; the base flow since 3d8e06f has a diode beside
each SRAM pin, and its rebuilt GDS reads 0 markers (run record 'diodes
at the SRAM pins, and GDS antennas').

Three faults of the RTL, found at the chip's ports after this run, are
present in release 1.5. They are mended in revision 2 ('Starflower-SRE
interface', section 6).

- START is accepted while IN_RESET alone is set, although the
  specification (section 10) refuses it with STATUS bit 41 like the LOAD
  command.
- The modulator transmitter frames lines by LINE_WORDS and not by the
  output FIFO's first and last marks ('Starflower-SRE interface',
  section 3). A line longer than LINE_WORDS leaves with gaps and is
  counted more than once in MOD_STATUS, and at LINE_WORDS 0 (its reset
  value) nothing leaves.
- PERF_CYCLES leaves out every cycle in which the output FIFO threshold
  is set, settle cycles and cycles with a band write pending among them,
  so the production rate reads high. The throughput figure of this
  release (15.07 pixels a core cycle) rests on that counter and on a
  workload whose copies were rotated by 0.5, 1 and 2 mrad.

The flow changes since release 1.4 are listed at the end of section 2.
Its place database equals release 1.4's, and its tree, route and ECO
databases equal those of the scratch builds of the run record 'ECO
closing rounds' byte for byte. The bench cases of fca4640 came after
this run.

2 Release 1.4
=============

Release 1.4 is commit 424a07e, built by one ``make signoff
THREADS=10`` from a clean clone with build/ and HOME empty, from 11:35
to 15:41 (run record 'clean make signoff run at 424a07e'). The
sign-off run ended:

::

   SIGNOFF OPEN sre_chip (not signed off): 28 passed; open: crossings;
   not applicable: frozen, rebuilt, levels, faults, record

The crossings item is the scan_en tool row, tried again in this run
with the same result. The electrical item of the clean run of 08df5fb
passes, since the ECO's electrical round of 347903a finds the SRAM
address pin and buffers its driver. The own clock tree report fails on
the clk_core insertion, 3.790 ns against 3.5 ns at the slow corner, with
a skew of 0.521 ns. The release is not signed off.

424a07e differs from 08df5fb in the electrical round alone in the flow.
Its place, tree and route databases equal those of 08df5fb byte for
byte, and every sign-off figure but the electrical item and the
typical-corner hold (+0.127 ns against +0.126 ns) equals that run's.

After this run the sixth clk_core attempt was built in scratch builds
(run record 'clock tree rebuilt for global routing', sixth attempt), and
the ECO now holds the wires of nets under a non-default rule. The flow
then changed as follows, up to release 1.5 (a074079) but for fca4640.

- 7258fbc and 2ee4545: the ECO ends with closing rounds (run record 'ECO
  closing rounds'), and its electrical round and slew buffers find nets
  whose names hold a bus bit.
- 998a89b, 85b81b1 and 337cc2c: the specification says what a ring
  access and a soft reset do while a main gate is closed, and the bench
  checks a table write and a core reset with the core asleep and ring
  accesses swept across the closing of its main gate.
- 394d272: the main-gate form of the sixth attempt is the default
  (``CLOCK_AROUND`` lists all four domains, ``CLOCK_RULE`` is 1), and the
  specification's sections 9 and 13.3 describe it.
- 4a4579e: ``make signoff`` prints the verdict from
  report.json. It had printed the last line of a summary file that
  signoff 1.6d does not write, and under the shell's -e that ended every
  ``make signoff`` since ebd89fd with exit 1, whatever the checks gave.
  In the releases so far the failing clock tree report gave exit 1 as
  well; both scratch sign-offs of the closing rounds ended so with every
  check passed.
- fca4640: the bench resets the domains while the core is stalled at the
  output FIFO threshold, with both main gates closed, and in
  back-to-back set and clear frames, each followed by an exact stroke.

3 Clean run of 08df5fb
======================

One ``make signoff THREADS=10`` from a clean clone of 08df5fb, with
build/ empty and HOME empty, ran from 06:16 to 10:40 (run record 'clean
make signoff run at 08df5fb'). It is not a release. The sign-off run
ended:

::

   SIGNOFF FAIL sre_chip (not signed off): 27 passed; failed: electrical;
   open: crossings; not applicable: frozen, rebuilt, levels, faults, record

The electrical item failed on one SRAM address pin over its slew limit
at the slow corner, u_core.u_engine.u_band.u_bank_01.u_macro/A_ADDR[0],
at 0.6003 ns against 0.5952 ns. The ECO's electrical round had listed
the pin and skipped it without a line, because it looked the pin up by
an escaped name that finds no macro bus pin. The crossings item is the
scan_en tool row, as in every run since 284a45e, and it was tried again
in this run with the same result. The own clock tree report read clk_core
3.790 ns and 0.521 ns at the slow corner, so the skew is now within
0.6 ns and the insertion is 0.290 ns over 3.5 ns (release 1.3 read
3.892 ns and 0.699 ns).

Every other sign-off item passes in this run (setup 0 ns, hold +0.025 ns
at the fast corner in shift, antenna, lvs, drc, routing, clocks, IR drop
and power). Every own check passes but the clock tree report, and every
own check was seen to fail on its damaged input in the same run. The
layout picture drawn by this run is runs/sre_chip_layout_08df5fb.png.
Release 1.3 stays the release, since its sign-off run has no failed
item.

3.1 Figures
-----------

The table gives every target of the specification against the figures
of this run and of release 1.3, each from its own ``make signoff`` (run
records 'clean make signoff run at 08df5fb' and 'clean make signoff run
at 33588f7').

.. table:: Targets, clean run of 08df5fb against release 1.3

   ======================================  ================  ======================================  ======================================
   Target                                  Limit             08df5fb (clean run, not a release)      Release 1.3 (33588f7)
   ======================================  ================  ======================================  ======================================
   Sustained throughput (workload)         >= 13.6 px/cycle  15.07 on RTL and final netlist          15.07 on RTL and final netlist
   Bench runs on RTL                       all pass          19 of 19 items                          19 of 19 items
   Synthesized cells                       <= 62,000         31,632                                  31,632
   Line and branch coverage                >= 90%            99.6% / 99.4%                           99.6% / 99.4%
   Mutants caught, all / control           85% / 70%         90.0% / 100%                            86.7% / 100%
   Setup WNS, func and capture, slow       >= 0              0 ns (lockup latch borrowing)           0 ns (lockup latch borrowing)
   Setup, shift; typical and fast corners  >= 0              pass                                    pass
   Output budgets (mod_*), slow / fast     >= 0              +0.056 / +3.475 ns                      +0.133 / +3.485 ns
   Hold WNS, slow / typical / fast         >= 0              +0.190 / +0.126 / +0.025 ns             +0.162 / +0.105 / +0.050 ns
   Recovery / removal                      >= 0              +4.076 / +0.490 ns                      +3.961 / +0.482 ns
   Router violations, DRC                  0                 0, 0 markers                            0, 0 markers
   LVS                                     clean             clean                                   clean
   Antenna                                 0 nets            0 nets                                  0 nets
   Slew / load / fanout                    0 pins over       **1** / 0 / 0 (fail)                    0 / 0 / 0
   Port skew, clk_in / clk_scan in shift   0.6 / 1.2 ns      0.102 / 0.285 ns                        0.115 / 0.194 ns
   Clock slew                              150 ps            122.9 ps                                126.6 ps
   Crossings                               pass              18 of 19 (scan_en: tool row)            18 of 19 (scan_en: tool row)
   Clock insertion / skew, clk_core, slow  3.5 / 0.6 ns      **3.790** / 0.521 ns (fail)             **3.892 / 0.699 ns** (fail)
   Clock insertion / skew, clk_core, fast  3.5 / 0.6 ns      1.685 / 0.258 ns                        1.697 / 0.301 ns
   Clock insertion / skew, clk_mod, slow   3.5 / 0.6 ns      2.582 / 0.166 ns                        2.609 / 0.167 ns
   Idle over full-load cell power          <= 15%            5.40% (typical corner)                  5.46% (typical corner)
   Static IR drop                          <= 3%             0.07% (worst net)                       0.26% (VSS), 0.05% (VDD)
   Core utilization at floorplan           53%               52.89% (final 62.27%)                   52.89% (final 62.17%)
   TopMetal2 spacing                       0 violations      0                                       0
   Scan chains                             4, balanced +-1   1,598 flops each, flush passes          1,598 flops each, flush passes
   Capture pulses, no delays               exactly 2         2 per capture, 64 phases                2 per capture, 64 phases
   Capture pulses with SDF, slow / fast    exactly 2         2; narrowest clk_core 4.822 / 4.471 ns  2; narrowest clk_core 4.817 / 4.470 ns
   Control outputs known after reset       no X              none unknown                            none unknown
   Hand-off views read back                pass              pass, each fault rejected               pass, each fault rejected
   Equivalence, gate simulation            pass              pass                                    pass
   ======================================  ================  ======================================  ======================================

The release 1.3 figures for the bench items, coverage, mutants, the
crossings count and the VDD drop are those of its sign-off report and
are not given in its run record. The placed size of this run is 43,412
instances (release 1.3 has 43,189).

Since d366b99 the bench catches 27 of 30 mutants (90%, control logic 20
of 20). This was first seen in a scratch run of the bench, coverage and
mutant checks, not in a release run, and the sign-off run of 08df5fb
caught 27 of 30 too. ``make mutant-proofs`` proves that the other three
change no output, and ``make mutant-proofs-fault`` that the proof finds a
real change in each place (run record 'bench baseline in the Yosys view
of the RTL').

3.2 Flow changes since release 1.3
----------------------------------

The flow changed between release 1.3 and this run as follows:

- The place stage no longer runs optimize_mirroring (daf0cd4), which
  ordered nets of equal length by their addresses, so that two runs of
  one commit could part. Place stages of one commit now give equal
  databases, at 1.7% more HPWL (run record 'repeatable placement'). This
  run repeated the place and tree databases of the clean run of cb874a5
  byte for byte.
- The clk_core tree grew by about 0.1 ns at bc52c74, which moved the main
  gate 20 um from the pad entry. clock_tree.py keeps the gate in its
  place again (49c9be4).
- The route stage balances the clk_core leaves a second time on
  global-route parasitics (cb874a5), and holds the clock gates' enable
  nets during repair_design at global route (43a12d9).
- A fifth attempt at the tree, a distribution below the main gate (``make
  cts CLOCK_DISTRIBUTION=clk_core``), was routed in a scratch build and
  read 3.555 ns and 0.797 ns before the ECO, so the flow keeps the
  merging builder (run record 'clock tree rebuilt for global routing',
  regression section and fifth attempt).
- A double width and spacing rule on the upper clock nets (cb874a5) is
  worth about 0.2 ns of clk_core insertion on the routed database
  (3.578 ns with it, 3.816 ns without, before the ECO). The ECO's routing
  sessions rewrote those nets with wires missing. 244 clock nets
  extracted as open after the first round of the clean run of cb874a5
  and 245 after a scratch session that changed no cell, and the next
  session stopped with DRT-0206. Routing them afresh in the ECO detoured
  them (clk_core 5.376 ns). 8720f6f took the rule out (run record 'clock
  tree rebuilt for global routing', the wide rule after its removal).
- The bench catches one more mutant (section 3.1), and ``make
  mutant-proofs`` with its faults runs in ``make ci``.
- The own clock tree report adds a histogram of cells below the OCC mux
  and the arrival at each cell of the latest path.

3.3 The clk_core tree
---------------------

The clk_core tree is over its limits at the slow corner in every release.
The table gives its insertion and skew there, against limits of 3.5 ns
and 0.6 ns.

.. table:: clk_core at the slow corner

   ========================  ===============  ==========
   Run                       Insertion (ns)   Skew (ns)
   ========================  ===============  ==========
   Clean run of 08df5fb      3.790            0.521
   Release 1.3 (33588f7)     3.892            0.699
   Release 1.2 (69e421f)     3.942            0.743
   Release 1.1 (1b25ca1)     3.869            0.692
   Release 1.0 (284a45e)     3.662            0.490
   ========================  ===============  ==========

284a45e holds the best figures. Five attempts at the tree are recorded
(run record 'clock tree rebuilt for global routing'). The merging builder
pads branches to wait for the gated ones, which leaves 16 to 18 cells
below the OCC mux and a chain of 19 one-load buffers to the mux's free
registers. A distribution without that padding spreads wider, because
gates whose registers span the core need three to four buffer levels
below the gate. The wide rule on the upper clock nets, worth about
0.2 ns, did not survive the ECO's routing sessions, which left those nets
open in the two sessions read.

3.4 After this run
------------------

347903a has the ECO's electrical round look a pin up by its plain name
first, and stop on a pin that it cannot find. A scratch ECO of 347903a on
this run's routed database buffered the pin's driver. Sign-off
electrical, slack, antenna, routing and clocks then pass on that scratch
database, and the other checks were not run on it. At the time no clean
run of 347903a existed; release 1.4 (section 2) is that run.

The kit's extra DRC rules, which sign-off leaves out of a design of this
size, were run by ``signoff run --only drc`` with extra_rules set in a
scratch copy of the configuration. The 863 KLayout rules gave 0 markers
on release 1.3's GDS (2,352 s at 4 cores) and on this run's GDS
(2,236 s). These were scratch runs only, not a sign-off run.

4 Clean run of cb874a5
======================

The clean run of cb874a5 (run record 'clean make signoff run at
cb874a5') stopped in the ECO's electrical round with DRT-0206, on clock
wires drawn under the wide rule of section 3.2. It gave no sign-off
figures.

5 Clean run of 49c9be4
======================

The clean run of 49c9be4 stopped in the route stage with EST-0104. The
fix is in cb874a5.

6 Release 1.3
=============

Release 1.3 is commit 33588f7, built by one ``make signoff`` from a
clean clone of that commit with build/ empty (10 threads, empty HOME,
21:01 to 00:30, run record 'clean make signoff run at 33588f7'). It is
not signed off. The sign-off run of ``make signoff`` ended:

::

   SIGNOFF OPEN sre_chip (not signed off): 28 passed; open: crossings;
   not applicable: frozen, rebuilt, levels, faults, record

The crossings item is the scan_en synchronizer entry, a tool row in
signoff/pending (signoff 1.6d takes scan_en as 0 once scan flops exist),
and a bench check stands in. It was tried again in this run and on
release 1.2's database with the same result, and later on release 1.3's
final database by itself, again with the same result. The own clock tree
report fails with clk_core insertion 3.892 ns and skew 0.699 ns at the
slow corner, over 3.5 / 0.6 ns. It stands in signoff/pending as a row
(four attempts were recorded then, five since), and it is the only own
check that failed.

Every other check passes in this run, among them every slack item
(setup 0 ns at a lockup latch's borrowing, hold +0.050 ns at the fast
corner, +0.105 ns typical and +0.162 ns slow, output budgets +0.133 /
+3.485 ns, recovery +3.961 ns and removal +0.482 ns), antenna (0 nets),
lvs, drc, routing, electrical, port skew, clock slew, IR drop and power.
Every own check was seen to fail on its damaged input in the same run.
``signoff run --release`` was not run, since an item is open. The other
figures are in the table of section 3.1, and releases 1.1 and 1.2 are
compared with this one in its run record, section 3.

RTL freeze is declared at commit 4b580cd, and rtl/ has not changed since
fd66d6b. With the frozen netlist (31,632 cells) a core utilization of 53%
gives a core of 1,724.16 x 1,727.46 um (52.89% of its rows). The right
edge's pads set the die at 3,080 x 3,080 um (9,486,400 um2, the locked
outline goal).

The clean runs of 13c5372 and 69e421f took different placements from
equal input, because optimize_mirroring flipped one register differently
(R180 against MX). Release 1.3 took the placement of 13c5372, and its
placement, tree and routing equal that run's byte for byte (run record
'clean make signoff run at 33588f7', section 4). Its figures therefore
come from a placement with optimize_mirroring, which the flow has left
out since daf0cd4 (run record 'repeatable placement'). No antenna round
stopped in this run, so the session that a71d876 adds (section 7) did not
run. The release's layout is that of 33588f7.

7 Release 1.2
=============

Release 1.2 is commit 69e421f (run record 'clean make signoff run at
69e421f'). It ended SIGNOFF FAIL on antenna alone, with 11 nets after
the ECO's late round, whose antenna repair stopped with DRT-0352.
a71d876 runs such a round again in an OpenROAD session of its own. On
release 1.2's database that session repaired all 11 nets (same record,
section 8).

69e421f has the ECO's late round keep 0.08 ns of hold slack
(ECO_LATE_HOLD_MARGIN), the fix for the hold miss of section 8. The
scan_en crossing was tried again in this run and on the final database
of release 1.2 by itself, with the same result.

8 Clean run of 13c5372
======================

The clean run of 13c5372 (run record 'clean make signoff run at
13c5372') ended SIGNOFF FAIL on one hold endpoint, -0.009 ns at the fast
corner on the warp-table SRAM's A_DIN[24]. The ECO's late round had left
that endpoint at 0.041 ns on the flow's extraction. The scan_en crossing
was tried again in this run with the same result.

9 Flow and stopped runs after release 1.1
=========================================

The flow changed between releases 1.1 and 1.2 as follows (run record
'Release 1.2 trial'):

- The ECO's hold passes do not use sg13g2_dlygate4sd3_1 (cb014e0).
- A test-clock balance follows the tree (a915dbd).
- The ECO gains slew buffers, a late round and input-port hold (a72e14f,
  4021014, 68ebebf).
- Detailed routing runs in a session of its own (310e113), after the
  clean runs of a915dbd and 68ebebf stopped in detailed routing with
  DRT-0206.

Clean runs of 8aa13a6 and 4021014 were stopped by a kill signal that
reached every process group, and they gave no figures.

10 Release 1.1
==============

Release 1.1 is commit 1b25ca1 (run record 'clean make signoff run at
1b25ca1'). It ended SIGNOFF FAIL on lvs, from two Via1 cuts that the
check's Magic reading joins (run record 'LVS short at two Via1 cuts'),
and on a stale electrical row. Setup missed by 0.425 ns, three antenna
nets were left, and the clk_scan port skew was 1.276 ns in shift.

11 Release 1.0
==============

Release 1.0 is commit 284a45e, described in the run record 'clean make
signoff run at 284a45e'.
