.. ====================================================================
.. lvs_via_pairs.rst   LVS short at two Via1 cuts
.. ====================================================================

=========================================
Run record: LVS short at two Via1 cuts
=========================================

1 The short
===========

The lvs check of the clean run at 1b25ca1 (run record 'Release 1.1',
section 5) reported one short, between _16225_ (driven by _41016_) and
_16256_ (driven by _41048_). The two nets come closest at _41049_
(sg13g2_nor3_1), where they enter inputs B and C through two Via1 cuts
0.22 um apart, the kit's minimum Via1 spacing. The check's Magic
extraction joins those two pins of that instance at the top level
(``merge "i17423/C" "i17423/B"`` in its extraction), while a reading of
the final GDS round both nets found no shape that joins them. That
record left the cause open.

2 Cause
=======

The check extracts the layout with Magic and the kit's Magic
technology. Its GDS input rules for the Via1 layer grow each cut by
5 nm, then grow by 105 nm and shrink by 105 nm (which closes gaps),
then shrink and grow by 95 nm (which drops slivers). Two cuts whose
edges face each other across 0.22 um are 0.21 um apart after the first
step, and growing each by 105 nm makes them abut: they become one
contact, and the Metal1 and Metal2 under it one net. The kit's DRC
allows that spacing, and the check's DRC passed this layout. This was
read from the technology; Magic was not run on a test layout here.

scripts/via_pairs.py lists, from a routed database, every pair of Via1
cuts of different nets (signal wires and the power grid's vias) that
face each other across 0.22 um or less over at least 0.19 um, which is
what that rule joins. Run on the final databases of three runs:

.. table:: Via1 pairs of different nets and the lvs result

   ==========================  ===========  =====  ========================
   Final database              Via1 cuts    Pairs  lvs check
   ==========================  ===========  =====  ========================
   284a45e (release 1.0)       262,394      0      pass
   1b25ca1 (release 1.1)       262,519      1      1 short, _16225_/_16256_
   Trial D (cb014e0 ECO)       262,559      1      1 short, _16225_/_16256_
   ==========================  ===========  =====  ========================

The one pair of 1b25ca1 is _16225_ at (2,047.620, 957.905) um and
_16256_ at (2,048.030, 957.905) um, gap 0.220 um: the two nets of the
short, at the nor3 named above. The report thus finds the one bad
layout among the three and nothing on the good one.

3 Fix in the flow
=================

First form (8e6acd8): the router kept Via1 cuts 0.23 um apart for the
whole route, by raising the plain Via1 spacing rule in the session's
database before pin access (the kit's files unchanged). On the
clock-tree database of 8e6acd8 the detailed router's first pass ended
with 14,523 violations (22,232 at 1b25ca1) and the router then stopped
with DRT-0206 (checkConnectivity error). The rule was taken out
(539b824), since the stop was put down to it. That was wrong: the
clean run at a915dbd, without the rule, stopped in the same way, and
both logs show the cause earlier on: the hold repair at global route
moved a tie cell (u_core.u_engine.u_band.u_bank_11.u_macro_465) and
its incremental routing lost that net's segments (GRT-0304, "Fail to
restore routing segments from guides for net net464", then EST-0026,
missing route to its L_LO pin). The route stage now runs a full global
route before detailed routing (see the run record 'Release 1.2
trial'). Whether the whole-route rule serves was therefore not decided.

Second form (a915dbd): the ECO stage ends with a via round. After the
ECO's routing and its electrical round, via_pairs.py lists the pairs
on the rerouted database; if there are any, one signal net of each
loses its wire and is routed again (flow/eco_route.tcl) with the
router keeping Via1 cuts 0.23 um apart in that session only
(ECO_VIA1_SPACING; flow/cut_spacing.tcl). The final stage writes the
same report for the final database, and make signoff builds it.

On the ECO database of trial D, _16256_ alone was routed again in that
way, by a scratch copy of flow/eco_route.tcl with the rule and no
antenna round (8 threads), before the via round was written: global route 84 s, detailed route 250 s, four passes
with 9, 1, 7 and 0 violations, and via_pairs.py then read 262,557 Via1
cuts and no pair. The net over the antenna ratio that the database
already had stayed; the via round runs the ECO's antenna rounds as
well.

4 Result
========

The clean run at a915dbd stopped in the route stage (above), so no
clean run has yet read the via round. In the scratch build of the run
record 'Release 1.2 trial' (the flow of 24b550e from that run's
global-route database) the ECO's report read no pair after its
routing, so the via round did not run, and the final database has none
of its 262,034 Via1 cuts in a pair. The lvs check of that build passed
(0 opens, 0 shorts; 128,869 instances, 42,602 nets and 52 ports
compared). Whether a routed layout has a pair is a matter of where the
router's access lands, so the via round stays for the layouts that do.
