..
   ==========================================================================
   r14_grade.rst : closure and release run of the 1,200 MHz grade
   ==========================================================================

=========================================
Run r14: Speed Grade and Release 2.0
=========================================

Run r14 takes the grade from the trial of run r12 to sign-off and is the
clean-checkout run of release 2.0. In a clean clone with an empty build folder
and an empty ``HOME``, ``make grade-signoff`` built the grade to the GDS at
``7930d66`` and then stopped, first on two parallel makes that raced on a
stamp file, then because the testbench copy had not been made; ``21759bd``
and ``939c997`` fixed both in the make file alone, and the clone was brought
to ``939c997`` and the sign-off and the checks were run on the same build. The layout is the release flow on the
grade's RTL with ``grade/settings.tcl`` and the spare stage, after synthesis
at high effort, with no stage of its own beyond the spares and no ECO. The
same flow was first run on the working build of ``4bcf96e``, whose sign-off
(``--record``, SIGNOFF PASS, commit ``7930d66``) gave the figures of the
record check; the clean build of ``7930d66`` came out with the same
synthesized netlist and the same ``final.def`` byte for byte.

1. Verdicts
===========

The commands and their results are listed below.

==================================  ==================================================
Command                             Result
==================================  ==================================================
``signoff run``, clean build        SIGNOFF PASS lfnst_lane_1200: 29 passed; not
(``939c997``)                       applicable: frozen, antenna, rebuilt, levels,
                                    faults (the record check 17 of 17)
``signoff run ... --record``,       SIGNOFF PASS lfnst_lane_1200: 28 passed; not
working build                       applicable: frozen, antenna, rebuilt, levels,
                                    faults, record (37 minutes)
``signoff run ... --release`` and   SIGNOFF PASS lfnst_lane_1200: 29 passed
``make grade-handoff``, working     (release bars); the hand-off set of 20 files
build (``939c997``)                 and its manifest, ``check-sdc`` in every mode
``make grade-checks``, clean        layout check placed and final, spares, M7, scan
                                    shift, TAP description (IDCODE 0x44C46001),
                                    four-state reset on RTL and netlist, BIST
                                    through the TAP and over AHB: all passed
``make grade-sdf``, working build   BIST through the TAP and the TAP run passed;
                                    BIST over AHB failed (section 4)
``make grade-equiv-place``,         both ``EQUIVALENT (exit 0)``, the final one on the
``grade-equiv``                     clean build
``signoff run --early``             placement, exceptions, constrained and sdc passed
==================================  ==================================================

2. Before and after
===================

The figures of release 1.2 (run r11) and release 2.0 are compared below, from
the sign-off command but the utilization, chains and spares (layout and spare
checks) and the SLVT share (the finish stage's summary).

=====================================  ====================  ====================
Figure                                 Release 1.2 (r11)     Release 2.0 (r14)
=====================================  ====================  ====================
core period                            909 ps                833 ps
setup slack, worst (SS, every mode)    +43.3 ps              +22.9 ps
hold slack, worst (FF, every mode)     +7.5 ps               +12.4 ps
output setup, hold (func)              +154.5, +51.1 ps      +96.5, +38.5 ps
synthesized cells                      50,228                48,636
placed cells                           57,528                55,082
cell area                              8,776.4 um2           8,624.3 um2
utilization, placed and final          53.9%, 53.9%          51.9%, 53.3%
SLVT share                             3.7%                  4.1%
wire length                            313,173 um            306,415 um
workload power                         43.4 mW               45.0 mW
leakage, switching, internal           1.33, 3.84, 14.2      1.35, 4.16, 15.5
(mW)
clock and macro power (mW)             3.93, 28.4            4.69, 28.5
static IR drop, worst rail             0.69%                 0.86%
clock latency (SS), skew, slew         254, 20.9, 30.7 ps    183, 15.0, 24.1 ps
port skew                              13.2 ps               4.8 ps
scan chains, longest hop               660 to 661, 25.9 um   660 to 661, 22.5 um
spare groups, flops                    44, 32                44, 32
mutants caught                         29 of 30, 19 of 20    29 of 30, 19 of 20
coverage, lines and branches           100%, 100%            100%, 99.8%
=====================================  ====================  ====================

The cells' dynamic power (switching, internal and clock) rises by 10.7%,
about the 9% of the faster clock, while the macros' assumed power stays the
same, so the total rises by 3.8%. Leakage rose
by 1% with the SLVT share. The branch coverage of 99.8% lies above the 90%
limit; the grade's bench patch adds branches of its own (the fault events and
the sweep grid), and the one branch that no run takes was not traced.

