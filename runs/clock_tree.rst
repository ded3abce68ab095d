.. ====================================================================
.. clock_tree.rst   clock tree rebuilt for global routing
.. ====================================================================

===================================================
Run record: clock tree rebuilt for global routing
===================================================

The first tree (backend_first_pass.rst) met its skew with placement
estimates but lost it at global route. Its clk_core report read 0.92 ns
of skew after the tree and 1.82 ns with global-route parasitics, on the
clock-tree database of f0c1779 routed again without other changes. The
latest sink's clock path showed the cause:

::

   Fanout  Cap    Slew   Delay  Time
        7  0.820  0.183  0.284  2.951 ^ clock_tree_buffer_385/X (sg13g2_buf_16)
        3  0.072  0.117  1.180  4.131 ^ clock_tree_buffer_384/X (sg13g2_buf_8)

The net below the pass-stage gate's first buffer reached 0.82 pF after
global routing against 0.37 pF estimated, because the builder grouped
upper-level branches without a limit on their spread. Lone branches also
walked to the root through a buf_8 every 150 um, up to 15 in a row.

Two trials of the flow's own tree builder (TritonCTS) were run from the
same placement, with every gated net listed. Each gated net got a tree
of its own that was not balanced against the others, so the main gate's
flops sat 14 levels deep and the skew grew rather than fell.

.. table:: clk_core at the slow corner, derated late arrival

   =================================  ========  ========  ========
   Tree                               min (ns)  max (ns)  skew (ns)
   =================================  ========  ========  ========
   First tree, placement              2.379     3.295     0.916
   First tree, global route           2.485     4.309     1.824
   TritonCTS, buffers 100 um apart    2.464     5.644     3.180
   TritonCTS, buffers 400 um apart    2.402     4.928     2.527
   New tree, placement                3.057     3.456     0.399
   New tree, balanced, placement      3.205     3.456     0.251
   New tree, balanced, global route   3.298     3.847     0.548
   =================================  ========  ========  ========

The builder now keeps the inputs under one leaf buffer within 350 um and
under an upper buffer within 700 um, steps lone branches to the root
through a buf_16 every 400 um, keeps buffers off the SRAMs, and lets the
root drive nothing farther than 400 um. After the tree, STA measures
every sink and puts delay cells ahead of the leaf drivers that end more
than 0.15 ns before the latest sink of their domain (109 cells in
clk_core, 8 in clk_mod). The SRAM clock pins end at the early end of
that window.

With global-route parasitics the func mode at the slow corner read -4.358
ns before repair and -0.131 ns (TNS -1.15 ns) after it, with hold at
+0.041 ns. The latest clk_core sink reads 3.85 ns there, over the 3.5 ns
insertion target. Whether extraction brings it back under is read from
the routed database.
