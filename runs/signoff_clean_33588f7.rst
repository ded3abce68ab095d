.. ====================================================================
.. signoff_clean_33588f7.rst   clean make signoff run at 33588f7
.. ====================================================================

=================================================
Run record: clean ``make signoff`` run at 33588f7
=================================================

A fresh clone of commit 33588f7, with build/ an empty folder, ran
``make signoff THREADS=10`` with an empty HOME, from synthesis to the
sign-off run and every own check. It started at 21:01; the sign-off run
ended at about 23:22 and the own checks at 00:30. Nothing in the clone
was changed while it ran. 33588f7 differs from 69e421f (run record
'clean make signoff run at 69e421f') in the ECO stage alone: an antenna
round of the ECO's routing that stops with DRT-0352 runs again in an
OpenROAD session of its own (a71d876). The commits after a71d876 change
records only.

1 Verdict
=========

::

   SIGNOFF OPEN sre_chip (not signed off): 28 passed; open: crossings;
   not applicable: frozen, rebuilt, levels, faults, record

The only item that is not passed is the scan_en crossing, which stands
in signoff/pending as a tool row (section 5). Every other check passes:
every slack item (setup 0 ns, hold +0.050 ns at the fast corner), lvs,
drc, routing, antenna (0 nets), electrical, clocks, IR drop and power.
record wrote 14 figures to runs/signoff.csv and compared none, since
``make signoff`` records them. ``signoff run --release`` was not run,
since an item is open.

Of the own checks, the clock tree report fails (clk_core at the slow
corner, section 6); it stands in signoff/pending. ``make signoff``
exited 1 on it.

2 Stages
========

.. table:: Stages of the run (seconds of tool time at 10 threads)

   ===========  ======  ==================================================================
   Stage        Time    Result
   ===========  ======  ==================================================================
   synth        18      31,632 cells (31,582 logic cells, 6,402 registers)
   floorplan,   12      3,080 um die; four chains of 1,598 flops
   scan, pdn
   place        75      38,206 cells legalised; optimize_mirroring flipped 16,282
   cts          184     the tree and its test-clock balance
   route        4,066   global route 95 s; repair at global route -2.141 to -1.080 ns
                        on the estimate (397 slew and 177 load violations; 437
                        buffers, 583 cells sized, 2 hold buffers; hold +0.019 ns);
                        detailed routing in its own session: 22,394, 6,255, 5,297,
                        246, 1, 0 violations; antenna round (189 nets, 442 diodes)
                        8,340 to 0 violations, 10 antenna nets left
   eco          2,606   first round: 412 cells added, sized or moved and 172 removed,
                        164 nets routed again (2,371 to 0 violations; antenna rounds
                        23, 5, 1, 0 nets); electrical round: one cell, one net
                        routed again (23, 4, 2, 0 violations); late round: 324 hold cells and 2 input-port
                        delay cells (385 cells changed), 354 nets routed again
                        (2,627, 1,762, 1,759, 23, 10, 10, 0 violations); antenna
                        round 4 nets, then 0 (7 diodes); no via pair
   final        141     fill, GDS with seal ring; 43,189 cells, 62.17%
   ===========  ======  ==================================================================

No antenna round stopped, so the session that a71d876 adds for a
stopped round did not run in this build (no antenna_stopped marker);
that path was run only on release 1.2's database (run record 'clean
make signoff run at 69e421f', section 8).

