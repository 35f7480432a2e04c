..
   ==========================================================================
   r16_tall_trials.rst : floorplan trials of the tall outline derivative
   ==========================================================================

==============================================
Run r16: Tall Outline Derivative Trials
==============================================

Run r16 is the synthesis, the floorplan trials at placement and the first
routed layouts of the tall outline derivative (release 3.0): release 2.0's
RTL with the version 5 identifiers (``tall/rtl.patch``), the constraints at
909 ps, synthesis at the grade's high effort, the derivative's floorplan
(``tall/2_floorplan.tcl``) in the 115.020 x 230.040 um die, and the spare
stage of release 2.0 before stitching. It ran on the working build of
commits ``f1cfac5`` to ``7a543d3``; trials T2 and T3 ran in a scratch copy of
the same tree with one setting changed each. Releases 1.0 and 2.0 were built
from commit ``cc9fd35`` in a separate folder as the reference.

1. Shared changes
=================

The release floorplan was split into a setup, the release's own bands and a
finish, sourced in turn, so that the derivative's floorplan sources the same
setup and finish (``e1e2f43``); the finish may fix pins first and skips an
empty side. The grade's make file became one variant make for both parts
(``741a78a``). Scan stitching may end every chain on a flop of a named clock
(``ce684c4``, used by the derivative alone). After each of these, releases
1.0 and 2.0 were made again on the working build: their ``final.def`` stayed
equal byte for byte to the reference build's (release 1.0 sha256
``26e9a7e9...``, as in runs r11 to r15; release 2.0 ``5b0e8083...``). Only
the stages whose script changed ran again, and each wrote the same database.

2. Synthesis
============

The derivative's RTL at 909 ps and high effort came out 5.9 um2 under
release 1.2's synthesized netlist and 68.6 um2 over release 2.0's at 833 ps,
with about 1,660 more cells than release 2.0, most of them in the evaluation
and the ingress. The table is made by ``scripts/unit_area.py`` on the three
netlists, with units assigned as the layout picture assigns them.

===============================  ===========  ===========  ===========  ==========
Unit                             Release 1.2  Release 2.0  Release 3.0  Change
                                 (um2)        (um2)        (um2)        from 1.2
===============================  ===========  ===========  ===========  ==========
ingress and luma map             1,772.3      1,757.5      1,766.6      -5.6
coefficient buffers              168.4        167.9        169.0        +0.5
MAC array and sequencer          1,705.2      1,689.6      1,700.8      -4.4
kernel store and bridge          512.7        507.7        512.2        -0.5
evaluation and decision          2,489.1      2,454.3      2,492.0      +2.9
level buffers                    169.3        169.2        169.3        -0.0
egress                           373.1        371.0        373.4        +0.3
AHB registers                    51.6         51.0         51.9         +0.3
BIST and TAP                     107.4        106.3        108.0        +0.6
control and resets               7.5          7.6          7.4          -0.1
total                            7,356.6      7,282.1      7,350.7      -5.9
cells                            50,228       48,562       50,225
===============================  ===========  ===========  ===========  ==========

The floorplan measured 8,122.6 um2 of cells at scan size, 4,541.2 um2 of
macros and 170.6 um2 of taps, and predicted 52.0% of the core.

3. Floorplan trials at placement
================================

