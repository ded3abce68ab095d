.. ====================================================================
.. signoff_clean_69e421f.rst   clean make signoff run at 69e421f
.. ====================================================================

=================================================
Run record: clean ``make signoff`` run at 69e421f
=================================================

A fresh clone of commit 69e421f, with build/ an empty folder, ran
``make signoff THREADS=10`` with an empty HOME, from synthesis to the
sign-off run and every own check. It started at 17:44; the sign-off run
ended at about 20:05 and the own checks at 20:48. Nothing in the
clone was changed while it ran. 69e421f differs from 13c5372 (run
record 'clean make signoff run at 13c5372') in one setting: the ECO's
late round keeps 0.08 ns of hold slack in its hold and residual passes
(ECO_LATE_HOLD_MARGIN), where it kept HOLD_MARGIN (0.04 ns). The RTL,
constraints and every other stage are those of 13c5372, and of release
1.1 (1b25ca1) but for the flow changes listed in 'Release notes',
section 7.

1 Verdict
=========

::

   SIGNOFF FAIL sre_chip (not signed off): 27 passed; failed: antenna;
   open: crossings; not applicable: frozen, rebuilt, levels, faults, record

antenna failed on 11 nets after the ECO's late round (section 8)::

   fail nets: 11 nets break an antenna rule: u_core.u_engine.band_write_address[8]
     on Metal2 at hold3829/A (ratio 243.75, at most 200.00),
     u_core.u_engine.band_write_data[20] on Metal3 at hold3873/A (ratio 395.05),
     u_core.u_engine.band_write_data[30] on Metal2 at hold3927/A (ratio 463.40)
     and 8 more

Every slack item passes, hold included (+0.036 ns at the fast corner,
the worst of every mode). crossings stays open under its tool row
(section 5). record wrote 14 figures to runs/signoff.csv and compared
none, since ``make signoff`` records them.

2 Stages
========

.. table:: Stages of the run (seconds of tool time at 10 threads)

   ===========  ======  ==================================================================
   Stage        Time    Result
   ===========  ======  ==================================================================
   synth        23      31,632 cells (31,582 logic cells, 6,402 registers)
   floorplan,   15      3,080 um die; four chains of 1,598 flops
   scan, pdn
   place        83      38,462 cells
   cts          245     the tree and its test-clock balance
   route        4,284   global route 103 s; repair at global route -2.141 to -1.080 ns
                        on the estimate (397 slew and 177 load violations, 427
                        buffers, 574 cells sized, hold -0.002 ns); detailed routing in
                        its own session: 21,966, 5,983, 5,382, 292, 3, 0 violations;
                        antenna round (178 nets) 7,987 to 0 violations, 17 antenna
                        nets left
   eco          2,528   first round: 379 cells added, sized or moved and 160 removed,
                        132 nets routed again (1,681 to 0 violations; antenna rounds
                        30, 1, 1, 0 nets); electrical round: no net; late round: 147
                        hold cells and 6 input-port delay cells (381 cells changed),
                        352 nets routed again (2,664, 1,547, 1,530, 22, 0 violations)
                        and 11 antenna nets, whose round stopped with DRT-0352 (input
                        route guides congested); no via pair
   final        134     fill, GDS with seal ring; 43,065 cells, 62.13%
   ===========  ======  ==================================================================

The route stage read the same inputs as that of 13c5372 and gave other
figures: its repair at global route inserted 427 buffers where 13c5372's
inserted 437, and its first detailed pass left 21,966 violations against
22,394. The clean run of 68ebebf and the trial database of the run
record 'Release 1.2 trial' gave 21,966 too, with the same repair counts
as this run. The repair at global route is therefore not repeatable to
the cell at 10 threads; the two outcomes are recorded, and the cause
was not looked for.

