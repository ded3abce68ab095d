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

The picture is the final database of release 1.3 (clean run of 33588f7;
run record 'floorplan picture of the layout' describes the drawing).

## Release 1.3

Release 1.3 is commit 33588f7, built by one `make signoff` from a clean
clone of that commit with build/ empty (10 threads, empty HOME, 21:01
to 00:30, run record 'clean make signoff run at 33588f7'). **It is not
signed off.** The sign-off run of `make signoff` ended:

    SIGNOFF OPEN sre_chip (not signed off): 28 passed; open: crossings;
    not applicable: frozen, rebuilt, levels, faults, record

- crossings: the scan_en synchronizer entry, a tool row in
  signoff/pending (signoff 1.6d takes scan_en as 0 once scan flops
  exist); a bench check stands in. Tried again in this run and on
  release 1.2's database with the same result.
- The own clock tree report fails: clk_core insertion 3.892 ns and skew
  0.699 ns at the slow corner, over 3.5 / 0.6 ns; a pending row (four
  attempts recorded then, five since).

Every other check passes in that run: every slack item (setup 0 ns, a
lockup latch's borrowing; hold +0.050 ns at the fast corner, +0.105 ns
typical, +0.162 ns slow; output budgets +0.133 / +3.485 ns; recovery
+3.961 ns, removal +0.482 ns), antenna (0 nets), lvs, drc, routing,
electrical, port skew, clock slew, IR drop and power. `signoff run
--release` was not run, since an item is open.

**RTL freeze.** RTL freeze is declared at commit 4b580cd. rtl/ has not
changed since fd66d6b. With the frozen netlist (31,632 cells) a core
utilization of 53% gives a core of 1,724.16 x 1,727.46 um (52.89% of
its rows), and the right edge's pads set the die at 3,080 x 3,080 um
(9,486,400 um2, the locked outline goal).

The release's layout is that of 33588f7. The flow has changed since
(next section); its one clean run to sign-off, of 08df5fb, failed
electrical and is not a release.

## After release 1.3

**Clean run of 08df5fb.** One `make signoff THREADS=10` from a clean
clone of 08df5fb, build/ empty and HOME empty, ran from 06:16 to 10:40
(run record 'clean make signoff run at 08df5fb'). It is not a release:
the sign-off run ended

    SIGNOFF FAIL sre_chip (not signed off): 27 passed; failed: electrical;
    open: crossings; not applicable: frozen, rebuilt, levels, faults, record

- electrical: one SRAM address pin over its slew limit at the slow
  corner, u_core.u_engine.u_band.u_bank_01.u_macro/A_ADDR[0], 0.6003 ns
  against 0.5952 ns. The ECO's electrical round had listed the pin and
  skipped it without a line, because it looked the pin up by an escaped
  name that finds no macro bus pin. 347903a looks the plain name up first
  and stops the round on a pin that it cannot find; a scratch ECO of
  347903a on this run's routed database buffered the pin's driver
  (sign-off electrical, slack, antenna, routing and clocks then pass on
  that scratch database; the other checks were not run on it). No clean
  run of 347903a exists.
- crossings: the scan_en tool row, as in every run since 284a45e.
- The own clock tree report: clk_core 3.790 ns and 0.521 ns at the slow
  corner, so the skew is now within 0.6 ns and the insertion is 0.290 ns
  over 3.5 ns (release 1.3: 3.892 ns and 0.699 ns).

Every other sign-off item passes in that run (setup 0 ns, hold +0.025
ns at the fast corner in shift, antenna, lvs, drc, routing, clocks, IR
drop, power), and every own check passes but the clock tree report.
Its layout picture, drawn by that run, is
runs/sre_chip_layout_08df5fb.png. Release 1.3 stays the release, since
its sign-off run has no failed item.

What the flow changed since release 1.3:

- The place stage no longer runs optimize_mirroring, which ordered nets
  of equal length by their addresses, so that two runs of one commit
  could part. Place stages of one commit now give equal databases, at
  1.7% more HPWL (run record 'repeatable placement'); the clean run of
  08df5fb repeated the place and tree databases of the clean run of
  cb874a5 byte for byte.
- The clk_core tree grew by about 0.1 ns at bc52c74, which moved the
  main gate 20 um from the pad entry; clock_tree.py keeps it in its
  place again (49c9be4). The route stage balances the clk_core leaves a
  second time on global-route parasitics (cb874a5), and holds the clock
  gates' enable nets during repair_design at global route (43a12d9). A
  fifth attempt at the tree, a distribution below the main gate (`make
  cts CLOCK_DISTRIBUTION=clk_core`), was routed in a scratch build and
  read 3.555 ns and 0.797 ns before the ECO, so the flow keeps the
  merging builder (run record 'clock tree rebuilt for global routing',
  regression section and fifth attempt).
