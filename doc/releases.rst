..
   ==========================================================================
   releases.rst : release notes and open items of each release
   ==========================================================================

===============================================
Chroma LFNST Decision Lane: Release Notes
===============================================

The README gives the releases by commit and the current parts' figures
against their targets. This document gives, for each release, how it was
made, what it closed and what stays open. Release 4.0's figures are those of
run r21 (``runs/r21_lp_rebuild.rst``). Releases 1.2, 2.0 and 3.0 were
mended in metal alone after their first sets (section 1); the figures of
the mended layouts are those of run r22 (``runs/r22_metal_mend.rst``), and
the sections below give, where they say so, those of the first layouts:
run r17 for release 3.0, run r15 (``runs/r15_status_fix.rst``) for release
2.0 and runs r09 to r11 for releases 1.0 to 1.2.

1. Parts
========

Releases 1.0 to 1.2 are the 1,100 MHz part in the 3:2 outline: release 1.1
adds memory BIST started by firmware over AHB and spare cells (ECO 1), and
release 1.2 masks ``STATUS.BIST_DONE`` as ``MBIST_RESULT`` done in metal
alone (ECO 2). Release 2.0 is the 1,200 MHz speed grade: the function of
release 1.2 with identifiers of its own and with running and done of memory
BIST changing in one read at a test's end, laid out again on every layer in
the same outline. Release 3.0 is the tall outline derivative: release 2.0's
function at 1,100 MHz in a 1:2 die, laid out again with a floorplan of its
own.
Release 4.0 is the low-power part: release 2.0's function at 1,100 MHz in
release 1.2's slot, with less workload power.

In every part that is delivered, releases 1.2, 2.0, 3.0 and 4.0, ``hresetn``
leaves the fabric's synchronizers of the grant, kernel-valid and BIST
running and done as they are, and the grant counts only once the fabric has
seen it low after the bus reset (interface, section 8). Release 4.0 carries
that change in its RTL and layout. Releases 1.2, 2.0 and 3.0 carry it as a
metal ECO on their layouts, with their identifiers: release 1.2 in ECO 2,
whose RTL takes ``eco/fabric_reset.patch`` after ``eco/rtl2.patch``, and
releases 2.0 and 3.0 in a metal ECO of their own on the layout made from
their RTL without ``grade/fabric_reset.patch`` (specification, section 7.6).
Each ECO moves pins alone: a synchronizer's first stage takes the core's
flag from the net that fed its reset gate, and the reset input of its second
stage's gate, and of the hold of running where there is one, goes to a tie
net or to the other input's net. No cell is added, removed, moved or
resized, and no spare gate is used. The bench of status and grant across a
bus reset (``grade/fabric_reset_tb.sv``) passes on the RTL of each part and
fails on each without the change. Releases 1.0 and 1.1 are superseded by
release 1.2 in the same slot: their layouts stay the base of ECO 2 and are
signed off as such, but their hand-off sets are made from their release
commits alone and keep the earlier ``hresetn``.

2. Release 4.0
==============

Release 4.0 runs ``clk_core`` at 909 ps with every limit of release 1.0 and
one goal more, sign-off's workload power at most 42.0 mW (specification,
section 11; integration notes, section 10). Its sources are release 2.0's RTL
and bench with the part's patches after the grade's:
``grade/fabric_reset.patch`` keeps the fabric's status synchronizers out of
``hresetn`` (section 1), ``lp/rtl.patch`` sets ``ID`` 0x4C460006 and IDCODE 0x64C46001,
``lp/power.patch`` connects ``scan_en`` to the ingress, and the two modules
that the power changes rewrite stand whole in ``lp/rtl/`` and replace the
patched copies. The bench patch ``lp/tb.patch`` expects the new identifiers
and changes nothing else. The part's flow is the release flow in
``build/lp/root``, with ``grade/settings.tcl`` and ``lp/settings.tcl`` read
after the shared settings, release 2.0's floorplan with its macro columns
fixed, release 2.0's spare stage, and synthesis at the grade's high effort.
The hand-off set of commit ``fd9fcf8`` (run r19) is replaced by the one built
in run r21, which holds the bus reset mend; the identifiers are unchanged.

