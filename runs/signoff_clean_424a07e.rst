.. ====================================================================
.. signoff_clean_424a07e.rst   clean make signoff run at 424a07e
.. ====================================================================

=================================================
Run record: clean ``make signoff`` run at 424a07e
=================================================

A fresh clone of commit 424a07e, with build/ an empty folder, ran
``make signoff THREADS=10`` with an empty HOME, from synthesis to the
sign-off run and every own check. It started at 11:35; the sign-off run
ended at about 14:40 and the own checks at 15:41. Nothing in the
clone was changed while it ran. This run is release 1.4.

424a07e differs from the clean run of 08df5fb (run record 'clean make
signoff run at 08df5fb') in the ECO's electrical round alone (347903a):
a listed pin is looked up by its plain name first, then escaped, and the
round stops on a listed pin that neither lookup finds. The other
commits between them changed records only.

1 Verdict
=========

::

   SIGNOFF OPEN sre_chip (not signed off): 28 passed; open: crossings;
   not applicable: frozen, rebuilt, levels, faults, record

- crossings: the scan_en synchronizer entry, the tool row of
  signoff/pending, with the same 'scan_en is taken as 0' line as in
  every run since 284a45e (signoff 1.6d).

Every other check passes, electrical included (28 of 28 items, no pin
over its slew, load or fanout limit at any corner). record wrote 14
figures to runs/signoff.csv in the clone, and that file is committed as
the release's. ``signoff run --release`` was not run, since an item is
open.

Of the own checks, the clock tree report fails on the clk_core
insertion at the slow corner (section 5); it stands in signoff/pending.
``make signoff`` exited 1 on it.

2 Stages
========

The table gives each stage's tool time at 10 threads.

.. table:: Stages of the run

   ===========  ======  ==================================================================
   Stage        Time    Result
   ===========  ======  ==================================================================
   synth        28      31,632 cells (31,582 logic cells)
   floorplan,   21      3,080 um die; four chains of 1,598 flops
   scan, pdn
   place        120     place/sre_chip.odb equal byte for byte to that of the clean
                        run of 08df5fb
   cts          205     cts/sre_chip.odb equal byte for byte to that of 08df5fb
   route        5,002   route/sre_chip.odb equal byte for byte to that of 08df5fb;
                        clk_core 3.281 to 3.594 ns at global route, second balance
                        190 delay cells (3.320 to 3.594 ns); detailed routing
                        22,784, 6,352, 5,559, 115, 0 violations; antenna round 7,054
                        to 0, 12 antenna nets left
   eco          4,380   first round: 574 cells added, sized or moved and 160
                        removed, 329 nets routed again (3,382 to 0 violations,
                        antenna 27 nets, then 0); electrical round: the driver of
                        u_bank_01 A_ADDR[0] buffered, 1 net routed again (2 to 0);
                        late round: 375 cells, 355 nets routed again (2,836 to 0);
                        its antenna round (10 nets) stopped with DRT-0352, and the
                        session of its own took them to 1 and 0
   final        183     fill, GDS with seal ring; 43,412 cells, 62.27%
   ===========  ======  ==================================================================

The electrical round listed the same pin as in the clean run of 08df5fb
and now buffered it:

::

   u_core.u_engine.u_band.u_bank_01.u_macro/A_ADDR[0] on net2861 (driver wire2862 sg13g2_buf_1): buffered
   nets buffered: 1

The ECO's repair passes began from setup -1.386 ns (func, slow) and hold
-0.567 ns (capture, fast) on the flow's extraction, as in 08df5fb.

3 Figures
=========

The table gives the sign-off figures of this run against release 1.3.

.. table:: Sign-off figures, release 1.4 against release 1.3

   =================================  ===================  ===================
   Item                               33588f7 (rel. 1.3)   424a07e (rel. 1.4)
   =================================  ===================  ===================
   Setup WNS, func/capture, slow      0 ns                 0 ns
   Output budgets, slow / fast        +0.133 / +3.485 ns   +0.056 / +3.475 ns
   Output hold, fast                  +0.074 ns            +0.051 ns
   Hold WNS, slow                     +0.162 ns            +0.190 ns
   Hold WNS, typical                  +0.105 ns            +0.127 ns
   Hold WNS, fast (every mode)        +0.050 ns            +0.025 ns
   Recovery, slow / removal, fast     +3.961 / +0.482 ns   +4.076 / +0.490 ns
   Slew / load / fanout               0 / 0 / 0            0 / 0 / 0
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
u_core.u_engine.s5_row_first_reg/SCD in shift (+0.025 ns), the worst
setup endpoint the lockup latch scan_lockup_1_1 (0 ns, borrowing), and
the narrowest output budget mod_data[15] (+0.056 ns at the slow corner).
Apart from the electrical item and the typical-corner hold (+0.126 ns
in 08df5fb), every figure equals that of the clean run of 08df5fb to
the digits given.

4 Crossings
===========

The scan_en entry failed as before, with the notes "scan_en is taken
as 0, so paths along the scan chains are not searched", and
crossings.tsv has no row from scan_en. The tool row stays (run record
'scan_en crossing into the OCC synchronizers'). signoff is 1.6d.

5 Own checks
============

The table gives each own check of the run and whether it rejected its
damaged input.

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
   picture                     drawn from the final DEF                            none
   capture pulses with SDF     slow: narrowest clk_core 4.822, clk_mod 5.549,      rejected
                               mod_clk_out 5.546 ns; fast: 4.471, 5.225,
                               5.226 ns; 2 pulses each
   ==========================  ==================================================  ===============

The clock tree report on the final database (slow corner, sign-off's
extraction) reads clk_core at 2.929 to 3.790 ns (skew 0.521 ns), with
the loader (u_core.u_engine.u_loader.low_half[11]) latest and the host
FIFO's write-pointer synchronizer earliest, as in 08df5fb. clk_mod reads
2.157 to 2.582 ns (0.166 ns), and at the fast corner clk_core 1.685 ns
(0.258 ns) and clk_mod 1.100 ns (0.084 ns). The insertion is 0.290 ns
over its limit and stands in signoff/pending.

The picture that the run's ``make signoff`` drew (scripts/layout_picture.py,
from the final DEF) is committed as runs/sre_chip_layout.png, the
README's picture.

6 What the run did not settle
=============================

- The clk_core insertion (own check, pending row). The sixth attempt
  (run record 'clock tree rebuilt for global routing') was built after
  this run's commit and is not in it.
- The scan_en crossing (tool row).
- The kit's extra DRC rules were not run on this GDS. The run of
  08df5fb, whose layout differs by one buffer and its net, gave 0
  markers (run record 'clean make signoff run at 08df5fb', section 8).
- A simultaneous-switching simulation of the right-edge pads and ATPG
  were not run.
