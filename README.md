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

## Release 1.1

Release 1.1 is commit 1b25ca1, built by one `make signoff` from a clean
clone of that commit (7 threads, runs/signoff_release_1_1.rst). **It is
not signed off.** The layout routes with no violation and passes DRC,
the grid, IR drop, equivalence and every electrical limit; hold,
recovery and the modulator output budgets now pass in every mode at
both corners. Setup still misses by 0.425 ns, the clk_scan port skew in
shift by 0.076 ns, three antenna nets remain, the LVS check reports one
short whose cause is not found, and the clk_core tree misses its
insertion and skew targets at the slow corner. The sign-off run of
`make signoff` ended SIGNOFF FAIL: electrical failed only on its stale
pending row (every electrical item passes), and lvs on the short. With
the pending rows brought up to date (5e388b5, c0c6f87), `signoff run`
on the same build ends:

    SIGNOFF OPEN sre_chip (not signed off): 24 passed; open: crossings,
    antenna, lvs, slack, clocks; not applicable: frozen, rebuilt, levels,
    faults, record

Later commits change documents, records and signoff/pending, and one
ECO setting that came after the run (below); the layout is that of
1b25ca1. `signoff run --release` was not run, since items are open.
Release 1.0 (284a45e) and its run are in runs/signoff_release.rst.

**RTL freeze.** RTL freeze is declared at commit 4b580cd. rtl/ has not
changed since fd66d6b. With the frozen netlist (31,632 cells) a core
utilization of 53% gives a core of 1,724.16 x 1,727.46 um (52.89% of
its rows), and the right edge's pads set the die at 3,080 x 3,080 um
(9,486,400 um2, the locked outline goal).

**After the release.** Commit cb014e0 bars the 0.67 ns delay cell
sg13g2_dlygate4sd3_1 from the ECO's hold passes on the routed layout.
On the routed database of this release's flow it took setup from
-0.401 to -0.103 ns with hold still closed (runs/eco_stage.rst, trial
D), and a partial sign-off of that scratch build read setup -0.128 ns
at 4 endpoints, hold +0.024 ns and one antenna net. It has not yet run
in a clean build, and the figures below are those of 1b25ca1.

## Targets

The table gives every target of the specification against the figure of
the run at 1b25ca1.

| Target                                   | Limit            | Measured                          | Check                            |
|------------------------------------------|------------------|-----------------------------------|----------------------------------|
| Sustained throughput (workload)          | >= 13.6 px/cycle | 15.07 on RTL and final netlist    | `make throughput`                |
| Bench runs on RTL                        | all pass         | 19 of 19 items                    | `signoff` bench                  |
| Synthesized cells                        | <= 62,000        | 31,632                            | `signoff` size                   |
| Line and branch coverage                 | >= 90%           | 99.6% / 99.4%                     | `signoff` coverage (in CI)       |
| Mutants caught, all / control            | 85% / 70%        | 86.7% / 100%                      | `signoff` mutants (in CI)        |
| Setup WNS, func and capture, slow        | >= 0             | -0.425 ns, 39 endpoints           | `signoff` slack                  |
| Setup, shift; typical and fast corners   | >= 0             | pass                              | `signoff` slack                  |
| Output budgets (mod_*), slow / fast      | >= 0             | +0.138 / +3.567 ns                | `signoff` slack                  |
| Hold WNS, slow / fast                    | >= 0             | +0.096 / +0.022 ns                | `signoff` slack                  |
| Recovery / removal                       | >= 0             | +4.244 / +0.505 ns                | `signoff` slack                  |
| Router violations, DRC                   | 0                | 0, 0 markers                      | `signoff` routing, drc           |
| LVS                                      | clean            | 1 short reported, cause not found | `signoff` lvs                    |
| Antenna                                  | 0 nets           | 3 nets                            | `signoff` antenna                |
| Slew / load / fanout                     | 0 pins over      | 0 / 0 / 0                         | `signoff` electrical             |
| Port skew, clk_in / clk_scan in shift    | 0.6 / 1.2 ns     | 0.125 / 1.276 ns                  | `signoff` clocks                 |
| Clock slew                               | 150 ps           | 129.5 ps                          | `signoff` clocks                 |
| Crossings                                | pass             | 18 of 19 (scan_en: tool row)      | `signoff` crossings              |
| Clock insertion / skew, clk_core, slow   | 3.5 / 0.6 ns     | 3.869 / 0.692 ns                  | `make clock-tree-report`         |
| Clock insertion / skew, clk_core, fast   | 3.5 / 0.6 ns     | 1.664 / 0.272 ns                  | `make clock-tree-report`         |
| Clock insertion / skew, clk_mod, slow    | 3.5 / 0.6 ns     | 2.587 / 0.174 ns                  | `make clock-tree-report`         |
| Idle over full-load cell power           | <= 15%           | 5.46% (typical corner)            | `make idle-power`                |
| Static IR drop                           | <= 3%            | 0.26% (VSS), 0.05% (VDD)          | `signoff` ir                     |
| Core utilization at floorplan            | 53%              | 52.89% (final 61.97%)             | `make utilization`               |
| TopMetal2 spacing                        | 0 violations     | 0                                 | `make tm2-spacing`               |
| Scan chains                              | 4, balanced +-1  | 1,598 flops each, flush passes    | `make scan-flush`                |
| Capture pulses, no delays                | exactly 2        | 2 per capture, 64 phases          | `make capture-pulses`            |
| Capture pulses with SDF, slow / fast     | exactly 2        | 2; narrowest clk_core 4.820 / 4.470 ns | `make capture-pulses-sdf`        |
| Control outputs known after reset        | no X             | none unknown                      | `make xcheck`                    |
| Hand-off views read back                 | pass             | pass, each fault rejected         | `make views-check`               |
| Equivalence, gate simulation             | pass             | pass                              | `signoff` equiv, gatesim         |

