..
   ==========================================================================
   r15_status_fix.rst : BIST status readers mended, whole sign-off
   ==========================================================================

==============================================
Run r15: BIST Status Readers and Sign-off
==============================================

Run r14 left the delayed run of BIST over AHB failing on a crossing hazard of
the design. Run r15 mends it in the grade's RTL patch and is the first run of
``make signoff`` in one piece from a clean checkout: it builds releases 1.0,
1.1 and 1.2 and the grade, runs the project's checks and signs off all four
configurations. It ran in ``/work/r15``, a clean clone of commit ``74e38ea``
with an empty build folder and an empty ``HOME``, as ``make -j5 signoff``.

1. Cause and fix
================

At a test's end ``mbist_ctrl`` clears ``running_q`` and sets ``done_q`` on
one core edge. Each bit crosses into ``hclk`` (``u_kernel_bridge``) and into
``tck`` (``u_tap_ctrl``) through a two-stage synchronizer of its own, so a
reader's edge that falls between the two arrivals takes the new running with
the old done. Run r14's delayed run read ``MBIST_RESULT`` with neither bit set
("both requests, step 6: running cleared at 83893.8 ns before done"). The
order of two arrivals on an asynchronous edge cannot be fixed by sizing,
placement or the clock tree, so the grade's RTL patch changes both readers,
as the plan allows for such a path. A flip-flop keeps the synchronized
running of the previous reader cycle, running reads as the OR of both while
done reads 0, and running reads 0 whenever done reads 1 (specification,
section 9.5). At zero delay the registers change in the same cycles as
before, and the grade's bench passed unchanged on the patched RTL (bench 17
of 17, lines 100%, branches 99.8%, mutants 29 of 30 and 19 of 20).

The sign-off's crossing check does not judge reconvergence, so
``grade/status_crossing_tb.sv`` places each reader's clock edge between the
two arrivals, for skews of 2 to 833 ps in both orders, for starts and for a
core reset (80 cases, on the fabric side and through the TAP's
``MBIST_STATUS``). On release 1.2's RTL it fails as expected:

::

   status crossing: fabric together failed 38 times
   status crossing: fabric held failed 19 times
   status crossing: tap together failed 38 times
   status crossing: tap held failed 19 times
   STATUS CROSSING FAIL

On the grade's RTL it passes (``STATUS CROSSING PASS``, bound 3 reader
edges). ``make grade-check-status`` and ``grade-check-status-bad`` run both
in continuous integration and with the grade's checks from commit
``2c8e4f0``, after this run started, so they ran on its build apart.

2. Verdicts
===========

The results are listed below.

==================================  ==================================================
Command                             Result
==================================  ==================================================
``make -j5 signoff``, release 1.0   SIGNOFF PASS lfnst_lane: 29 passed; not
                                    applicable: frozen, antenna, rebuilt, levels,
                                    faults
release 1.1                         SIGNOFF PASS lfnst_lane_eco1: 30 passed; not
                                    applicable: antenna, rebuilt, levels, faults
release 1.2                         SIGNOFF PASS lfnst_lane_eco2: 30 passed; not
                                    applicable: antenna, rebuilt, levels, faults
release 2.0                         SIGNOFF PASS lfnst_lane_1200: 29 passed; not
                                    applicable: frozen, antenna, rebuilt, levels,
                                    faults (the record check included)
make as a whole                     exit 0 after 103 minutes
``signoff run ... --record``        SIGNOFF PASS lfnst_lane_1200: 28 passed (record
(grade, same build)                 not applicable), committed as ``8b1391b``
``check-netlist-bist-fabric-sdf``   BENCH PASS, BIST done at 101,019.6 ns
``check-netlist-bist-sdf``          BENCH PASS, BIST done at 90,161.4 ns
``check-netlist-tap-sdf``           BENCH PASS, TAP run done at 53,696.8 ns
``make grade-check-status``,        STATUS CROSSING PASS, and FAIL on release 1.2's
``grade-check-status-bad``          RTL as expected
==================================  ==================================================

The record run was made on the same build while ``make signoff`` ran,
because the two flip-flops moved the synthesized netlist and the wire length
by 1.7%; ``runs/signoff.csv`` of the clone then held the figures that the
grade's sign-off in ``make signoff`` compared. Release 1.0's ``final.def``
(sha256 ``26e9a7e9d5ae...``) equals that of runs r11 and r13.