Closed in release 4.0:

* the baseline with the identifiers alone and each power change judged on
  its own layout through sign-off's power and slack, with power by unit and
  kind from ``scripts/power_by_unit.py`` (run r18);
* the coefficient words read once for their four inputs, in the buffer's
  word order with each input's kernel address, with a unit bench of the
  sequencer that fails on release 2.0's sequencer on the read count alone;
* each slot descriptor of the ingress behind its own clock gate with
  ``scan_en`` as test enable, every flop on the chains;
* the fabric's synchronizers of the grant, kernel-valid and BIST running and
  done, and the hold of running, follow the core through ``hresetn``, and the
  grant counts only once the fabric has seen it low after the bus reset; the
  bench of status and grant across a bus reset passes on the part's RTL and
  fails on it without the mend (run r20);
* power on sustained evaluation alone, from the workload's first accepted
  pair to its last result, with the window checked against the workload's
  trace (``make check-power-window``), and the IR check fed from one 50 um
  bump array shared by both rails: 0.92% on VDD and 1.03% on VSS against
  2.4% (run r21);
* interval 198 and latency 217 cycles as before, no new timing exception,
  setup +31.1 ps and hold +11.1 ps in every mode (run r21);
* faults found by whole sign-offs and layouts and mended at their cause: the
  descriptor array read as a memory by sign-off's RTL reader, a chain ending
  on an hclk flop beside ``scan_out``, and the macro columns that the mended
  netlist's bands moved onto a pin phase the router could not reach clean
  (run r20, section 2);
* ``make signoff`` in one piece from a clean checkout of ``8ae1570``, with
  every project check passing, SIGNOFF PASS for releases 1.0 to 3.0 on the
  new power basis, and the final DEF of releases 1.0 to 3.0 equal byte for
  byte to run r19's (run r21);
* the hand-off set of 20 files in ``build/lp/handoff`` with its own manifest
  naming the clean commit, chain and TAP descriptions, and each mode's
  standalone constraints timed equal to sign-off on its parasitics
  (``check-sdc``, run r21);
* on the part's layout and netlist: the layout and spare checks, scan shift
  through every chain, four-state reset on RTL and netlist, BIST through the
  TAP and over AHB with the kernel reload at zero delay and with the slow
  corner's SDF at 0.909 ns, the TAP description with IDCODE 0x64C46001, the
  M7 check on GDS and abstract, the final netlist proved equal to its RTL,
  and the BIST status bench at 0.909 and 0.833 ns;
* continuous integration on the part: the lock of every configuration,
  ``--only lock,design,bench,coverage,mutants``, the status bench, the bench
  of status and grant across a bus reset and the sequencer's unit bench on
  ``lfnst_lane_lp``, the part through placement with the layout check, the
  early sign-off and the equivalence proof, and the power window of all six
  configurations.

Open in release 4.0:

* The power goal is missed on sustained evaluation: 51.67 mW against at most
  42.0 mW, which was set on the whole workload with its 26 us kernel load.
  Release 1.2 gives 57.68 mW on the same window, so the part saves 10.4%. The
  item stands in ``signoff/pending``, sign-off of ``lfnst_lane_lp`` is OPEN,
  not PASS, and the release bars (``signoff run --release``) fail on it.
* The identifiers are those of the set of ``fd9fcf8``, so software and test
  programs cannot tell the mended part from the earlier set by ``ID`` or
  IDCODE.
* The bench of status and grant covers an idle lane, one master timing and
  a one-edge bus reset for the grant, without delays; it cannot show
  metastability, and at 0.833 ns it sees no stale grant on the unmended RTL.
* The clock tree's buffers are left to the tree builder, whose choice of
  threshold voltage moved the clock network by 0.42 mW between two layouts of
  run r18.
* The Cb/Cr interleave of kernel reads is not made (review rows P1 to P4): it
  would need about 960 more scan flops where the die has little room before
  54% final. Drivers and broadcast buses were not changed.
