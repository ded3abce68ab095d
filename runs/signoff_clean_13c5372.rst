.. ====================================================================
.. signoff_clean_13c5372.rst   clean make signoff run at 13c5372
.. ====================================================================

=================================================
Run record: clean ``make signoff`` run at 13c5372
=================================================

A fresh clone of commit 13c5372, with build/ an empty folder, ran
``make signoff THREADS=10`` with an empty HOME, from synthesis to the
sign-off run and every own check. It started at 15:24; the sign-off run ended at
about 17:45 and the own checks at 18:33. Nothing in the clone was changed while it
ran. Against release 1.1 (1b25ca1, the run record 'clean make signoff
run at 1b25ca1') the flow differs in the tree's test-clock balance, the
route stage (detailed routing in a session of its own) and the ECO
(slew buffers, the late round, input-port hold, the via round); the RTL
and constraints are those of 1b25ca1. It is the first clean run of that
flow to complete.

1 Verdict
=========

::

   SIGNOFF FAIL sre_chip (not signed off): 27 passed; failed: slack;
   open: crossings; not applicable: frozen, rebuilt, levels, faults, record

slack failed on one endpoint at the fast corner, in all three modes::

   fail hold/func/fast_1p32V_m40C: -0.009156 ns (at least 0),
     u_core.u_engine.table_write_data[24]_reg/Q to
     u_core.u_engine.u_warp_table.u_warp_table.u_macro/A_DIN[24];
     1 of 13274 endpoints miss, by 0.009156 ns in all

(shift -0.009186 ns, capture -0.009156 ns, the same path). Every other
slack item passes, setup included. crossings stays open under its tool
row (section 5). record wrote 14 figures to runs/signoff.csv and
compared none, since ``make signoff`` records them.

2 Stages
========

.. table:: Stages of the run (seconds of tool time at 10 threads)

   ===========  ======  ==================================================================
   Stage        Time    Result
   ===========  ======  ==================================================================
   synth        21      31,632 cells (31,582 logic cells, 6,402 registers)
   floorplan,   14      3,080 um die; four chains of 1,598 flops
   scan, pdn
   place        85      38,462 cells, 59.18%
   cts          217     41,684 cells, 61.48%
   route        4,365   global route 99 s; repair at global route -2.141 to -1.080 ns
                        on the estimate (397 slew and 177 load violations, 437
                        buffers, 583 cells sized, hold +0.019 ns); detailed routing in
                        its own session: 22,394, 6,255, 5,297, 246, 1, 0 violations;
                        antenna round (189 nets) 8,340 to 0 violations, 10 antenna
                        nets left
   eco          2,606   412 cells added, sized or moved and 172 removed in the first
                        round, 164 nets routed again (2,371 to 0 violations; antenna
                        rounds 23, 5, 1, 0 nets); electrical round 1 net; late round
                        19 cells (2 slew buffers, hold cells, 6 input-port delay
                        cells), 10 nets routed again; no via pair
   final       136      fill, GDS with seal ring; 42,817 cells, 61.99%
   ===========  ======  ==================================================================

The route stage's counts differ from those of the run record 'Release
1.2 trial' (21,966 violations after the first pass there): that routed
database came from the route stage of an earlier commit, whose placement
and tree differ in the test-clock balance.

.. table:: Accept step of the ECO (func, the flow's extraction)

   ==========================  =========  =========
   Figure                      Routed     ECO
   ==========================  =========  =========
   Setup WNS, slow (ns)        -1.349     0.000
   Setup TNS, slow (ns)        -12.786    0.000
   Hold WNS, slow (ns)         -0.176     +0.069
   Hold WNS, fast (ns)         -0.106     +0.001
   ==========================  =========  =========

3 Figures
=========

.. table:: Sign-off figures, 13c5372 against release 1.1

   =================================  ========================  ========================
   Item                               1b25ca1 (release 1.1)     13c5372
   =================================  ========================  ========================
   Setup WNS, func and capture, slow  -0.425 ns (39 endpoints)  0 ns (lockup latch
                                                                borrowing)
   Setup, shift; typical; fast        pass                      pass
   Output budgets, slow / fast        +0.138 / +3.567 ns        +0.134 / +3.485 ns
   Output hold, fast                  +0.076 ns                 +0.076 ns
   Hold WNS, slow / typical / fast    +0.096 / - / +0.022 ns    +0.081 / +0.018 /
                                                                -0.009 ns (1 endpoint)
   Recovery / removal, slow           +4.244 / +1.381 ns        +3.972 / +1.329 ns
   Slew / load / fanout               0 / 0 / 0                 0 / 0 / 0
   Antenna                            3 nets                    0
   Router violations, DRC             0, 0                      0, 0
   LVS                                1 short                   pass
   clk_in port skew, func slow        0.125 ns                  0.115 ns
   clk_scan port skew, shift slow     1.276 ns (limit 1.2)      0.191 ns
   Clock slew, typical                129.5 ps                  126.6 ps
   IR drop                            0.26% / 0.05%             0.26%
   Power, workload, typical           44.53 mW                  44.52 mW
   Placed cells, utilization          42,623, 61.97%            42,817, 61.99%
   Wire length                        3.68 m                    3.69 m
   =================================  ========================  ========================

The path of the hold miss runs from the engine's warp-table write-data
register through hold2911 (sg13g2_dlygate4sd3_1, 0.292 ns) and
load_slew1915 (sg13g2_buf_4) into the warp-table SRAM's data input,
whose hold time is 0.383 ns at the fast corner. The same endpoint is
the worst hold endpoint at every corner (+0.081 ns slow, +0.018 ns
typical).

4 Cause of the hold miss
========================

The ECO's late round repaired hold at the fast and typical corners with
HOLD_MARGIN (0.04 ns): its func fast passes read -0.025 ns before and
+0.041 ns after, and no pass of the round touched this path (the 10
nets that it unrouted are others). The flow's extraction of the ECO's
result reads +0.0013 ns at this endpoint (eco/rerouted_fast.spef), and
sign-off's extraction -0.0092 ns: the capture clock at the SRAM's
A_CLK arrives 0.029 ns later and the data 0.018 ns later in sign-off's
reading than in the flow's. Between the late round and sign-off the
endpoint lost 0.050 ns, of which 0.040 ns between the round and the
flow's own extraction after the last routing. That part was not traced
to a net; the round's timing sees the nets that it changed on an
estimate, and the SPEF that it read was not kept.

Fix (69e421f): the late round's hold and residual passes keep
ECO_LATE_HOLD_MARGIN = 0.08 ns, which covers the 0.050 ns with 0.03 ns
to spare; the first round keeps 0.04 ns. The clean run of that commit
is the run record 'clean make signoff run at 69e421f'.

5 Crossings
===========

The scan_en entry failed as before ("matches no crossing that an
earlier entry has not taken"), with the notes "scan_en is taken as 0,
so paths along the scan chains are not searched" and the same for
scan_in[0] to scan_in[3]. crossings.tsv has no row from scan_en. The
tool row stays (run record 'scan_en crossing into the OCC
synchronizers'); signoff is 1.6d, as in that record.

6 Own checks
============

.. table:: Own checks of the run

   ==========================  ==================================================  ===============
   Check                       Result                                              Damaged input
   ==========================  ==================================================  ===============
   scan flush                  pass, four chains of 1,598 flops                    rejected
   clock tree report           clk_core slow 3.884 / 0.691 ns FAIL; fast 1.693 /   rejected
                               0.297 ns; clk_mod slow 2.609 ns, fast 1.116 /
                               0.076 ns
   utilization                 52.89% at the floorplan, 61.99% final               rejected
   TopMetal2 spacing           0 violations                                        rejected
   idle power                  5.46% of full load (typical corner)                 rejected
   scan description            4 chains traced, equal to the stitched chains       rejected
   throughput                  15.07 pixels a core cycle on the RTL and netlist    rejected
   capture pulses (no delays)  pass, 2 pulses in each of 64 captures a clock;      rejected (both)
                               both synchronizers follow scan_en
   four-state (xcheck)         pass, 9 control outputs known, 7 ring reads         rejected
   views, views-check          written, and read back                              rejected (each)
   picture                     42,817 standard cells; 33 bins of 40 um at 70%      none
                               or more
   capture pulses with SDF     slow: narrowest clk_core 4.817, clk_mod 5.553,      rejected
                               mod_clk_out 5.547 ns; fast: 4.470, 5.225,
                               5.223 ns; 2 pulses each
   ==========================  ==================================================  ===============

The clock tree report is the only own check that failed; ``make
signoff`` exited 1 on it and on the sign-off verdict.

7 What the run did not settle
=============================

- Hold at one SRAM data input, -0.009 ns at the fast corner (sections
  3 and 4).
- The clk_core tree's insertion and skew at the slow corner (own
  check, section 6), after four attempts (run record 'clock tree
  rebuilt for global routing').
- The scan_en crossing (tool row).
