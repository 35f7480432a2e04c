..
   ==========================================================================
   r20_fabric_reset.rst : bus reset mend, power window and bump array
   ==========================================================================

=======================================================
Run r20: Bus Reset Mend, Power Window and Bump Array
=======================================================

Run r20 is the working build of three changes: the fabric's status
synchronizers after ``hresetn``, mended in the low-power part, the power
window of every configuration, and the one bump array that feeds the IR
check. It laid out the low-power part again, rebuilt the other five layouts
from their unchanged sources, ran sign-off's power check on every
configuration with ``--record``, the IR check on releases 1.2, 3.0 and 4.0,
and the whole sign-off of the low-power part with ``--record`` (commits
``3138c45`` to ``7def436``).

1. Status after a bus reset
===========================

``hresetn`` cleared the two-stage synchronizers that bring the core's grant,
kernel-valid and BIST running and done into ``hclk``, and release 2.0's hold
of running. ``STATUS`` and ``MBIST_RESULT`` are loaded from them in the
address phase, so reads taken on the first and second edge after a bus reset
returned 0 whatever the core's flags were. The cleared grant synchronizer
also armed ``grant_armed_q`` on the first edge, before the fabric had seen
the core's grant low, and then passed the old grant for a cycle while the
core dropped it, since ``hresetn`` had cleared ``CTRL.LOAD``.

The mend (``grade/fabric_reset.patch``) ties the reset of the four
synchronizers low and takes the reset off the hold, so that they follow the
core through a bus reset; ``grant_armed_q`` keeps its reset and now arms on
the core's grant seen low. It is carried into release 4.0 alone. The bench
``grade/fabric_reset_tb.sv`` reads ``STATUS`` and ``MBIST_RESULT`` from the
first cycle after an ``hresetn`` of one to three edges, and restarts a load
right after a one-edge bus reset with the poll zero to two idle cycles behind
the ``CTRL`` write, over 64 phases of ``clk_core``:

=========================================  ===============  ==============
Property (0.909 ns)                        Without mend     With mend
=========================================  ===============  ==============
status after reset, trials failed          12 of 12         0 of 12
grant honoured, poll 0 idle cycles         16 of 64 failed  0 of 64
grant honoured, poll 1 idle cycle          16 of 64 failed  0 of 64
grant honoured, poll 2 idle cycles         0 of 64 failed   0 of 64
=========================================  ===============  ==============

The failures are the phases in which the core's first edge after edge A
comes more than 0.682 ns after it. At 0.833 ns three core periods end before
edge B in a simulation without delays, so the unmended grade shows no stale
grant there; the bench's failing run is at 0.909 ns. The grade's and the
derivative's RTL fail the bench as release 1.2's would.

2. Routing of the part's new netlist
====================================

The first layout of the mended part left 629 markers after detailed routing,
all on M4 at x = 51.57 um, between the coefficient regfiles' edge pins and
the ends of the macros' M4 supply stripes:

    Violations left: 210 Lef58SpacingEndOfLine on M4, 210 Metal Spacing on M4,
    106 Corner Spacing on M4, 102 Lef58EolKeepOut on M4, 1 Cut Spacing on V5.

The band widths of the new netlist had moved every macro column four sites
east (coefficient column at 43.254 um against release 2.0's 43.038 um). There
an M5 track crosses each 24 nm edge pin 2 nm inside the macro's edge, and the
router's via to M5 on the pin brought its M4 patch within the end-of-line
rule of the stripe ends. Ripping up the 163 nets and routing them again left
650. The floorplan now takes fixed column edges from a part's settings
(``macro_column_edges``), and the part keeps release 2.0's: 0 markers, and
every other part's floorplan is unchanged.

3. Power window and bump array
==============================

Each configuration's ``[power]`` table now counts activity from the
workload's first accepted pair to its last result (26,050 to 37,230 ns at
0.909 ns, 26,030 to 36,280 ns at 0.833 ns), which ``make check-power-window``
checks against the workload's RTL trace. The drop analysis is fed from one
50 um bump array shared by VDD and VSS in a checkerboard, six bumps a rail on
the 3:2 die and five on the tall die, in place of a 50 um array for each
rail. The table compares the power of run r19 (whole workload, kernel load
included) with this run's, layouts unchanged except release 4.0's.

==============  ================  =================  ====================
Configuration   r19 (mW)          r20 window (mW)    IR VDD, VSS (r20)
==============  ================  =================  ====================
release 1.0     43.356            57.601             not run
release 1.1     43.389            57.677             not run
release 1.2     43.389            57.677             0.93%, 1.14%
release 2.0     45.001            60.948             not run
release 3.0     43.645            57.579             1.08%, 0.90%
release 4.0     38.958            51.670             0.92%, 1.03%
==============  ================  =================  ====================

The drop stays under the 2.4% limit with half the bumps a rail, the
derivative's five a rail included. Release 4.0
misses its goal of 42.0 mW on the window, 10.4% under release 1.2 on the
same window; the item is listed in ``signoff/pending``.

4. Whole sign-off of the part
=============================

``signoff run signoff/lfnst_lane_lp.toml --record`` on the new layout gave:

    SIGNOFF OPEN lfnst_lane_lp (not signed off): 27 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +31.1 ps, hold +11.1 ps, cell area 8,618.3 um2, wire length
306,749 um and 48,471 synthesized cells. The mutant draw leaves the two
survivors of release 1.0 (``lmap_store.sv`` bank state, ``kernel_bridge.sv``
read-data load). The record rows of all six configurations were committed
as ``8ae1570``, whose clean checkout is run r21.

5. Not run
==========

The IR check was not run on releases 1.0, 1.1 and 2.0 in this build; run
r21 runs it on every configuration. The firmware wait for releases 1.0 to
3.0 after ``hresetn`` (interface, section 8) was derived from the
synchronizer depth and not simulated.
