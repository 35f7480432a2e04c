..
   ==========================================================================
   r10_eco1.rst : ECO 1 on the release 1.0 layout and release 1.1
   ==========================================================================

=====================================
Run r10: ECO 1 and Release 1.1
=====================================

Run r10 is the first ECO of the lane. It lets firmware start memory BIST over
AHB in functional mode (``CTRL.MBIST``, ``MBIST_RESULT``), ignores a start
while a test runs, gives the pass bits no reset, raises ``ID`` to 0x4C460002
and the IDCODE to 0x24C46001, and adds spare cells. The RTL and testbench
changes are the patches in ``eco/``, which make applies to a copy under
``build/eco/src``; ``rtl/``, ``tb/`` and ``flow/`` are those of release 1.0.
The ECO is the scripted stage ``eco/2_patch.tcl`` to ``eco/8_repair.tcl`` on
``build/flow/final.odb``, the routed database of release 1.0.

The record's figures come from a clean clone of commit ``d311592`` with an
empty build folder, on which ``make signoff`` built the layout of release 1.0
and then ECO 1 and ran both configurations and the project's checks. A first
clean run, of commit ``0ab1cf6``, gave the same layout figures and passed
every check up to the equivalence check of the ECO netlist, which gave no
answer (section 6). The two-step proof of ``d311592`` replaced it, and the
commits between the two changed nothing else that the run builds.

1. Verdicts
===========

The commands and their last lines are listed below. ``make signoff`` ran
from 03:07 to 04:45 (98 minutes) with a second build's sign-off and
simulations running beside it on the same machine; the first clean run, alone
on the machine until its ECO stage, took 59 minutes to the equivalence check.

==================================  ==================================================
Command                             Result
==================================  ==================================================
``make signoff``, release 1.0       ``SIGNOFF PASS lfnst_lane: 29 passed; not
                                    applicable: frozen, antenna, rebuilt, levels,
                                    faults``
``make signoff``, ECO 1             ``SIGNOFF PASS lfnst_lane_eco1: 30 passed; not
                                    applicable: antenna, rebuilt, levels, faults``
``signoff run --release``, ECO 1    ``SIGNOFF PASS lfnst_lane_eco1: 30 passed; not
                                    applicable: antenna, rebuilt, levels, faults``
(in ``make release``)
``make handoff`` (in                ``handoff: 20 files and manifest.json in
                                    build/handoff, commit ba060f0...``
``make release``)
``make eco-sdf``                    two of three runs pass (section 7)
==================================  ==================================================

``make release`` ran on the build of the run, at commit ``ba060f0``, after
two fixes of the hand-off manifest that its first two attempts needed: git
was asked for the commit in the ECO's folder of links under ``build/``, which
is no repository, and the new folder was renamed onto the link
``build/handoff``. Neither touches what ``make signoff`` builds. Its last
step, ``check-sdc`` with sign-off's slow parasitics, found every mode's worst
setup and hold slack equal to the sign-off run's (func: +43.31 and
+26.17 ps).

Every project check of ``make signoff`` passed: on the release 1.0 layout
the layout check (placed and final), ``check-m7``, ``check-scan``,
``check-tap-description``, ``check-xprop``, ``check-netlist-bist`` and
``check-netlist-tap``; on the ECO layout those of section 6. The summary of
every sign-off check of release 1.1, with the ECO figures, is
``signoff/reports/eco1_final_summary.txt``, and its worst slacks and paths
``signoff/reports/eco1_timing_paths.txt``, both written from this run's
report.

2. Before and after
===================

The figures of release 1.0 (run r09) and release 1.1 are compared below. All
are the sign-off command's, but the net area (``scripts/eco_area.py``) and the
chain figures (layout check). The sign-off of ``lfnst_lane`` in run r10 gave
the figures of run r09 again, to the digits of its report (setup
+43.239 ps, hold +11.582 ps, 50,280 synthesized cells, 43.322 mW).

=====================================  ==================  ==================
Figure                                 Release 1.0 (r09)   Release 1.1 (r10)
=====================================  ==================  ==================
setup slack, worst (SS, every mode)    +43.2 ps            +43.3 ps
hold slack, worst (FF, every mode)     +11.6 ps            +7.5 ps
placed cells                           57,229              57,528
synthesized cells, all                 50,280              50,189
registers                              10,581              10,586
cell area                              8,737.0 um2         8,776.4 um2
utilization, final                     53.8%               53.9%
wire length                            303,309 um          313,097 um
workload power                         43.3 mW             43.4 mW
static IR drop, worst rail             0.69%               0.69%
clock skew, clock slew                 20.5 ps, 30.4 ps    20.1 ps, 30.7 ps
timed endpoints                        108,273             108,475
excepted endpoints                     1,340               1,428
scan chains                            658 to 659          660 to 661
longest scan hop                       22.7 um             25.9 um
mutants caught                         29 of 30, 19 of 20  29 of 30, 18 of 20
coverage, lines and branches           100%                100%
=====================================  ==================  ==================

