..
   ==========================================================================
   integration.rst : notes for chip integration of the lane
   ==========================================================================

===============================================
Chroma LFNST Decision Lane: Integration Notes
===============================================

1. Hand-off
===========

The lane is delivered as one hard block. ``make`` builds every view from the
repository; the views are listed below.

==================  ==================================  =====================
View                Content                             Target
==================  ==================================  =====================
GDS                 the block with the kit's cells      ``make gds``
LEF                 abstract with pins and blockages    ``make views``
Liberty             slow, typical and fast models       ``make views``
netlist             final Verilog, scan stitched        ``make views``
SPEF                parasitics for each corner          ``make views``
SDC                 ``sdc/lfnst_lane.sdc``, five modes  in the repository
chain description   cells of each chain in shift order  ``make chains``
TAP description     instructions and registers          ``make chains``
==================  ==================================  =====================

2. Clocks and Resets
====================

The three clocks are asynchronous to each other and need no phase relation.
``clk_core`` enters on the north edge, ``hclk`` and ``tck`` on the south.
Reset the lane as follows at boot.

#. Hold ``rst_core_n``, ``hresetn`` and ``trst_n`` low, with the clocks
   running, for at least four cycles of each clock.
#. Release the resets in any order.
#. Load the kernels over AHB as the interface document gives in section 5.4.
#. Send the luma map of CTU 0, then the coefficient stream.

The TAP may be left without a clock in normal operation. ``tdo`` and
``tdo_en`` are 0 while ``trst_n`` is low, and memory BIST cannot start while
``test_mode`` is 0.

3. Timing at the Ports
======================

Port budgets count from the mean clock arrival at the block's registers, with
``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output. The chip
must deliver inputs and take outputs within the remainder of the period.

=======================  ===========  ===================  ==================
Ports                    Clock        Block's share        Edge
=======================  ===========  ===================  ==================
``coef_*``, ``lmap_*``   core         365 ps in and out    west
``res_*``                core         455 ps in and out    east
AHB (``h*``)             fabric       1.25 ns each way     south
``tms``, ``tdi``         test         8 ns in              south
``tdo``, ``tdo_en``      test         7 ns out (falling)   south
scan ports               shift clock  4 ns each way        south
=======================  ===========  ===================  ==================

``rst_core_n`` is asynchronous and is bounded inside the block to one core
period. ``hresetn`` is timed as an AHB input.

4. Physical
===========

The outline, pin sides and layers are given in the specification, section 7.
The block routes signals on M1 to M7 and leaves every third M7 track empty for
the chip's buses over it. M8 and M9 carry the block's power mesh, which the
chip's bumps feed directly on a 50 um pitch for each rail.

Static IR drop adds up through the levels of the hierarchy. The block is held
to 3% of the supply at 1.25 times its sustained workload's power, measured
from its own bumps, so the drop from the package to the bumps must be
budgeted by the chip on top of it.

5. Test
=======

Scan has 16 chains of 608 or 609 cells. ``scan_en`` and ``test_mode`` are 1
during shift, at 100 MHz on ``clk_core`` and ``hclk``, which the tester drives
as one clock. Chains that pass between the core and fabric clocks hold a
lockup latch at each change. The chains of ASAP7's scan cells invert, so the
chain description gives each chain's polarity. In launch-on-capture
``scan_en`` stays at 0 and ``test_mode`` at 1, and the clock gates follow
their functional enables. The SRAMs hold their contents while ``scan_en`` is
1, so known kernel words can be loaded over AHB before the patterns.

Memory BIST runs through the TAP with ``test_mode`` at 1: select
``MBIST_START``, wait about 2,600 core cycles after accepted pairs have
drained, and read ``MBIST_STATUS`` until done is 1. Every macro holds zeros
afterwards, so the kernels must be reloaded before the next pair.

The TAP has no boundary register. EXTEST and SAMPLE/PRELOAD select BYPASS.
The IDCODE is a parameter of the RTL and must be set before hardening.