* The part's power and drop rest on the SRAMs' typical-only views and the
  assumed macro power, as in every release.
* Carried over from release 3.0 and earlier: no boundary register and an
  IDCODE manufacturer field of 0; the TAP's ``MBIST_STATUS`` keeps its
  unmasked done; release 1.0's two mutant survivors; the typical SPEF from
  the layout tool; the bench weaknesses and the status bench's reach listed
  under release 2.0; the simulator's exit status on an aborted bench and its
  report-only, unconditional-only handling of SDF.

3. Release 3.0
==============

Release 3.0 runs ``clk_core`` at 909 ps with every limit of release 1.0, in
a die of 115.020 x 230.040 um (specification, section 10; integration notes,
section 9). Its sources are release 2.0's RTL and bench with a derivative
patch after the grade's: ``tall/rtl.patch`` sets ``ID`` 0x4C460005 and IDCODE
0x54C46001, and ``tall/tb.patch`` expects them and changes nothing else. The
bench patch landed in its own commit (``f1cfac5``) before any layout work,
after lock, design, all 12 bench runs, coverage and mutants had passed on the
derivative's RTL at 0.909 ns. The derivative's flow is the release flow in
``build/tall/root``, with ``grade/settings.tcl`` and ``tall/settings.tcl``
read after the shared settings, its own floorplan (``tall/2_floorplan.tcl``)
and spare stage (``tall/5_spares.tcl``), which source the release floorplan's
setup and finish and the grade's spare places and cells, and synthesis at
the grade's high effort.

Closed in release 3.0:

* ``make signoff`` in one piece from a clean checkout, with SIGNOFF PASS for
  the five configurations and every project check passing (run r17);
* ``make release`` on that build, started once the derivative's sign-off had
  passed: ``signoff run signoff/lfnst_lane_tall.toml --release`` (SIGNOFF
  PASS), the hand-off set in ``build/tall/handoff`` with its own manifest,
  chain and TAP descriptions, and each mode's standalone constraints timed
  equal to sign-off on its parasitics (``check-sdc``); ``make grade-handoff
  eco2-handoff`` after it built the sets of releases 2.0 and 1.2;
* the outline of review row D1, held by the layout check placed and final
  (die, core, ratio 1:2, pin sides, keep-outs, macro orientation, the macro
  columns, chains, routing layers, utilization) and by sign-off's die-area
  goal;
* the floorplan designed again from the data flow (specification, section
  10.2), judged at placement against release 1.2 and release 2.0
  (``runs/r16_tall_trials.rst``): kernel read and coefficient fan-out no
  longer than release 1.2's, no congestion;
* the regfile pin phase that routes the coefficient buffers clean, the chain
  end on a ``clk_core`` flop that keeps ``scan_out`` out of the crossing
  check, and the reset pin beside ``scan_en`` that lets the delayed runs see
  the core reset at the third edge, each found and fixed at its cause;
* the bumps placed again, two columns a rail, with the IR check fed under each
  pad; the grid's vias off the reserved M7 tracks (``make check-m7`` on the
  GDS and the abstract);
* release 1.1's spare provision, 44 groups and 32 spare flops on the chains,
  placed by the derivative's own stage before the clock tree and held by the
  spare check's group count;
* on the derivative's layout and netlist: scan shift through every chain from
  its chain description, four-state reset on its RTL and netlist, BIST on the
  final netlist through the TAP and over AHB with the kernel reload at zero
  delay and with the slow corner's SDF at 0.909 ns, the TAP description with
  IDCODE 0x54C46001, the final netlist proved equal to its RTL, and the BIST
  status bench at 0.909 ns and with every case it has at 0.833 ns;
* continuous integration on the derivative (review row D2): the lock of every
  configuration, ``--only lock,design,bench,coverage,mutants`` and the status
  bench on ``lfnst_lane_tall``, and the derivative through placement with the
  layout check, the early sign-off and the equivalence proof;
