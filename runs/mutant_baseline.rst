.. ====================================================================
.. mutant_baseline.rst   why every image run failed in the mutant view
.. ====================================================================

=======================================================
Run record: bench baseline in the Yosys view of the RTL
=======================================================

The first mutant check (``signoff run --only mutants`` at c91a2e9) did
not start, because with no mutant on, every run that sends an image
failed on the RTL as Yosys reads it, while the same runs passed on the
RTL in Verilator.

::

   error run: with no mutant on, run test=workload of sre_chip_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL mod: line 0 word 7
   expected 0xffff got 0x0fff (lanes 0xf000 differ)

The cause was found by replacing one module at a time with its own
Yosys view (read_slang, proc, flatten, write_verilog) in the RTL bench.
The engine alone passed, sre_core failed, and of its units only
sre_host_rx failed. The receiver wrote each byte with an indexed
part-select (``bytes_after_first[8*byte_index +: 8] = rise_data``).
Yosys keeps it as a select with a negative offset
(``rise_data[$signed(-{byte_index, 3'h0}) +: 24]``), which Verilator
reads as zero, so every byte after the first of a word was lost.
Synthesis maps the same cell correctly, so the netlist was not wrong,
only its simulation in that view.

The receiver now selects the byte lane with a case statement. After the
change the mutant check ran its baseline on all twelve runs.

.. table:: Mutant check before and after

   ==================================  =====================  ==================
   Item                                c91a2e9                c91822d
   ==================================  =====================  ==================
   Baseline, RTL as Yosys reads it     fails (9 runs)         passes
   Mutants caught, all modules         not run                20 of 30
   Survivors                           not run                9, 7 in test mode
   ==================================  =====================  ==================

The survivors are listed in signoff/pending until the bench has a run in
test mode.

Two later checks in existing runs caught two more survivors. The
test_mode run now switches into test mode and back with host_valid high
and every clock pin low, and expects no host byte, which catches the
inverted clk_in test mux. The workload run now also strokes the spacing
case (every row in the band before START, copies 50 groups apart) and
expects PERF_CYCLES within 24 cycles of one cycle per group plus two per
touched row, which catches the empty-group decision held back. The 24
cycles are the bench's allowance for START and the pipeline's fill and
drain, not a figure of the specification.

.. table:: Mutant check after the two checks

   ==================================  ==================
   Item                                Figure
   ==================================  ==================
   Mutants caught, all modules         26 of 30
   Mutants caught, control logic       20 of 20
   Bench runs                          12, 21.8 s in all
   ==================================  ==================

Four survivors change nothing at the ports that the specification
states. The soft-reset sequence of the ring applies its reset in the same
step as the FIFO clear, when every FIFO side is already stopped, so only
the response time changes, and it is not specified. An inverted test
enable on the clock gate of one lane's pick stage keeps the gate open,
and the next stage takes those registers only in passes that serve the
lane. Lane 14's S6a enable on every valid pass recomputes the same value
from held inputs. The register-access term of the core's activity flag
is covered by the ring port's pending flag, which spans the whole access.
