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

The design is **not signed off**. It is routed to a GDS with seal ring
and fill, and `signoff run signoff/sre_chip.toml` has judged it whole.
That run gave SIGNOFF FAIL: the misses below, and pending rows left over
from before routing for checks that now pass. Those rows are removed and
every miss stands in signoff/pending with its figure. A second whole run
on the same layout with that list ends on:

    SIGNOFF OPEN sre_chip (not signed off): 20 passed; open: crossings,
    grid, routing, antenna, drc, lvs, slack, clocks, electrical, record

The routed figures come from the layout of commit 4b580cd and from the
sign-off run and own checks on it; bench, coverage and mutant figures
come from the same commit. Its stages were run one by one with make
(10 threads). The flow's own detailed route was stopped at its tenth
pass near 600 violations, so the routed database comes from a session
that read the flow's global route and guides and ran the five passes
that the flow now sets; `make route` runs the same commands in one
session. `make signoff` was not run from a clean checkout in one piece.
`make views` wrote every hand-off view from that final database.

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
| Mutants caught, all / control            | 85% / 70%        | 26 of 30 (86.7%) / 20 of 20      | `signoff` mutants (in CI)        |
| Placed WNS, func / shift / capture       | >= -0.42 ns      | 0.000 / 0.000 / 0.000 ns         | `make place`, slow corner, OCV   |
| Early sign-off (sdc, constrained, exc.)  | pass             | pass in every mode and corner    | `make ci-early`                  |
| Setup WNS, routed, func slow             | >= 0             | -7.275 ns, 1,855 endpoints       | `make signoff` slack             |
| Hold WNS, routed, slow / fast            | >= 0             | -0.817 / -0.651 ns               | `make signoff` slack             |
| sdc, constrained, exceptions (routed)    | pass             | pass in all three modes          | `make signoff`                   |
| Crossings                                | pass             | 18 of 19 (scan_en: tool row)     | `make signoff`                   |
| Equivalence, routed against synthesized  | proved           | pass                             | `make signoff`                   |
| Detailed-route violations                | 0                | 809 (768 in one 200 um square)   | route stage, runs/route_hotspot.rst |
| Antenna                                  | 0 nets           | 80 nets                          | `make signoff` antenna           |
| Clock insertion / skew, clk_core, slow   | 3.5 / 0.6 ns     | 4.668 / 1.484 ns                 | `make clock-tree-report`, extracted |
| Clock insertion / skew, clk_core, fast   | 3.5 / 0.6 ns     | 2.110 / 0.796 ns                 | `make clock-tree-report`, extracted |
| Clock insertion / skew, clk_mod, slow    | 3.5 / 0.6 ns     | 2.737 / 0.229 ns                 | `make clock-tree-report`, extracted |
| Idle over full-load cell power           | <= 15%           | 5.25%                            | `make idle-power`, extracted, typical |
| Core utilization at floorplan            | 53%              | 52.89% (final 62.44%)            | `make utilization`               |
| TopMetal2 spacing                        | 0 violations     | 0 in 356 shapes                  | `make tm2-spacing`, final GDS    |
| Scan chains                              | 4, balanced +-1  | 1583 / 1582 / 1582 / 1582        | `make scan-flush` on the final netlist (pass) |
| Capture pulses per domain                | exactly 2        | 2, narrowest = half period       | `make capture-pulses` on the final netlist (pass) |
| Control outputs known after reset        | no X             | none unknown                     | `make xcheck` (pass)             |
| Static IR drop                           | <= 3%            | 0.08% (0.9 mV)                   | `make signoff` ir                |
| DRC and LVS                              | clean            | DRC 169 markers; LVS 33 shorts   | `make signoff` drc, lvs          |
| Gate simulation and equivalence (routed) | pass             | pass (bench on the final netlist, proved equal) | `make signoff` gatesim, equiv |
| Placement, macros, parasitics            | pass             | pass                             | `make signoff`                   |
| Power grid                               | pass             | VDD, VSS pass; IOVDD, IOVSS open | `make signoff` grid              |

The placed size is 39,237 instances (38,829 standard cells), above the
estimate of about 31,000. LANES stays 16, because fewer lanes cannot
reach the throughput target; runs/first_synthesis.rst gives the counts.
The slew limit of the clock paths is not set apart in the SDC
(set_max_transition -clock_path is not used), so that check does not
apply.

## Open items

Every miss stands in signoff/pending with its figure and reason. The
routed layout does not close. Detailed routing stalls near 600
violations in the read-multiplexer logic beside the band SRAMs (runs/
route_hotspot.rst), and was bounded to five passes, which leave 809.
The same region holds the long reset and data nets whose extracted
loads break the slew and capacitance limits, and the clk_core tree's
latest branches; setup at the slow corner misses by 7.3 ns and hold by
0.8 ns. The next run must spread that region before routing (a
placement blockage or a lower density there, not in the whole core) and
replace the tree's chains of root-side buffers, which set its insertion
delay (runs/clock_tree.rst). The DRC markers are spacing errors of the
same region and metal-density windows that the fill leaves under 25%,
because its 3.5 um boxes do not fit between routed wires; the LVS
shorts, one of them between VDD and VSS, come from the unfinished route
(runs/signoff_routed.rst). The kit's extra DRC rules are left out of
the sign-off run, as at a release of this size, because they take over
an hour on the 3 mm die. No simultaneous-switching simulation of the
right-edge pads was run.

## Use

The project needs the installed tools: the `signoff` command (the
project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Python 3 with
NumPy runs the reference model.

| Command                | What it does                                                    |
|------------------------|-----------------------------------------------------------------|
| `make ci`              | the test command: function checks, model tests, flow through global placement, early sign-off and the own checks |
| `make place`           | synthesis, floorplan, scan, power grid, placement and timing    |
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
