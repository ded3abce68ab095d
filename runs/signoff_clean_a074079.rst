.. ====================================================================
.. signoff_clean_a074079.rst   clean make signoff run at a074079
.. ====================================================================

=================================================
Run record: clean ``make signoff`` run at a074079
=================================================

A fresh clone of commit a074079, the head at the time, with build/ an
empty folder, ran ``make signoff THREADS=10`` with an empty HOME, from
synthesis to the sign-off run and every own check. It started at 19:24;
the sign-off run ended at about 21:26 and the own checks at 22:06.
Nothing in the clone was changed while it ran. This run is release 1.5.

a074079 is the first commit whose default flow builds the main-gate
form of the sixth clk_core attempt (394d272) and ends the ECO with the
closing rounds (run record 'ECO closing rounds'). The bench of this
commit has the idle_ring and idle_close cases, but not the reset cases
of fca4640, which came later.

1 Verdict
=========

::

   SIGNOFF OPEN sre_chip (not signed off): 28 passed; open: crossings;
   not applicable: frozen, rebuilt, levels, faults, record

- crossings: the scan_en synchronizer entry, the tool row of
  signoff/pending, with the same 'scan_en is taken as 0' note as in
  every run since 284a45e (signoff 1.6d).

Every other check passes. record wrote its figures to runs/signoff.csv
in the clone, and that file is committed as the release's.
``signoff run --release`` was not run, since an item is open.

Every own check passes and rejects its damaged input, the clock tree
report among them (section 5), and ``make signoff`` exited 0.

2 Stages
========

The table gives each stage's tool time at 10 threads.

.. table:: Stages of the run

   ===========  ======  ==================================================================
   Stage        Time    Result
   ===========  ======  ==================================================================
   synth        16      31,632 cells (31,582 logic cells)
   floorplan,   12      3,080 um die; four chains of 1,598 flops
   scan, pdn
   place        127     place/sre_chip.odb equal byte for byte to that of release 1.4
   cts          160     the main gate and the fetch gates s2 and s4 moved past the
                        warp table (1,134 of 1,691, 273 of 328 and 279 of 367 loads
                        beyond it); cts/sre_chip.odb equal byte for byte to that of
                        the sixth attempt's scratch build
   route        2,891   clk_core 3.138 to 3.392 ns at global route; detailed routing
                        27,715, 6,712, 6,110, 328 ... 0 violations; antenna 175 nets,
                        17 after one round, none under the wide rule;
                        route/sre_chip.odb equal byte for byte to that of the
                        scratch build
   eco          2,956   first round: 249 cells added, sized or moved and 154
                        removed, 81 nets routed again; electrical round: the driver
                        of table_write_data[16] buffered; late round: 327 cells,
                        284 nets routed again; closing round 1: 3 delay cells
                        (u_bank_00 and u_bank_01 A_DIN[2] at -0.039 and -0.040 ns,
                        rx_shift[0]), round 2: nothing under the margins
   final        128     fill, GDS with seal ring; 42,989 cells, 62.09%
   ===========  ======  ==================================================================

The ECO result equals that of the second scratch build of the run
record 'ECO closing rounds' (section 3.2) byte for byte, although that
build ran its stages at 4 and 7 threads: the flow gave the same
databases at each thread count used. Its closing report reads:

::

   items under the closing margins: 0

3 Figures
=========

The table gives the sign-off figures of this run against release 1.4.

.. table:: Sign-off figures, release 1.5 against release 1.4

   =================================  ===================  ===================
   Item                               424a07e (rel. 1.4)   a074079 (rel. 1.5)
   =================================  ===================  ===================
   Setup WNS, func/capture, slow      0 ns                 0 ns
   Output budgets, slow / fast        +0.056 / +3.475 ns   +0.300 / +3.523 ns
   Output hold, fast                  +0.051 ns            +0.100 ns
   Hold WNS, slow                     +0.190 ns            +0.233 ns
   Hold WNS, typical                  +0.127 ns            +0.128 ns
   Hold WNS, fast (every mode)        +0.025 ns            +0.060 ns
   Recovery, slow / removal, fast     +4.076 / +0.490 ns   +4.228 / +0.485 ns
   Slew / load / fanout               0 / 0 / 0            0 / 0 / 0
   Antenna                            0                    0
   Router violations, DRC             0, 0                 0, 0
   LVS                                pass                 pass
   clk_in port skew, func slow        0.102 ns             0.160 ns
   clk_scan port skew, shift slow     0.285 ns             0.140 ns
   Clock slew, typical                122.9 ps             126.7 ps
   IR drop (worst net)                0.07%                0.05%
   Power, workload, typical           44.90 mW             44.05 mW
   Placed cells, utilization          43,412, 62.27%       42,989, 62.09%
   Wire length                        3.71 m               3.71 m
   =================================  ===================  ===================

