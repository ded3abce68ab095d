.. ====================================================================
.. eco_closing.rst   closing rounds at the end of the ECO
.. ====================================================================

================================
Run record: ECO closing rounds
================================

The scratch sign-off of the main-gate form (run record 'clock tree
rebuilt for global routing', sixth attempt) failed on three items that
the ECO had left. Each was already visible in the ECO's own readings of
its result, and none was announced. The ECO now ends with closing
rounds that read every mode and corner on the result's own extraction,
repair what is under the closing margins, route the changed nets and
read again.

1 The three misses
==================

1.1 Hold into u_bank_01 A_DIN[2]
--------------------------------

The path runs from u_core.u_engine.band_write_data[2]_reg through the
long-wire buffer wire2076 to the A_DIN[2] pins of u_bank_00 and
u_bank_01. The SRAM's hold arc from A_CLK is large (0.967, 0.587 and
0.380 ns at the slow, typical and fast corners). The flow and sign-off
read the same path on the ECO result as follows.

.. table:: band_write_data[2] into u_bank_01 A_DIN[2], hold slack (ns)

   ===============================  ========  ========  ========
   Reading                          Slow      Typical   Fast
   ===============================  ========  ========  ========
   Flow, route stage                                    -0.037
   Flow, ECO result                 -0.016    -0.022    -0.038
   Sign-off, ECO result             -0.018    -0.022    -0.034
   ===============================  ========  ========  ========

At the fast corner the two readings differ only in the extraction:

.. table:: The same path at the fast corner, ECO result (ns)

   ====================================  ========  ========
   Item                                  Flow      Sign-off
   ====================================  ========  ========
   Launch clock at the register          1.267     1.283
   Data at A_DIN[2]                      1.624     1.641
   Capture clock at A_CLK                1.309     1.323
   Reconvergence pessimism               -0.078    -0.078
   Library hold time                     0.380     0.380
   Slack                                 -0.038    -0.034
   ====================================  ========  ========

The path failed from the route stage on, and every hold pass of the ECO
reported it mended. The late round's fast hold pass started at -0.036 ns
on this endpoint, inserted 261 hold cells and ended at +0.080 ns, but
none of the cells went on this path, and the residual passes went from
-0.186 ns to +0.080 ns with no cell at all. Run again on the ECO result,
repair_timing ends the same way. Afterwards the register's output net
reads 0.195 pF (0.099 pF extracted), so that net has lost its extracted
parasitics, the endpoint shows +0.197 ns, and no cell stands on the
path. Reading the extraction again gives -0.038 ns. A delay cell placed ahead
of the pin by insert_buffer -load_pins mends it, since the setup slack
there is 7.8 ns.

1.2 Load on table_write_data[16]_reg/Q
--------------------------------------

The flow's extraction read 315.7 fF and sign-off's 318.5 fF, against the
300 fF limit of sg13g2_sdfrbpq_1. The net was not touched by the ECO.
Its electrical round read the violation and left it as a "port or clock
net": the timer names the net u_core.u_engine.table_write_data[16], the
database keeps the brackets escaped, and the lookup by the plain name
found nothing. The slew buffers looked nets up the same way and skipped
such nets without a word. Both now try the escaped name too.

1.3 Antenna on band_write_data[16]
----------------------------------

