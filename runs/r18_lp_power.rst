..
   ==========================================================================
   r18_lp_power.rst : low-power part, baseline and power changes
   ==========================================================================

=============================================
Run r18: Low-Power Part, Baseline and Changes
=============================================

Run r18 lays out the low-power part (release 4.0, configuration
``lfnst_lane_lp``) three times in the working build, each at 0.909 ns with
release 2.0's floorplan, flow and spare provision (``make lp-layout``, four
threads), and takes each layout through sign-off's power and slack checks
(``signoff run signoff/lfnst_lane_lp.toml --only power,slack``). Power is
sign-off's ``power_mw``: the final netlist on the bench's sustained workload
with sign-off's extraction at the typical corner, plus the limits' 24 mW of
assumed macro power. The tables by unit and kind are written by
``scripts/power_by_unit.py`` (``make lp-power-table``) from each run's
``power/instances.tsv``.

=====  ===============================================  ==================
Step   RTL                                              Commit
=====  ===============================================  ==================
base   release 2.0 with the version 6 identifiers        ``922ecdc``
A      base, sequencer in word order                     working tree, then
                                                         ``4516164``
B      A, descriptor clock gates                         ``4516164``
=====  ===============================================  ==================

Step A was built with ``lp/rtl/pair_sequencer.sv`` alone over the patched
copy, before ``lp/rtl/coef_ingress.sv`` and ``lp/power.patch`` were added;
both changes were then committed together. On each step the part's RTL passed
lock, design, bench (17 of 17), coverage and mutants (``make lp-function``),
with an interval of 198 and a latency of 217 cycles on the workload, as in
release 2.0.

1. Baseline
===========

The baseline is the part with the identifiers alone: 43.334 mW, 0.07 mW
under release 1.2's 43.4 mW (run r17) at the same period. Of the 19.334 mW
that the design controls, the cells take 14.96 mW and the macros' own
Liberty power 4.38 mW. By kind: sequential 9.501, clock network 3.895,
combinational 1.563 and macro 4.375 mW.

The sequential power is the largest share, and the ingress holds 3.9 mW of
it. Summed by register, the slot descriptors alone take 2.70 mW in 2,072
flops: eight descriptors of 259 bits, written a few cycles in each pair's
life and clocked in every cycle, each flop holding its value through its
enable multiplexer. Every other register group is under 0.45 mW (the
egress queue 0.42, the result buffer 0.33, the MAC columns' product and
partial-sum registers 0.25 to 0.30 each). The coefficient buffers' macros
take 1.30 mW, read once for every input.

2. Change A: coefficient words read once
========================================

Each issue cycle read a 64-bit word of the coefficient buffer for one 16-bit
input, so every word was read four times a product. The sequencer now walks
each product's inputs in the buffer's word order, four inputs to a word, and
enables the buffer's read only on a word's first input; the wrapper's output
register holds the word for the other three. A transposed region covers the
same positions, so it is walked alike, and each input's kernel address is the
raster index of its transposed position. The order of the inputs within a
product is free, because every partial sum lies within 48 x 32,768 x 128 =
201,326,592, below 2^29.

The coefficient buffers fell from 1.738 to 1.069 mW (their macros from 1.297
to 0.632 mW), as planned. The total fell only 0.26 mW, because the clock
network rose from 3.864 to 4.284 mW: the tree builder, free to pick any
threshold voltage, built this layout's tree from LVT and SLVT buffers (189
BUFx10 LVT, 148 BUFx6f SLVT and others), where the baseline's was RVT (243
BUFx5, 79 BUFx8, 74 BUFx16f and others). The change itself did not move the
clock sinks.

3. Change B: descriptor clock gates
===================================

Each slot's descriptor is now clocked through a clock gate of its own behind
the clock-gate wrapper, opened by the OR of that slot's five write enables
(header, outside energies, Cb and Cr energies, kernel set) and with
``scan_en`` as test enable, so every flop stays on the chains and the
functional enables control the gates in capture and BIST. The fields keep
their own enables inside.

The ingress fell from 4.110 to 1.415 mW, and the clock network from 4.308 to
3.069 mW, since 2,064 sinks left the core tree for eight gates; this layout's
tree is RVT again (209 BUFx10, 149 BUFx12f, 55 BUFx16f and others).

4. Results
==========

Sign-off's figures of the three layouts are given below. Cell area is the
movable cells of the placed (``7_place.def``) and routed (``final.def``)
layouts, spares included, summed from the LEF; utilization is the flow's.