.. table:: Accept step of the ECO (func, the flow's extraction)

   ==========================  =========  =========
   Figure                      Routed     ECO
   ==========================  =========  =========
   Setup WNS, slow (ns)        -1.343     0.000
   Setup TNS, slow (ns)        -16.801    0.000
   Hold WNS, slow (ns)         -0.150     +0.181
   Hold WNS, fast (ns)         -0.093     +0.067
   ==========================  =========  =========

3 Figures
=========

.. table:: Sign-off figures, 69e421f against 13c5372 and release 1.1

   =================================  ===================  ===================  ===================
   Item                               1b25ca1 (rel. 1.1)   13c5372              69e421f
   =================================  ===================  ===================  ===================
   Setup WNS, func/capture, slow      -0.425 ns            0 ns                 0 ns
   Output budgets, slow / fast        +0.138 / +3.567 ns   +0.134 / +3.485 ns   +0.046 / +3.524 ns
   Output hold, fast                  +0.076 ns            +0.076 ns            +0.062 ns
   Hold WNS, slow                     +0.096 ns            +0.081 ns            +0.187 ns
   Hold WNS, typical                  not in the record    +0.018 ns            +0.106 ns
   Hold WNS, fast (every mode)        +0.022 ns            -0.009 ns            +0.036 ns
   Recovery / removal, slow           +4.244 / +1.381 ns   +3.972 / +1.329 ns   +3.897 / +1.323 ns
   Slew / load / fanout               0 / 0 / 0            0 / 0 / 0            0 / 0 / 0
   Antenna                            3 nets               0                    11 nets
   Router violations, DRC             0, 0                 0, 0                 0, 0
   LVS                                1 short              pass                 pass
   clk_in port skew, func slow        0.125 ns             0.115 ns             0.117 ns
   clk_scan port skew, shift slow     1.276 ns             0.191 ns             0.172 ns
   Clock slew, typical                129.5 ps             126.6 ps             127.0 ps
   IR drop (worst net)                0.26%                0.26%                0.09%
   Power, workload, typical           44.53 mW             44.52 mW             44.53 mW
   Placed cells, utilization          42,623, 61.97%       42,817, 61.99%       43,065, 62.13%
   Wire length                        3.68 m               3.69 m               3.69 m
   =================================  ===================  ===================  ===================

4 The ECO of 69e421f on the routed database of 13c5372
======================================================

Before this run ended, the ECO and final stages of 69e421f ran on the
routed database of the clean run of 13c5372 in a scratch build (4
threads; not a clean run), and ``signoff run`` (4 threads, without
--record) on its result. The late round found 424 endpoints under
0.08 ns at the fast corner in func (worst -0.025 ns), put 324 hold
buffers and 2 input-port delay cells in the whole round and routed 354
nets again (2,627 violations, then 1,762, 1,759, 23, 10, 10, 0; antenna
rounds 4 nets, then 0). The accept step read setup 0.000 ns, hold
+0.167 ns slow and +0.070 ns fast. The run ended::

   SIGNOFF FAIL sre_chip (not signed off): 28 passed; failed: record;
   open: crossings; not applicable: frozen, rebuilt, levels, faults

record failed because runs/signoff.csv then held release 1.1's figures
(setup -0.4252 ns); every slack item passed: setup 0 ns, hold +0.162 ns
slow, +0.105 ns typical, +0.050 ns fast (scan_in[1], shift), output
budget +0.133 ns slow; 43,189 placed cells at 62.17%; 44.53 mW.

5 Crossings
===========

The scan_en entry failed as before, with the notes "scan_en is taken
as 0, so paths along the scan chains are not searched" and the same for
scan_in[0] to scan_in[3]; crossings.tsv has no row from scan_en. The
tool row stays (run record 'scan_en crossing into the OCC
synchronizers'); signoff is 1.6d.

6 Own checks
============

.. table:: Own checks of the run

   ==========================  ==================================================  ===============
   Check                       Result                                              Damaged input
   ==========================  ==================================================  ===============
   scan flush                  pass, four chains of 1,598 flops                    rejected
   capture pulses (no delays)  pass, 2 pulses in each of 64 captures a clock;      rejected (both)
                               both synchronizers follow scan_en
   four-state (xcheck)         pass, 9 control outputs known, 7 ring reads         rejected
   clock tree report           clk_core slow 3.942 / 0.743 ns FAIL; fast 1.708 /   rejected
                               0.310 ns; clk_mod slow 2.589 / 0.150 ns, fast
                               1.104 / 0.068 ns
   utilization                 52.89% at the floorplan, 62.13% final               rejected
   TopMetal2 spacing           0 violations                                        rejected
   idle power                  5.45% of full load (typical corner)                 rejected
   scan description            4 chains traced, equal to the stitched chains       rejected
   throughput                  15.07 pixels a core cycle on the RTL and netlist    rejected
   views, views-check          written, and read back (13 reads pass)              rejected (each)
   picture                     43,065 standard cells; 37 bins of 40 um at 70%      none
                               or more (runs/sre_chip_layout.png)
   capture pulses with SDF     slow: narrowest clk_core 4.816, clk_mod 5.550,      rejected
                               mod_clk_out 5.546 ns; fast: 4.472, 5.226,
                               5.224 ns; 2 pulses each
   ==========================  ==================================================  ===============

The clock tree report is the only own check that failed; ``make
signoff`` exited 1 on it and on the sign-off verdict. The clk_core
figures differ from those of the run of 13c5372 (3.884 / 0.691 ns),
whose route stage differed (section 2).

7 What the run did not settle
=============================

- Antenna: 11 nets (section 1). The fix (a71d876, section 8) passed on
  this run's database in a scratch build; no clean run of it has been
  made.
- The clk_core tree's insertion and skew at the slow corner (own
  check), after four attempts (run record 'clock tree rebuilt for
  global routing').
- The scan_en crossing (tool row).
- The route stage's repair at global route is not repeatable to the
  cell at 10 threads (section 2).

8 Antenna rounds in a session of their own
==========================================

The late round's routing session (eco/route_late.log) found 11 antenna
nets, ran repair_antennas (14 diodes) and stopped in its detailed
routing with ``[ERROR DRT-0352] Input route guides are congested``; the
database written before the round stood, and the run went on with the
11 nets. 6 of them are on the round's list of 352 nets to route again;
the other 5 are not, and broke the rule in that routing, which also
moves wires of neighbouring nets. Of the 12 pins over the rule, 6 are
inputs of hold cells (for example band_write_data[30] on Metal2 at
hold3927/A, ratio 463.40), 1 of an input-port delay cell, 4 of repair
buffers from the route stage (wire*) and 1 a register's D input.

A new OpenROAD session on that database (eco/sre_chip.odb of the run;
4 threads) ran the same steps as the flow's round: the routing setup of
eco_route.tcl, global route with congestion allowed, check_antennas (11
nets), repair_antennas (14 diodes), detailed routing (290, 16, 7, 0
violations) and check_antennas: 0 nets. A second session that routed
globally once more between the repair and the detailed routing gave
the same (264, 11, 8, 0 violations; 0 nets). So the round fails only
in the session that has just routed the ECO's nets.

a71d876 makes this part of the flow: a round that stops writes
antenna_stopped, and the Makefile then runs eco_route.tcl again with
ANTENNA_ONLY = 1, which routes nothing new and runs the antenna rounds
on the database written before the stopped round. That mode, run as the
Makefile runs it on the same database, repaired all 11 nets in one
round (490 s at 4 threads).

The final stage of 69e421f and ``signoff run`` (5 threads, without
--record) on the database from the first session (a scratch build, not
a clean run) ended:

::

   SIGNOFF FAIL sre_chip (not signed off): 28 passed; failed: record;
   open: crossings; not applicable: frozen, rebuilt, levels, faults

antenna passes. record failed on its comparison with runs/signoff.csv,
which at 69e421f held release 1.1's figures (setup -0.4252 ns against 0
now, and 39,384 excepted endpoints against 39,380); ``make signoff``
records rather than compares, so a clean run does not judge it.
Every slack item passes (setup 0 ns, hold +0.037 ns at the fast
corner); 43,079 placed cells at 62.13%; 44.53 mW. Own checks were not
run on this build.

