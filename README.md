# Starflower-SRE

Starflower-SRE is the step-and-repeat image expander of a laser direct
imaging exposure controller, one chip per optical head, in IHP SG13G2 at
118 MHz. The host loads a 1-bit board image through a DDR port into a
32-row source band held in four SRAM banks. For every group of 16 output
pixels the chip finds the copy underneath, steps 16 lane coordinates
through that copy's affine warp, resamples each lane's 2x2 neighbourhood
bilinearly, thresholds it and streams 16-bit words to the modulator. A
serial register ring carries the settings and the warp table of 128
copies. The chip has seven SRAMs, a pad ring on all four sides, and three
timing modes (func, shift, capture).

![Final layout: pad ring, SRAMs, band strips and cell density](runs/sre_chip_layout.png)

The picture is the final database of the release run of section 1 (run
record 'floorplan picture of the layout').

## 1 Release

The release is 1.5, commit a074079, built by one `make signoff` (10
threads, empty HOME, 19:24 to 22:06) in a clean clone of that commit
with build/ empty. Its run record is 'clean make signoff run at
a074079', and every figure in this README comes from that run unless
another is named. The sign-off run ended with this verdict:

    SIGNOFF OPEN sre_chip (not signed off): 28 passed; open: crossings;
    not applicable: frozen, rebuilt, levels, faults, record

**The release is not signed off.** The scan_en crossing is open as a tool
row (section 3). Every other sign-off check and every own check passes,
the clk_core clock tree among them. `signoff run --release` was not run,
since an item is open. RTL freeze is declared at commit 4b580cd, and
rtl/ has not changed since fd66d6b. The commits after a074079 leave the
released RTL as it is: they add bench cases, records, revision 2
(below) and, since 3d8e06f, an antenna diode beside each SRAM pin in the
flow, so the committed files no longer rebuild release 1.5's layout
(next section). Earlier releases and later runs are described in
'Release notes'.

### The base layout from the committed files (not released)

