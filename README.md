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
short (found after the run to be two Via1 cuts that its extraction
joins), and the clk_core tree misses its
insertion and skew targets at the slow corner. The sign-off run of
`make signoff` ended SIGNOFF FAIL: electrical failed only on its stale
pending row (every electrical item passes), and lvs on the short. With
the pending rows brought up to date (5e388b5, c0c6f87), `signoff run`
on the same build ends:

    SIGNOFF OPEN sre_chip (not signed off): 24 passed; open: crossings,
    antenna, lvs, slack, clocks; not applicable: frozen, rebuilt, levels,
    faults, record

Later commits change documents, records and signoff/pending, and the
flow (next section); the layout is that of 1b25ca1. `signoff run --release` was not run, since items are open.
Release 1.0 (284a45e) and its run are in runs/signoff_release.rst.

**RTL freeze.** RTL freeze is declared at commit 4b580cd. rtl/ has not
changed since fd66d6b. With the frozen netlist (31,632 cells) a core
utilization of 53% gives a core of 1,724.16 x 1,727.46 um (52.89% of
its rows), and the right edge's pads set the die at 3,080 x 3,080 um
(9,486,400 um2, the locked outline goal).

## After the release

These flow changes came after release 1.1. None has yet run in a clean
build, so nothing below is signed off and the release stays 1b25ca1.

- cb014e0: the ECO's hold passes on the routed layout do not use the
  0.67 ns delay cell sg13g2_dlygate4sd3_1 (runs/eco_stage.rst, trial D).
- a915dbd: a test-clock balance after the tree puts delay cells on
  clk_scan's input of the clk_mod, clk_in and clk_ring roots, acting in
  the test modes only (runs/clock_tree.rst, sixth form); the ECO's
  antenna rounds repeat up to three times; and the ECO ends with a via
  round. The lvs short of release 1.1 sits at two Via1 cuts 0.22 um
  apart, the kit's minimum spacing, which the kit's Magic input rules
  for Via1 join into one contact; scripts/via_pairs.py lists such
  pairs (one on the 1b25ca1 layout, exactly that short's nets; none on
  284a45e's), and the via round routes one net of each pair again with
  the router keeping 0.23 um (runs/lvs_via_pairs.rst).
- 24b550e: the route stage runs a full global route before detailed
  routing. The clean `make signoff` of a915dbd stopped in detailed
  routing (DRT-0206), after the hold repair's incremental routing had
  lost a moved tie cell's segments (GRT-0304).

A scratch build (runs/trial_1_2.rst) took that clean run's global-route
database through the route stage's remaining steps, the ECO and final
stages of 24b550e, and `signoff run`. There the clk_scan port skew in
shift reads 0.172 ns (was 1.276), antenna 0 nets, lvs passes with no
Via1 pair, and setup -0.164 ns at 17 endpoints (was -0.425); hold
misses by 0.016 to 0.040 ns at two input ports (scan_in[1], host_data[6])
at the typical and fast corners, which release 1.1 did not. Its antenna,
lvs and clocks items all pass, so their pending rows go once a clean
run confirms them.

## Targets

The table gives every target of the specification against the figure of
the run at 1b25ca1. The scratch build of 24b550e's flow, which is no release, is
compared item by item in runs/trial_1_2.rst, section 3.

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
| LVS                                      | clean            | 1 short (two Via1 cuts, tool row) | `signoff` lvs                    |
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

Every miss of release 1.1 stands in signoff/pending with its figure and
reason.

- Setup misses by 0.425 ns at 39 endpoints in release 1.1, through a
  0.67 ns hold delay cell that the ECO's guarded hold pass put at
  walk_copy[1]'s output; -0.164 ns at 17 endpoints in the scratch build
  of 24b550e's flow, whose worst path runs through an sg13g2_a221oi_1
  (one size only) with a 1.0 ns slew on a 49 fF net, which an ECO that
  only sizes cannot change. Three attempts at the read path and the
  estimate are recorded (runs/fanout_tree.rst, runs/correlation.rst,
  runs/eco_stage.rst).
- Hold at input ports in the scratch build: scan_in[1] and host_data[6]
  by 0.016 to 0.040 ns at the typical and fast corners. The flow
  repairs hold at the slow and fast corners only, and the ECO's last
  routing (two antenna rounds) came after its hold passes.
- clk_scan port skew in shift, 1.276 ns against 1.2 in release 1.1;
  0.172 ns with the test-clock balance in the scratch build; open until
  a clean run.
- clk_core insertion 3.869 ns and skew 0.692 ns at the slow corner
  (limits 3.5 and 0.6; 3.940 and 0.742 ns in the scratch build); four
  attempts at the tree are recorded (runs/clock_tree.rst).
- LVS: one short in release 1.1, at two Via1 cuts that the check's
  Magic reading joins although the kit's DRC allows their spacing. Its
  pending row is a tool row; scripts/via_pairs.py stands in (it lists
  every such pair, and found exactly that one), and the ECO's via round
  reroutes such nets. The scratch build has no pair and lvs passes.
- Three antenna nets in release 1.1; none in the scratch build.
- The scan_en crossing into the OCC synchronizers stays a tool row,
  tried again on the scratch build with the same result; a bench check
  stands in (runs/crossings_scan_en.rst).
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
