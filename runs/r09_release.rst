..
   ==========================================================================
   r09_release.rst : clean-checkout sign-off and release 1.0
   ==========================================================================

=====================================
Run r09: Clean-checkout Release Run
=====================================

Run r09 is the release run of the lane. It started from a clean clone of
commit ``067b41e`` (tag ``v1.0``) with an empty build folder, and ran
``make signoff`` and then ``make release`` with nothing else built before.
The RTL is that of ``781d7bb``, the outline the fixed 3:2 outline of run r08.

1. Verdicts
===========

The commands and their last lines are listed below.

==============================  ==================================================
Command                         Result
==============================  ==================================================
``make signoff``                SIGNOFF PASS lfnst_lane: 29 passed; not
                                applicable: frozen, antenna, rebuilt, levels,
                                faults
``signoff run ... --release``   SIGNOFF PASS lfnst_lane: 29 passed; not
                                applicable: frozen, antenna, rebuilt, levels,
                                faults
``make check-sdc`` against the  every mode within 1 ps of the sign-off run
sign-off run                    (section 3)
``make handoff``                20 files and ``manifest.json`` in
                                ``build/handoff``, commit 067b41e
==============================  ==================================================

``make signoff`` took 20.4 minutes on this machine, the layout from
synthesis to GDS about five of them. The layout is the same as that of run
r08: the final netlist of the clean build is identical, byte for byte, to
the one of the working build.

The project's own checks on the final netlist and layout all passed:

* layout check on the placed and the routed DEF, outline included;
* M7 check on the GDS (111,358 shapes, none on a reserved track) and on the
  abstract (1,036 obstructions, none over a reserved track);
* scan shift through all 16 chains, driven by the chain description;
* the TAP description measured through ``tdo`` on the netlist;
* four-state reset on the RTL and on the netlist;
* the BIST and TAP benches on the netlist, zero delay.

2. Figures
==========

The main figures of the run are listed below; every one is the whole
sign-off's, except where the flow's report is named.

====================================  ====================  ==============================
Figure                                Value                 Source
====================================  ====================  ==============================
setup slack, worst (SS, every mode)   +43.2 ps              sign-off ``slack``
hold slack, worst (FF, every mode)    +11.6 ps              sign-off ``slack``
die area                              26,358.6 um2          sign-off ``goals``
placed cells                          57,229                sign-off ``placement``
synthesized cells                     50,240                sign-off ``size``
utilization, final                    53.8%                 sign-off ``placement``
SLVT share                            3.7%                  ``make figures``
static IR drop, worst rail            0.69% (VSS)           sign-off ``ir``
workload power                        43.3 mW               sign-off ``power``
clock skew, clock slew                20.5 ps, 30.4 ps      sign-off ``clocks``
router and DRC violations             0                     sign-off ``routing``, ``drc``
pair latency, interval                217, 198 cycles       bench ``workload``
coverage, lines and branches          100%                  sign-off ``coverage``
mutants caught                        29 of 30, 19 of 20    sign-off ``mutants``
====================================  ====================  ==============================

Clock insertion and skew from ``make figures`` in this run are given in
the README. They differ from the table of run r08 by up to 1.4 ps, because
that table was taken before the repair of the scan-enable slews.

3. Standalone constraints
=========================

Each mode's SDC, written by ``make views``, was read alone in a fresh
OpenROAD session on the final DEF with the slow Liberty and the sign-off
run's slow parasitics. No name went unmatched, ``check_setup`` was clean and
the worst slacks below agree with the sign-off run's slow corner.

The worst slacks of each mode at the slow corner are listed below, in ps.
TNS was 0 in every mode.

========  =========  ========  ===============
Mode      Setup WNS  Hold WNS  Sign-off figure
========  =========  ========  ===============
func      43.24      31.15     agrees
shift     675.53     31.15     agrees
capture   43.24      31.15     agrees
mbist     43.24      31.15     agrees
tap       43.24      31.15     agrees
========  =========  ========  ===============

