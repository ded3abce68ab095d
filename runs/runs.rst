.. ====================================================================
.. runs.rst   table of implementation runs
.. ====================================================================

====
Runs
====

Each row is one run of the flow that decided something. Slack is at the
slow corner (1.08 V, 125 C) with 5% OCV and the mode's uncertainty, with
ideal clocks and placement parasitics until a clock tree exists. Hold is
the worst hold slack of the func mode at that stage. Area is the design
area that OpenROAD reports (standard cells and macros). Overflow and DRC
count are empty until the design is routed.

.. table:: Runs

   =======  =========  ==================  ==================  ==================  =======  ========  ===  ============  ===========================
   Commit   Stage      func WNS / TNS      shift WNS / TNS     capture WNS / TNS   Hold     Overflow  DRC  Area (um2)    Record
   =======  =========  ==================  ==================  ==================  =======  ========  ===  ============  ===========================
   791be7d  placement  -0.443 / -3.3       -2.893 / -107.0     -0.864 / -87.8      -0.578                  727,293 (1)   'first synthesis at 16 lanes'
   c91822d  placement  -1.066 / -4.3       -1.102 / -442.5     -1.102 / -443.7     -0.578                  1,724,296     'placed timing in all modes'
   fd66d6b  placement  0.000 / 0.0         0.000 / 0.0         0.000 / 0.0         -0.581                  1,783,612     'placed timing in all modes'
   6b6b7d0  cts        -0.205 / -0.235     0.000 / 0.0         -0.205 / -0.235     +0.040                                'clock tree and the first global routes'
   6b6b7d0  groute     -7.537 / -1796.9                                            -1.699   26 tiles                     'clock tree and the first global routes'
   e836394  cts        0.000 / 0.0         0.000 / 0.0         0.000 / 0.0         +0.040                                'clock tree rebuilt for global routing'
   e836394  groute     -0.131 / -1.15                                              +0.041   0                            'clock tree rebuilt for global routing'
   4b580cd  routed     -7.275 / -3160      -1.693 / -51.8      -3.374 / -1581      -0.651   0         809  1,859,811     'detailed route stalled beside the band'
   412461d  groute     -1.496 / -36.8                                              +0.039   0                            'placement spread for the read multiplexers'
   4dde993  routed     -6.317 / -1872      -4.550 / -185.1     -6.317 / -1843      -0.013   0         199  1,884,188     'repair of the routed layout'
   29dcd08  groute     -0.784 / -6.0                                               +0.026   0                            'high-fanout nets buffered by location'
   29dcd08  routed     -2.317 / -79.4                                              +0.033   0         0                  'global-route estimate against the extraction'
   fef1add  routed     -1.824 / -11.2      0.000 / 0.0         -1.824 / -11.2      -0.222   0         0    1,856,135     'clean make signoff run at 284a45e'
   284a45e  routed     -1.795 / -28.2      0.000 / 0.0         -1.795 / -28.2      -0.111   0         0    1,844,080     'clean make signoff run at 284a45e'
   bc52c74  routed     -1.667 / -14.3      0.000 / 0.0         -1.667 / -14.3      -0.103   0         0                  'clock tree rebuilt for global routing'
   1b25ca1  routed     -0.425 / -7.3       0.000 / 0.0         -0.425 / -7.3       +0.033   0         0    1,845,804     'clean make signoff run at 1b25ca1'
   24b550e  routed     -0.164 / -0.79      0.000 / 0.0         -0.164 / -0.79      -0.028   0         0    1,844,921     'Release 1.2 trial' (2)
   68ebebf  routed     -0.026 / -0.076     0.000 / 0.0         -0.026 / -0.076     +0.013   0         0    1,845,361     'Release 1.2 trial' (3)
   310e113  routed     0.000 / 0.0         0.000 / 0.0         0.000 / 0.0         +0.012   0         0    1,845,374     'Release 1.2 trial' (3)
   13c5372  routed     0.000 / 0.0         0.000 / 0.0         0.000 / 0.0         -0.009   0         0    1,846,205     'clean make signoff run at 13c5372'
   69e421f  routed     0.000 / 0.0         0.000 / 0.0         0.000 / 0.0         +0.036   0         0    1,850,511     'clean make signoff run at 69e421f'
   33588f7  routed     0.000 / 0.0         0.000 / 0.0         0.000 / 0.0         +0.050   0         0    1,851,550     'clean make signoff run at 33588f7'
   daf0cd4  placement  -0.255 / -0.331     0.000 / 0.0         -0.255 / -0.331     -0.540                  1,762,492     'repeatable placement' (4)
   49c9be4  routed     -1.444 / -14.7      -0.054 / -0.054     -1.444 / -14.7      -0.161   0         0                  'clock tree rebuilt for global routing' (5)
   cb874a5  routed     -1.784                                                      +0.012   0         0                  'clean make signoff run at cb874a5' (6)
   08df5fb  routed     0.000 / 0.0         0.000 / 0.0         0.000 / 0.0         +0.025   0         0    1,854,675     'clean make signoff run at 08df5fb' (7)
   424a07e  routed     0.000 / 0.0         0.000 / 0.0         0.000 / 0.0         +0.025   0         0    1,854,693     'clean make signoff run at 424a07e' (8)
   10ebefe  routed     -1.161 / -10.64     0.000 / 0.0         -1.161 / -10.64     -0.052   0         0                  'clock tree rebuilt for global routing' (9)
   85b81b1  routed     0.000 / 0.0         0.000 / 0.0         0.000 / 0.0         +0.062   0         0    1,849,266     'ECO closing rounds' (10)
   337cc2c  routed     0.000 / 0.0         0.000 / 0.0         0.000 / 0.0         +0.060   0         0    1,849,271     'ECO closing rounds' (11)
   a074079  routed     0.000 / 0.0         0.000 / 0.0         0.000 / 0.0         +0.060   0         0    1,849,271     'clean make signoff run at a074079' (12)
   e184210  ECO 1      -                   -                   -13.187 / -         -        0         0    -             'Functional ECO 1: revision 2 on the released database' (13)
   bd4d907  ECO 1      -                   -                   -                   -        0         2    -             same record (13)
   c49f4ab  ECO 1      -                   -                   -17.722 / -         -0.009   0         0    -             same record (13)
   a9db7f6  ECO 1      -                   -                   -5.465 / -          -        0         0    -             same record (13)
   487f9cf  ECO 1      -1.738 / -          -                   -1.738 / -          -0.009   0         0    -             same record (13)
   63f7fc1  ECO 1 ed.  0.000 / -           -                   -                   -                          -             same record (14)
   4d084a0  ECO 1 rt.  -2.565 / -26.4      -                   -2.565 / -24.9      -0.236   0         0    -             same record (14)
   a0b7c9c  ECO 1 ed.  0.000 / -           -                   -                   -                          -             same record (15)
   a0b7c9c  ECO 1 rt.  -1.789 / -24.0      -1.156 / -10.5      -1.789 / -34.5      +0.003   0         0    -             same record (15)
   e4d2ca5  ECO 1 ed.  0.000 / -           -                   -                   -                          -             same record (16)
   e4d2ca5  ECO 1 rt.  -1.683 / -27.6      -                   -1.683 / -27.6      +0.002   0         0    -             same record (16)
   e4d2ca5  ECO 1 fi.  -0.366 / -6.8       +0.142 / 0.0        -0.366 / -6.8       +0.069   0         0    -             same record (16)
   8f6728e  ECO 1 tr.  +0.116 / 0.0        +0.142 / 0.0        +0.116 / 0.0        +0.070   0         0    -             same record (17)
   3d8e06f  routed     0.000 / 0.0         0.000 / 0.0         0.000 / 0.0         +0.064   0         0    1,854,067     'diodes at the SRAM pins, and GDS antennas' (18)
   =======  =========  ==================  ==================  ==================  =======  ========  ===  ============  ===========================