The placed size is 42,623 instances, above the estimate of about
31,000; LANES stays 16, because fewer lanes cannot reach the throughput
target (runs/first_synthesis.rst).

Every own check of `make signoff` was also seen to fail on its damaged
input in the same run. The clock tree report is the only own check that
failed (clk_core at the slow corner, above).

## Open items

Every miss stands in signoff/pending with its figure and reason.

- Setup misses by 0.425 ns at 39 endpoints, the sequencer's walk_copy[1]
  to table_address and warp_high paths, through a 0.67 ns hold delay
  cell that the ECO's guarded hold pass put at that register's output.
  Barring that cell from the ECO's hold passes gave -0.103 ns on the
  same routed database (runs/eco_stage.rst, trial D), after the run.
  Three attempts at the read path and the estimate are recorded
  (runs/fanout_tree.rst, runs/correlation.rst, runs/eco_stage.rst).
- clk_scan port skew in shift, 1.276 ns against 1.2: the clk_ring port
  registers arrive about 1.2 ns before the mean of all clk_scan
  registers, which the clk_core tree sets. Next: a delay on clk_scan's
  path into the ring, host and modulator muxes, active in test modes
  only (runs/clock_tree.rst, fifth form).
- clk_core insertion 3.869 ns and skew 0.692 ns at the slow corner
  (limits 3.5 and 0.6); four attempts at the tree are recorded
  (runs/clock_tree.rst).
- One LVS short reported between _16225_ and _16256_. The check's
  extraction joins inputs B and C of one sg13g2_nor3_1, where the two
  nets' Via1 cuts stand at the minimum spacing; a reading of the final
  GDS finds nothing that joins them, so whether the layout or the
  extraction is at fault is not settled (runs/signoff_release_1_1.rst,
  section 5).
- Three antenna nets left after the ECO's one antenna round.
- The scan_en crossing into the OCC synchronizers stays a tool row,
  tried again with the same result; a bench check stands in
  (runs/crossings_scan_en.rst).
- Not run: a simultaneous-switching simulation of the right-edge pads,
  the kit's extra DRC rules (over an hour on this die), ATPG. The
  throughput target 13.6 is above what the 16-bit, 100 MHz port
  carries (13.56); see doc/integration.rst, section 6.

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

`build/` may be a link to a cache folder; every result is rebuilt from
the committed files.

## Documents

- doc/specification.rst: the design, its arithmetic, pipeline, clocks,
  resets, pads and floorplan
- doc/interface.rst: ports, protocols, registers and conflicts
- doc/design_review.rst: review findings and the runs that cover them
- doc/integration.rst: hand-off views, board, test and power notes
- runs/: run records and the layout picture
