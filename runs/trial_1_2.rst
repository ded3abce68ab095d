.. ====================================================================
.. trial_1_2.rst   scratch build of the flow after release 1.1
.. ====================================================================

=================================
Run record: Release 1.2 trial
=================================

1 What ran
==========

Three flow changes came after release 1.1 (1b25ca1), besides the ECO
change of cb014e0 (trial D of the run record 'Repair of the routed
layout'):

- a915dbd: a test-clock balance after the tree (flow/cts_test.tcl;
  run record 'Clock tree rebuilt for global routing', sixth form), the
  ECO's antenna rounds repeated up to three times while a net is over,
  and the ECO's via round with the via-pair report (run record 'LVS
  short at two Via1 cuts').
- 24b550e: a full global route in the route stage before detailed
  routing.

A ``make signoff THREADS=7`` from a clean clone of a915dbd (empty HOME,
started 06:59) ran synthesis to the route stage's antenna repair and
stopped in detailed routing, after its first pass (14,535 violations),
with DRT-0206 (checkConnectivity error). Its log names the cause
earlier on: during the hold repair at global route, GRT-0304 "Fail to
restore routing segments from guides for net net464. The following
pins are not covered: u_core.u_engine.u_band.u_bank_11.u_macro_465/L_LO"
and then EST-0026, missing route to that pin. The repair's own
incremental routing lost the segments of a tie cell that its
legalization had moved. A scratch build of 8e6acd8 had stopped in the
same way at the same net, which the record of the via pairs first put
down to that commit's Via1 rule. The run at 1b25ca1 shows no GRT-0304.

This record is of a scratch build, not of a clean run. It took that
clean run's databases up to the route stage's global-route database
(global.odb, written after the antenna repair), and ran on it, in a new
session at 14 threads, the part of flow/route.tcl of 24b550e from the
new full global route on (global route, detailed route, the antenna
round). It then ran ``make final`` (ECO and final stages of 24b550e,
14 threads) and ``signoff run signoff/sre_chip.toml -j 14`` without
--record. Own checks other than the clock tree report were not run.
In the flow the full global route runs in the same session as the
repair, after a pin_access at its start; the trial's session ran no
pin_access first, so a clean run of 24b550e need not equal it.

2 Stages
========

.. table:: Stages of the trial (seconds)

   ==============  ======  ===========================================================
   Stage           Time    Result
   ==============  ======  ===========================================================
   synth to place  119     31,632 cells, as at 1b25ca1 (clean run at a915dbd, 7 threads)
   cts             224     test-clock balance: 3, 2 and 2 delay cells (clk_mod, clk_in,
                           clk_ring)
   route, repair   3,829   hold repair at global route took most of it; GRT-0304 on
                           net464 (clean run, 7 threads)
   route, rest     906     full global route 42 s; detailed route 646 s (21,966, 5,983,
                           5,382, 292, 3, 0 violations); antenna round 211 s (7,987,
                           2,102, 1,840, 40, 0); 17 antenna nets left (trial, 14 threads)
   eco             1,004   setup -1.343 to -0.150 ns, hold slow +0.070, fast -0.010 ns
                           on the stage's own extraction; 377 cells added, sized or
                           moved, 160 removed, 130 nets routed again (1,662, 647, 624,
                           22, 0 violations); antenna rounds: 28, 1, 0 nets; electrical
                           round: no net over a limit; via pairs: none; kept
   final           140     fill, GDS with seal ring; via pairs: none of 262,034 cuts
   ==============  ======  ===========================================================

3 Sign-off of the trial
=======================

``signoff run`` (signoff 1.6d, 14 threads) on the trial's final
database and GDS, with the pending rows of release 1.1 in place::

   SIGNOFF FAIL sre_chip (not signed off): 24 passed; failed: antenna,
   lvs, clocks, record; open: crossings, slack; not applicable: frozen,
   rebuilt, levels, faults

antenna, lvs and clocks failed only on their pending rows ("nothing
fails under the pending row ...: remove the row"): each of their items
passes. record failed since setup and the excepted endpoints differ
from the figures recorded for release 1.1. slack fails on setup at the
slow corner and on small hold misses at input ports; crossings keeps
its tool row (same result as before on this build).

.. table:: Sign-off figures, release 1.1 against the trial

   =================================  ========================  ==========================
   Item                               1b25ca1 (release 1.1)     Trial (24b550e flow)
   =================================  ========================  ==========================
   Setup WNS, func and capture, slow  -0.425 ns (39 endpoints)  -0.164 ns (17 endpoints,
                                                                0.791 ns in all)
   Setup, shift; typical; fast        pass                      pass
   Output budgets, slow / fast        +0.138 / +3.567 ns        +0.019 / +3.517 ns
   Hold, slow                         +0.096 ns                 +0.082 ns (shift +0.055)
   Hold, typical                      pass                      -0.016 ns func and
                                                                capture, -0.028 shift
   Hold, fast                         +0.022 ns (shift)         -0.028 func, -0.028
                                                                capture, -0.040 shift
   Output hold, fast                  +0.076 ns                 +0.064 ns
   Recovery / removal, slow           +4.244 / +1.381 ns        +4.088 / +1.326 ns
   Slew / load / fanout               0 / 0 / 0                 0 / 0 / 0
   Antenna                            3 nets                    0 nets
   Router violations, DRC             0, 0                      0, 0
   LVS                                1 short                   pass (0 opens, 0 shorts)
   clk_in port skew, func slow        0.125 ns                  0.117 ns
   clk_scan port skew, shift slow     1.276 ns (58 of 102)      0.172 ns (0 of 102)
   Clock slew, typical                129.5 ps                  127.0 ps
   IR drop (VSS / VDD)                0.26% / 0.05%             0.09% / 0.05%
   Power, workload, typical           44.53 mW                  44.51 mW
   Placed cells, utilization          42,623, 61.97%            42,674, 61.94%
   Wire length                        3.68 m                    3.68 m
   =================================  ========================  ==========================

The hold misses are all at input ports: scan_in[1] to the scan input
of u_core.u_engine.g_resample[14].u_resample.held_product[7]_reg
(through five sg13g2_dlygate4sd3_1 already) in every mode at the
typical and fast corners, and host_data[6] to u_host_rx.rise_data[6]
in capture at the fast corner; 1 to 3 endpoints each. The ECO's
residual hold passes read +0.041 ns at the fast corner on their own
estimate, and the stage's accept step, on the extraction after all of
its routing (two antenna rounds), -0.010 ns; the flow repairs hold at
the slow and fast corners only, and the typical corner reads worse
here. The setup misses are on u_coord's step_y to end_row and the
loader's read_row paths; the worst runs through an sg13g2_a221oi_1
that drives 49 fF with a 1.0 ns slew (0.92 ns), a weak gate on a long
net that the ECO, which only sizes, cannot change (the a221oi has one
size in the library).

The own clock tree report on this database (make clock-tree-report):
clk_core 3.940 ns insertion and 0.742 ns skew at the slow corner
(fail; 1.707 and 0.309 ns at the fast corner, pass), clk_mod 2.589 ns
and 0.150 ns (pass).

4 What this decides
===================

- The test-clock balance closes the clk_scan port skew in shift at
  every corner (0.172, 0.114 and 0.106 ns) and leaves the func figures
  as they were.
- No Via1 pair in this layout, and lvs passes; the via round had
  nothing to do here.
- The ECO's repeated antenna rounds left no antenna net.
- Open: setup (-0.164 ns), hold at input ports at the typical and fast
  corners (new here), the clk_core tree (own check), the scan_en
  crossing (tool row).
- A clean run of 24b550e has not run; the next release needs one.
