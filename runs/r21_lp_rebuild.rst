..
   ==========================================================================
   r21_lp_rebuild.rst : release 4.0 rebuilt, whole sign-off of the six parts
   ==========================================================================

=====================================================
Run r21: Release 4.0 Rebuilt and the Whole Sign-off
=====================================================

Run r21 is ``make signoff`` in one piece from a clean checkout of commit
``8ae1570``: releases 1.0, 1.1 and 1.2, the speed grade, the derivative and
the low-power part with the bus reset mend, every project check and the
sign-off of all six configurations on the power window of sustained
evaluation and the shared bump array. It ran in a clean clone with an empty
build folder (a link under ``/var/cache``) and an empty ``HOME``, as ``make
-j5 signoff``, followed on the same build by ``make -j3 release``.

1. Before the run
=================

The record rows that this run's record check compares were written in the
working build (run r20) and committed as ``8ae1570``. CI on a clean clone of
``8ae1570`` (``.ci/run``, empty ``HOME``) passed: "ci: 11 passed, 0 failed"
in 439 s.

A first start of the run on the same commit was stopped after six minutes:
it ran beside that CI run and two sign-off power and drop checks of the
working build, and the kernel's out-of-memory killer ended the figures stage
of release 1.0 (``Killed``, 13 GB resident). The run was started again in a
new clone and build folder with nothing beside it.

2. Results
==========

``make -j5 signoff`` exited 0 after 126 minutes and gave:

* SIGNOFF PASS lfnst_lane: 29 passed (release 1.0);
* SIGNOFF PASS lfnst_lane_eco1: 30 passed (release 1.1);
* SIGNOFF PASS lfnst_lane_eco2: 30 passed (release 1.2);
* SIGNOFF PASS lfnst_lane_1200: 29 passed (release 2.0);
* SIGNOFF PASS lfnst_lane_tall: 29 passed (release 3.0);
* SIGNOFF OPEN lfnst_lane_lp: 28 passed, open: goals (release 4.0); not
  applicable: frozen, antenna, rebuilt, levels, faults.

The record check passed 17 of 17 in every configuration. The one open item
is the part's power goal:

    fail power_mw: 51.67 (at most 42) [open: 51.67 mW on sustained evaluation ...]

Every project check in the make passed, for the low-power part the layout
check placed (51.8%) and final (53.3%, 16 chains of 660 to 661 flops, longest
hop 12.2 um, 2 lockup latches), the spare check (45 groups, 32 flops), the
M7 check on GDS and abstract, scan shift, the TAP description with IDCODE
0x64C46001, four-state reset on RTL and netlist, BIST through the TAP and
over AHB at zero delay and with the slow SDF at 0.909 ns, the final
equivalence proof, the BIST status bench, the bench of status and grant
across a bus reset and the sequencer's unit bench.

The final DEF of every earlier release is equal byte for byte to run r19's,
and the low-power part's to run r20's:

=======  =====================  ========================
Release  Build folder           sha256 of ``final.def``
=======  =====================  ========================
1.0      ``build/flow``         ``26e9a7e9d5ae...``
1.1      ``build/eco/flow``     ``af33863b4cff...``
1.2      ``build/eco2/flow``    ``98b607587977...``
2.0      ``build/grade/flow``   ``5b0e8083edc1...``
3.0      ``build/tall/flow``    ``68a45fa683d3...``
4.0      ``build/lp/flow``      ``ea29a444dfc6...``
=======  =====================  ========================

3. Power and drop on the new basis
==================================

The table gives each configuration's sign-off power on its window of
sustained evaluation and its static drop from the shared bump array, with
the slacks of this run.

===============  ==========  ===========  ===========  ==========  ==========
Configuration    power (mW)  drop VDD     drop VSS     setup (ps)  hold (ps)
===============  ==========  ===========  ===========  ==========  ==========
release 1.0      57.601      0.93%        1.14%        +43.2       +11.6
release 1.1      57.677      0.93%        1.14%        +43.3       +7.5
release 1.2      57.677      0.93%        1.14%        +43.3       +7.5
release 2.0      60.948      1.15%        1.25%        +19.7       +8.7
release 3.0      57.579      1.08%        0.90%        +24.7       +12.2
release 4.0      51.670      0.92%        1.03%        +31.1       +11.1
===============  ==========  ===========  ===========  ==========  ==========

Release 4.0 is 10.4% under release 1.2 on the same window. Its power by unit
and kind is ``signoff/reports/lp_power_by_unit.txt``: the MAC array
(7.77 mW) and the kernel store (7.70 mW, 6.58 of it the macros' Liberty
power) lead, the ingress is at 1.61 mW.

4. Release
==========

``make -j3 release`` on the same build, after ``make signoff``, built the
hand-off set of 20 files and a manifest in ``build/lp/handoff``, naming
commit ``8ae1570`` without a dirty mark, and ran ``check-sdc``, which read
each mode's hand-off constraints alone on sign-off's slow parasitics and
agreed with sign-off in every mode:

    Check: func     setup WNS     31.13 ps, reference     31.13 ps, agrees
    Check: func     hold  WNS     32.53 ps, reference     32.53 ps, agrees

The release bars then failed on the open item alone, since a release admits
none, and the make exited 2 after 23 minutes:

    SIGNOFF FAIL lfnst_lane_lp (not signed off): 28 passed; failed: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults

5. Not run
==========

The hand-off sets of releases 1.2, 2.0 and 3.0 were not rebuilt: their
layouts, views and constraints are those of run r19. The firmware wait for
releases 1.0 to 3.0 after ``hresetn`` was not simulated.
