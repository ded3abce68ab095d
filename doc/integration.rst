.. ====================================================================
.. integration.rst   notes for chip and board integration
.. ====================================================================

=====================================
Starflower-SRE integration notes
=====================================

1 Hand-off
==========

``sre_chip`` is one flat level with its own pad ring, seal ring and fill.
It is signed off flat: the sign-off timing reads the whole layout, so no
timing model of an inner level stands between the pads and the registers.
The Makefile builds the views below from a clean checkout.

.. table:: Hand-off views

   =================================  ==========================================
   View                               Make target
   =================================  ==========================================
   GDS with seal ring and fill        ``make views`` (sre_chip.gds)
   LEF abstract of the die            ``make views`` (sre_chip.lef)
   Liberty of the die, per corner     ``make views`` (sre_chip_CORNER.lib)
   Scan-inserted netlist              ``make views`` (sre_chip.v)
   SPEF, per corner                   ``make views`` (sre_chip_CORNER.spef)
   SDC of func, shift and capture     ``make views`` (sre_chip_MODE.sdc)
   Pad order                          ``make views`` (sre_chip_pads.csv)
   =================================  ==========================================

The views are written to build/views. The SDC files are written by the
timing tool from the committed constraints, one mode each, with the port
budgets inline. The pad order is read from the final database, edge by
edge, and follows the Starflower-SRE specification, section 13. Each
Liberty view is written in a session of its own, because with several
corners loaded the fast view takes the slow clock-to-output.

2 Board
=======

Every output drives 10 pF. The modulator data leave 1.0 to 6.0 ns after a
rising edge of mod_clk_out at the pins, which gives the receiver 4.0 ns of
setup and 1.0 ns of hold. The host data must arrive 0.5 to 4.5 ns after
either edge of clk_in at the pins. The ring is system-synchronous at
25 MHz, with 16 ns of input delay and 20 ns of output delay against
clk_ring at the pins.

clk_in and clk_mod must run whenever the ring is used, because the LOAD
command, the soft resets and the host and modulator registers wait for
acknowledges from those domains.

3 Test
======

test_mode selects scan. While test_mode and scan_en are 1, clk_scan shifts
four chains from scan_in[i] to scan_out[i]. When scan_en falls, each OCC
gives exactly two pulses of its pad clock, and the tester must hold
clk_scan low during capture. The clk_in and clk_ring domains are captured
on clk_scan. The OCC synchronizer and counter flops are not on a chain.
In test mode every domain reset follows rst_n and the soft resets are held
off.

4 Power
=======

Supplies enter through the VDD and VSS pads of the bottom, left and top
edges and the IOVDD and IOVSS pads of every edge. The core ring and straps
are on TopMetal1 and TopMetal2. The static drop limit is 3% on each rail
of this level. A package or board level above it must allow for its own
drop within its share of the supply tolerance, because the drops add.
