.. ====================================================================
.. signoff_clean_08df5fb.rst   clean make signoff run at 08df5fb
.. ====================================================================

=================================================
Run record: clean ``make signoff`` run at 08df5fb
=================================================

A fresh clone of commit 08df5fb, with build/ an empty folder, ran
``make signoff THREADS=10`` with an empty HOME, from synthesis to the
sign-off run and every own check. It started at 06:16; the sign-off run
ended at about 09:10 and the own checks at 10:40. Nothing in the
clone that the run reads was changed while it ran; at 09:45 a scratch
copy of the sign-off configuration (signoff/sre_chip_extra.toml, with
the extra DRC rules set) was added to the clone for a separate drc run
(section 8); the sign-off run had ended by then.

08df5fb differs from release 1.3 (33588f7, run record 'clean make
signoff run at 33588f7') in the place stage (optimize_mirroring left
out, run record 'repeatable placement'), the clock tree stage (the main
gate back beside the pad entry, clk_core balanced with its own target)
and the route stage (a second clk_core balance on global-route
parasitics, and the clock gates' enable nets held during repair_design
at global route), as the run record 'clock tree rebuilt for global
routing' describes in its regression section and fifth attempt. It
routes without the wide clock rule, which cb874a5 had and 8720f6f took
out (run record 'clean make signoff run at cb874a5'). The bench, the
mutant proofs and the records changed too, which the flow does not
read.

1 Verdict
=========

::

   SIGNOFF FAIL sre_chip (not signed off): 27 passed; failed: electrical;
   open: crossings; not applicable: frozen, rebuilt, levels, faults, record

- electrical: one pin over its slew limit at the slow corner, in each
  mode: ``u_core.u_engine.u_band.u_bank_01.u_macro/A_ADDR[0] 0.6003 ns
  (at most 0.5952)``. Section 4 gives the cause.
- crossings: the scan_en synchronizer entry, the tool row of
  signoff/pending, with the same 'scan_en is taken as 0' line as in
  every run since 284a45e (signoff 1.6d).

Every other check passes: every slack item (setup 0 ns, a lockup
latch's borrowing; hold +0.025 ns at the fast corner in shift, +0.042
ns in func and capture, +0.126 ns typical, +0.190 ns slow), antenna,
lvs, drc, routing, clocks (port skew, clock slew 122.9 ps), IR drop and
power. record wrote 14 figures to runs/signoff.csv in the clone; the
committed runs/signoff.csv keeps release 1.3's, since this run is not a
release. ``signoff run --release`` was not run, since items fail.

Of the own checks, the clock tree report fails (clk_core insertion at
the slow corner, section 7); it stands in signoff/pending. ``make
signoff`` exited 1 on it and on the sign-off verdict.

2 Stages
========

.. table:: Stages of the run (seconds of tool time at 10 threads)

   ===========  ======  ==================================================================
   Stage        Time    Result
   ===========  ======  ==================================================================
   synth        27      31,632 cells (31,582 logic cells, 6,402 registers)
   floorplan,   19      3,080 um die; four chains of 1,598 flops
   scan, pdn
   place        118     no mirroring; place/sre_chip.odb equal byte for byte to
                        that of the clean run of cb874a5
   cts          205     tree database equal byte for byte to that of the clean run
                        of cb874a5 (clk_core 3.204 to 3.454 ns after the balance,
                        placement parasitics)
   route        4,725   global route 146 s; clk_core 3.281 to 3.594 ns, second
                        balance 190 delay cells (3.320 to 3.594 ns); repair_design
                        392 slew and 160 load violations, 254 cells sized and 305
                        buffers; repair_timing -0.915 to -0.203 ns (17 buffers
                        removed, 106 inserted, 327 cells sized); 12 hold buffers
                        (hold +0.042 ns); detailed routing 22,784, 6,352, 5,559,
                        115, 0 violations; antenna round (163 nets, 358 diodes)
                        7,054 to 0 violations, 12 antenna nets left
   eco          3,896   first round: 574 cells added, sized or moved and 160
                        removed, 329 nets routed again (3,382 to 0 violations;
                        antenna 27 nets, then 10); electrical round: nothing
                        buffered (section 4); late round: 375 cells, 355 nets
                        routed again (2,843 to 0 violations); its antenna round
                        (10 nets) stopped with DRT-0352, and the session of its own
                        that a71d876 adds for that case took the nets to 1 and 0
   final        170     fill, GDS with seal ring; 43,412 cells, 62.27%
   ===========  ======  ==================================================================