(1) Standard-cell area only, as that run's report gave it.

(2) Scratch build, not a clean run: the flow of 24b550e from the
global-route database of the clean run at a915dbd, whose detailed
routing had stopped ('Release 1.2 trial', section 1). Hold is at the fast
corner, func mode.

(3) Scratch builds, not clean runs: the ECO and final stages of
68ebebf and of 310e113 on the routed database of (2) ('Release 1.2
trial', sections 7 and 8). Hold is the worst of every mode at the fast corner; area is the
sign-off placement check's cells and macros.

(4) Place stage alone, from the global placement of the clean run at
33588f7, without optimize_mirroring. Three runs gave equal databases.

(5) Scratch build through the route stage with the fifth attempt at the
clock tree (CLOCK_DISTRIBUTION=clk_core) and cb874a5's route stage, on
the placement of the clean run of cb874a5; the flow's extraction of the
routed database, before any ECO.

(6) Clean run that stopped in the ECO. Figures are the ECO's own reading
of the routed database (func, slow corner, the flow's extraction) before
its first pass; the run wrote no other report of that database.

(7) Clean run whose sign-off failed electrical on one SRAM address pin
(slew 0.6003 ns against 0.5952 ns); not a release. Hold is the worst of
every mode at the fast corner (shift).

(8) Release 1.4, a clean ``make signoff`` run (10 threads). Hold is the
worst of every mode at the fast corner (shift). Area is the final
database's cells and macros (make utilization).

(9) Scratch build of the sixth attempt (main gate moved, wide rule), from
the placement of 08df5fb, routed before the ECO, on the flow's
extraction. Hold is func at the fast corner. Not a clean run.

(10) Scratch build, not a clean run: the ECO result of the build of (9)
(ECO of 10ebefe at 5 threads), after the closing rounds of 2ee4545 (7
threads), then the final stage, sign-off and own checks of 85b81b1 with
the main-gate switches (8 threads). SIGNOFF OPEN with the scan_en tool
row alone. Hold is the worst of every mode at the fast corner; area is
the final database's cells and macros (make utilization).

(11) Scratch build, not a clean run: the whole ECO of 2ee4545 with its
closing rounds (7 threads) on the routed database of (9), then the
final stage, sign-off and own checks of 337cc2c with the main-gate
switches (7 threads). SIGNOFF OPEN with the scan_en tool row alone. Hold
and area as in (10).

(12) Release 1.5, a clean ``make signoff`` run (10 threads). Its ECO
result equals that of (11) byte for byte. Hold is the worst of every
mode at the fast corner; area is the final database's cells and macros
(make utilization).

The global-route rows of e836394 and 412461d are after the repair at global route.
The routed rows are sign-off runs on the final database with extracted
parasitics (hold at the fast corner). The DRC count of 4b580cd is the
detailed router's after five passes; that of 4dde993 is the routing
check's, after the ECO stage. The row of 4dde993 is the ``make signoff``
run from a clean checkout, with the area of the sign-off placement check
(cells and macros, fill cells left out). The rows of 29dcd08 are trial 3 of the run record 'high-fanout nets buffered by location',
built in a scratch tree with the flow of that commit on the netlist and
floorplan of 4dde993; its routed row is the flow's extraction of the
routed database before the ECO stage (hold at the slow corner). The
rows of fef1add and 284a45e are clean ``make signoff`` runs; the run at
284a45e is release 1.0. The row of bc52c74 is the flow's extraction of
the routed database of a scratch build of that commit, before the ECO
stage (the clock-tree changes of 'clock tree rebuilt for global routing', fifth form); the ECO
trials of 'repair of the routed layout' start from it. The row of 1b25ca1 is the clean
``make signoff`` run that the README reports (release 1.1).
The rows of 13c5372 and 69e421f are clean ``make signoff`` runs (10
threads); hold is the worst of every mode at the fast corner (at
13c5372 one endpoint, an SRAM data input). The run at 69e421f is
release 1.2. The row of 33588f7 is the clean ``make signoff`` run of
release 1.3 (10 threads; hold the worst of every mode at the fast
corner, scan_in[1] in shift).

(13) Scratch builds of revision 2's ECO stage on the final database of
(12), its base stages copied from that run. Each row is a form of the
stage (the record's section 4) at its first closing reading on its
own extraction, worst setup in capture at the slow corner and worst hold
at the fast corner; a dash is a figure that reading does not give. The
DRC column is the detailed router's count, and the row of bd4d907 is
the router stalled at 2 shorts with a clock wire. None of them reached
sign-off.

(14) The ECO stage on the mended patch of revision 2, on a final
database rebuilt from the committed files (base stages of release 1.5).
The row of 63f7fc1 is the edit step's repair on global-routing
parasitics, in func (run record 'Functional ECO 1: revision 2 on the
released database', section 6.3); its 0.000 is the lockup latch's
borrowing, which hid the patch's misses. The row of 4d084a0 is the
first routing of that edit, read by the first closing round on its own
extraction (section 6.5): TNS over the endpoints under the closing
margin, hold at the fast corner in func, no setup miss in shift. The
closing rounds had not ended when this table was written.

(15) The second layout run of the mended patch, with clock leaf buffers
and the edit's buffered repair, on a final database rebuilt again from
the committed files (run record 'Functional ECO 1: revision 2 on the
released database', section 6.7). The ed. row is the edit's repair on
global-routing parasitics in func; its 0.000 is the lockup latch's
borrowing, and the clk_core flop endpoints read at least +0.98 ns there.
The rt. row is the first routing, read by the first closing round on
its own extraction: TNS over the endpoints under the closing margin,
hold the worst at the fast corner in func.

(16) The third layout run of the mended patch, whose edit hangs every
reset and scan enable split on a released net, on the same rebuilt
final database as (15) (run record 'Functional ECO 1: revision 2 on the
released database', section 6.8). The ed. and rt. rows are read as in
(15); the rt. row's TNS is over the endpoints below 0 ns, and shift had
no endpoint under the closing margin. The fi. row is the sign-off of
the stage's final database after three closing rounds, with hold at the
slow corner (+0.036 ns at the fast corner).

(17) The trimming stage of 8f6728e on the routed database of (16): a
buffer behind each slow driver on the failing paths, then the final
database and its sign-off, SIGNOFF OPEN on the pending rows (run record
'Functional ECO 1: revision 2 on the released database', section 6.9).
WNS is the worst endpoint other than a scan lockup latch, read by ``make
eco1-port-slack`` on the sign-off's extraction (the sign-off reads 0 ns
there, the latch's borrowing); hold at the slow corner (+0.036 ns at the
fast corner).

(18) Scratch build, not a clean run: the base flow with a diode beside
each SRAM pin, from the committed files of 3d8e06f, read by ``signoff
run signoff/sre_chip.toml`` on its final database (SIGNOFF FAIL on
record alone, crossings open on its tool row). Hold is the func mode's
at the fast corner.