With the views' own parasitics, from the layout tool's extraction, the same
check reads the worst setup slack 4.3 ps lower (38.97 ps in func) and hold
0.4 ps higher, so the hand-off SPEF is slightly pessimistic on setup.

4. Netlist simulations
======================

The delay mode of each netlist run and what it leaves to static timing are
listed below.

=============================  ============  ===============================================
Run                            Delays        Left to static timing
=============================  ============  ===============================================
``check-scan``                 zero          everything: shift at 100 MHz, lockup hold
``check-tap-description``      zero          everything
``check-netlist-bist``,        zero          everything
``check-netlist-tap``
``check-netlist-bist-sdf``,    slow SDF,     hold at the fast corner, conditional arcs, and
``check-netlist-tap-sdf``      maximum       every timing check, which the simulator only
                                             reports
=============================  ============  ===============================================

The two SDF runs were made on the working build of the same layout (commit
``067b41e``), not in the release run, since each takes 10 to 15 minutes.
Both ended with BENCH PASS. The simulator applied 145,658 of 735,825 IOPATH
entries (the unconditional ones) and all 167,954 interconnect delays. Its
report-only timing checks fired on three registers, all crossing endpoints:

* ``u_kernel_bridge.u_sync_request.stage1_q`` and
  ``u_kernel_bridge.u_sync_acknowledge.stage1_q``, first stages of
  synchronizers;
* ``u_kernel_bridge.c_write_data_q[49]``, whose scan input follows an
  ``hclk`` register through a lockup latch; the SDF's check on the scan
  input carries no scan-enable condition.

The bench took two allowances for delays, both plusargs: core outputs are
sampled 0.70 ns after the rising edge (the slowest output settles 0.65 ns
after it at the slow corner), and ``tdo`` may move within 2.6 ns of the
``tck`` edge that launches it. A first attempt, sampling 0.85 ns after the
edge, made the bench's own inputs change within the clock's insertion delay
of the next edge, which moved the reset count by one cycle. The bench's
zero-delay timing is unchanged.

5. Surviving mutants
====================

Two mutants survive the whole run, both argued equivalent.

===========  ==========================================  ==============================================
Mutant       Change                                      Why no port differs
===========  ==========================================  ==============================================
5 (all)      ``rtl/lmap_store.sv`` line 132: bit 0 of    a bank state is only ever EMPTY, FILLING or
             ``bank_state[lookup_bank]`` stuck at 0      COMPLETE (0, 1, 2), so only FILLING turns into
                                                         EMPTY, and the compare with COMPLETE, the only
                                                         reader, is unchanged
97           ``rtl/kernel_bridge.sv`` line 168:          the fabric's read word is loaded earlier, but
(control)    ``request_line_q && acknowledge_sync``      the core's word does not change between the
             inverted as the load condition of           acknowledge and the end of the access, and the
             ``fabric_read_data_q``                      grant and request rules of the lane let no new
                                                         access start before it; a stand-alone test of
                                                         the bridge under those rules found no mismatch
                                                         in about 250,000 accesses
===========  ==========================================  ==============================================

Mutant 97 is equivalent only in the lane. A bridge that broke the request
rule would return a stale word with it.

The two others that survived run r08, ``rtl/pair_sequencer.sv`` line 141
(``read_product == 2'd3`` stuck at 0) and ``rtl/mbist_ctrl.sv`` line 86 (the
reset of ``done_pulse_q`` lost), changed only cycle timing that the
interface document left open. The document now states the cycle on which a
released luma-map bank shows as ``lmap_ready`` and the edges on which the
stream outputs follow ``rst_core_n``, memory BIST included, and the bench
checks both: the first mutant is caught by ``test=lmap``, the second by the
reset sweep of ``test=reset_core``. The AHB acknowledge mutant
(``kernel_bridge.sv`` line 254), caught until then only by the watchdog, is
now caught by the bench's nine-wait-state limit.

6. Not checked
==============

* The SDF runs use maximum delays only, and their timing checks are
  report-only.
* The mask list of the chain description is structural and may list more
  registers than pattern generation needs.
* No chip-level route over the abstract was tried.
