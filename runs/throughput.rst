.. ====================================================================
.. throughput.rst   workload throughput on the RTL and the netlist
.. ====================================================================

==================================================
Run record: workload throughput, RTL and netlist
==================================================

``make throughput`` builds the chip testbench twice with Verilator, once
on the RTL and once on the final netlist, runs ``+test=workload`` on each
at the clk_core period of 8.474 ns and reads the bench's ``FIGURE
pixels_per_cycle`` line. The target fails unless both runs end on BENCH
PASS with a figure of at least 13.6, the sustained throughput of the
Starflower-SRE expander specification, section 7. The RTL bench uses the
project's SRAM, clock gate and pad models (tests/scan). The netlist bench
reads build/final/sre_chip.v of the clean run of commit 4dde993 with the
cell models that Yosys writes from the slow standard-cell Liberty, the
same models as the scan flush. Both are zero-delay runs. Each bench is
built on two threads and runs on one, with a time-out of 40 minutes.

::

   run       pixels/cycle  limit   words  cycles   run s  log
   rtl              15.07   13.6   23011   24428     1.7  build/checks/throughput/rtl/workload.log
   netlist          15.07   13.6   23011   24428    19.2  build/checks/throughput/netlist/workload.log
   PASS: 15.07 pixels per core cycle on the RTL and 15.07 on the netlist, limit 13.6

Both runs count 23,011 words in 24,428 core cycles between lines 8 and
38, so the netlist keeps the RTL's cycle behaviour exactly. The figure is
the same as in the sign-off bench run of the RTL.

.. table:: Throughput and run times

   ==========================  ===========  ===========
   Item                        RTL          Netlist
   ==========================  ===========  ===========
   pixels_per_cycle            15.07        15.07
   Limit                       13.6         13.6
   Bench build                 16.6 s       102.2 s
   Workload run                1.7 s        19.2 s
   ==========================  ===========  ===========

The first ``make throughput`` took 142 s with both builds. A second call
reuses the benches until the netlist's checksum or a source changes, and
took 23 s.

``make throughput-fault`` runs the netlist bench again and stops it once
the settings are loaded, before the stroke starts, as a job killed by a
time-out or a scheduler would end. The check rejected it in 5.2 s:

::

   build/checks/throughput/netlist/obj/bench: status -15, 2.4 s, log build/checks/fault/throughput_netlist.log
   FAIL: netlist: no FIGURE pixels_per_cycle line in build/checks/fault/throughput_netlist.log
   PASS: the run cut short was rejected

The first try of the fault passed, because the bench's output reached the
script only when the bench exited, so the stop came too late. The bench
now runs under ``stdbuf -oL``, and the stop takes effect at the line.
The limit itself was tried by hand on copies of the netlist log with the
figure edited to 13.50 and to nan. Both were rejected, the first as below
13.6 and the second as not understood.

Not checked here: the netlist runs without delays, so the figure says
nothing of timing, which the sign-off covers. Neither target is part of
``own-checks``, so ``make signoff`` does not run them.

Worst-case workload and the repaired counter
============================================

The figure above was read on a workload whose three copies were rotated
by 0.5, 1 and 2 mrad, and from a PERF_CYCLES counter that left out every
cycle with the output FIFO threshold set, settle cycles and band-write
cycles among them (release notes, section 1). Both made it read high.
The workload case now has every copy at 2 mrad with D = 1, and an image
tall enough that one band row arrives for each panel row through the
whole measured window (the case list of tests/cases, README). That is
the case of the specification's section 7 budget, 859 cycles a line.
Revision 2 repairs the counter ('Starflower-SRE interface', section 6).

The table gives the bench figure on that case. Each comes from the
sign-off bench of the RTL (``signoff run ... --only
lock,design,bench,coverage,mutants``, own output folder).

.. table:: Workload figure, every copy at 2 mrad

   ============================  ===============  ==========  ===================================
   Design                        pixels/cycle     Limit       Run
   ============================  ===============  ==========  ===================================
   Release RTL (old counter)     14.31            13.6        signoff sre_chip, commit ed63585
   Revision 2 RTL                14.29            13.6        signoff sre_chip_eco1, commit 89d0472
   ============================  ===============  ==========  ===================================

Revision 2 counts 23,025 words in 25,789 cycles between lines 8 and 38,
about 860 cycles a line of 771 words, as the budget gives. The release
RTL counts 23,013 words in 25,727 cycles on the same case. The figure on revision 2's final
netlist comes from ``make eco1-checks``, which runs this target on it.
