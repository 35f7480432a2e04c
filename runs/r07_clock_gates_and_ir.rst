..
   ==========================================================================
   r07_clock_gates_and_ir.rst : SRAM clock gates, stitching and IR drop
   ==========================================================================

================================================
Run r07: SRAM Clock Gates, Stitching and IR Drop
================================================

Run r06 failed static IR drop at 6.10% (VDD) and 4.27% (VSS) against 2.4%,
with 42.8 mW of its 81.8 mW workload power in the SRAMs' clock pins, which
were clocked every cycle although most macros are idle most of the time.
Commit ``781d7bb`` gates each SRAM clock pin by its port's enable (14 gates).

The RTL change of commit ``70d0e60`` left a flop-free stretch on the top
strip, and the row-by-row stitch order hopped 54.1 um there:

    Error: 6_scan_stitch.tcl, 335 a scan hop of 54.095 um exceeds 30.0 um

The order now follows a spanning tree over each flop's nearest neighbours,
with long hops repaired, and holds for any placement.

=============================  ==================  ==================
Figure                         Run r06             Run r07
=============================  ==================  ==================
workload power                 81.8 mW             43.4 mW
SRAM power                     66.8 mW             28.4 mW
static IR drop, worst rail     6.10%               1.87%
longest scan hop               27.2 um             12.0 um
cells placed (final)           54,956              57,371
utilization                    53.4%               53.8%
setup WNS, slow (flow)         +29.3 ps            +17.6 ps
hold WNS, fast (flow)          +13.1 ps            +8.6 ps
=============================  ==================  ==================

Timing is the flow's own extracted figure in every mode; the whole sign-off
of this layout is given in the README.