=========================  ========  ========  ========
Figure                     base      A         B
=========================  ========  ========  ========
power_mw                   43.334    43.070    39.119
sequential (mW)            9.501     9.511     6.798
clock network (mW)         3.895     4.308     3.069
combinational (mW)         1.563     1.539     1.541
macro, Liberty (mW)        4.375     3.712     3.711
internal (mW)              14.174    13.855    10.658
switching (mW)             3.836     3.878     3.132
leakage (mW)               1.324     1.337     1.329
setup slack (ps)           +27.2     +38.2     +25.6
hold slack (ps)            +12.0     +12.2     +7.1
cell area placed (um2)     8,355.1   8,354.3   8,278.5
cell area routed (um2)     8,744.3   8,712.0   8,750.3
utilization placed (%)     52.2      52.2      51.9
utilization final (%)      53.8      53.6      53.8
=========================  ========  ========  ========

The power by unit (mW, every kind) follows.

=========================  ========  ========  ========
Unit                       base      A         B
=========================  ========  ========  ========
coefficient ingress        4.102     4.110     1.415
luma map and mode map      0.786     0.779     0.792
coefficient buffers        1.738     1.069     1.069
pair sequencer             0.074     0.074     0.076
MAC array                  2.519     2.494     2.483
kernel store               3.379     3.376     3.375
kernel bridge              0.282     0.281     0.282
evaluation                 0.346     0.352     0.354
decision                   0.199     0.200     0.200
level buffers              0.752     0.753     0.753
egress                     0.896     0.900     0.896
AHB registers              0.049     0.050     0.050
BIST and TAP               0.276     0.275     0.275
control and resets         0.023     0.023     0.023
spare cells                0.043     0.043     0.043
clock tree and scan        3.870     4.290     3.036
=========================  ========  ========  ========

Change B's layout meets the goal, 39.119 mW against at most 42.0 mW, with
2.88 mW to spare; the whole sign-off of that layout and of its fixes is in
sections 7 and 8, and the release run is run r19.

5. Cases of the plan not taken
==============================

* The Cb/Cr interleave of kernel reads was not taken: it would add about 960
  scan flops (about 350 um2) where the die has about 100 um2 before 54%
  final, and the goal is met without it (review rows P1 to P4).
* The tree's buffers were left to the tree builder. Its choice of threshold
  voltage moved the clock network by 0.42 mW between layouts A and B of the
  same floorplan; binding the tree to RVT buffers would make that choice
  fixed, and is left open.
* No change was made to drivers or broadcast buses: the MAC array's
  combinational power is 1.06 mW of 2.48 mW, and the layout's SLVT share
  stays under 3%.

6. Not checked here
===================

Power and slack only were run on the three layouts of sections 1 to 4. The
whole sign-off and the project's checks of change B's layout and its fixes
are in sections 7 and 8. The unit bench of the sequencer (``make lp-check-sequencer``)
passed on change A's RTL and failed, as it must, on release 2.0's sequencer
on the read count alone (68 of 68 products). ``scripts/power_by_unit.py``
was seen to fail on a run with one instance removed, one total not the sum of
its parts, and one macro line raised by 1 uW.

7. Whole sign-off of change B
=============================

Change B's layout was then taken through the project's checks and a whole
sign-off in the working build (``make -j4 lp-signoff`` and ``signoff run
signoff/lfnst_lane_lp.toml --record``, commit ``4f36773``, whose part's
sources are those of ``4516164``). The layout check passed on the placed and
routed layouts (16 chains of 660 to 661 flops, longest hop 22.1 um, 2
lockup latches), the spare check (44 groups, 32 flops), the M7 check, scan
shift, four-state reset on RTL and netlist, BIST through the TAP, the TAP run
and BIST over AHB at zero delay, the TAP description with IDCODE 0x64C46001,
the final equivalence proof (EQUIVALENT), and the delayed TAP run and BIST
through the TAP with the slow SDF at 0.909 ns (BENCH PASS); the delayed BIST
over AHB was stopped before its end. The first try of the TAP description
failed because the interface's release table lacked release 4.0
(``f92be3c`` adds it).

The sign-off failed one check:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 275 s
           error run: read_slang: these cells are in no Liberty file and no
           [[macro]]: $mem_v2; ...
   SIGNOFF FAIL lfnst_lane_lp (not signed off): 27 passed; failed: rtl; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, with power 39.119 mW, setup +25.6 ps and hold