Release 1.5 was laid out with no diode at the SRAM pins, whose nets the
sign-off's antenna check reads only through the SRAMs' abstracts. Its
own GDS has not been read by the project's GDS antenna check
(`make antenna-strict`), since no build here holds it. The layout that
its flow builds (from 097cbf2, whose base flow files are release 1.5's)
breaks the kit's antenna rule in the GDS on one net: the host FIFO's
A_ADDR[0] (net2185) reads 238 on Metal3 against 200, when a diode or
driver counts only from the metal that joins it. The committed
flow puts an sg13g2_antennanp beside each SRAM input that no tie cell
holds and beside each gate that an SRAM output drives
(flow/macro_diodes.tcl), before the router's own antenna repair and
again after each ECO pass (run record 'diodes at the SRAM pins, and GDS
antennas').

The base was rebuilt from the committed files in a scratch build (`make
final THREADS=10`, the files of 3d8e06f, 06:19 to 08:55 by that run's
clock): 846 diodes at the route stage and one in the ECO, 0 router
violations, and `make antenna-strict` read its GDS with 0 markers
(PASS). `signoff run signoff/sre_chip.toml -j 3` on that database ended

    SIGNOFF FAIL sre_chip (not signed off): 28 passed; failed: record;
    open: crossings; not applicable: frozen, rebuilt, levels, faults

Every check of the design passed (setup 0 ns in every mode and corner,
the lockup latches' borrowing; hold +0.226 / +0.134 / +0.056 ns slow /
typical / fast; DRC, LVS, antenna, routing, electrical, IR, clocks),
and crossings stands on its tool row. record failed because three main
figures moved from runs/signoff.csv, which the release run wrote:
bench throughput 14.31 against 15.07 (the bench has changed since the
release run, the RTL has not), workload power 45.49 against 44.05 mW, and excepted
endpoints 39,422 against 39,412. `signoff run signoff/sre_chip.toml
--only bench,power,exceptions,constrained --record -j 4` on the same
database then wrote those figures to runs/signoff.csv (with timed
endpoints 65,870 against 65,865). A second full sign-off of the same
database (`-j 1`, 12:21 to 15:06 by its clock, beside a `make eco1
THREADS=14` in the same build; runs/signoff_base_3d8e06f.rpt) read
record 16 of 16 against the renewed file and every design check as
before, and ended

    SIGNOFF FAIL sre_chip (not signed off): 28 passed; failed: rtl;
    open: crossings; not applicable: frozen, rebuilt, levels, faults

Its rtl check read 1,323 of 6,438 registers and 46 macro inputs as
different from the RTL. The same check alone on the same database
passed 6 of 6 twice (`--only rtl`, `-j 3` and `-j 1`, about a minute
each), as it had in the first sign-off; the full run's check held a
second read of the RTL that the runs alone did not. Why the loaded run
read differently was not found, so the rtl item of that run stands as a
miss. This base has had no clean `make signoff` run, and it is not a release.

### Revision 2 (functional ECO 1, not released)

Revision 2 refuses the host's writes to IMAGE, PANEL, COPIES, THRESHOLD,
WARP_HI below COPY_COUNT and LOAD while a stroke runs, answers them with
STATUS bit 42 and records them in STROKE bit 3 (REFUSED), and reads ID
0x53520210. It also mends three faults of release 1.5: START is refused
while IN_RESET is set, the modulator transmitter frames lines by the
output FIFO's first and last marks, and PERF_CYCLES leaves out only the
cycles that the FIFO threshold alone holds ('Starflower-SRE interface',
section 6). It is built as an ECO on the final database of the base
that `make` builds from the committed files, which since 3d8e06f has a
diode beside each SRAM pin (section above), not on release 1.5's:
eco/rtl.patch and eco/tb.patch patch a copy of the RTL and bench, and
`make eco1` applies the synthesized difference with every cell of that
base in place (run record 'Functional ECO 1: revision 2 on the released
database'). Its configuration is signoff/sre_chip_eco1.toml, with a
frozen table and goals on the cells added, removed and moved and the
nets rerouted, derived from the patch's difference (run record, section
3 and 6).

The table gives what has been measured on revision 2, each with the run
that gave it. The function checks ran on the final patched RTL (the
patch has not changed since e4189a5). The layout figures come from the
trimmed final database: the third layout run, `make eco1 THREADS=14` at
e4d2ca5 (edit, first routing and three closing rounds; round 3's setup
step ran with a trial setting that was then taken out again), followed
by the trimming stage of 8f6728e (a buffer behind each slow driver on
the failing paths), in a build whose base stages were rebuilt from the
committed files, and from `make eco1-signoff THREADS=14` on that
database (run record 'Functional ECO 1: revision 2 on the released
database', sections 6.8 and 6.9). The edit has clock leaf buffers for
far new flops, a setup repair that buffers the patch's nets to a 1.0 ns
margin, and reset and scan enable splits that each hang on a released
net.

| Item                                      | Goal or limit      | Figure                                  | Run                                   |
|-------------------------------------------|--------------------|-----------------------------------------|---------------------------------------|
| Bench on the patched RTL                  | all pass           | 19 of 19                                | trimmed database's sign-off           |
| Coverage, mutants                         | pass               | pass (survivors 14, 15, 26, as release 1.5) | trimmed database's sign-off       |
| Worst-case throughput, repaired counter   | >= 13.6 px/cycle   | 14.29                                   | trimmed database's sign-off, workload run |
| Equivalence, RTL, gate simulation         | pass               | pass                                    | trimmed database's sign-off           |
| Frozen ports, pins, pin order, outline, placement, clock tree | no change | pass, 1,258 names excepted | trimmed database's sign-off  |
| Cells added                               | <= 2,747           | 2,558                                   | trimmed database's sign-off           |
| Cells removed                             | <= 1,369           | 1,160                                   | trimmed database's sign-off           |
| Cells moved                               | 0                  | 0                                       | trimmed database's sign-off           |
| Nets rerouted                             | <= 3,998           | 6,689, missed (1,957 before routing)    | trimmed database's sign-off (edit: scratch sign-off) |
| Router violations, DRC, LVS, antenna      | 0, 0, clean, 0     | 0, 0 (with the kit's extra rules too: 863 rules, 0 markers), clean, 0 | trimmed database's sign-off; extra rules: `signoff --only drc` with extra_rules set |
| Setup, func / capture / shift, slow       | >= 0               | 0 ns (lockup latch borrowing); worst other endpoint +0.116 / +0.116 / +0.142 ns | sign-off; `make eco1-port-slack` |
| Setup, typical and fast corners           | >= 0               | met                                     | trimmed database's sign-off           |
| Hold, slow / typical / fast               | >= 0               | +0.070 / +0.069 / +0.036 ns             | trimmed database's sign-off           |
| Recovery / removal                        | >= 0               | +3.299 / +0.490 ns                      | trimmed database's sign-off           |
| Slew / load / fanout                      | 0 pins over        | 0 / 0 / 0                               | trimmed database's sign-off           |
| Clock slew; port skew                     | 150 ps; per clock  | 125.76 ps; pass (at most 0.170 ns, clk_scan, limit 1.2) | trimmed database's sign-off |
| Modulator outputs, setup / hold           | >= 0               | +0.181 ns (slow) / +0.083 ns (fast)     | trimmed database's sign-off           |
| Power, workload test / static drop        | - / <= 3%          | 49.61 mW / 0.051%                       | trimmed database's sign-off           |
| Crossings                                 | pass               | open (scan_en, tool row)                | trimmed database's sign-off           |
| Scan chains                               | balanced +-1       | 1,617 / 1,617 / 1,616 / 1,616           | scan stitching of the ECO             |
| Own checks (`make eco1-checks`)           | pass               | pass: idle ratio 5.59% (limit 15%), clock tree (clk_core 3.426 / 0.390 ns slow), utilization, TopMetal2 spacing, scan flush, capture pulses (with the SDF, slow and fast), four-state run, scan description, throughput 14.29 on RTL and netlist, hand-off views, each with its fault rejected | trimmed final database | trimmed final database |

The sign-off of the trimmed final database ended `SIGNOFF OPEN
sre_chip_eco1 (not signed off): 28 passed; open: crossings, goals`.
Both open items stand on their pending rows: the scan_en crossing (a
tool row, tried again in this run) and the nets-rerouted goal. The
closing rounds took setup from -1.683 ns on the first routing to -0.366
ns on 33 endpoints; the trimming stage added 14 buffers beside released
drivers that the ECO's routing had loaded with long wires (a nor4_1
behind walk_copy[1] took 2.06 ns into 0.085 pF), and the check after it
read no endpoint under the 0.05 ns closing margin. The layout picture
of the final database, with the ECO's cells marked, is
runs/sre_chip_eco1_final.png; the first routings of the first and
second runs are runs/sre_chip_eco1_first_route.png and
runs/sre_chip_eco1_second_route.png. The port groups' slack is in
runs/sre_chip_eco1_port_slack.rpt.

**Where revision 2 stands.** The last finished release layout is
release 1.5 (a074079). It has the three faults, no diode at the SRAM
pins, and the antenna fault of section 1 in the GDS that its flow
builds. The last finished layout of the committed base flow is the
scratch rebuild from 3d8e06f's files (section above), whose flow files
have not changed since apart from comments. Revision 2's stages now run
on that base. Its edit (1,371 gates copied, 85 flops added, 11 removed,
235 repair cells, two diodes beside SRAM pins on the patch's nets;
`make eco1-except` PASS) and first routing (0 violations) read 196
items: 49 setup endpoints under the closing margin at the slow corner,
42 of them below 0 ns in func and capture alike (worst -0.670 ns at
image_height[4]), 4 hold items (warp table data inputs, fast corner),
124 antenna gates, 11 loads and 8 slews. Three faults of the first
closing round were read off its routing and mended, the run being
started again after each: a rip-up round's route stopped with DRT-1231
on a warp table SRAM pin (638915b routes again
with that pin's net unrouted, and undoes a round whose routing still
stops or leaves violations), a delay cell ahead of an SRAM pin was
legalized into the SRAM's corner, where the patch's tap nets run round
it (dad4035 puts it beside the pin's driver), and the round's route had
eight passes where the first routing had needed 19 (a4bdb89 gives it
20). With those mends (`make eco1 THREADS=14`, from 13:38 by that
run's clock) closing round 1 routed to 0 violations and took the worst
setup from -0.670 to -0.402 ns (7 endpoints below 0 ns, worst
u_mod_tx.threshold_met_reg; 14 antenna gates; no hold item), and the
guard kept it (run record 'Functional ECO 1: revision 2 on the released
database', section 6.12). Closing round 2 (sizing for those 8 endpoints and 14
diodes) read 928 / 187 / 113 / 65 violations in its first four passes,
again in the SRAM's corner, and its fifth pass then ran on one core
for 38 minutes; it was stopped by hand, the flow undid the round as it
undoes a route that stops, and the route stage ended with round 1's
routing. The trimming stage's first round (9 buffers behind slow
drivers, 14 diodes) stalled the same way and was stopped by hand and
undone at 16:00, and `make eco1` then wrote the final database and GDS
(exit 0; runs/eco1_diode_base_close.rpt). That database is not closed:
7 setup endpoints below 0 ns in func and capture at the slow corner
(worst -0.402 ns at u_mod_tx.threshold_met_reg, closing check), and 14
gates on 10 nets over the antenna rule, which `make antenna-strict`
reads in its GDS as 36 failing gate polygons, up to 614.5 on Metal3
against 200 (runs/antenna_strict_eco1_a4bdb89.rpt). `make eco1-signoff
THREADS=8` on it (16:03 to 16:38; runs/signoff_eco1_a4bdb89.rpt) ended

    SIGNOFF FAIL sre_chip_eco1 (not signed off): 26 passed; failed:
    antenna, slack; open: crossings, goals; not applicable: rebuilt,
    levels, faults, record

with setup -0.426 ns in func and capture at the slow corner (7
endpoints, 1.259 ns in all, capture_valid_reg to threshold_met_reg in
u_mod_tx), 10 nets over the antenna rule (up to 525.2 on Metal3), hold
+0.033 ns, nets rerouted 6,283 against 3,998 (its pending row) and the
scan_en crossing on its tool row; every other check passed, bench 19 of
19, rtl, equiv, gatesim, mutants, frozen, DRC and LVS among them. The
run wrote its figures to runs/signoff.csv, and they were not committed:
the revision 2 rows there stand for the trimmed third-run database
named below. Its layout picture, with the ECO's cells marked, is
runs/sre_chip_eco1_diode_base.png: the patch's cells lie in two groups,
above the warp table SRAM and to its left, joined through the SRAM's
top-left corner where the routes jammed. So the
committed files built revision 2's final database only with two routes
stopped by hand, the database misses setup and the antenna rule, and
the committed flow has not run through `make signoff` unattended. The
last revision 2 database with a full sign-off is the trimmed third-run
database described above (`make eco1` at e4d2ca5, trimming stage of
8f6728e), on a base without the SRAM pin diodes, which the committed
files do not rebuild.

**Revision 2 is not signed off, and it is not released.** Its verdict is
OPEN, not PASS, and no clean `make signoff` run of it (release 1.6) has
been made. The database rests on the third run's closing round 3, made
with a step that the committed files no longer have. A run of the
closing rounds and the trimming stage from the committed files, on the
same first routing in a clean clone, ended with perf_tick_reg 0.957 ns
short of setup (func, slow corner; its closing check, not signed off),
so the committed files do not rebuild the signed-off database (run
record, section 6.9). Release 1.5 stays the release.

## 2 Targets

The table gives every target of the specification against the release
run and against revision 2's trimmed final database. For the release,
Source is the section of its run record, or the figure's name in
runs/signoff.csv (written by that run; its bench, power and exception
figures were renewed later, section 1). Revision 2's figures come from
its sign-off (`make eco1-signoff`, which wrote its rows of
runs/signoff.csv), `make eco1-port-slack` and `make eco1-checks` on that
database (run record 'Functional ECO 1: revision 2 on the released
database', section 6.9). Pass means the record states a pass without a
number.

| Target                                 | Limit            | Release 1.5                            | Revision 2                               | Source (release)           | Check                      |
|----------------------------------------|------------------|----------------------------------------|------------------------------------------|----------------------------|----------------------------|
| Sustained throughput                   | >= 13.6 px/cycle | 15.07 on RTL and final netlist, copies at 0.5, 1 and 2 mrad, counter reads high (release notes, section 1) | 14.29 on RTL and final netlist, every copy at 2 mrad, rows during the stroke, repaired counter | §5                         | `signoff` bench, `make throughput` |
| Bench runs on RTL                      | all pass         | pass                                   | 19 of 19                                 | §1                         | `signoff` bench            |
| Synthesized cells                      | <= 62,000        | 31,632                                 | 31,999                                   | §2, synth_cells            | `signoff` size             |
| Line and branch coverage               | >= 90%           | pass                                   | 99.64% / 99.43%                          | §1                         | `signoff` coverage (in CI) |
| Mutants caught, all / control          | 85% / 70%        | pass                                   | 90% / 100%                               | §1                         | `signoff` mutants (in CI)  |
| Setup WNS, func and capture, slow      | >= 0             | 0 ns (lockup latch borrowing)          | 0 ns (lockup latch borrowing)            | §3, setup_slack_ns         | `signoff` slack            |
| Setup, other endpoints, func / capture / shift, slow | >= 0 | +0.036 / +0.036 / +7.037 ns (flop to flop) | +0.116 / +0.116 / +0.142 ns (shift: host_data[0]) | §3          | `make eco1-port-slack`     |
| Setup, typical and fast corners        | >= 0             | pass                                   | pass                                     | §1                         | `signoff` slack            |
| Output budgets (mod_*), slow / fast    | >= 0             | +0.300 / +3.523 ns                     | +0.181 / +3.521 ns                       | §3                         | `signoff` slack            |
| Hold WNS, slow / typical / fast        | >= 0             | +0.233 / +0.128 / +0.060 ns            | +0.070 / +0.069 / +0.036 ns              | §3, hold_slack_ns          | `signoff` slack            |
| Recovery / removal                     | >= 0             | +4.228 / +0.485 ns                     | +3.299 / +0.490 ns                       | §3                         | `signoff` slack            |
| Router violations, DRC, LVS, antenna   | 0, 0, clean, 0   | 0, 0 markers, clean, 0 nets; in the GDS that its flow builds, host FIFO A_ADDR[0] 238 on Metal3 against 200 (fail, section 1) | 0, 0 markers, clean, 0 nets              | §3                         | `signoff` routing, drc, lvs, antenna |
| Slew / load / fanout                   | 0 pins over      | 0 / 0 / 0                              | 0 / 0 / 0                                | §3                         | `signoff` electrical       |
| Port skew, clk_in / clk_scan in shift  | 0.6 / 1.2 ns     | 0.160 / 0.140 ns                       | 0.157 / 0.170 ns                         | §3                         | `signoff` clocks           |
| Clock slew                             | 150 ps           | 126.7 ps                               | 125.76 ps                                | §3                         | `signoff` clocks           |
| Crossings                              | pass             | open (scan_en, tool row)               | open (scan_en, tool row)                 | §1, §4                     | `signoff` crossings        |
| Clock insertion / skew, clk_core, slow | 3.5 / 0.6 ns     | 3.360 / 0.335 ns                       | 3.426 / 0.390 ns                         | §5                         | `make clock-tree-report`   |
| Clock insertion / skew, clk_core, fast | 3.5 / 0.6 ns     | 1.446 / 0.150 ns                       | 1.468 / 0.166 ns                         | §5                         | `make clock-tree-report`   |
| Clock insertion / skew, clk_mod, slow  | 3.5 / 0.6 ns     | 2.553 / 0.138 ns                       | 2.712 / 0.223 ns                         | §5                         | `make clock-tree-report`   |
| Idle over full-load cell power         | <= 15%           | 5.77% (typical corner)                 | 5.59% (typical corner)                   | §5                         | `make idle-power`          |
| Static IR drop                         | <= 3%            | 0.05% (worst net)                      | 0.051% (VSS; VDD 0.048%)                 | §3                         | `signoff` ir               |
| Core utilization at floorplan          | 53%              | 52.89% (final 62.09%)                  | 52.89% (final 62.69%)                    | §5                         | `make utilization`         |
| TopMetal2 spacing                      | 0 violations     | 0                                      | 0                                        | §5                         | `make tm2-spacing`         |
| Scan chains                            | 4, balanced +-1  | 1,598 flops each, flush passes         | 1,617 / 1,617 / 1,616 / 1,616, flush passes | §5                      | `make scan-flush`          |
| Capture pulses, no delays              | exactly 2        | 2 in each of 64 captures               | 2 in each of 64 captures                 | §5                         | `make capture-pulses`      |
| Capture pulses with SDF, slow / fast   | exactly 2        | 2, narrowest clk_core 4.823 / 4.475 ns | 2, narrowest clk_core 4.822 / 4.476 ns   | §5                         | `make capture-pulses-sdf`  |
| Control outputs known after reset      | no X             | none unknown (9 outputs)               | none unknown (9 outputs)                 | §5                         | `make xcheck`              |
| Hand-off views read back               | pass             | pass, each fault rejected              | pass, each fault rejected                | §5                         | `make views-check`         |
| Equivalence, gate simulation           | pass             | pass                                   | pass                                     | §1                         | `signoff` equiv, gatesim   |

The placed size is 42,989 instances in the release and 44,530 in
revision 2, above the estimate of about 31,000.
LANES stays 16, because fewer lanes cannot reach the throughput target
(run record 'first synthesis at 16 lanes'). Every own check was also seen
to fail on its damaged input in the same run, for the release and for
revision 2.

## 3 Open items

The first item, and the nets-rerouted goal of revision 2 further down,
stand in signoff/pending with their reasons, after their recorded
attempts. **The design is not signed off.**

- The scan_en crossing into the OCC synchronizers stays a tool row
  (signoff 1.6d takes scan_en as 0 once scan flops exist), and a bench
  check stands in (run record 'scan_en crossing into the OCC
  synchronizers'). Every retry gave the same result, this release's
  included, and so did retries with `signoff --only crossings` on the
  rebuilt final databases at 4d084a0 and a0b7c9c.
- The sign-off's antenna check reads each SRAM through its abstract
  (gate area only, none of the macro's metal) and does not check the
  inputs of sg13g2_IOPadOut16mA and bondpad_70x70, whose LEF gives no
  gate area. `make antenna-strict` reads the final GDS with the SRAMs'
  layout in it and stands beside it (an own check, in `make signoff`).
  Release 1.5 was laid out without the SRAM pin diodes, and its GDS has
  not been read by that check; the base rebuilt from the committed
  files passes it (section 1).
- No `make signoff` of the committed files has run through in one
  piece. The base with the SRAM pin diodes has two scratch sign-offs
  (section 1; the second failed on its rtl item, which passes alone on
  the same database) and its own checks passed
  (runs/own_checks_base_3d8e06f.rpt). Revision 2 on that base reached
  its final database only with two closing routes stopped by hand, and
  that database fails setup (-0.426 ns) and the antenna rule (10 nets;
  36 gate polygons in the GDS check) in its sign-off (section 1, 'Where
  revision 2 stands'). Revision 2's own checks (`make eco1-checks`) were
  not run on it.
- Revision 2's patch still crosses the warp table SRAM: the tap nets of
  its compare and counter logic run round the SRAM's top-left corner,
  where its closing rounds' routes jam, and the paths that miss setup
  after routing are the patch's (at the first routing worst the WARP_HI
  compare of the write protection into the refusal's fan-out, in the
  final database the transmitter's threshold compare). No change of the
  patch or of its placement for timing has been made.
- A simultaneous-switching simulation of the right-edge pads and ATPG
  were not run.
- The throughput target 13.6 is above what the 16-bit, 100 MHz port
  carries (13.56). See 'Starflower-SRE integration notes', section 6.
- Release 1.5 has three faults at its ports (START accepted while
  IN_RESET is set, modulator lines framed by LINE_WORDS, a PERF_CYCLES
  count that reads high), listed in 'Release notes', section 1. Revision
  2 mends them, and has no finished layout from the committed files.
- Release 1.5's layout has an antenna fault that its sign-off does not
  show: in the GDS that its flow builds, the host FIFO's A_ADDR[0] reads
  238 on Metal3 against 200 (section 1). The committed base flow mends
  it with a diode at each SRAM pin; no release has that flow yet.
- Three scripts stand outside the build and CI: scripts/clock_spef_trace.py,
  scripts/rule_wire_compare.py and scripts/rule_wire_neighbours.tcl, the
  diagnostic scripts of the run record 'clock tree rebuilt for global
  routing'. They run at commit bb6f54e.
- The clk_in pad stands on the left edge with the host group, not on the
  bottom edge that the requirements set for clock pads, because the DDR
  budget holds only within that group. See 'Starflower-SRE integration
  notes', section 6.3.
- Revision 2's trimmed final database reads SIGNOFF OPEN: every check
  passes but crossings and goals, which stand on their pending rows.
  It is not a release: the release run of revision 2 (release 1.6, one
  `make signoff` in a clean clone) has not been made, and the database
  rests on a closing round made with a step that the committed files no
  longer have; from the committed files the same stages end with
  perf_tick_reg 0.957 ns short of setup (section 1). The closing
  rounds' sizing of a released gate
  in place does not weigh the new routes of its input nets; the trimming
  stage buffers the slow drivers that this leaves. The integration notes
  give revision 2's port timing, power and drop in sections 2.3 to 5,
  and release 1.5's in section 7.
- The nets-rerouted goal of revision 2 (at most 3,998) is missed after
  three attempts and stands in signoff/pending. Best figure for the
  mended patch: 6,165 on the first routing of its second layout run
  (6,198 on the first run, 6,661 on the final database of the third,
  after three closing rounds, 6,689 after its trimming stage; the unmended form read 3,374 against its own
  bound of 1,918, and holding the released wires stopped the router
  with DRT-0222). What limits it: the detailed
  router routes again the released neighbours of every new cell and
  net, and has no other way to hold a wire.

## 4 Build and run

The project needs the machine's `signoff` command (version 1.6d), which
is its sign-off, and OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Python 3 with
NumPy runs the reference model. Only a run that ends SIGNOFF PASS is
signed off. The test command is `make ci`, which .ci/run calls. THREADS
sets the thread count of OpenROAD and `signoff` (10 unless given, as in
`make signoff THREADS=10`). `build/` may be a link to a cache folder, and
every result is rebuilt from the committed files. The table lists the
main targets. `make place` stops after placement, `make views` writes
the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC
per mode, pad order), `make scan-description` the tester's chains
(JSON), `make picture` the layout picture, and `make mutant-proofs`
proves that three surviving mutants change no output.

| Command                   | What it does                                                    |
|---------------------------|-----------------------------------------------------------------|
| `make ci`                 | the test command: function checks, model tests, flow through global placement, early sign-off and the own checks |
| `make eco`                | repair of the routed layout on its extraction, routing of the changed nets, and closing rounds (eco/close.rpt) |
| `make eco1`               | revision 2: patched copy, its synthesis, the ECO on the final database, its GDS (build/eco1/) |
| `make eco1-signoff`       | `signoff run signoff/sre_chip_eco1.toml` on revision 2's final database |
| `make eco1-checks`        | every own check of `make signoff` on revision 2's final database |
| `make eco1-port-slack`    | worst setup and hold of each port group on revision 2's final database, after `make eco1-signoff` |
| `make signoff`            | the whole flow to GDS, `signoff run signoff/sre_chip.toml` and every own check on the final database, then the same for revision 2 |
| `make own-checks`         | clock tree, utilization, TopMetal2 spacing, idle power and the GDS antenna check |
| `make antenna-strict`     | the kit's antenna deck on the final GDS, SRAM metal and gates included, a diode or driver counted only from the metal that joins it |
| `make eco1-buffer-trial`  | revision 2's buffer pass alone on the final database (fillers out, wider margin), outside CI |
| `make scan-checks`        | scan flush, capture pulses and four-state run, with their faults |
| `make capture-pulses-sdf` | capture pulses with the SDF of the final database, slow and fast |
| `make throughput`         | workload throughput on the RTL and on the final netlist         |
| `make views-check`        | read-back of every hand-off view, with its faults               |

## 5 Documents

- 'Starflower-SRE expander specification' (doc/): the design, its arithmetic, pipeline, clocks, resets, pads and floorplan
- 'Starflower-SRE interface' (doc/): ports, protocols, registers and conflicts
- 'Starflower-SRE integration notes' (doc/): hand-off views, board, test and power notes
- 'Design review results' (doc/): review findings and the runs that cover them
- 'Release notes' (doc/): every release and clean run, newest first, with the flow changes between them
- runs/: run records (each titled 'Run record: ...'), the table 'Runs' and the layout pictures