3. Closure
==========

No class of violation had to be burned down. After the tree the flow's
setup repair took the slow corner from -20.6 to +14.4 ps and hold repair the
fast corner from -25.2 to +15.0 ps (layout tool's figures), and the routed layout read +10.8
ps of setup and +11.9 ps of hold in the finish stage. Sign-off, on its own
extraction, read the worst setup path in the evaluation's rate product
(``lambda_mantissa_q[3]`` to ``rate_product_q[31]``, +22.9 ps), then two
``res_ready`` paths into the egress (+25.4 and +26.0 ps), whose share is now
351 ps, and the distortion terms (+27.6 ps). The worst hold path starts at a
spare flop on its chain (+12.4 ps). The hazards that the plan names, the MAC
column's accumulate, the BIST multiplexers before the macros, the kernel read
and the coefficient fan-out, are not among the worst five paths of any mode.
The tree is 71 ps shorter than release 1.0's at the slow corner and its skew
6 ps lower, which leaves more of the period to the paths and tightens the
port timing. The area grew 1.4 points from placement to the final layout,
inside the window.

4. Delayed runs
===============

The bench ran on the final netlist with the slow corner's SDF at 0.833 ns,
sampling 0.643 ns after the rising edge (specification, section 9.3).
The runs were made on the working build, whose netlist and slow SDF equal the
clean build's byte for byte; the same runs on the clean build were stopped
unfinished for want of time.

* ``check-netlist-tap-sdf``: BENCH PASS. The report-only timing checks fired
  at the first clock edges of the run (0.54 to 0.60 ns, before any input is
  driven from reset) on 249 registers, and after that only on the first
  stages of synchronizers (``u_kernel_bridge.u_sync_request``,
  ``u_sync_acknowledge`` and ``u_bist_request_sync``), which are crossing
  endpoints.
* ``check-netlist-bist-fabric-sdf``: BENCH FAIL at 83,918.8 ns, "both
  requests, step 6: running cleared at 83893.8 ns before done". A read of
  ``MBIST_RESULT`` showed running at 0 and done at 0 after the test had been
  seen running. The cause is in the design: ``mbist_ctrl`` clears
  ``running_q`` and sets ``done_q`` on the same core edge, and each bit
  crosses into ``hclk`` through its own two-stage synchronizer
  (``u_kernel_bridge.u_sync_bist_running``, ``u_sync_bist_done``). The two
  crossing paths are bounded to one core period each but not matched, so an
  ``hclk`` edge that falls between their arrivals takes running at 0 and done
  still at 0. Zero-delay runs never show it, and the release 1.2 netlist
  passed the same run by the phase of its delays. The bench, written from the
  interface, requires running to read 1 until done reads 1 once the test has
  been seen running, so this is a miss of the design in releases 1.1 to 2.0,
  not of the bench. A fix needs the RTL (one synchronized state, or
  done taken from the synchronized fall of running), which the grade's plan
  allows only for a timing path; it is left open.
* ``check-netlist-bist-sdf``: BENCH PASS (BIST done at 90,161.4 ns). After
  the first clock edges the timing checks fired only on synchronizers' first
  stages (``u_sync_request``, ``u_sync_acknowledge``, ``u_sync_grant_echo``
  and ``u_bist_request_sync``).

5. Not checked
==============

The TAP and BIST runs with delays apply only unconditional SDF entries and
report timing checks without enforcing them. The grade's layout was not
tried with the MAC array moved or with a grade ECO stage, because none was
needed; the levers that the plan orders after synthesis and Vt were not used.
