..
   ==========================================================================
   r03_clock_tree.rst : first clock trees and the SRAM clock pins
   ==========================================================================

===============================================
Run r03: Clock Trees and SRAM Clock Pins
===============================================

The placed layout of run r02 was given clock trees for ``clk_core``,
``hclk`` and ``tck``. The plan asked for the SRAM clock pins to hang on the
register tree rather than on a separate macro tree, so the first attempt took
the pins off before the tree and joined each to its nearest register leaf
afterwards.

That failed. Each SRAM clock pin is 25 fF, as much as twenty flip-flops, and
the regfiles have two. Leaves carrying a macro pin reached 63 fF and 94 to
142 ps of slew, and ``clk_core`` skew at the slow corner rose to 56 ps:

    24 63.9 141.9 80.3 263.9 ^ clkbuf_leaf_263_clk_core/Y (BUFx6f_ASAP7_75t_L)

Bounding the skew (``-max_skew`` 30 and 0) gave the same 50.7 ps, so the
cause was the load, not the builder's use of skew. The pins now stay sinks of
the core tree, each on a leaf buffer of its own, which is still the register
tree and not a separate macro tree.

=========================  =======================  ====================
Figure                     Pins on register leaves  Pins as tree sinks
=========================  =======================  ====================
``clk_core`` skew, slow    50.7 to 55.9 ps          15.4 ps
macro mean against regs    +33 to +37 ps            +5 ps
setup slow / hold fast     +15.6 / +14.3 ps         +15.5 / +14.6 ps
hold buffers               2,555 to 2,638           2,077
=========================  =======================  ====================