The ECO's own figures are listed below, from the sign-off command's
``frozen`` check and from ``scripts/eco_area.py`` on the placed database
before routing (``5_stitch.def``) and on the final layout.

==============================  =======  ==========  ===============
ECO figure                      Value    Area (um2)  Bound
==============================  =======  ==========  ===============
cells moved                     0        --          0
cells added                     331      33.52       448
of them spare cells             230      22.47       --
of them patched logic           83       8.25        --
of them new registers           5        1.82        --
of them hold buffers            13       0.98        --
cells removed                   32       3.69        100
cells resized                   1        0.03        recorded
nets rerouted                   471      --          recorded
net area, placed before route   --       28.85       30
net area, final                 --       29.86       30
==============================  =======  ==========  ===============

Hold fell by 4.1 ps: the worst hold paths now run on the new chain links,
from a spare flop into the next flop's scan input (at the fast corner
``spare_01_00_flop2`` into ``partial_sum_q[8]`` of a MAC column, +7.5 ps,
``signoff/reports/eco1_timing_paths.txt``), which the ECO's hold repair
mends to 10 ps by the layout tool's estimate and sign-off reads lower. The
excepted endpoints grew by 88 with the new registers and spare flops, which
the SDC's clock-to-clock exceptions and case analysis reach. The scan
``sha256`` of the chain description changed with the netlist; the
description is made again by ``make chains``.

3. Patch
========

Synthesis of the patched copy restructures the whole netlist: of 11,661
compared endpoints (register, clock-gate and macro inputs, output ports),
8,390 differ in structure from the release's own synthesis, so a structural
difference cannot find the change. ``scripts/eco_patch.py`` therefore
compares functions. Outside the modules that the RTL patch touches, every
endpoint must give the release layout's value on 4,096 random patterns, or
the patch stops. Inside them (434 endpoints of ``ahb_regs``,
``core_control``, ``mbist_ctrl``, ``tap_ctrl`` and the top), a pattern
difference marks an endpoint changed and every other endpoint is proved
equal by Yosys's SAT-based ``equiv_simple``. The proof left 12 endpoints
unproved, the low bits of the AHB read data, which random patterns miss
because only an access to 0x0010 shows them. A first run with
``equiv_simple -undef`` left 20 more unproved that are equal for every
defined input; they were dropped by proving without undefined values.

The changed endpoints are 25: ``hrdata_q[11:0]``, the ten pass bits,
``bist_start_q`` and IDCODE bits 28 and 29 of the TAP's shift register, and
five registers are new. Their cones were copied from the resynthesized
netlist back to registers, ports and macros, with names ``eco_cell_N``.
Copying stops early at a net of the layout with the same random patterns only
where the same proof accepts the pair; three rounds refused some pairs and
left 61 reused nets and 83 copied cells. A first copy without reuse took 185
cells, 87 of them inverters on register outputs. An input port is taken
behind its input buffer, after a first patch swept the buffer of
``test_mode`` and left the port unbuffered.

4. Spares, placement and chains
===============================

Spare groups stand on a 20 um grid (42 points off the macros), and two more
groups were added where registers beside the macros were up to 27.8 um from a
group. A first draw of two spare flops a chain failed: the chain that carries
``hclk`` has only one group in reach of its core links, and it must also take
both new fabric registers, so two spare flops would leave it two flops longer
than the shortest chain. That chain takes one spare flop and the chain with
the fewest others three. New cells were legalized with every start cell
locked; 12 of them moved up to 23 um from the centre of their connections,
for lack of free sites nearer.

5. Repair and route
===================

The first route stage repaired on the placement's estimates. Its electrical
repair buffered three release nets (10 buffers, 6 resized cells) that met
their limits once routed, its setup repair changed nothing but took the
wires off 1,335 nets, and its hold repair at the release's 15 ps margin added
33 buffers on release paths at 13 to 15 ps. The stage now runs electrical
repair only after extraction, in the repair stage, and each timing repair
only where it has a violation, with a hold margin of 10 ps, below the
release's own worst hold. That left 13 hold buffers, all on the new chain
links, and 471 rerouted nets. The repair stage found nothing to repair.

6. Checks and what went unchecked
=================================

The project's checks of the ECO layout and netlist all passed in the run,
through ``make eco-checks`` and ``make eco-equiv``:

* net area within 30 um2 on the placed and the final layout;
* layout check on the placed (``5_stitch.def``) and the final DEF: 53.9%,
  outline, keep-outs, pin sides, macros, chains of 660 to 661 flops, longest
  hop 25.9 um, 2 lockup latches, reserved M7 tracks;
* spare groups: 44 groups, 32 flops, no gate input off its tie or output on a
  net, widest gap between neighbours 27.5 um, every register of 19 units within
  19.4 um of a group;
* M7 check on the ECO's GDS and abstract;
* scan shift through all 16 chains from the chain description of the ECO
  netlist;
* the TAP description with IDCODE 0x24C46001 read through ``tdo``;
* four-state reset on the patched RTL and on the ECO netlist;
* the bench on the ECO netlist, zero delay: BIST through the TAP with
  ``test_mode`` 1 (``+test=bist``), the TAP run, and BIST over AHB with
  ``test_mode`` 0, a macro fault in the second test and the kernel reload
  (``+test=bist_fabric``);
