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

![Routed layout](runs/sre_chip_route.png)

The design is **not signed off**. `make signoff` builds it from a
clean checkout through placement, clock tree, routing, an ECO stage and
the final stage to a GDS with seal ring and fill, then runs
`signoff run signoff/sre_chip.toml` and every own check. Its sign-off
run said SIGNOFF FAIL only because the grid row of signoff/pending had
become stale (the grid now passes). With that row removed, a second
sign-off run on the same build ends on:

    SIGNOFF OPEN sre_chip (not signed off): 21 passed; open: crossings,
    routing, antenna, drc, lvs, slack, clocks, electrical, record

The figures below come from that `make signoff` run, on a clone of
commit 4dde993 (10 threads, runs/signoff_clean.rst). It was started at
ea04a46 and stopped in the route stage to drop a routing change
(runs/route_spread.rst), then started again in the same clone at
412461d. The stages up to the clock tree read the same files at
both commits and were kept. The ECO stage's antenna-round fix (4dde993)
was pulled into the clone before that stage began. A trial build of the
same flow, whose stage reports match the run's, gave the records in
runs/. `make views` then wrote every hand-off view from that final
database in the same clone. Later commits change documents, records and
signoff/pending only.

**RTL freeze.** RTL freeze is declared at commit 4b580cd. rtl/ has not
changed since fd66d6b, and no run of the back end has called for a
change. With the frozen netlist (31,584 cells, 578,001 um2, and 997,429
um2 of SRAMs) a core utilization of 53% gives a core of 1,724.16 x
1,727.46 um (2,978,417 um2 of rows, 52.89%), and the right edge's pads
set the die at 3,080 x 3,080 um (9,486,400 um2). Later RTL changes need
a reason from a report, a review or a failing test.

## Targets

The table gives every target of the specification against its latest
measured figure.

| Target                                   | Limit            | Measured                         | Run                              |
|------------------------------------------|------------------|----------------------------------|----------------------------------|
| Sustained throughput (workload)          | >= 13.6 px/cycle | 15.07 px/cycle                   | bench `+test=workload`           |
| Bench runs on RTL                        | all pass         | 12 of 12 (19 of 19 items)        | `signoff --only bench`           |
| Synthesized cells                        | <= 93,000        | 31,632                           | `signoff` size                   |
| Line and branch coverage                 | >= 90%           | 99.6% / 99.4%                    | `signoff` coverage (in CI)       |
| Mutants caught, all / control            | 85% / 70%        | 26 of 30 (86.7%) / 100%          | `signoff` mutants (in CI)        |
| Placed WNS, func / shift / capture       | >= -0.42 ns      | -0.009 / 0.000 / -0.009 ns       | `make place` timing, slow corner, OCV |
| Early sign-off (sdc, constrained, exc.)  | pass             | pass in every mode and corner    | `make ci-early`                  |
| Setup WNS, routed, func slow             | >= 0             | -6.317 ns, 1,240 endpoints       | `make signoff` slack             |
| Hold WNS, routed, slow / fast            | >= 0             | +0.137 / -0.013 ns (2 endpoints) | `make signoff` slack             |
| sdc, constrained, exceptions (routed)    | pass             | pass in all three modes          | `make signoff`                   |
| Crossings                                | pass             | 18 of 19 (scan_en: tool row)     | `make signoff`                   |
| Equivalence, routed against synthesized  | proved           | pass                             | `make signoff`                   |
| Detailed-route violations                | 0                | 199 (one 100 um square)          | `make signoff` routing           |
| Antenna                                  | 0 nets           | 312 nets                         | `make signoff` antenna           |
| Clock insertion / skew, clk_core, slow   | 3.5 / 0.6 ns     | 4.295 / 0.900 ns                 | `make clock-tree-report`, extracted |
| Clock insertion / skew, clk_core, fast   | 3.5 / 0.6 ns     | 1.936 / 0.528 ns                 | `make clock-tree-report`, extracted |
| Clock insertion / skew, clk_mod, slow    | 3.5 / 0.6 ns     | 2.753 / 0.164 ns                 | `make clock-tree-report`, extracted |
| Idle over full-load cell power           | <= 15%           | 5.10%                            | `make idle-power`, extracted, typical |
| Core utilization at floorplan            | 53%              | 52.89% (final 63.26%)            | `make utilization`               |
| TopMetal2 spacing                        | 0 violations     | 0 in 356 shapes                  | `make tm2-spacing`, final GDS    |
| Scan chains                              | 4, balanced +-1  | 1598 / 1598 / 1598 / 1598 flops  | `make scan-flush` on the final netlist (pass) |
| Capture pulses per domain                | exactly 2        | 2, narrowest = half period       | `make capture-pulses` on the final netlist (pass) |
| Control outputs known after reset        | no X             | none unknown                     | `make xcheck` (pass)             |
| Static IR drop                           | <= 3%            | 0.07% (0.8 mV)                   | `make signoff` ir                |
| DRC and LVS                              | clean            | DRC 45 markers; LVS 23 shorts    | `make signoff` drc, lvs          |
| Gate simulation and equivalence (routed) | pass             | pass (bench on the final netlist, proved equal) | `make signoff` gatesim, equiv |
| Placement, macros, parasitics            | pass             | pass                             | `make signoff`                   |
| Power grid                               | pass             | pass (VDD, VSS, IOVDD, IOVSS)    | `make signoff` grid              |