* release 1.0's and release 2.0's ``final.def`` unchanged by every shared
  change, checked after each (runs r16 and r17).

Closed by the metal ECO of section 1 (run r22): the fabric's synchronizers
follow the core through ``hresetn``, on the layout of run r17 with nine pins
moved and no cell changed; the bus reset bench passes on the mended RTL at
0.909 ns and fails without the mend; the ECO netlist proved equal to the
mended RTL; ``make signoff`` in one piece with SIGNOFF PASS for the
derivative (30 passed, setup +24.7 ps and hold +12.2 ps as before); the
hand-off set rebuilt in ``build/tall/metal/handoff`` with a manifest naming
``e13e62a`` and ``check-sdc`` equal to sign-off in every mode.

Open in release 3.0:

* The hand-off set is rebuilt with the mend and the same identifiers, so
  software and test programs cannot tell a part from the set of ``68405cf``
  by ``ID`` or IDCODE.
* The MAC array lies south of the macro stacks, beside coefficient buffer 1
  and the kernel stacks' south ends, not between the stacks against the
  kernels' pin edges as the plan draws it; the kernel store and sequencer lie
  there instead. Two trials that held the MAC array between the stacks were
  longer on both buses and missed timing at placement, and on the released
  layout the kernel read is no longer and the coefficient fan-out shorter
  than on release 1.2 (``runs/r16_tall_trials.rst``, section 3).
* The grade's synthesis setting (high effort) keeps the default-effort build
  at 909 ps, which the tool rates 0.4% better, so the derivative's netlist is
  release 1.2's size, not release 2.0's (``tools/README.rst``, section 4.3).
* The spare groups stand where release 1.1's rule puts them less five that
  the coverage can spare, so their places differ from release 1.1's grid
  (specification, section 10.5).
* Pre-existing repetition between the grade's spare pieces
  (``grade/spare_places.tcl``, ``grade/spare_cells.tcl``) and ECO 1's spare
  stage (``eco/3_spares.tcl``) stays, since ECO 1's stage is an input of
  release 1.1's layout.
* Carried over from release 2.0: no boundary register and an IDCODE
  manufacturer field of 0; typical-only SRAM views, so power and drop are
  estimates; the TAP's ``MBIST_STATUS`` keeps its unmasked done; release
  1.0's two mutant survivors; the typical SPEF from the layout tool; the
  bench weaknesses and the status bench's reach listed under release 2.0;
  the simulator's exit status on an aborted bench and its report-only,
  unconditional-only handling of SDF.

4. Release 2.0
==============

Release 2.0's figures come from run r15, a clean clone of commit ``74e38ea``
with an empty build folder and an empty ``HOME``, in which ``make -j5 signoff`` built releases 1.0 to 1.2
and the grade from their sources, ran the project's checks and signed off
the four configurations in one piece:

* SIGNOFF PASS lfnst_lane: 29 passed (release 1.0);
* SIGNOFF PASS lfnst_lane_eco1: 30 passed (release 1.1);
* SIGNOFF PASS lfnst_lane_eco2: 30 passed (release 1.2);
* SIGNOFF PASS lfnst_lane_1200: 29 passed (release 2.0), in every mode at
  the slow, typical and fast corners, the record check included.

The make took 103 minutes with ``-j5``. The grade's delayed runs with the slow
SDF passed there, BIST over AHB included, on the status readers that the
grade's RTL patch mends (review row G4). On the same build, brought to commit
``8b1391b`` (status bench, record file and documents, no input of the
layouts), ``make -j3 release release-1.2`` gave SIGNOFF PASS for ``signoff run
signoff/lfnst_lane_1200.toml --release`` (29 passed) and for release 1.2's (30
passed) and built both hand-off sets, but the grade's standalone constraints
missed sign-off's slacks by 0.5 ps beyond the 1 ps bound of ``check-sdc``.
Their reference registers had been picked by the layout tool, which picks
others than sign-off on the same parasitics. The hand-off's constraints are
now written in OpenROAD on sign-off's slow parasitics (``365260f``), and on
the same build brought to ``42ba5bd`` ``make -j3 release release-1.2`` passed
as a whole: both ``--release`` runs SIGNOFF PASS, both hand-off sets of 20
files and a manifest, and ``check-sdc`` equal to sign-off's worst slacks in
every mode of both parts (grade func setup +19.74 and hold +18.27 ps). Release
1.2's hand-off constraints are now written the same way and agree with its
sign-off as before (func setup +43.31 ps). The make took 40 minutes. The
commits up to release 3.0 changed no input of release 2.0's layout in a way
that changes its database (runs r16 and r17). Excerpts of the grade's sign-off
reports are ``signoff/reports/grade_final_summary.txt`` and
``signoff/reports/grade_timing_paths.txt``.