The late round's routing left 8 antenna nets. repair_antennas mended 7
in its first round. On the last, the gate over the ratio was hold3626/A
(a late-round hold cell, ratio 493.68 on Metal3 against 200). The three
rounds left the net's two diodes (ANTENNA_699 and ANTENNA_700) beside
wire2121/A, about 570 um away at the other end of the net, so the net
stayed over. The routing session's
check said so after the last round (route_late.log, "Found 1 net
violations"), and the ECO went on.

2 Closing rounds
================

After the late round and the Via1 spacing step, each closing round

1. extracts the result at the slow, typical and fast corners;
2. reads every mode at every corner (eco_check.tcl): hold endpoints under
   the hold margin, setup endpoints under the setup margin at the slow
   corner, and, in the func session at the slow corner, every signal
   net's load against its driver's Liberty limit, slew violators, fanout
   and check_antennas;
3. lists the items (eco_close.py) and stops when there are none, or
   after the last round;
4. buffers the drivers of listed loads and slews (eco_electrical.tcl),
   sizes setup in the listed modes (repair.tcl), puts a delay cell ahead
   of each listed hold endpoint and a diode beside each listed antenna
   gate (eco_close_fix.tcl);
5. routes the changed nets with the antenna rounds and the Via1 spacing
   step, and goes back to 1.

A delay cell goes ahead of a hold endpoint only where every mode leaves
at least 0.5 ns of setup slack there at the slow corner. Lockup latches
read 0 ns of setup, since they borrow, and are not listed. An antenna
item on a net under the wide rule is listed and left, since a new pin
would take off the wires that the ECO holds (the route stage stops when
such a net is over). A round that changes no cell ends the loop. The last reading is written to
eco/close.rpt and printed in the ECO's log, so that an item still under
a margin reaches sign-off by name. ECO_CLOSE_ROUNDS sets the number of
repair rounds (2).

2.1 Margins
-----------

The margins come from the two extractions of the same layouts. On the
ECO results of 424a07e's clean run and of the main-gate scratch build,
the flow's slack per endpoint was compared with sign-off's (its slack
table) in every mode.

.. table:: Flow's slack minus sign-off's, endpoints under 0.1 ns (ns)

   ==================  ================  ================  =====================
   Reading             424a07e           Main-gate form    Margin
   ==================  ================  ================  =====================
   Hold, fast corner   -0.014 to +0.026  -0.011 to +0.016  0.03
   Hold, typical       0.000             0.000             (same extraction)
   Hold, slow corner   (none)            +0.001 (2 ends)   0.03
   Setup, slow corner  +0.024 to +0.028  +0.010 to +0.035  0.05
   ==================  ================  ================  =====================

A positive figure is a flow reading above sign-off's. Over all endpoints
the flow read hold up to 0.026 ns high at the fast corner and 0.034 ns
high at the slow corner (on endpoints far from the limit), and setup up
to 0.044 ns high. The hold margin of 0.03 ns covers the largest figure
at the fast corner, where hold binds, and the setup margin of 0.05 ns
the largest setup figure. At the typical corner both tools extract at
the kit's nominal values and agreed to 0.0001 ns.

Loads were compared net by net in the same way. Sign-off's total net
capacitance at the slow corner was 0.00% to 0.90% above the flow's on
every net over 100 fF (1,795 and 1,877 nets), so a load counts from its
limit divided by 1.01.

3 Runs
======

3.1 Closing rounds on the scratch ECO result
--------------------------------------------

The closing rounds were run alone on the ECO result of the main-gate
scratch build, the layout whose sign-off had failed (7 threads). Its
first reading is the check failing on a known bad input: it lists all
three misses.

.. table:: Closing rounds on the main-gate scratch ECO result

   =====  ======================================================  ===============================
   Round  Items read                                              Repair
   =====  ======================================================  ===============================
   1      hold: u_bank_00 and u_bank_01 A_DIN[2] (-0.037 and      3 delay cells, 1 buffer, 1 diode,
          -0.038 ns, fast), rx_shift[0] (+0.014 ns, fast);        6 nets routed again (8 minutes)
          setup: 5 walk_row registers (+0.032 to +0.048 ns);
          load: table_write_data[16]_reg/Q (315.7 fF);
          antenna: hold3626/A
   2      none                                                    (none)
   =====  ======================================================  ===============================

That result then went through the final stage, ``signoff run`` and
every own check in a scratch build of its own (8 threads), at 85b81b1
with the main-gate switches. The sign-off run ended:

::

   SIGNOFF OPEN sre_chip (not signed off): 28 passed; open: crossings;
   not applicable: frozen, rebuilt, levels, faults, record

slack passed 57 of 57 items, electrical 28 of 28 and antenna 1 of 1, and
the crossings item is the scan_en tool row, tried again with the same
result. The three misses are gone:

.. table:: The three misses before and after the closing rounds

   ================================  ======================  ======================
   Item                              Before                  After
   ================================  ======================  ======================
   Hold, slow / typical / fast       -0.018 / -0.022 /       +0.236 / +0.130 /
                                     -0.034 ns               +0.062 ns
   table_write_data[16]_reg/Q load   318.5 fF                buffered, no pin over
   Antenna                           band_write_data[16],    0 nets
                                     ratio 493.68
   ================================  ======================  ======================

Every own check passed on its final database: clock tree report
(clk_core 3.360 / 0.335 ns slow and 1.445 / 0.150 ns fast, clk_mod
2.555 / 0.138 ns slow), utilization (52.89% at the floorplan), TopMetal2
spacing (0 violations), idle power (5.77% of full load), scan flush,
capture pulses, the four-state run, capture pulses with the SDF (clk_core
narrowest 4.823 ns slow and 4.475 ns fast), throughput (15.07 pixels per
core cycle on the RTL and the netlist) and the views' read-back, each
also rejecting its damaged input.

The kit's extra DRC rules, which sign-off leaves out of a design of this
size, were run on this build's GDS by ``signoff run --only drc`` with a
scratch copy of the configuration that sets extra_rules (its own output
folder, 4 threads): 863 KLayout rules with density, 0 markers, drc
passes, 1,568 s. The 992 Pad.fR markers where a bond pad meets its I/O
cell are noted and not counted, as in every drc run.

3.2 Whole ECO of the main-gate form
-----------------------------------

The whole ECO of the main-gate form's routed database was run again with
the new flow (7 threads, 58 minutes). Its electrical round buffered the
driver of table_write_data[16]. The closing rounds then read:

.. table:: Closing rounds in the whole ECO of the main-gate form

   =====  ======================================================  ===============================
   Round  Items read                                              Repair
   =====  ======================================================  ===============================
   1      hold: u_bank_00 and u_bank_01 A_DIN[2] (-0.039 and      3 delay cells, 2 nets routed
          -0.040 ns, fast), rx_shift[0] (+0.027 ns, fast);        again (6 minutes)
          setup: 5 walk_row registers (+0.032 to +0.048 ns)
   2      none                                                    (none)
   =====  ======================================================  ===============================

The ECO's own reading of its result was setup 0 ns and hold +0.233 ns
(slow) and +0.057 ns (fast) in func. The final stage, ``signoff run`` and
the own checks then ran at 337cc2c in the same scratch build (7
threads). The sign-off run ended SIGNOFF OPEN with 28 passed and the
crossings item open on the scan_en tool row alone: hold +0.233 / +0.128 /
+0.060 ns at the slow, typical and fast corners, setup 0 ns (lockup
latch borrowing), output budgets +0.300 / +3.523 ns, output hold +0.100
ns, clk_in port skew 0.160 ns, clock slew 126.7 ps and 42,989 cells.
Every own check passed on its final database: clk_core 3.360 / 0.335 ns
at the slow corner and 1.446 ns at the fast corner, clk_mod 2.553 /
0.138 ns, idle power 5.77%, capture pulses with the SDF 4.823 / 4.475
ns, TopMetal2 spacing 0 violations, scan flush, the four-state run,
throughput and the views' read-back.

Both scratch ``make signoff`` runs exited 1 with every check passed. The
target printed the last line of a summary file that signoff 1.6d does
not write, and under the shell's -e that failing line ended the recipe.
It now prints the verdict from report.json (4a4579e).

3.3 Clean run
-------------

The clean run of release 1.5 (run record 'clean make signoff run at
a074079', 10 threads) gave an ECO result equal byte for byte to that
of section 3.2, with the same closing rounds (3 delay cells in round
1, nothing in round 2), and the same sign-off figures.

4 Not checked
=============

The margins rest on two layouts. The closing rounds do not repair
fanout (none was over in either run), and a hold endpoint whose setup
slack is under 0.5 ns is listed but not repaired.