The placed size is 39,237 instances (38,829 standard cells), above the
estimate of about 31,000. LANES stays 16, because fewer lanes cannot
reach the throughput target; runs/first_synthesis.rst gives the counts.
The slew limit of the clock paths is not set apart in the SDC
(set_max_transition -clock_path is not used), so that check does not
apply.

## Open items

Every miss stands in signoff/pending with its figure and reason.

- Routing. Placement now runs at the core's uniform density, and the
  read-multiplexer cells keep a free site on each side. The router's
  violations fell from 809 to 255 after the route stage and to 199
  after the ECO stage, all in one 100 um square between the band
  channels, where select-line buffers from the gain buffering after
  global placement pack a 50 um tile to 92% (runs/route_spread.rst).
  The 45 DRC markers and the 23 LVS shorts lie in the same square. The
  next run must spread those buffers, for example by buffering the
  select lines by location.
- ECO stage. It repairs the routed layout on its extraction and routes
  the changed nets again (runs/eco_stage.rst), but its design pass
  inserted sg13g2_buf_1 chains for fanout that sign-off then reads at
  620 to 790 fF. They set the worst setup paths (-6.3 ns at the slow
  corner) and most of the 605 slew and 166 capacitance misses. Its
  antenna round stops on congested guides, so 312 antenna nets remain.
- Clock tree. clk_core insertion and skew have missed in three attempts
  (runs/clock_tree.rst); clock wires that cross or pass beside the band
  SRAMs lose up to 1.3 ns at global route. clk_in port skew, clk_scan
  port skew in shift and the clock slew at the clk_mod OCC flops miss
  too.
- The 48 signal ports have their block pins on the bond pads, on
  TopMetal2, which the routing check counts against the Metal5 limit
  for signal nets.
- The kit's extra DRC rules are left out of the sign-off run, as at a
  release of this size, because they take over an hour on the 3 mm
  die. No simultaneous-switching simulation of the right-edge pads was
  run.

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

`build/` may be a link to a cache folder; every result is rebuilt from
the committed files.

## Documents

- doc/specification.rst: the design, its arithmetic, pipeline, clocks,
  resets, pads and floorplan
- doc/interface.rst: ports, protocols, registers and conflicts
- doc/design_review.rst: review findings and the runs that cover them
- doc/integration.rst: hand-off views, board, test and power notes
- runs/: run records and the layout picture
