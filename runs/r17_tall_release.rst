..
   ==========================================================================
   r17_tall_release.rst : release 3.0, whole sign-off of the five parts
   ==========================================================================

==============================================
Run r17: Release 3.0 and the Whole Sign-off
==============================================

Run r17 is ``make signoff`` in one piece from a clean checkout with the tall
outline derivative: it builds releases 1.0, 1.1 and 1.2, the speed grade and
the derivative, runs the project's checks and signs off all five
configurations. It ran in a clean clone of commit ``68405cf`` with an empty
build folder (a link under ``/var/cache``) and an empty ``HOME``, as ``make
-j5 signoff``, followed on the same build by ``make -j3 release grade-handoff
eco2-handoff``.

1. Earlier attempts
===================

Four clean runs before it were stopped, none for a fault of the layouts they
had built:

* at ``42e5e24``: stopped once the working build's delayed TAP run had failed
  on the reset pin (``runs/r16_tall_trials.rst``, section 8);
* at ``e27ea09``: release 1.0's figures stage was killed for memory while a
  sign-off of the working build ran beside the make; then a whole sign-off of
  the working build failed only the record check, on the count of excepted
  endpoints, so the next run waited for the renewed record;
* at ``3367d0a``: the derivative's TAP description failed, because the
  interface's release table, which the description reads, held release 3.0
  only in the working tree.

Since then nothing runs beside a whole sign-off, and every file that the
make reads is committed before a clean run starts.

2. Results
==========

``make -j5 signoff`` built everything from the sources and signed off the
five configurations:

* SIGNOFF PASS lfnst_lane: 29 passed (release 1.0);
* SIGNOFF PASS lfnst_lane_eco1: 30 passed (release 1.1);
* SIGNOFF PASS lfnst_lane_eco2: 30 passed (release 1.2);
* SIGNOFF PASS lfnst_lane_1200: 29 passed (release 2.0);
* SIGNOFF PASS lfnst_lane_tall: 29 passed (release 3.0), the record check
  included; not applicable: frozen, antenna, rebuilt, levels, faults.

Every project check in the make passed. For the derivative: the layout check
placed (utilization 52.2%) and final (53.6%), with the die 115.020 x 230.040
um, ratio 1:2, pin sides, keep-outs, macro orientation and columns, 16 chains
of 660 to 661 flops with the longest hop 21.6 um and 2 lockup latches, and
signals up to M7; the spare check (44 groups, 32 flops, the farthest register
19.6 um from a group); the M7 check on the GDS and the abstract; scan shift
through every chain; four-state reset on RTL and netlist; BIST through the
TAP and over AHB at zero delay; the TAP description with IDCODE 0x54C46001;
the final netlist proved equal to the derivative's RTL (EQUIVALENT); the BIST
status bench at 0.909 and 0.833 ns; and the delayed runs with the slow SDF at
0.909 ns, BIST through the TAP, the TAP run and BIST over AHB with its macro
fault, each BENCH PASS.

Release 1.0's and release 2.0's ``final.def`` are equal byte for byte to run
r15's (sha256 ``26e9a7e9d5ae...`` and ``5b0e8083edc1...``). The derivative's
is ``68a45fa683d3...``, equal to that of the working build that the trials
ended on. The make took 125 minutes.

On the same build, ``make -j3 release``, started once the derivative's
sign-off had passed and beside the rest of ``make signoff``, exited 0 in 37
minutes: ``signoff run signoff/lfnst_lane_tall.toml --release`` gave SIGNOFF
PASS (29 passed), the derivative's hand-off set of 20 files and a manifest was
written to ``build/tall/handoff``, and ``check-sdc`` read each mode's
hand-off constraints alone on sign-off's slow parasitics and agreed with
sign-off in every mode (func setup +24.70 ps and hold +23.44 ps at the slow
corner). The manifest names commit ``68405cf`` as dirty: ``make signoff``
had written ``doc/layout_1200.png`` again and ``doc/layout_tall.png`` into the
working tree, and the release commit holds those pictures. After ``make signoff`` had ended, ``make -j2 grade-handoff eco2-handoff`` on
the same build exited 0 in 398 s and wrote the sets of releases 2.0 and 1.2,
20 files and a manifest each.

3. Release 3.0 against releases 1.2 and 2.0
===========================================

Figures are sign-off's unless named: release 1.2's and release 2.0's from
this run's sign-off of ``lfnst_lane_eco2`` and ``lfnst_lane_1200``, whose
layouts are those of runs r11 and r15. Setup is at the slow corner and hold
at the fast corner, the worst of every mode.

==================================  ==================  ==================  ==================
Figure                              Release 1.2         Release 2.0         Release 3.0
==================================  ==================  ==================  ==================
core clock                          1,100 MHz           1,200 MHz           1,100 MHz
die                                 198.828 x 132.570   198.828 x 132.570   115.020 x 230.040
setup, every mode (ps)              +43.3               +19.7               +24.7
hold, every mode (ps)               +7.5                +8.7                +12.2
SLVT share (figures stage)          3.7%                2.8%                2.9%
utilization placed, final           53.9%, 53.9%        51.9%, 53.6%        52.2%, 53.6%
(layout check)
power (mW)                          43.4                45.0                43.3
leakage, switching (mW)             1.33, 3.84          1.33, 4.14          1.33, 3.82
IR drop VDD, VSS                    0.65%, 0.69%        0.94%, 0.89%        0.58%, 0.71%
clock insertion, slow (ps)          254                 249                 261
clock skew, port skew (ps)          20.9, 13.2          19.2, 7.8           19.4, 11.8
chains, longest hop                 660 to 661,         660 to 661,         660 to 661,
                                    25.9 um             14.2 um             21.6 um
wire length (um)                    313,173             311,748             336,513
kernel read, total and longest      10,428, 81.1        10,206, 80.7        10,116, 74.0
(um, half perimeter)
coefficient fan-out, total and      15,640, 110.7       14,629, 94.2        11,526, 90.3
longest (um)
==================================  ==================  ==================  ==================

Release 1.2's SLVT share, utilization and chains are those of runs r10 and
r11 (its cells are release 1.1's), release 2.0's of run r15; the bus lengths
come from ``scripts/bus_lengths.tcl`` on each part's final DEF. The
derivative's clock insertion is 12 ps over release 2.0's and its port skew
4 ps more, and its wire is 8% longer than release 2.0's, while both of the
buses that the floorplan was drawn for are shorter. Those causes were not
analysed further, since every limit is met.