- A double width and spacing rule on the upper clock nets (cb874a5) is
  worth about 0.2 ns of clk_core insertion on the routed database
  (3.578 ns with it, 3.816 ns without, before the ECO), but the ECO's
  routing sessions rewrote those nets with wires missing: 244 clock nets
  extracted as open after the first round of the clean run of cb874a5
  and 245 after a scratch session that changed no cell, and the next
  session stopped with DRT-0206. Routing them afresh in the ECO detoured
  them (clk_core 5.376 ns). 8720f6f took the rule out (run record 'clock
  tree rebuilt for global routing', the wide rule after its removal).
- The ECO's electrical round finds macro bus pins (347903a, above).
- The bench catches one more mutant (27 of 30, also in the sign-off run
  of 08df5fb), and `make mutant-proofs` proves that the other three
  change no output; both run in `make ci` (run record 'bench baseline
  in the Yosys view of the RTL').
- The own clock tree report adds a histogram of cells below the OCC mux
  and the arrival at each cell of the latest path.
- The kit's extra DRC rules, which sign-off leaves out of a design of
  this size, were run by `signoff run --only drc` with extra_rules set
  in a scratch copy of the configuration: 863 KLayout rules and 0
  markers on release 1.3's GDS (2,352 s at 4 cores) and on that of the
  clean run of 08df5fb (2,236 s).

## Earlier runs

- The clean run of cb874a5 (run record 'clean make signoff run at
  cb874a5') stopped in the ECO's electrical round with DRT-0206, on
  clock wires drawn under the wide rule; the clean run of 49c9be4
  stopped in the route stage with EST-0104, fixed in cb874a5.
- Release 1.2 (69e421f, run record 'clean make signoff run at 69e421f')
  ended SIGNOFF FAIL on antenna alone: 11 nets after the ECO's late
  round, whose antenna repair stopped with DRT-0352. a71d876 runs such
  a round again in an OpenROAD session of its own; on release 1.2's
  database that session repaired all 11 nets (same record, section 8).
  In release 1.3 no round stopped, so that session did not run.
- Release 1.1 (1b25ca1, run record 'clean make signoff run at 1b25ca1')
  ended SIGNOFF FAIL on lvs (two Via1 cuts that the check's Magic
  reading joins, run record 'LVS short at two Via1 cuts') and a stale
  electrical row; setup missed by 0.425 ns, three antenna nets, clk_scan
  port skew 1.276 ns in shift. Release 1.0 (284a45e) is in the run
  record 'clean make signoff run at 284a45e'.
- The flow between the releases (run record 'Release 1.2 trial'): the
  ECO's hold passes do not use sg13g2_dlygate4sd3_1 (cb014e0); a
  test-clock balance after the tree (a915dbd); slew buffers, a late
  round and input-port hold in the ECO (a72e14f, 4021014, 68ebebf);
  detailed routing in a session of its own (310e113), after the clean
  runs of a915dbd and 68ebebf stopped in detailed routing with
  DRT-0206. Clean runs of 8aa13a6 and 4021014 were stopped by a kill
  signal that reached every process group and gave no figures.
- The clean run of 13c5372 (run record 'clean make signoff run at
  13c5372') ended SIGNOFF FAIL on one hold endpoint, -0.009 ns at the
  fast corner on the warp-table SRAM's A_DIN[24], which the ECO's late
  round had left at 0.041 ns on the flow's extraction; 69e421f has the
  late round keep 0.08 ns of hold slack (ECO_LATE_HOLD_MARGIN).
- The clean runs of 13c5372 and 69e421f took different placements from
  equal input: optimize_mirroring flipped one register differently
  (R180 against MX). Release 1.3 took 13c5372's placement, and its
  placement, tree and routing equal that run's byte for byte (run
  record 'clean make signoff run at 33588f7', section 4).

## Targets

The table gives every target of the specification against the figures
of the clean runs of 08df5fb (not a release, since its sign-off failed
electrical) and of release 1.3 (33588f7), each from its own `make
signoff` (run records 'clean make signoff run at 08df5fb' and 'clean
make signoff run at 33588f7'; releases 1.1 and 1.2 are in the run
record of 33588f7, section 3).

| Target                                 | Limit            | 08df5fb (clean run, not a release)     | Release 1.3 (33588f7)                  | Check                      |
|----------------------------------------|------------------|----------------------------------------|----------------------------------------|----------------------------|
| Sustained throughput (workload)        | >= 13.6 px/cycle | 15.07 on RTL and final netlist         | 15.07 on RTL and final netlist         | `make throughput`          |
| Bench runs on RTL                      | all pass         | 19 of 19 items                         | 19 of 19 items                         | `signoff` bench            |
| Synthesized cells                      | <= 62,000        | 31,632                                 | 31,632                                 | `signoff` size             |
| Line and branch coverage               | >= 90%           | 99.6% / 99.4%                          | 99.6% / 99.4%                          | `signoff` coverage (in CI) |
| Mutants caught, all / control          | 85% / 70%        | 90.0% / 100%                           | 86.7% / 100%                           | `signoff` mutants (in CI)  |
| Setup WNS, func and capture, slow      | >= 0             | 0 ns (lockup latch borrowing)          | 0 ns (lockup latch borrowing)          | `signoff` slack            |
| Setup, shift; typical and fast corners | >= 0             | pass                                   | pass                                   | `signoff` slack            |
| Output budgets (mod_*), slow / fast    | >= 0             | +0.056 / +3.475 ns                     | +0.133 / +3.485 ns                     | `signoff` slack            |
| Hold WNS, slow / typical / fast        | >= 0             | +0.190 / +0.126 / +0.025 ns            | +0.162 / +0.105 / +0.050 ns            | `signoff` slack            |
| Recovery / removal                     | >= 0             | +4.076 / +0.490 ns                     | +3.961 / +0.482 ns                     | `signoff` slack            |
| Router violations, DRC                 | 0                | 0, 0 markers                           | 0, 0 markers                           | `signoff` routing, drc     |
| LVS                                    | clean            | clean                                  | clean                                  | `signoff` lvs              |
| Antenna                                | 0 nets           | 0 nets                                 | 0 nets                                 | `signoff` antenna          |
| Slew / load / fanout                   | 0 pins over      | **1** / 0 / 0 (fail)                   | 0 / 0 / 0                              | `signoff` electrical       |
| Port skew, clk_in / clk_scan in shift  | 0.6 / 1.2 ns     | 0.102 / 0.285 ns                       | 0.115 / 0.194 ns                       | `signoff` clocks           |
| Clock slew                             | 150 ps           | 122.9 ps                               | 126.6 ps                               | `signoff` clocks           |
| Crossings                              | pass             | 18 of 19 (scan_en: tool row)           | 18 of 19 (scan_en: tool row)           | `signoff` crossings        |
| Clock insertion / skew, clk_core, slow | 3.5 / 0.6 ns     | **3.790** / 0.521 ns (fail)            | **3.892 / 0.699 ns** (fail)            | `make clock-tree-report`   |
| Clock insertion / skew, clk_core, fast | 3.5 / 0.6 ns     | 1.685 / 0.258 ns                       | 1.697 / 0.301 ns                       | `make clock-tree-report`   |
| Clock insertion / skew, clk_mod, slow  | 3.5 / 0.6 ns     | 2.582 / 0.166 ns                       | 2.609 / 0.167 ns                       | `make clock-tree-report`   |
| Idle over full-load cell power         | <= 15%           | 5.40% (typical corner)                 | 5.46% (typical corner)                 | `make idle-power`          |
| Static IR drop                         | <= 3%            | 0.07% (worst net)                      | 0.26% (VSS), 0.05% (VDD)               | `signoff` ir               |
| Core utilization at floorplan          | 53%              | 52.89% (final 62.27%)                  | 52.89% (final 62.17%)                  | `make utilization`         |
| TopMetal2 spacing                      | 0 violations     | 0                                      | 0                                      | `make tm2-spacing`         |
| Scan chains                            | 4, balanced +-1  | 1,598 flops each, flush passes         | 1,598 flops each, flush passes         | `make scan-flush`          |
| Capture pulses, no delays              | exactly 2        | 2 per capture, 64 phases               | 2 per capture, 64 phases               | `make capture-pulses`      |
| Capture pulses with SDF, slow / fast   | exactly 2        | 2; narrowest clk_core 4.822 / 4.471 ns | 2; narrowest clk_core 4.817 / 4.470 ns | `make capture-pulses-sdf`  |
| Control outputs known after reset      | no X             | none unknown                           | none unknown                           | `make xcheck`              |
| Hand-off views read back               | pass             | pass, each fault rejected              | pass, each fault rejected              | `make views-check`         |
| Equivalence, gate simulation           | pass             | pass                                   | pass                                   | `signoff` equiv, gatesim   |

The placed size is 43,189 instances (release 1.3; 43,412 in the clean run
of 08df5fb), above the estimate of about
31,000; LANES stays 16, because fewer lanes cannot reach the throughput
target (run record 'first synthesis at 16 lanes').

Since d366b99 the bench catches 27 of 30 mutants (90%, control logic 20
of 20) in a scratch run of the bench, coverage and mutant checks, not
in a release run; `make mutant-proofs` proves that the other three change
no output, and `make mutant-proofs-fault` that the proof finds a real
change in each place (run record 'bench baseline in the Yosys view of
the RTL').

Every own check of `make signoff` was also seen to fail on its damaged
input in the same run, in both clean runs. The clock tree report is the
only own check that failed (clk_core at the slow corner, above).

## Open items

signoff/pending lists, with figure and reason, the misses that stay
open after their recorded attempts: the scan_en crossing (tool row) and
the clk_core tree (own check). **The design is not signed off.**

- clk_core insertion 3.892 ns and skew 0.699 ns at the slow corner in
  release 1.3 (limits 3.5 and 0.6; 3.942 / 0.743 ns in release 1.2,
  3.869 / 0.692 ns in release 1.1, best 3.662 / 0.490 ns at 284a45e).
  The clean run of 08df5fb read 3.790 / 0.521 ns: the skew passes, the
  insertion is 0.290 ns over. Five attempts at the tree are recorded
  (run record 'clock tree rebuilt for global routing'). What limits
  it: the merging builder pads branches to wait for the gated ones (16
  to 18 cells below the OCC mux, a chain of 19 one-load buffers to the
  mux's free registers); a distribution without that padding spreads
  wider (gates whose registers span the core need three to four buffer
  levels below the gate); and the wide rule on the upper clock nets,
  worth about 0.2 ns, did not survive the ECO's routing sessions, which
  left those nets open in the two sessions read.
- The electrical miss of the clean run of 08df5fb (one SRAM address
  pin, 5 ps over its slew limit) is fixed in the flow by 347903a, shown
  in a scratch ECO only; no clean run of 347903a exists, so there is no
  release 1.4.
- The scan_en crossing into the OCC synchronizers stays a tool row,
  tried again in the clean runs of 13c5372, 69e421f, 33588f7 and
  08df5fb and on the final databases of releases 1.2 and 1.3 by
  themselves, with the same result; a bench check stands in (run record
  'scan_en crossing into the OCC synchronizers').
- Release 1.3's figures come from a placement with optimize_mirroring,
  which the flow has left out since daf0cd4 (run record 'repeatable
  placement').
- Not run: a simultaneous-switching simulation of the right-edge pads,
  ATPG. The kit's extra DRC rules ran on the GDS of release 1.3 and of
  the clean run of 08df5fb in scratch runs only, not in a sign-off run.
  The throughput target 13.6 is above what the 16-bit, 100 MHz port
  carries (13.56); see 'Starflower-SRE integration notes', section 6.

## Use

The project needs the installed tools: the `signoff` command (the
project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Python 3 with
NumPy runs the reference model.

| Command                | What it does                                                    |
|------------------------|-----------------------------------------------------------------|
| `make ci`              | the test command: function checks, model tests, flow through global placement, early sign-off and the own checks |
| `make place`           | synthesis, floorplan, scan, power grid, placement and timing    |
| `make eco`             | repair of the routed layout on its extraction, and routing of the changed nets |
| `make signoff`         | the whole flow to GDS, `signoff run signoff/sre_chip.toml` and every own check on the final database |
| `make views`           | hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, pad order |
| `make own-checks`      | clock tree, utilization, TopMetal2 spacing and idle power       |
| `make scan-checks`     | scan flush, capture pulses and four-state run, with their faults |
| `make capture-pulses-sdf` | capture pulses with the SDF of the final database, slow and fast |
| `make scan-description` | chains and test procedure for the tester (JSON)                |
| `make throughput`      | workload throughput on the RTL and on the final netlist         |
| `make views-check`     | read-back of every hand-off view, with its faults               |
| `make picture`         | the layout picture of the final database                        |
| `make mutant-proofs`   | proofs that three surviving mutants change no output, with their faults (`mutant-proofs-fault`) |

`build/` may be a link to a cache folder; every result is rebuilt from
the committed files.

## Documents

- 'Starflower-SRE expander specification' (doc/): the design, its arithmetic, pipeline, clocks,
  resets, pads and floorplan
- 'Starflower-SRE interface' (doc/): ports, protocols, registers and conflicts
- 'Design review results' (doc/): review findings and the runs that cover them
- 'Starflower-SRE integration notes' (doc/): hand-off views, board, test and power notes
- runs/: run records (each titled 'Run record: ...'), the table 'Runs' and the layout picture
