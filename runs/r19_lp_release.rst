..
   ==========================================================================
   r19_lp_release.rst : release 4.0, whole sign-off of the six parts
   ==========================================================================

==============================================
Run r19: Release 4.0 and the Whole Sign-off
==============================================

Run r19 is ``make signoff`` in one piece from a clean checkout with the
low-power part: it builds releases 1.0, 1.1 and 1.2, the speed grade, the
derivative and the low-power part, runs the project's checks and signs off
all six configurations. It ran in a clean clone of commit ``fd9fcf8`` with
an empty build folder (a link under ``/var/cache``) and an empty ``HOME``, as
``make -j5 signoff``, followed on the same build by ``make -j3 release``,
started once the part's sign-off had passed and beside the rest of ``make
signoff``. During the run's first 35 minutes, while it built layouts and ran
simulations, the working build's project checks on the part's layout and a
CI run on a clean clone (with its lock, function and early sign-off subsets)
ran beside it; no whole sign-off did.

1. Before the run
=================

The part's layout had passed a whole sign-off in the working build first
(run r18, section 8, layout D, commit ``e79220b``), which wrote the record
rows that this run's record check compares (``fd9fcf8``). CI on a clean
clone of ``3cfe657``, whose sources are those of ``fd9fcf8``, passed (``ci:
10 passed, 0 failed``, 490 s).

2. Results
==========

``make -j5 signoff`` built everything from the sources and signed off the
six configurations:

* SIGNOFF PASS lfnst_lane: 29 passed (release 1.0);
* SIGNOFF PASS lfnst_lane_eco1: 30 passed (release 1.1);
* SIGNOFF PASS lfnst_lane_eco2: 30 passed (release 1.2);
* SIGNOFF PASS lfnst_lane_1200: 29 passed (release 2.0);
* SIGNOFF PASS lfnst_lane_tall: 29 passed (release 3.0);
* SIGNOFF PASS lfnst_lane_lp: 29 passed (release 4.0), in every mode at the
  slow, typical and fast corners, the record check and the power goal
  included; not applicable: frozen, antenna, rebuilt, levels, faults.

Every project check in the make passed, for each part its layout check on
the placed and routed layouts, spare check, M7 check on GDS and abstract,
scan shift through every chain, four-state reset on RTL and netlist, BIST
through the TAP and over AHB at zero delay, TAP description, final
equivalence proof and the delayed runs with the slow SDF. For the low-power
part: utilization 51.9% placed and 53.9% final, 16 chains of 660 to 661
flops with the longest hop 10.4 um and 2 lockup latches, 44 spare groups
and 32 spare flops, the TAP description with IDCODE 0x64C46001, EQUIVALENT,
the BIST status bench at 0.909 and 0.833 ns, the sequencer's unit bench,
and BIST through the TAP, the TAP run and BIST over AHB with its macro fault
with the slow SDF at 0.909 ns, each BENCH PASS.

The final DEF of every earlier release is equal byte for byte to run r17's
(review row P5):

=======  =====================  ========================
Release  Build folder           sha256 of ``final.def``
=======  =====================  ========================
1.0      ``build/flow``         ``26e9a7e9d5ae...``
1.1      ``build/eco/flow``     ``af33863b4cff...``
1.2      ``build/eco2/flow``    ``98b607587977...``
2.0      ``build/grade/flow``   ``5b0e8083edc1...``
3.0      ``build/tall/flow``    ``68a45fa683d3...``
4.0      ``build/lp/flow``      ``578c517198f2...``
=======  =====================  ========================

The low-power part's DEF is that of layout D in run r18. The make took 169 minutes,
the part's release beside its last 75.

On the same build, ``make -j3 release``, started once the part's sign-off
had passed and beside the rest of ``make signoff``, exited 0 in 42 minutes:
``signoff run signoff/lfnst_lane_lp.toml --release`` gave SIGNOFF PASS (29
passed), the part's hand-off set of 20 files and a manifest was written to
``build/lp/handoff``, and ``check-sdc`` read each mode's hand-off constraints
alone on sign-off's slow parasitics and agreed with sign-off in every mode
(func setup +31.96 ps and hold +24.90 ps at the slow corner). The manifest
names commit ``fd9fcf8`` without a dirty mark: the clone's working tree stayed
clean through both makes.

3. Release 4.0 against release 1.2 and the baseline
===================================================

Figures are sign-off's unless named: release 1.2's from this run's sign-off
of ``lfnst_lane_eco2``, whose layout is run r11's, the baseline's from run
r18 (power and slack only).

==================================  ==================  ==================  ==================
Figure                              Release 1.2         Baseline            Release 4.0
==================================  ==================  ==================  ==================
power_mw                            43.389              43.334              38.958
sequential (mW)                     9.497               9.501               6.800
clock network (mW)                  3.933               3.895               2.899
combinational (mW)                  1.582               1.563               1.543
macro, Liberty and assumed (mW)     28.377              28.375              27.716
leakage, switching, internal (mW)   1.33, 3.84, 14.22   1.32, 3.84, 14.17   1.32, 3.11, 10.53
setup, every mode (ps)              +43.3               +27.2               +32.0
hold, every mode (ps)               +7.5                +12.0               +9.8
cell area (um2)                     8,776.4             8,744.3 (routed)    8,763.7
utilization placed, final           53.9%, 53.9%        52.2%, 53.8%        51.9%, 53.9%
IR drop VDD, VSS                    0.65%, 0.69%        --                  0.66%, 0.64%
clock insertion, slow (ps)          254                 --                  273
clock skew, port skew (ps)          20.9, 13.2          --                  24.7, 8.4
wire length (um)                    313,173             --                  311,065
==================================  ==================  ==================  ==================

Release 1.2's utilization is that of runs r10 and r11. The part's clock
insertion is 19 ps over release 1.2's, within every port budget (port skew
8.4 ps); its tree is built on its own placement with the eight descriptor
gates. Those 19 ps were not analysed further, since every limit is met.