This is the first clean run in which an antenna round of the ECO
stopped with DRT-0352 and the session of a71d876 ran; it ended at 0
antenna nets, and sign-off's antenna check passed.

The ECO's repair passes on the flow's extraction began from setup
-1.386 ns (func, slow) and hold -0.567 ns (capture, fast), against
-1.784 ns and -0.522 ns in the clean run of cb874a5, and ended at
-0.006 ns setup and +0.040 ns hold before the late round.

3 Figures
=========

.. table:: Sign-off figures, 08df5fb against release 1.3

   =================================  ===================  ===================
   Item                               33588f7 (rel. 1.3)   08df5fb
   =================================  ===================  ===================
   Setup WNS, func/capture, slow      0 ns                 0 ns
   Output budgets, slow / fast        +0.133 / +3.485 ns   +0.056 / +3.475 ns
   Output hold, fast                  +0.074 ns            +0.051 ns
   Hold WNS, slow                     +0.162 ns            +0.190 ns
   Hold WNS, typical                  +0.105 ns            +0.126 ns
   Hold WNS, fast (every mode)        +0.050 ns            +0.025 ns
   Recovery, slow / removal, fast     +3.961 / +0.482 ns   +4.076 / +0.490 ns
   Slew / load / fanout               0 / 0 / 0            1 / 0 / 0
   Antenna                            0                    0
   Router violations, DRC             0, 0                 0, 0
   LVS                                pass                 pass
   clk_in port skew, func slow        0.115 ns             0.102 ns
   clk_scan port skew, shift slow     0.194 ns             0.285 ns
   Clock slew, typical                126.6 ps             122.9 ps
   IR drop (worst net)                0.26%                0.07%
   Power, workload, typical           44.53 mW             44.90 mW
   Placed cells, utilization          43,189, 62.17%       43,412, 62.27%
   Wire length                        3.70 m               3.71 m
   =================================  ===================  ===================

The worst hold endpoint at the fast corner is scan_in[2] to
u_core.u_engine.s5_row_first_reg/SCD in shift (+0.025 ns); the worst
setup endpoint the lockup latch scan_lockup_1_1 (0 ns, borrowing); the
narrowest output budget mod_data[15] (+0.056 ns at the slow corner).

4 The electrical miss
=====================

The ECO's electrical round reads the rerouted layout's extraction at
the slow corner and buffers the driver of each net that the timer
lists over a load or slew limit. Its list held the macro pin:

::

   u_core.u_engine.u_band.u_bank_01.u_macro/A_ADDR[0]    0.60    0.60   -0.00 (VIOLATED)

and the round buffered nothing and logged nothing for it. The round
looked each listed pin up with its brackets escaped, which finds a
register's pin but not a macro's bus pin (an OpenROAD session on the
final database: the escaped name finds 0 pins, the plain name 1). The
pin was therefore skipped without a line, against the rule that a check
that cannot run fails. 347903a looks the plain name up first and stops
the round on a listed pin that no lookup finds. Sign-off's extraction
read the pin at 0.6003 ns against 0.5952 ns.

A scratch build of 347903a took this run's stage folders up to the
route stage (copied, so that only the ECO and later stages ran; 8
threads for the ECO, 10 for the final stage). Its electrical round
listed the same pin and buffered it:

::

   u_core.u_engine.u_band.u_bank_01.u_macro/A_ADDR[0] on net2861 (driver wire2862 sg13g2_buf_1): buffered
   nets buffered: 1

The round's routing changed one cell and one net (2 and 0 violations,
no antenna net). ``signoff run --only electrical,slack,antenna,routing,clocks``
on its final database (its own output folder) passed all five:
electrical 28 of 28 items (0 slew pins over at the slow corner), slack
57 of 57 (setup 0 ns, hold +0.025 ns), antenna, routing and clocks. The
other sign-off checks and the own checks were not run on it, and it is
not a clean run.

5 Crossings
===========

