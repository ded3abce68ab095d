.. ====================================================================
.. metal_fill.rst   metal fill between routed wires
.. ====================================================================

=====================================
Run record: fill between routed wires
=====================================

The routed GDS of 4b580cd failed 21 density windows of the kit's deck
(M2.j 1, M2Fil.h 7, M4Fil.h 4, M5Fil.h 9). In the worst window the
Metal2 wires and their keep-out covered 70% of the area, and the open
area left was narrow channels between wires. The fill put one 3.5 um
box on a fixed 5 um grid, 0.6 um from drawn shapes, so few boxes fit.

The fill now keeps 0.42 um from drawn shapes and from other fill, the
filler spacing of the SG13G2 layout rules (section 5.18, filler width 1
to 5 um). A first pass puts the old box on the 5 um grid (4.0 um on
Metal2, which carries little routing and needs the area for the 35%
global minimum). Three more passes fill what is left with a 2.0 um
square, a 1.0 x 3.0 um bar along the layer's routing direction and a
1.0 um square, each placed by KLayout's fill_region_multi, which gives
every open polygon its own origin. Boxes that a narrow gap leaves closer
than 0.42 um are dropped by a space check.

The table gives the density of the same routed stream with the old and
the new fill, in percent. Global figures are the kit deck's; window
figures are the lowest and highest 800 um window, measured with the
deck's windows.

.. table:: Metal density before and after

   =======  ======  =====  =============  =============
   Layer    Before  After  Window before  Window after
   =======  ======  =====  =============  =============
   Metal1   39.69   42.55  26.86 / 46.86  26.86 / 48.46
   Metal2   31.65   42.74  17.38 / 39.20  28.54 / 52.75
   Metal3   47.87   51.64  25.35 / 56.84  30.45 / 58.89
   Metal4   47.26   53.64  20.42 / 56.64  36.63 / 58.66
   Metal5   45.27   50.96  16.88 / 56.45  27.79 / 58.80
   =======  ======  =====  =============  =============

The kit's density deck passed on the new fill (0 markers, 6 minutes),
and its filler tables of the main deck (AFil, GFil, M1Fil to M5Fil,
TM1Fil, TM2Fil width, space and size rules) found nothing. The full
main deck was not run on this trial stream; the sign-off run of the
next layout runs it. The fill step takes about 2.5 minutes instead of
one, and the GDS grows from 171 to 223 MB. Metal1's lowest window stays
at 26.9%, because the standard cells keep Metal1 fill out, and Metal5's
at 27.8%, because the SRAM outlines keep fill out although the SRAMs
draw no Metal5.