+7.1 ps, as in section 4. The cause is change B's RTL: each slot's always
block wrote its element of the descriptor array, and the RTL reader took the
array for one memory with eight write ports, which no Liberty file holds. The
fix gives each slot a register of its own, read through a net array
(``lp/rtl/coef_ingress.sv``, ``e4bd6f5``). On the fix's synthesis,
``signoff run signoff/lfnst_lane_lp.toml --only rtl,structure`` passed (rtl 7
of 7, structure 7 of 7). The fix is laid out, but its power, the project's
checks, the whole sign-off and the record are run in section 8.

8. Whole sign-off of the descriptor fix
=======================================

Layout C is the descriptor fix of ``e4bd6f5`` laid out by the same flow in
the working build. Its project checks and whole sign-off (``make -j4
lp-signoff`` with ``signoff run signoff/lfnst_lane_lp.toml --record``,
commit ``ca5c11e``, whose part's sources are those of ``e4bd6f5``) failed
one check:

.. code-block:: text

   FAIL  crossings    9 of 13 items passed, 217 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry:
           u_ahb_regs.hrdata_q[9] (hclk) to scan_out[10] (clk_core). ...
   SIGNOFF FAIL lfnst_lane_lp (not signed off): 27 passed; failed:
   crossings; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

The capture, mbist and tap modes failed on the same crossing. Every other
check passed, with power 39.193 mW, setup +32.8 ps and hold +10.9 ps. The
per-slot descriptor registers changed the flop set, so the scan stitch
(``flow/6_scan_stitch.tcl``) cut the location order into chains at other
places, and chain 10 ended on the AHB register ``hrdata_q[9]``, by the south
pins beside ``scan_out``. Outside shift mode ``scan_out`` is timed against
``clk_core``, so the hclk flop crossed into the port. The derivative met the
same fault in its first routed layout and ends each chain on a ``clk_core``
flop (``scan_end_clock`` in its settings); ``lp/settings.tcl`` now does the
same for the part (``e79220b``), which turns chain 10 round, since its other
end is a ``clk_core`` descriptor flop. Only the scan stitch and the stages
after it changed.

Layout D, the same sources with that setting, then passed the whole
sign-off in the working build (``signoff run signoff/lfnst_lane_lp.toml
--record``, commit ``e79220b``):

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 312 s
   PASS  power        5 of 5 items passed, 786 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lfnst_lane_lp: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its 15 figures are committed in ``runs/signoff.csv`` (``fd9fcf8``); the
summary, timing paths and power by unit and kind are
``signoff/reports/lp_final_summary.txt``, ``lp_timing_paths.txt`` and
``lp_power_by_unit.txt``, and ``doc/layout_lp.png`` is drawn from it. The
project's checks on layout D (``make -j2 lp-signoff`` with an empty sign-off
step, same commit) passed: the layout check on the placed and routed layouts,
the spare check, M7, scan shift, four-state reset on RTL and netlist, BIST
through the TAP, the TAP run and BIST over AHB at zero delay, the TAP
description with IDCODE 0x64C46001, the final equivalence proof
(EQUIVALENT), the BIST status bench at 0.909 and 0.833 ns, the sequencer's
unit bench, and the delayed TAP run, BIST through the TAP and BIST over AHB
with its macro fault, each with the slow SDF at 0.909 ns (BENCH PASS).

Figures of layout B (sections 4 and 7) and of the fix (layout D), from
sign-off:

=========================  ========  ========
Figure                     B         D
=========================  ========  ========
power_mw                   39.119    38.958
sequential (mW)            6.798     6.800
clock network (mW)         3.069     2.899
combinational (mW)         1.541     1.543
macro, Liberty (mW)        3.711     3.716
coefficient ingress (mW)   1.415     1.425
clock tree and scan (mW)   3.036     2.865
setup slack (ps)           +25.6     +32.0
hold slack (ps)            +7.1      +9.8
cell area, sign-off (um2)  8,750.3   8,763.7
synthesized cells          49,040    49,040
wire length (um)           308,030   311,065
=========================  ========  ========

The fix's logic is B's, and its ingress power is within 0.01 mW of B's; the
0.17 mW less in the clock network comes from a different tree over the
changed placement, not from the fix. The goal is met with 3.04 mW to spare.
