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
``make eco-signoff``, release 1.1   R11_VERDICT
(``2a474d8``)
``make eco2-signoff``, release 1.2  R12_VERDICT
``make release-1.2``                REL12_VERDICT
==================================  ==================================================

2. Release 1.0 unchanged
========================

Before this run, release 1.0 was built again on a working clone after commit
``5b7a7ba``. Its synthesized netlist and the DEF of every stage, from the
floorplan to ``final.def`` (sha256 ``26e9a7e9d5ae...``), equal those of run
r11 byte for byte, and after commit ``a639dda`` the netlist synthesized again
is still equal. The record check of each configuration compares the figures
with those of runs r09 to r11 in ``runs/signoff.csv``.