Release 2.0 runs ``clk_core`` at 833 ps in the functional, capture, BIST and
TAP modes, with every external delay kept in ns, so the block's share of a
coefficient or map port falls to 441 ps and of a result port to 351 ps
(specification, section 9; integration notes, section 8). Its sources are the
RTL and bench of release 1.2 with a grade patch after both ECO patches,
applied to a copy under ``build/grade/src``. ``grade/rtl.patch`` sets the
version 4 identifiers and makes running and done of memory BIST change in
one read at a test's end in both readers (specification, section 9.5).
``grade/tb.patch`` derives the sweep across a TAP test's end from both
clocks' periods, opens each macro-fault window at a bench event, and expects
the new identifiers. The bench patch landed in its own commit (``4bcf96e``)
before any layout work, after all 12 runs passed on the release 1.2 RTL at
0.909 and 0.833 ns and on the grade's RTL at 0.833 ns, and passed unchanged
on the RTL with the readers' change. The grade's flow is the release flow in
``build/grade/root``, with ``grade/settings.tcl`` read after the shared
settings, the core period given to the constraints (``CORE_PERIOD_PS``),
synthesis at high effort, and the spare stage ``grade/5_spares.tcl`` before
stitching.

Closed in release 2.0:

* ``make signoff`` in one piece from a clean checkout, with SIGNOFF PASS for
  the four configurations and every project check passing (run r15); the
  status bench, added to the grade's checks after the run started, ran on
  the same build;
* ``make release`` on the clean build of run r15: ``signoff run
  signoff/lfnst_lane_1200.toml --release`` (SIGNOFF PASS, 29 passed), the
  hand-off set in ``build/grade/handoff`` (20 files with their own manifest,
  chain and TAP descriptions), and each mode's standalone constraints timed
  equal to sign-off on its parasitics (``check-sdc``);
* the delayed runs on the grade's final netlist with the slow corner's SDF
  at 0.833 ns, sampled at the point that the grade's budgets give
  (specification, section 9.3): BIST over AHB with its macro fault, BIST
  through the TAP and the TAP run, on the clean build;
* the BIST status crossing: running and done reach the fabric and the TAP as
  one pair (review row G4), tested by ``grade/status_crossing_tb.sv``, which
  fails on release 1.2's RTL;
* on the grade's layout and netlist: the layout check placed and final, the
  spare check, the M7 check on the GDS and the abstract, scan shift through
  every chain from the grade's chain description, four-state reset on the
  grade's RTL and netlist, BIST on the final netlist through the TAP and over
  AHB with the kernel reload, the TAP description with IDCODE 0x44C46001, and
  the final netlist proved equal to the grade's RTL;
* the trial at placement (run r12): synthesis 68.5 um2 under release 1.2 at
  high effort and no congestion, so the release floorplan was kept and the
  flow's own sizing and Vt choice closed the period with no ECO;
* continuous integration on a clean clone of ``42ba5bd``: ``ci: 8 passed, 0
  failed`` in 399 s on a machine shared with two sign-off runs;
* release 1.0's database unchanged by every shared change, checked on its
  DEF.

