..
   ==========================================================================
   r02_first_placement.rst : first placement with scan
   ==========================================================================

===============================================
Run r02: First Placement
===============================================

The netlist of run r01 was taken through the floorplan, the power grid, the
scan swap, global placement, stitching into 16 chains and detailed placement
at commit ``b0be640``.

An earlier pass of the same run missed by 63 ps at ``scan_out``: the last flop
of a chain drove the port over a long wire. Stitching now places a buffer
beside the last flop of each chain, and the miss went away.

===============================  ====================
Figure                           Value
===============================  ====================
core                             191.05 x 127.17 um
cells placed                     56,302
utilization                      52.1%
SLVT share                       3.3%
setup WNS, slow                  -23.6 ps
setup TNS, slow                  -242 ps
hold WNS, fast, before the tree  -5.2 ps
global route overflow            0 (tightest 75%)
scan chains                      16 of 608 to 609
longest scan hop                 27.2 um
lockup latches                   4
===============================  ====================

The ten worst paths all end at ``product_q[20..23]`` of ``mac_column``, as in
run r01. They are about 20 cell levels of mostly x1 cells on short wires, so
the cause is logic depth, not placement. The target of 45 ps at placement is
met; the path is shortened in the RTL to leave margin for the clock tree and
routing.

``signoff run --early`` on the placed DEF passed lock, placement (taps), sdc
(49 items), constrained (40) and exceptions (3) in every mode, in 5.5
minutes. The stitched netlist was proved equal to the RTL with ``scan_en``
held at 0.