.. table:: Accept step of the ECO (func, the flow's extraction)

   ==========================  =========  =========
   Figure                      Routed     ECO
   ==========================  =========  =========
   Setup WNS, slow (ns)        -1.349     0.000
   Setup TNS, slow (ns)        -12.786    0.000
   Hold WNS, slow (ns)         -0.176     +0.167
   Hold WNS, fast (ns)         -0.106     +0.070
   ==========================  =========  =========

3 Figures
=========

.. table:: Sign-off figures, 33588f7 against releases 1.1 and 1.2

   =================================  ===================  ===================  ===================
   Item                               1b25ca1 (rel. 1.1)   69e421f (rel. 1.2)   33588f7
   =================================  ===================  ===================  ===================
   Setup WNS, func/capture, slow      -0.425 ns            0 ns                 0 ns
   Output budgets, slow / fast        +0.138 / +3.567 ns   +0.046 / +3.524 ns   +0.133 / +3.485 ns
   Output hold, fast                  +0.076 ns            +0.062 ns            +0.074 ns
   Hold WNS, slow                     +0.096 ns            +0.187 ns            +0.162 ns
   Hold WNS, typical                  not in the record    +0.106 ns            +0.105 ns
   Hold WNS, fast (every mode)        +0.022 ns            +0.036 ns            +0.050 ns
   Recovery, slow / removal, fast     +4.244 / +0.505 ns   +3.897 / +0.483 ns   +3.961 / +0.482 ns
   Slew / load / fanout               0 / 0 / 0            0 / 0 / 0            0 / 0 / 0
   Antenna                            3 nets               11 nets              0
   Router violations, DRC             0, 0                 0, 0                 0, 0
   LVS                                1 short              pass                 pass
   clk_in port skew, func slow        0.125 ns             0.117 ns             0.115 ns
   clk_scan port skew, shift slow     1.276 ns             0.172 ns             0.194 ns
   Clock slew, typical                129.5 ps             127.0 ps             126.6 ps
   IR drop (worst net)                0.26%                0.09%                0.26%
   Power, workload, typical           44.53 mW             44.53 mW             44.53 mW
   Placed cells, utilization          42,623, 61.97%       43,065, 62.13%       43,189, 62.17%
   Wire length                        3.68 m               3.69 m               3.70 m
   =================================  ===================  ===================  ===================

The worst hold endpoint at the fast corner is scan_in[1] to
u_core.u_engine.g_resample[14].u_resample.held_product[7]_reg/SCD in
shift (+0.050 ns); in func it is +0.061 ns and in capture +0.056 ns. The
worst setup endpoint is the lockup latch scan_lockup_1_1 (0 ns,
borrowing), and the narrowest output budget mod_data[15] (+0.133 ns).

4 Where the runs part
=====================

The clean runs of 13c5372 and 69e421f read the same inputs and gave
other routed layouts (run record 'clean make signoff run at 69e421f',
section 2, which left the cause open). Their stage outputs were
compared byte for byte: synthesis, floorplan, scan, power grid and the
place stage's global.odb and stitched.odb are equal; the place stage's
result (place/sre_chip.odb) is not. The two place logs differ in one
line, that of optimize_mirroring after the last detailed placement:

::

   13c5372:  [INFO DPL-0020] Mirrored 16282 instances
   69e421f:  [INFO DPL-0020] Mirrored 16281 instances

A dump of every instance's name, orientation and origin from the two
databases (an OpenROAD session on each) differs in one instance,
u_core.u_engine.u_fetch.s3_data[71]_reg, at the same origin: R180 in
one and MX in the other. optimize_mirroring thus decided one flip
differently from equal input, and the tree, the repair at global route
and the routing followed from that one cell.

This run's place stage mirrored 16,282 instances, as the run of 13c5372
did, and its place, clock-tree and routed databases are equal byte for
byte to that run's. Its route stage repeated that run's repair at
global route exactly (259 cells sized and 321 buffers in repair_design;
27 buffers removed, 116 inserted and 324 cells sized in repair_timing)
and its detailed routing pass by pass. The ECO of 33588f7 is that of
69e421f, so this run's ECO repeated the scratch ECO of 69e421f on 13c5372's
routed database (run record 'clean make signoff run at 69e421f',
section 4): the same changed cells, the same nets routed again and the
same router violation counts in each round, at 10 threads here and 4
there, and the same sign-off slack (hold +0.050 ns fast, +0.105 ns
typical, +0.162 ns slow).

So the repair at global route and the routing repeat from equal input;
what does not repeat is the mirroring pass of the place stage. Its cause
inside OpenROAD was not looked for. The flow still runs
optimize_mirroring, so a clean run can take either placement; the two
seen so far both end with every slack item passing once the ECO's late
round keeps 0.08 ns (69e421f and this run).

5 Crossings
===========

The scan_en entry failed as before, with the notes "scan_en is taken
as 0, so paths along the scan chains are not searched" and the same for
scan_in[0] to scan_in[3]; crossings.tsv has no row from scan_en. The
same check, run alone (``signoff run --only crossings``, its own output
folder) on the final database of release 1.2 on the day of this run,
gave the same line. The tool row stays (run record 'scan_en crossing
into the OCC synchronizers'); signoff is 1.6d.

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
   clock tree report           clk_core slow 3.892 / 0.699 ns FAIL; fast 1.697 /   rejected
                               0.301 ns; clk_mod slow 2.609 / 0.167 ns, fast
                               1.116 / 0.076 ns
   utilization                 52.89% at the floorplan, 62.17% final               rejected
   TopMetal2 spacing           0 violations                                        rejected
   idle power                  5.46% of full load (typical corner)                 rejected
   scan description            4 chains traced, equal to the stitched chains       rejected
   throughput                  15.07 pixels a core cycle on the RTL and netlist    rejected
   views, views-check          written, and read back (13 reads pass)              rejected (each)
   picture                     43,189 standard cells; 38 bins of 40 um at 70%      none
                               or more (runs/sre_chip_layout.png)
   capture pulses with SDF     slow: narrowest clk_core 4.817, clk_mod 5.553,      rejected
                               mod_clk_out 5.547 ns; fast: 4.470, 5.225,
                               5.223 ns; 2 pulses each
   ==========================  ==================================================  ===============

The clock tree report is the only own check that failed; ``make
signoff`` exited 1 on it. The clk_core figures differ from those of
release 1.2 (3.942 / 0.743 ns), whose placement differed by one
mirrored cell (section 4), and are near those of the run of 13c5372
(3.884 / 0.691 ns), whose placement, tree and routing this run
repeated and whose ECO kept a smaller hold margin in its late round;
why the two figures differ by 0.008 ns was not looked for. The earliest sink is the host FIFO's write-pointer
synchronizer (2.860 ns) and the latest the loader (3.892 ns); the
early-arrival skew (0.633 ns) is over its limit too.

7 What the run did not settle
=============================

- The clk_core tree's insertion and skew at the slow corner (own
  check), after four attempts (run record 'clock tree rebuilt for
  global routing'); pending row.
- The scan_en crossing (tool row).
- The path of a71d876 (antenna rounds in a session of their own) did
  not run here, since no round stopped.
- optimize_mirroring's one-cell difference between runs (section 4).
