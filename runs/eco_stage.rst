.. ====================================================================
.. eco_stage.rst   repair of the routed layout
.. ====================================================================

=======================================
Run record: repair of the routed layout
=======================================

The layout of 4b580cd went to sign-off without any repair after detailed
routing, and its extracted loads broke the slew and capacitance limits
on 342 and 127 pins. The flow now has an ECO stage between routing and
the final stage. It extracts the routed layout at the slow and fast
corners and repairs it in one session a pass (design rules and setup in
func, setup in shift and capture, hold in every mode at both corners).
Each pass reads the extraction of every net that earlier passes left
unchanged, and placement estimates for the rest. Cells that existed
before the stage are locked during legalization, so that only new and
resized cells move. The nets whose pins or cells changed then lose
their wires and are routed again, the others keep theirs.

On the spread placement (route_spread.rst) the stage changed 911 cells
and unrouted 1,335 nets, and 42,837 nets kept their wires. The passes
read, at the slow corner unless noted:

.. table:: ECO passes, worst slack before and after (ns)

   ==============================  ===============  ===============
   Pass                            Before           After
   ==============================  ===============  ===============
   func, design rules              setup -3.839     setup -4.894
   func, setup                     -4.895           -1.817
   capture, setup                  -1.839           -1.816
   shift, setup                    -4.237           0.000
   hold, every mode, both corners  -0.285 (shift)   +0.040
   ==============================  ===============  ===============

Routing the changed nets again took 7 minutes of global routing (the
routed wires count as obstructions, so it runs with congestion allowed)
and 28 minutes of detailed routing, whose passes read 29,995, 4,822,
4,536, 321, 214 and 212 violations. The antenna round then stopped,
because the router refused the guides that antenna repair left
(DRT-0352, input route guides congested), and the database before the
round stands.

Sign-off of the result showed that the stage does not yet serve. Setup
at the slow corner still misses by 6.3 ns, and the worst paths run
through chains of sg13g2_buf_1 that the design pass itself inserted to
meet the fanout limit (fanout9444 to fanout9446 on the threshold read
path). Their nets did not exist in the routed layout and span up to 276
x 718 um, and sign-off reads 620 to 790 fF on them. No later pass
repaired them; why their estimates stayed under the limits within the
stage was not read. The next step is to leave fanout to the placement
stage, repair new nets on global-route estimates within the stage, and
time the ECO's result before the final stage.
