..
   ==========================================================================
   r00_unit_trials.rst : trial synthesis of single units
   ==========================================================================

===============================================
Run r00: Trial Synthesis of Units
===============================================

Before the lane was assembled, ``mac_array``, ``lfnst_eval`` and the control
units were synthesized alone at 909 ps against the slow-corner RVT and LVT
libraries, with wires estimated by fan-out.

The first ``lfnst_eval`` had stages of about 870 ps. Its quantization multiply
and the squares were single-cycle array products. They were rebuilt as
carry-save trees registered between stages, with the recoded digits of the
dequantization scale registered, per-lane copies of constants, one-hot phase
selects, and the region energies taken one cycle later. The longest internal
stage then came to about 710 ps.

The first control units missed by 104 to 143 ps on the two stream ports, the
egress counters and the energy stages. The ports were restructured so that
``coef_ready`` and ``lmap_ready`` are computed one cycle ahead and registered,
and the counters and energy adders were split.

==================  ============  ===========  ==========================
Unit                Cells         Registers    Slack at 909 ps (estimate)
==================  ============  ===========  ==========================
``mac_array``       10,918        1,784        +5 ps
``lfnst_eval``      15,037        1,804        +2 ps
==================  ============  ===========  ==========================

These trial figures rest on the typical-only SRAM model and wire estimates,
so they are estimates.