In the delayed runs the report-only timing checks fired, apart from the first
clock edges (up to 672 ps, before any input leaves reset), only on the first
stages of synchronizers (``u_sync_request`` and ``u_sync_acknowledge`` in the
run over AHB).

3. Before and after
===================

The figures of run r14 and run r15 are compared below, from the sign-off
command but the utilization, chains and spares (layout and spare checks) and
the SLVT share (the figures stage).

=====================================  ====================  ====================
Figure                                 Run r14               Run r15
=====================================  ====================  ====================
setup slack, worst (SS, every mode)    +22.9 ps              +19.7 ps
hold slack, worst (FF, every mode)     +12.4 ps              +8.7 ps
synthesized cells                      48,636                48,562
placed cells                           55,082                55,646
cell area                              8,624.3 um2           8,691.8 um2
utilization, placed and final          51.9%, 53.3%          51.9%, 53.6%
SLVT share                             4.1%                  2.8%
wire length                            306,415 um            311,748 um
workload power                         45.0 mW               45.0 mW
leakage, switching, internal (mW)      1.35, 4.16, 15.5      1.33, 4.14, 15.5
clock and macro power (mW)             4.69, 28.5            4.67, 28.5
static IR drop, worst rail             0.86%                 0.94%
clock latency (SS), skew, slew         183, 15.0, 24.1 ps    249, 19.2, 26.1 ps
port skew                              4.8 ps                7.8 ps
scan chains, longest hop               660 to 661, 22.5 um   660 to 661, 14.2 um
spare groups, flops                    44, 32                45, 32
=====================================  ====================  ====================

The synthesized netlist changed with the RTL, so placement, the clock tree
and repair came out differently; the tree is as long as release 1.2's again.
The worst setup path is now ``res_ready`` into the egress's buffer count
(+19.7 ps on the 351 ps share), ahead of the evaluation's error terms
(+23.0 ps). The worst hold path runs from ``scan_in[10]`` (+8.7 ps at the
fast corner). No stage of the flow or ECO was added.
The grade's spare stage puts a group beside the macros wherever a register
lies more than a pitch from every group of the grid. On this placement it
added six there and the grid kept 39, so the grade has 45 groups and 235
spare cells, one group more than release 1.1's 44, with the same cell types
and 32 flops.

4. Release
==========

On the same build, brought to commit ``8b1391b``, which adds the status
bench, the record file and documents and changes no input of the layouts,
``make -j3 release release-1.2`` built both hand-off sets (20 files and a
manifest each) and gave SIGNOFF PASS for both ``--release`` runs
(``lfnst_lane_1200`` 29 passed, ``lfnst_lane_eco2`` 30 passed). Release 1.2's
standalone constraints agreed with its sign-off in every mode. The grade's
``check-sdc`` against sign-off failed in func:

::

   Check: func     setup WNS     21.26 ps, reference     19.74 ps, differs
   Check: func     hold  WNS     19.67 ps, reference     18.27 ps, differs

The worst path starts at ``res_ready``, whose budget counts from the register
nearest the mean clock arrival. The view session in the layout tool picked
``u_lmap_store.u_lmap_ram0.read_data_q[31]`` on its own parasitics and
sign-off ``u_coef_ingress.descriptor[3][120]``, 1.5 ps apart in arrival on
sign-off's parasitics. Writing the constraints again in the layout tool on
sign-off's parasitics (``f3d544f``) picked a third register
(``u_kernel_store.u_kernel_ram1.read_data_q[25]``, 21.83 ps) and was
reverted. OpenROAD, reading the same layout, Liberty and parasitics, picked
sign-off's register, so the hand-off's constraints are now written there
(``365260f``), with the slow Liberty read as sign-off reads it. On the same
build brought to ``42ba5bd``, ``make -j3 release release-1.2`` passed:

::

   Check: func     setup WNS     19.74 ps, reference     19.74 ps, agrees
   Check: func     hold  WNS     18.27 ps, reference     18.27 ps, agrees

Both ``--release`` runs gave SIGNOFF PASS again, both hand-off sets were
built, and ``check-sdc`` agreed in every mode of both parts. The make exited 0 after 40 minutes, with the
manifests at ``42ba5bd``.

5. Not checked
==============

The delayed runs apply only unconditional SDF entries and report timing
checks without enforcing them. The status bench runs on the RTL of the two
readers alone, so ``ahb_regs`` and the wiring at the top are covered only by
the lane's bench.