Each trial is judged at placement against the reference layouts: the worst
setup and hold slack (slow and fast corner, ideal clocks, mode ``func``),
congested gcell edges, global-route wire length, and the half-perimeter
length of the kernel read and the coefficient fan-out (``scripts/
bus_lengths.tcl``: every net from the kernel macros' data outputs through
logic to the first registers, the MAC columns' recoded weights; and every net
from the coefficient buffers' outputs to the MAC groups' coefficient
registers and from those to their columns' product registers). Release 1.2's
placement is release 1.0's, with ECO 1's cells added in free sites, so release
1.0's placed layout stands for it.

==========================  =========  =======  =========  =========  ===============  ===============
Layout                      Setup      Hold     Congested  Wire       Kernel read      Coefficient
                            (ps)       (ps)     edges      (um)       total, longest   total, longest
                                                                      (um)             (um)
==========================  =========  =======  =========  =========  ===============  ===============
release 1.0 (1.2), 3:2      +5.2       -10.0    0          413,957    10,426, 81.1     15,628, 110.7
release 2.0, 3:2, 833 ps    +1.9       -8.9     0          416,762    10,206, 80.7     14,620, 94.2
T1, first columns           -3.7       -4.5     0          444,642    10,318, 77.0     13,330, 108.9
T2, MAC registers held      -18.9      -9.8     17         --         14,739, 96.0     12,768, 114.9
between the stacks
T3, 50 um between the       -41.8      -7.6     0          447,338    13,745, 95.6     13,557, 98.7
stacks
T1, 49 spare groups,        -19.8      -1.7     0          444,353    10,304, 71.8     11,291, 81.5
reset pin west
T1 as released: 44          +12.6      -3.7     0          445,311    10,116, 74.0     11,521, 90.3
groups, reset pin south
==========================  =========  =======  =========  =========  ===============  ===============

T1 is the floorplan of the specification, section 10.2: the luma map, a west
stack of coefficient buffer 0, kernels 0 and 2 and coefficient buffer 1 with
its pins east, and an east stack of level 1, kernels 1 and 3 and level 2 with
its pins west, about the core's middle, 24 um of MAC band between the stacks'
channels, 13.3 um of ingress west of the luma map and 16 um of evaluation
east of the east stack. Its worst paths were in the evaluation (the
distortion terms) and the coefficient ingress, as in release 1.0, and none
crossed between the macros and the MAC array.

The layout picture of T1 showed the MAC array south of the stacks, beside
coefficient buffer 1 and the kernel stacks' south ends, with the kernel store,
the sequencer and the coefficient buffers' logic between the stacks against
the kernel pins, the ingress north-west and the evaluation around the east
stack. The plan puts the MAC array against the kernels' pin edges, so two
trials moved it there, each for that cause alone:

* T2 held the MAC array's registers (2,351 instances, the ones that keep the
  unit's name in the flat netlist) in an inclusive region between the stacks'
  pin channels, 34.5 x 85.2 um. Their logic spread around the region: the
  kernel read grew by 43%, 17 gcell edges were congested, and setup missed by
  18.9 ps in the coefficient ingress.
* T3 gave the MAC band 70% of the free width instead of 45% (50 um between
  the stacks' pin edges). The placer filled it with evaluation logic and kept
  the MAC array south: the kernel read grew by 33% and setup missed by
  41.8 ps in the evaluation.

T2's global-route length was not kept (its scratch build was reused for
T3). Both were longer on the kernel read and missed timing at placement by more
than T1, so T1 stands. On T1 as released (run r17's placement) the kernel
read is 3% shorter than on release 1.0 and the coefficient fan-out 26%
shorter.

4. Routing at the coefficient buffers
=====================================

T1's first route left 25 faults, all at the pins of the coefficient buffers:
end-of-line and spacing between the router's M4 patches at the pins and the
ends of the regfile's M4 supply stripes, 48 nm inside its edge. The buffers'
x had been aligned to the kernels' pin edge, 8.36 um from their own origin,
which is no whole number of sites, so the buffers stood off the site grid.
On the grid (``snap_x``) the next route left 628 faults at the same pins, with
the same rules. The pins are 24 nm squares at the edge, and the M3 and M5
tracks repeat together every 144 nm. The release floorplan's regfiles, which
route clean, have their pin edge at 134 nm in that period (MY, the
coefficient buffers) and at 36 nm (R0, the level macros); T1 had 52 nm and
then 62 nm. The floorplan now steps each stack by sites until its regfiles'
pin edges have the release phase of their orientation (four sites for the
west stack, six for the east). The next route had no fault, and the router
has left none at these pins since.

5. First sign-off and the chain end
===================================

The first sign-off of a routed T1 layout (working build of ``741a78a`` with
the phase fix, before ``ce684c4``) passed lock, placement, size, structure,
grid, design, equiv, lvs, parasitics, electrical, corners, slack, routing,
power, coverage, exceptions, constrained, clocks, sdc, ir and rtl, and was
stopped before its gate-level simulations, drc, bench and mutants had ended,
once the layout had been rebuilt with the fix below. One check failed:
``crossings`` found ``u_ahb_regs.hrdata_q[0]`` on ``hclk`` driving
``scan_out[0]``, which is timed against ``clk_core`` outside shift mode. The
AHB registers lie by the south pins, beside the scan ports, and stitching in
placement order had ended chain 0 on one of them. The derivative's settings
now name ``clk_core`` as every chain's end clock (``scan_end_clock``), and
stitching turns a chain round when its first flop qualifies; chain 0 was
turned round, and the chains keep 660 to 661 flops with no hop over 30 um.
The ``ir`` and ``power`` passes of that run are the first at the new bumps.

6. Spare groups
===============

The spare stage of release 2.0, run on the derivative's placement, made 49
groups (253 cells, 23.74 um2): 37 on a 5 x 11 grid of 20 um off the macros and
12 beside them, where registers lay more than 20 um from the grid. The
provision of release 1.1 is 44 groups, so the derivative's own stage
(``tall/5_spares.tcl``, ``854ac5f``) sources the same places and cells and
takes out the groups that the coverage can spare: 03_01, 02_09, 02_04, 03_03
and 03_05, leaving 44 groups of 230 cells and 22.47 um2, with the farthest
register 20.0 um from its group. The spare check, which now holds the count
where the settings fix it, failed on the 49-group layout ("spare groups
FAIL 49, 44 planned") and passed on the 44-group one. Release 2.0's stage was
split into the two sourced parts, and its ``final.def`` stayed equal
(``5b0e8083...``). On the released placement (reset pin south, run r17) the
same rule gave 48 groups, and the stage took out 03_04, 03_01, 01_09 and
03_08, leaving 44 with the farthest register 19.8 um from its group. The routed 44-group layout met every mode in the layout
tool (setup +22.6 ps, hold +12.8 ps) at 53.5% utilization with no routing
fault.

7. Layout check on a bad input
==============================

The layout check's new column check was run on release 1.0's placed DEF with
the derivative's settings, and failed as it must: ``outline`` (die 198.828 x
132.570 um against the fixed 115.020 x 230.040 um), ``pin-sides``
(``clk_core`` and ``rst_core_n`` on the north) and ``column-order`` (6
faults, the first "west: kernel 0 out of order").

8. Delayed TAP run and the reset pin
====================================

The first delayed TAP run on the 44-group layout (working build of
``0d3b3c5``, slow SDF at 0.909 ns) failed at 3.0 ns: "core reset, edge 3
after the fall and 0 after the rise: coef_ready z lmap_ready x res_valid x,
all must be 0". A dump of the first 3.6 ns showed the cause. ``rst_core_n``
is 0 from the start and the synchronizer's first stage, beside the reset pin
on the west middle, saw its first clock edge at 0.628 ns, but its scan enable,
which the bench holds at 0 from the start, arrived there only at 0.680 ns
through the scan-enable tree from the south pins, so the stage took an
unknown value at that edge and the reset one edge later (its output changed
at 1.65 ns, after the second edge). ``coef_ready``'s register then saw its
reset at its D pin at 2.83 ns and changed after the fourth edge, at 3.57 ns.
The release floorplan's first stage lies near its reset pin on the north
edge, where the scan enable arrives before the first edge.

The reset needs no trunk, since the synchronizer's second stage drives the
reset tree, so ``rst_core_n`` moved to the south edge beside ``scan_en``, both
now fixed (``e27ea09``). The first stage was placed at (56.5, 10.0) um, beside
both pins. On the new layout the delayed TAP run passed the reset check, and
the layout tool met every mode (setup +18.3 ps, hold +12.6 ps) at 53.6%
utilization with no routing fault and nothing for the ECO stage to repair.
The same change ran releases 1.0's stages again (the floorplan's shared
finish changed): its ``final.def`` stayed equal.
