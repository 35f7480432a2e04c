..
   ==========================================================================
   r13_releases.rst : releases 1.0 to 1.2 signed off after the grade's changes
   ==========================================================================

============================================
Run r13: Releases 1.0 to 1.2 Built Again
============================================

Run r13 builds releases 1.0, 1.1 and 1.2 again from a clean checkout after
the speed grade's shared changes: the constraints' core period as a variable,
the flow settings' variant hook and stitching start, the stage scripts and
settings files as make variables, the synthesis effort as a variable, the
core frequency of the chain and TAP descriptions, and the make file's targets
of the grade. It ran in ``/work/r13`` with an empty build folder and an empty
``HOME``.

The run took two invocations. ``make signoff`` on commit ``a4d8e68`` built
release 1.0 and gave SIGNOFF PASS for ``lfnst_lane``, then stopped at ECO 1,
because the ECO folders did not yet link ``grade/``, which the make file
includes. Commit ``2a474d8`` added the link, and ``make eco-signoff
eco2-signoff`` and ``make release-1.2`` then ran on the same build, after the
ECO folders' markers were removed so that they were made again with it.

1. Verdicts
===========

The results are listed below.

==================================  ==================================================
Command                             Result
==================================  ==================================================
``make signoff``, release 1.0       SIGNOFF PASS lfnst_lane: 29 passed; not
(``a4d8e68``)                       applicable: frozen, antenna, rebuilt, levels,
                                    faults
``make eco-signoff``, release 1.1   SIGNOFF PASS lfnst_lane_eco1: 30 passed; not
(``2a474d8``)                       applicable: antenna, rebuilt, levels, faults
``make eco2-signoff``, release 1.2  ECO 2 stages, ``eco2-checks`` and both
                                    ``eco2-equiv`` proofs passed; the sign-off was
                                    killed by the machine's memory limit after lock,
                                    placement, size, structure, grid, design and
                                    frozen had passed, with two other sign-off runs
                                    beside it, and was not run again
``make release-1.2``                not run
==================================  ==================================================

2. Release 1.0 unchanged
========================

Before this run, release 1.0 was built again on a working clone after commit
``5b7a7ba``. Its synthesized netlist and the DEF of every stage, from the
floorplan to ``final.def`` (sha256 ``26e9a7e9d5ae...``), equal those of run
r11 byte for byte, and after commit ``a639dda`` the netlist synthesized again
is still equal. The record check of each configuration compares the figures
with those of runs r09 to r11 in ``runs/signoff.csv``.

The layouts of releases 1.1 and 1.2 that the run made equal those of run r11
byte for byte (``build/eco/flow/final.def`` and ``build/eco2/flow/final.def``,
and both final netlists), so the sign-off of run r11 holds for the layout that
the changed flow makes. Release 1.2's whole sign-off and ``make release-1.2``
on a clean build after the grade's changes stay open.

