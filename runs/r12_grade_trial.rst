..
   ==========================================================================
   r12_grade_trial.rst : synthesis and placement trial at 0.833 ns
   ==========================================================================

==============================================
Run r12: Speed Grade Trial at Placement
==============================================

Run r12 is the first synthesis and placement of the 1,200 MHz grade: the RTL
of release 1.2 with the grade's identifiers (``grade/rtl.patch``), the
constraints at a core period of 833 ps (``CORE_PERIOD_PS``) and the release
floorplan, with the spare groups of release 1.1 placed by the grade's own
stage (``grade/5_spares.tcl``) before stitching. It ran on the working build
of commit ``a4d8e68`` (synthesis) and ``4bcf96e`` (placement, after the grade
bench patch landed).

1. Shared changes
=================

The constraints, flow settings and make file take the core period, the
grade's settings, the start of stitching and the stage scripts from variables
whose defaults are release 1.0's. Release 1.0 was built again from an empty
folder after the change (commit ``5b7a7ba``), and its synthesized netlist and
every stage's DEF, ``final.def`` included (sha256 ``26e9a7e9...``), equal
those of run r11 byte for byte. After the synthesis effort became a variable
(``a639dda``), the release 1.0 netlist was synthesized again and is still
equal. A later make found no stage to run.

2. Synthesis
============

The first synthesis at 833 ps, at the default effort, grew the cell area by
49.2 um2 against release 1.2, 41.9 um2 of it in the evaluation. That is 0.2
points of utilization, where the outline leaves about 25 um2 (specification,
section 9.2). The same RTL at high effort, which also builds at the default and
keeps the better, came out 68.5 um2 smaller than release 1.2 with 1,592 fewer
cells, and the estimate left ``clk_core`` 6 ps short. The trial with the goal
set to area was 11.2 um2 larger than the default and was dropped. The grade
synthesizes at high effort (``SYNTH_EFFORT``). The table is made by
``scripts/unit_area.py`` on the two netlists, with units assigned as the
layout picture assigns them.

=============================  ===========  ===========  ===========  =======
Unit                           Release 1.2  Grade,       Grade, high  Change
                               (um2)        default      (um2)        (high)
=============================  ===========  ===========  ===========  =======
ingress and luma map           1,772.3      1,781.8      1,755.5      -16.8
coefficient buffers            168.4        168.9        173.0        +4.6
MAC array and sequencer        1,705.2      1,709.1      1,680.0      -25.2
kernel store and bridge        512.7        506.4        507.7        -5.0
evaluation and decision        2,489.1      2,531.1      2,468.3      -20.8
level buffers                  169.3        169.1        169.0        -0.3
egress                         373.1        374.5        370.5        -2.6
AHB registers                  51.6         50.3         50.7         -0.9
BIST and TAP                   107.4        107.2        106.1        -1.4
control and resets             7.5          7.6          7.4          -0.1
total                          7,356.6      7,405.8      7,288.1      -68.5
cells                          50,228       50,964       48,636       -1,592
=============================  ===========  ===========  ===========  =======

3. Placement
============

The placed layout is read below, at the slow corner with ideal clocks.

=========================  ===================  ===================
Figure                     Release 1.0 (r09)    Grade (r12)
=========================  ===================  ===================
core period                909 ps               833 ps
cells placed               57,411               55,994
utilization                52.1%                51.9%
SLVT share                 1.8%                 3.0%
setup WNS, TNS             see r08              -11.2 ps, -17.5 ps
hold WNS, fast             --                   -8.5 ps
congested gcell edges      0                    0
spare groups, flops        none (ECO 1 later)   44, 32
chains                     16 of 660 to 661     16 of 660 to 661
longest scan hop           25.9 um              22.5 um
=========================  ===================  ===================

Only three endpoints miss, all in the evaluation: ``square_q[1][48]``
(-11.2 ps), ``square_q[3][48]`` and ``error_ones_q[2][14]`` (-3.1 ps each),
the squares and the dequantized coefficient into the distortion terms that
the plan names. The next seven endpoints have 6 to 19 ps. No path of the MAC
column's accumulate, the BIST multiplexers before the macros, the kernel read
or the coefficient fan-out is among the worst ten, and no gcell edge is
congested, so the release floorplan, with the MAC array along the south edge,
is kept and the misses are left to sizing and Vt after the clock tree. The
layout check passes on the placed DEF: 51.9% utilization, 16 chains of 660
and 661 flops, no hop over 30 um, two lockup latches, no shape on a reserved
M7 track.
