.. ====================================================================
.. crossings_scan_en.rst   scan_en crossing into the OCC synchronizers
.. ====================================================================

==============================================================
Run record: scan_en crossing into the OCC synchronizers
==============================================================

1. Design
=========

Each on-chip clock controller (``u_core.u_occ_core`` on clk_core,
``u_core.u_occ_mod`` on clk_mod) takes the fall of the scan_en pad
through a two-stage synchronizer on its pad clock and then lets exactly
two functional pulses through. In the final netlist both first stages
read the scan_en pad through the same buffer chain (net7296), and the
second stage feeds the OCC's pulse counter. The registers are listed
below.

.. table:: Synchronizer registers in the final netlist

   =====================================================  ===============  ========  ==========
   Register                                               Cell             Clock     D
   =====================================================  ===============  ========  ==========
   u_core.u_occ_core.u_sync_scan_en.stage1_reg            sg13g2_dfrbpq_1  clk_core  scan_en
   u_core.u_occ_core.scan_en_sync_reg                     sg13g2_dfrbpq_1  clk_core  stage1
   u_core.u_occ_mod.u_sync_scan_en.stage1_reg             sg13g2_dfrbpq_1  clk_mod   scan_en
   u_core.u_occ_mod.scan_en_sync_reg                      sg13g2_dfrbpq_1  clk_mod   stage1
   =====================================================  ===============  ========  ==========

The sign-off configuration lists the crossing as a synchroniser from
scan_en to ``u_core.u_occ_*.u_sync_scan_en.stage1*`` in the shift mode.
The shift constraints give scan_en no input delay and bound it with
``set_max_delay 8.474 -ignore_clock_latency`` and a hold false path, so
the crossing search should take it as asynchronous there.

2. Crossings check at 4dde993
=============================

The clean run of 4dde993 left this entry as the only failed item of the
crossings check. The check was run again on the same final database
(``signoff run signoff/sre_chip.toml --only crossings -j 2`` into a
scratch folder), and it read the same crossings.tsv, byte for byte
after sorting::

   OPEN  crossings    18 of 19 items passed, 14 s
     fail synchroniser/scan_en: scan_en, u_core.u_occ_*.u_sync_scan_en.stage1*:
          matches no crossing that an earlier entry has not taken
     note: scan_en is taken as 0, so paths along the scan chains are not searched
     note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
     (and the same for scan_in[1] to scan_in[3])

crossings.tsv holds 13,267 rows and none from scan_en. The only
rows that reach the synchronizers come from rst_n::

   capture  rst_n  asynchronous  u_core.u_occ_core.u_sync_scan_en.stage1_reg  clk_core  other/rst_n#2
   capture  rst_n  asynchronous  u_core.u_occ_mod.u_sync_scan_en.stage1_reg   clk_mod   other/rst_n#2
   func     rst_n  asynchronous  u_core.u_occ_core.u_sync_scan_en.stage1_reg  clk_core  other/rst_n
   func     rst_n  asynchronous  u_core.u_occ_mod.u_sync_scan_en.stage1_reg   clk_mod   other/rst_n
   shift    rst_n  asynchronous  u_core.u_occ_core.u_sync_scan_en.stage1_reg  clk_core  other/rst_n#2
   shift    rst_n  asynchronous  u_core.u_occ_mod.u_sync_scan_en.stage1_reg   clk_mod   other/rst_n#2

and six more of the same kind end on the two ``scan_en_sync_reg``.
unlisted.toml is empty, so the search found no crossing without an
entry either.

The case analysis that each mode's search used is that of the SDC as
the tool read it back (read.sdc of each mode). It is given in the
following table.

.. table:: Case values read by the crossing search

   =======  ==========  ==============  ========================================
   Mode     scan_en     test_mode       Other
   =======  ==========  ==============  ========================================
   func     0           0
   shift    free        1               u_mux_scan.u_cell/S = 1 in both OCCs
   capture  0           1
   =======  ==========  ==============  ========================================

The project holds scan_en in no mode where the entry applies. The only
other place where the configuration fixes scan_en is the scan entry::

   [[inserted]]
   hold   = { scan_en = 0, test_mode = 0 }
   ports  = ["scan_in*", "scan_out*"]
   stage  = "layout"

