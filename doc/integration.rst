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

The external delays below are the chip's share of each port's path: the
constraints' ``set_input_delay -max`` and ``set_output_delay -max``. They count
from the mean arrival of the port's clock at the block's registers, which the
views carry as a reference pin, so the chip's clock tree must deliver that
edge to the block's clock port with the latency that the Liberty models give.
The block's share is the rest of the period less the setup uncertainty: for
an input, the path from the pin to the first register's setup; for an
output, the path from the register's clock to the pin. Every input is driven
by ``BUFx2_ASAP7_75t_R`` and every output loads 5 fF. The minimum external
delay is 0 on every port, which is what the hold checks assume.

The table gives the figures of the functional mode. All ports are launched
and captured on the rising edge of their clock, except ``tdo`` and
``tdo_en``, which leave on the falling edge of ``tck`` and are sampled by the
chip on the next rising edge.

============================  =====  ====================  ===================  ====================  =============  =====
Ports                         Clock  Period                Uncertainty (setup)  External delay (max)  Block's share  Side
============================  =====  ====================  ===================  ====================  =============  =====
``coef_*``, ``lmap_*``        core   909 ps                27 ps                365 ps                517 ps         west
``res_*``                     core   909 ps                27 ps                455 ps                427 ps         east
AHB (``h*``)                  hclk   2.5 ns                75 ps                1.25 ns               1.175 ns       south
``tms``, ``tdi``, ``trst_n``  tck    20 ns                 600 ps               8 ns                  11.4 ns        south
``tdo``, ``tdo_en``           tck    10 ns (fall to rise)  600 ps               7 ns                  2.4 ns         south
``scan_in*``, ``scan_out*``   core   909 ps                27 ps                365 ps                517 ps         south
============================  =====  ====================  ===================  ====================  =============  =====

In shift mode the tester drives ``clk_core`` and ``hclk`` as one 100 MHz
clock, and every port but the TAP's has an external delay of 4 ns each way.
The block's share is then 5.973 ns on the core clock and 5.925 ns on
``hclk``. The TAP's figures are the same in every mode.

``rst_core_n`` is asynchronous. It enters a two-stage synchronizer, and its
path inside the block is bounded to one core period (909 ps) with no hold
check. ``hresetn`` is timed as an AHB input.

4. Physical
===========

The die is 198.828 x 132.570 um, with its origin at the lower left corner.
The outline, pin sides and layers are given in the specification, section 7.
The block routes signals on M1 to M7. M8 and M9 carry the block's power mesh,
which the chip's bumps feed directly on a 50 um pitch for each rail.

Every third M7 track is left empty for the chip's vertical buses over the
block. The chip may route M7 wires of the layer's least width on the tracks
below, across the whole height of the block. The LEF abstract obstructs M7
only between these tracks.

=========================  ==========================================
Item                       Value
=========================  ==========================================
layer and direction        M7, vertical
first track                x = 0.144 um from the block's origin
pitch                      0.192 um (three M7 pitches of 0.064 um)
number of tracks           1,035 (the last at x = 198.672 um)
=========================  ==========================================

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