* the ECO netlist proved equal to the patched RTL by the equivalence checker
  in two proofs (``make eco-equiv``): the resynthesized netlist against the
  patched RTL, guided by the stages of its synthesis (40 s), and the ECO
  netlist against the resynthesized netlist (17 s). Each claims that every
  power-up of its netlist acts as one of the other design, so together they
  make that claim of the ECO netlist against the RTL. The one-step proof
  against the RTL, without hints, gave no answer in the first clean run (exit
  2 after 7 minutes; with the resets named, exit 2 after 23 minutes), and
  with the stages of synthesis as hints it found no relation between the
  registers. A copy of the ECO netlist with one copied AND gate turned into
  an OR gate was refused by the second proof (exit 1, 82 s).

Unchecked or open:

* The case of section 9 of the interface document in which an AHB start
  meets the end of a TAP-started test within the synchronizer delay is
  documented but not simulated.
* The default draw of the sign-off run, on the patched RTL, leaves three
  survivors, none in a changed module: mutants 5 (all) and 97 (control) are
  release 1.0's two, argued equivalent in ``runs/r09_release.rst``, section
  5. Mutant 104 (control) is new to this draw: ``rtl/level_ram.sv`` line
  121, ``read_stage_q`` stuck at 1 as the load condition of ``all_zero_q``.
  It is equivalent given the macro's read port, which changes its output
  only on a read (the bench's model of ``fakeregfile_64x64`` does so): on
  every cycle but the one after a read, ``all_zero_q`` then takes again the
  reduction of the data that the last read left, which it already holds, and
  before the first read it is unread, since the BIST compare follows a read.
  No test was added for it; the argument rests on that behaviour of the
  macro, which the sign-off's equivalence proof, with the macros as boxes,
  cannot use.
* On a second mutant draw (``--seed 2``) one mutant in a changed module
  survives: bit 2 of the reset value of the BIST controller's ``count_q``.
  It is equivalent: after reset the controller is idle, which never reads
  ``count_q``, and it leaves idle only on a start, which loads ``count_q``
  with 0. That draw also catches only 25 of 30 over all modules, its other
  survivors lying outside the changed modules; the default draw of the
  sign-off run catches 29 of 30 and 18 of 20.
* Two spare-flop counts differ from the plan's two a chain (section 4).
* The typical SPEF of the hand-off is the layout tool's; sign-off extracts
  only the slow and fast corners, whose SPEF the hand-off takes from it.

7. Bench runs with delays
=========================

``make eco-sdf`` runs the bench on the ECO netlist with the slow corner's
SDF at the core clock's period, as ``check-netlist-bist-sdf`` and
``check-netlist-tap-sdf`` do for release 1.0, and adds BIST over AHB with
its macro fault (``check-netlist-bist-fabric-sdf``). They are not part of
``make signoff``, since each takes over an hour on this machine. The ECO
netlist, DEF and slow SDF of the first clean run (``0ab1cf6``) and of run
r10 have the same SHA-256 (netlist ``352d3dea...``, SDF ``4ae2bd8c...``).

==================================  ============================  ====================
Run                                 Build                         Result
==================================  ============================  ====================
``check-netlist-bist-sdf``          first clean run, 100 minutes  BENCH PASS
``check-netlist-bist-sdf``          run r10, 104 minutes          BENCH PASS, the same
``check-netlist-tap-sdf``           run r10, 68 minutes           BENCH PASS
``check-netlist-bist-fabric-sdf``   run r10                       BENCH FAIL (window)
(first run)
``check-netlist-bist-fabric-sdf``   run r10                       not ended when written
(window after the point)
==================================  ============================  ====================

The first run of BIST over AHB with delays used the zero-delay run's macro
fault window, which opens at 60,000 ns. With delays the run reaches the
point where the fault may start (after the traffic, before the second start)
at 60,348.9 ns, so the fault hit the last pairs of the traffic and the bench
stopped on its guard::

   BENCH FAIL 60079.7 ns: lmap: pair 11 beat 0: got 0000079e0000030e, expected 000007c60000030e
   ...
   BENCH FAIL 60348.9 ns: macro fault: the run reached it at 60348.9 ns, after 60000.0 ns
   BENCH FAIL bist_fabric: aborted

The delayed run now opens the window at 60,400 ns, 51 ns after that point,
for the same 4,000 ns (``BIST_FABRIC_SDF_ARGS`` in ``eco/eco1.mk``); the
zero-delay run keeps its window.

The simulator applied 146,148 of 736,519 IOPATH entries (the unconditional
ones) and 168,555 of 168,674 interconnect delays. In the BIST and TAP
runs its report-only timing checks fired on the same three registers as in
release 1.0 (404 and 135 reports), all crossing endpoints: the first stages of the kernel bridge's request
and acknowledge synchronizers, and ``u_kernel_bridge.c_write_data_q[49]``,
whose scan input follows an ``hclk`` register through a lockup latch.