The worst hold endpoint at every corner is band_write_data[2] into the
A_DIN[2] pins of u_bank_00 and u_bank_01 (+0.060 ns at the fast corner),
behind the closing round's delay cells. The worst setup endpoint is the
lockup latch scan_lockup_1_1 (0 ns, borrowing), and the narrowest output
budget mod_data[12] (+0.300 ns at the slow corner).

Setup reads 0 ns in func and capture because the lockup latch
scan_lockup_1_1 borrows from its D pin (u_core.u_host_rx.fall_valid_reg/Q).
The table gives the worst setup slack between two flip-flops in each mode
at the slow corner, read from sign-off's path list of this run
(timing/MODE/slow_1p08V_125C/sta.tsv), latches and ports left out.

.. table:: Worst register-to-register setup slack, slow corner

   =======  ==========  =========================================================================================
   Mode     Slack       Path (launch flop to capture pin)
   =======  ==========  =========================================================================================
   func     +0.036 ns   u_core.u_engine.u_fetch.s3_shift[0]_reg/Q to u_core.u_engine.u_fetch.s4_top[0]_reg/D
   capture  +0.036 ns   u_core.u_engine.u_fetch.s3_shift[0]_reg/Q to u_core.u_engine.u_fetch.s4_top[0]_reg/D
   shift    +7.037 ns   u_core.u_occ_core.capture_armed_reg/Q to u_core.u_occ_core.pulse_count[1]_reg/D
   =======  ==========  =========================================================================================

In shift the worst such path is between the OCC control flops on the
clk_core pad clock. The scan paths from a flop to the next flop's SCD pin
at clk_scan have +35.720 ns or more, and those from a lockup latch
+16.131 ns or more.

4 Crossings
===========

The scan_en entry failed as before, with the note "scan_en is taken as
0, so paths along the scan chains are not searched", and crossings.tsv
has no row from scan_en. The tool row stays (run record 'scan_en
crossing into the OCC synchronizers'). signoff is 1.6d.

5 Own checks
============

The table gives each own check of the run and whether it rejected its
damaged input.

.. table:: Own checks of the run

   ==========================  ==================================================  ===============
   Check                       Result                                              Damaged input
   ==========================  ==================================================  ===============
   scan flush                  pass, four chains of 1,598 flops                    rejected
   capture pulses (no delays)  pass, 2 pulses in each of 64 captures a clock;      rejected (both)
                               both synchronizers follow scan_en (128 changes)
   four-state (xcheck)         pass, 9 control outputs known, 7 ring reads         rejected
   clock tree report           clk_core slow 2.708 to 3.360 ns, skew 0.335 ns;     rejected
                               fast 1.446 / 0.150 ns; clk_mod slow 2.553 / 0.138
                               ns, fast 1.093 / 0.057 ns; all pass
   utilization                 52.89% at the floorplan, 62.09% final               rejected
   TopMetal2 spacing           0 violations                                        rejected
   idle power                  5.77% of full load (typical corner)                 rejected
   scan description            4 chains traced, equal to the stitched chains       rejected
   throughput                  15.07 pixels a core cycle on the RTL and netlist    rejected
   views, views-check          written, and read back (13 reads pass)              rejected (each)
   picture                     drawn from the final DEF                            none
   capture pulses with SDF     slow: narrowest clk_core 4.823, clk_mod 5.549,      rejected
                               mod_clk_out 5.545 ns; fast: 4.475, 5.224,
                               5.223 ns; 2 pulses each
   ==========================  ==================================================  ===============

The clock tree report on the final database (slow corner, sign-off's
extraction) reads clk_core from 2.708 ns (the host FIFO's write-pointer
synchronizer) to 3.360 ns (u_core.u_engine.band_write_data[43]), within
the 3.5 ns limit, against 3.790 ns in release 1.4. The latest path
reaches the OCC mux at 0.755 ns and the main gate at 1.391 ns.

The picture that the run's ``make signoff`` drew (scripts/layout_picture.py,
from the final DEF) is committed as runs/sre_chip_layout.png, the
README's picture.

6 The kit's extra DRC rules
===========================

Sign-off leaves the kit's extra rule deck out of a design of over
10,000 cells. After the sign-off run, ``signoff run -j 4 --only drc`` with
a scratch copy of the configuration that sets extra_rules (its own
output folder, reading this run's GDS) ran 863 KLayout rules with
density: 0 markers, drc passes, 1,505 s. The 992 Pad.fR markers where a
bond pad meets its I/O cell are noted and not counted, as in every drc
run.

7 What the run did not settle
=============================

- The scan_en crossing (tool row).
- The bench cases of fca4640 (soft resets in a stalled stroke, with
  both gates closed and at their shortest) are not in this run; they
  passed on the RTL and at gate level on the scratch netlist of the run
  record 'ECO closing rounds'.
- A simultaneous-switching simulation of the right-edge pads and ATPG
  were not run.