The scan_en entry failed as before, with the notes "scan_en is taken
as 0, so paths along the scan chains are not searched"; crossings.tsv
has no row from scan_en. The tool row stays (run record 'scan_en
crossing into the OCC synchronizers'); signoff is 1.6d.

6 Own checks
============

.. table:: Own checks of the run

   ==========================  ==================================================  ===============
   Check                       Result                                              Damaged input
   ==========================  ==================================================  ===============
   scan flush                  pass, four chains (1,598, 1,597, 1,598 and 1,598    rejected
                               cycles)
   capture pulses (no delays)  pass, 2 pulses in each of 64 captures a clock;      rejected (both)
                               both synchronizers follow scan_en (128 changes)
   four-state (xcheck)         pass, 9 control outputs known, 7 ring reads         rejected
   clock tree report           clk_core slow 3.790 / 0.521 ns FAIL (insertion);    rejected
                               fast 1.685 / 0.258 ns; clk_mod slow 2.582 / 0.166
                               ns, fast 1.100 / 0.084 ns
   utilization                 52.89% at the floorplan, 62.27% final               rejected
   TopMetal2 spacing           0 violations                                        rejected
   idle power                  5.40% of full load (typical corner)                 rejected
   scan description            4 chains traced, equal to the stitched chains       rejected
   throughput                  15.07 pixels a core cycle on the RTL and netlist    rejected
   views, views-check          written, and read back (13 reads pass)              rejected (each)
   picture                     43,412 standard cells; 39 bins of 40 um at 70%      none
                               or more
   capture pulses with SDF     slow: narrowest clk_core 4.822, clk_mod 5.549,      rejected       
                               mod_clk_out 5.546 ns; fast: 4.471, 5.225,
                               5.226 ns; 2 pulses each
   ==========================  ==================================================  ===============

The clock tree report is the only own check that failed; ``make
signoff`` exits 1 on it and on the electrical item.

The picture that the run's ``make signoff`` drew (scripts/layout_picture.py,
from the final DEF) is committed as runs/sre_chip_layout_08df5fb.png;
the README keeps release 1.3's picture, since this run is not a
release.

7 Clock tree
============

The final database's own clock tree report (slow corner, sign-off's
extraction) against the earlier figures of the same tree:

.. table:: clk_core, func, slow corner: min / max / skew (ns)

   ===============================  =====================  =====================
   Point                            cb874a5 (wide rule)    08df5fb (no rule)
   ===============================  =====================  =====================
   Tree stage, balanced             3.204 / 3.454 / 0.251  3.204 / 3.454 / 0.251
   Global route                     3.255 / 3.545 / 0.289  3.281 / 3.594 / 0.313
   Global route, second balance     3.277 / 3.545 / 0.268  3.320 / 3.594 / 0.274
   Routed, flow's extraction        2.898 / 3.578 / 0.344  2.936 / 3.816 / 0.541
   After the ECO's first round      not readable (open     2.936 / 3.822 / 0.545
                                    rule nets)
   Final, sign-off's extraction     not reached            2.929 / 3.790 / 0.521
   ===============================  =====================  =====================

The latest sink is the loader (u_core.u_engine.u_loader.low_half[11]),
18 cells below the OCC mux, and the earliest the host FIFO's
write-pointer synchronizer. The depth histogram puts 942, 2,784 and
1,870 sinks at 16, 17 and 18 cells below the mux and the mux's 31 free
registers at 23. Against release 1.3 (3.892 / 0.699 ns) the skew now
passes and the insertion is 0.102 ns lower, still 0.290 ns over the
limit. Without the wide rule the routed tree lost about 0.2 ns against
cb874a5 (run record 'clock tree rebuilt for global routing', the wide
rule after its removal).

8 The kit's extra DRC rules
===========================

Sign-off leaves the kit's extra rule deck out of a design of over
10,000 cells, as at a release. After the run, ``signoff run -j 4 --only
drc`` with a scratch copy of the configuration that sets extra_rules
(its own output folder) ran 863 KLayout rules with density on this
run's GDS: 0 markers, drc passes, 2,236 s. The same run on release 1.3's
GDS gave 0 markers in 2,352 s. The 992 Pad.fR markers where a bond pad
meets its I/O cell are noted and not counted, as in every drc run.

9 What the run did not settle
=============================

- The electrical miss (section 4): 347903a is the fix; no clean run of
  it exists.
- The clk_core tree (own check; pending row, run record 'clock tree
  rebuilt for global routing').
- The scan_en crossing (tool row).