The tool's help places ``[[inserted]]`` under the equiv and rtl checks
("Scan, test points or isolation that the RTL lacks are compared in
functional mode"), and gatesim holds netlist-only inputs as it says. The
equiv and rtl checks of the clean run note "compared only with scan_en =
0, test_mode = 0". On the crossing search the help says only "Searched
in the final netlist for each mode, with its case analysis (hold scan
and test muxes with it)" and lists scan paths as not judged. It does not
say that inserted ports or scan enables are tied, which the notes above
show it does.

3. Cause
========

Four further runs of the crossings check separated the project's
settings from the tool's own handling of scan. Each read a scratch copy
of the configuration with one change, and none of the copies was kept.
Their results are compared below.

.. table:: Crossings check on one change at a time

   ==============================  ===================  ==============  ============  =================
   Run                             Database             scan_en note    scan_en rows  scan_en entry
   ==============================  ===================  ==============  ============  =================
   Configuration as committed      final                taken as 0      0             fail (open)
   scan_en out of the hold         final                taken as 0      0             fail (open)
   No ``[[inserted]]`` entry       final                taken as 0      0             fail (open)
   Database before scan            floorplan            none            2             pass, 2 crossings
   Pending row reworded            final                taken as 0      0             fail (open)
   ==============================  ===================  ==============  ============  =================

On the floorplan database, whose flops are not yet scan flops, the
unchanged configuration finds both crossings in shift::

   shift  scan_en  asynchronous  u_core.u_occ_core.u_sync_scan_en.stage1_reg  clk_core  synchroniser/scan_en
   shift  scan_en  asynchronous  u_core.u_occ_mod.u_sync_scan_en.stage1_reg   clk_mod   synchroniser/scan_en

(the lockup-latch entry fails there, because that database has no
latches). scan_en is therefore tied by the tool as soon as it reaches
the SCE pins of scan flops, in every mode and whatever the hold or the
case analysis says. The same net also feeds the two synchronizers, so
the tie hides a crossing that the design has. The entry's pattern is
right, and no hold or case value of the project causes it. The item
stays open as a tool fault in signoff/pending, with its reason
reworded to these facts, and the configuration is unchanged.

4. Stand-in check
=================

The capture-pulse testbench now also watches both synchronizers on the
final netlist across every change of scan_en while capture is swept.
For each OCC and each change it requires:

- the first stage's D input equal to scan_en 1 ps after every change of
  scan_en and of the input itself,
- no pad-clock edge between the change and the edge at which the first
  stage takes it,
- exactly one change of each stage, and the output change at the second
  pad-clock edge, counting the sampling edge as the first.

A new fault target builds a copy of the netlist in which the clk_mod
first stage reads the clk_core first stage instead of scan_en
(``scan_netlist.py sync``). The input then moves on clk_core edges and
still ends at the scan_en level, so the pulse counts stay correct and
only the new check can reject it. Both runs are given below (Verilator
5.046, two build threads).

.. table:: Capture-pulse testbench on the final netlist of 4dde993

   ==========================  ========  =====================================================  =======
   Run                         Changes   Result (clk_core / clk_mod)                            Verdict
   ==========================  ========  =====================================================  =======
   make capture-pulses         128 each  input off scan_en 0 / 0, edges missed 0 / 0,           PASS
                                         output at edge 2 to 2 / 2 to 2
   make capture-sync-fault     128 each  clk_mod input off scan_en 128 times, 51 edges missed   FAIL,
                                                                                                expected
   ==========================  ========  =====================================================  =======

The netlist was written from the final database and equals the one of
the clean run's scan checks. The build took 119 s and the run 0.3 s.
The pulse counts of the passing run are unchanged (64 captures a clock,
2 pulses each). On the damaged netlist the pulse checks still pass and
the bench stops on the synchronizer line alone::

   capture scan_en sync clk_mod: 128 changes, input apart from scan_en 128 times,
     51 edges missed, 0 with a stage not changing once, output 2 to 2 edges after: FAIL
   PASS: the damaged input was rejected

5. Open and not checked
=======================

The crossings item stays open under its tool row. The bench checks the
synchronizers in a zero-delay simulation, so it shows the structure and
the edge count but neither the 8.474 ns bound on scan_en nor the
metastability margin. The bound rests on the shift constraints, and the
clean run's exceptions check matched all 29 exceptions to paths. The
check was not rerun on the synthesised netlist itself, and the rest of
sign-off was not rerun.

6. Check repeated
=================

The tool row was tried again on the release run's final database (make
signoff at 284a45e) with signoff 1.6d, after the tool's notes on
closure were corrected: ``signoff run signoff/sre_chip.toml --only
crossings -j 2`` into a scratch folder, the configuration unchanged.
The result is the same as in section 2. The check ends open with only
the scan_en entry failed, it notes again "scan_en is taken as 0, so
paths along the scan chains are not searched" (and the same for
scan_in[0] to scan_in[3]), and none of the 13,267 rows of
crossings.tsv (6,650 crossings in the check's figure) starts at
scan_en; the 12 rows that name scan_en end on the two synchronizers'
stages and start at rst_n. The help of this
version names no setting for the case values of the crossing search
beyond [[crossing]] modes and the SDC. The row stays, with the bench
check of section 4 in its place.