Closed by the metal ECO of section 1 (run r22): the fabric's synchronizers
and the hold of running follow the core through ``hresetn``, on the layout
of run r15 with nine pins moved and no cell changed; the bus reset bench
passes on the mended RTL at 0.909 and 0.833 ns and fails without the mend;
the ECO netlist proved equal to the mended RTL; ``make signoff`` in one
piece with SIGNOFF PASS for the grade (30 passed, setup +19.7 ps and hold
+8.7 ps as before); the hand-off set rebuilt in
``build/grade/metal/handoff`` with a manifest naming ``e13e62a`` and
``check-sdc`` equal to sign-off in every mode.

Open in release 2.0:

* The hand-off set is rebuilt with the mend and the same identifiers, as for
  release 3.0 (set of ``74e38ea``).
* The grade has 45 spare groups, one more than release 1.1's 44, with the
  same cell types and 32 flops, because the grade's spare stage adds groups
  beside the macros where its placement leaves registers far from the grid
  (``runs/r15_status_fix.rst``, section 3).
* The block has no boundary register, and the IDCODE's manufacturer field is
  0, which is no JEDEC code (as in every release).
* The SRAMs have typical Liberty views only, so their timing is derated at
  the slow and fast corners and power and drop are estimates.
* The TAP's ``MBIST_STATUS`` keeps its unmasked done (interface, section 6.3).
* The simulator applies only unconditional SDF entries and reports timing
  checks without enforcing them, so the delayed runs are no timing sign-off.
* The default mutant draw leaves release 1.0's two survivors, argued
  equivalent in ``runs/r09_release.rst``.
* The typical SPEF of the hand-off is the layout tool's, since sign-off
  extracts only the slow and fast corners.
* The bench's known weaknesses stay (the TAP-end sweep's first-result rule is
  lenient for a write made while running falls; the first read after
  ``hresetn`` or ``rst_core_n`` does not check running); the grade's sweep
  grid is shown complete only at 0.909 and 0.833 ns, and its coverage check
  catches a gap at any other period. The status bench covers the two readers
  alone, not ``ahb_regs`` or the top's wiring.
* The simulator exits 0 when the bench aborts, so a run passes only on its
  last line, as every check here reads it.

5. Releases 1.0 to 1.2
======================

Release 1.2 (commit ``4c0d9e8``, run r11) is ECO 2 on release 1.1, made in
metal alone from four spare gates: ``STATUS.BIST_DONE`` masked as
``MBIST_RESULT`` done and ``ID`` 0x4C460003, IDCODE 0x34C46001, with no cell
added, removed, moved or resized and 12 nets rerouted (specification, section
7.5). Release 1.1 (``0759101``, run r10) is ECO 1 on release 1.0: memory BIST
over AHB and 230 spare cells in 44 groups with 32 spare flip-flops. Release
1.0 (``067b41e``, run r09) is the first layout, at the fixed outline
(specification, section 7.1). Run r15 built and signed off all three again
from a clean checkout. Releases 1.1 and 1.2 keep the BIST status hazard of
review row G4: one read at a test's end can show running and done both at 0
or both at 1, and firmware for them must poll until done reads 1
(integration notes, section 8). Release 1.2 carries the mend of the fabric's
synchronizers in ECO 2 (section 1; run r22): ECO 2 now moves 21 pins with
the same four spare gates and reroutes 18 nets, and removes four nets left
with their driver alone; its first three endpoints are mapped as before.
Sign-off of the mended release 1.2 is SIGNOFF PASS (30 passed, run r22,
setup +43.3 ps and hold +7.5 ps as before), and its hand-off set is rebuilt
in ``build/eco2/handoff`` with a manifest naming ``e13e62a`` and
``check-sdc`` equal to sign-off in every mode, with the same identifiers, so
a part cannot be told from the set of ``4c0d9e8`` by ``ID`` or IDCODE. Releases 1.0 and 1.1
are superseded by release 1.2 and keep the earlier ``hresetn``; their
hand-off sets are made from their commits alone. Their other open items are
those of release 2.0 above, and also: BIST through the TAP and the TAP run with delays were
last run on release 1.1, and two spare-flop counts differ from the plan's two
a chain.

