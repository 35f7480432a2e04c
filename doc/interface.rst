..
   ==========================================================================
   interface.rst : ports, beat formats, registers and TAP of the lane
   ==========================================================================

===============================================
Chroma LFNST Decision Lane: Interface
===============================================

The lane ``lfnst_lane`` decides the LFNST index of one Cb/Cr transform-unit
pair at a time. This document gives everything that is visible at its ports:
the streams and their beats, the AHB-Lite registers and kernel window, the
TAP, the resets, and the outcome wherever two requests meet on one resource.
The arithmetic of the decision is given in the specification, section 3.

This document describes release 1.2, release 2.0, which has the function
of release 1.2 at a core clock of 1,200 MHz and identifiers of its own, and
in which running and done change in one read at a test's end (sections 5.2
and 6.3), and release 3.0, the tall outline derivative, which has the
function of release 2.0 at 1,100 MHz in a 1:2 die and identifiers of its own.
Ports, beats, registers and the TAP are the same in all three; only ``ID``,
IDCODE and the pins' positions on the die differ (integration notes,
section 9).
Release 1.2 gives ``STATUS.BIST_DONE``
the mask of ``MBIST_RESULT`` bit 10, so that both registers read the same done,
and raises the revision in both identifiers; it is made in metal alone from
the spare cells of release 1.1. Release 1.1 adds a start of memory BIST over
AHB in functional mode (``CTRL.MBIST`` and ``MBIST_RESULT``), ignores a start
while a test runs, and raises the revision in both identifiers. The
identifiers of each release are listed below.

=======  ===========  ============  ===========================================
Release  ``ID``       IDCODE        Change
=======  ===========  ============  ===========================================
1.0      0x4C460001   0x14C46001    first release
1.1      0x4C460002   0x24C46001    memory BIST over AHB (ECO 1), spare cells
1.2      0x4C460003   0x34C46001    ``STATUS.BIST_DONE`` masked as
                                    ``MBIST_RESULT`` done (ECO 2, metal only)
2.0      0x4C460004   0x44C46001    speed grade: release 1.2 at 1,200 MHz,
                                    laid out again; running and done of
                                    BIST change in one read at a test's end
3.0      0x4C460005   0x54C46001    tall outline derivative: release 2.0's
                                    function at 1,100 MHz in a 115.020 x
                                    230.040 um die, laid out again
4.0      0x4C460006   0x64C46001    low-power part: release 2.0's function
                                    at 1,100 MHz in release 1.0's die, with
                                    less workload power; nothing else
                                    changes at the ports or registers
=======  ===========  ============  ===========================================

Releases 1.0 and 1.1 are superseded by release 1.2, which takes their slot,
and are no longer handed off. Release 1.1 differs from this document in
``STATUS.BIST_DONE``, which there is the core's done through its
synchronizer, without the mask of section 5.2, and in ``hresetn``, which
there also clears the synchronizers of section 8. Release 1.0 differs from
release 1.1 only where ``CTRL.MBIST``, ``MBIST_RESULT`` and the fabric's start
appear. There the rules of release 1.0 are: memory BIST starts only from the
TAP, a rise of the TAP's request while a test runs starts it again, and a
start and ``rst_core_n`` also clear the pass bits.

1. Ports
========

Every port is listed below. Inputs are sampled and outputs are launched on the
rising edge of the clock named in the table, except ``tdo`` and ``tdo_en``,
which change on the falling edge of ``tck``.

=================  ===  =====  ========  =======================================
Port               Dir  Width  Clock     Function
=================  ===  =====  ========  =======================================
``clk_core``       in   1      --        core clock, 1,100 MHz
``rst_core_n``     in   1      async     core reset, active low
``coef_valid``     in   1      core      coefficient stream valid
``coef_ready``     out  1      core      coefficient stream ready
``coef_data``      in   64     core      coefficient stream beat
``lmap_valid``     in   1      core      luma map stream valid
``lmap_ready``     out  1      core      luma map stream ready
``lmap_data``      in   32     core      luma map word
``res_valid``      out  1      core      result stream valid
``res_ready``      in   1      core      result stream ready
``res_data``       out  64     core      result stream beat
``hclk``           in   1      --        fabric clock, 400 MHz
``hresetn``        in   1      fabric    AHB bus reset, active low, synchronous
``hsel``           in   1      fabric    AHB-Lite slave select
``haddr``          in   16     fabric    AHB-Lite address
``htrans``         in   2      fabric    AHB-Lite transfer type
``hwrite``         in   1      fabric    AHB-Lite write
``hsize``          in   3      fabric    AHB-Lite size
``hwdata``         in   32     fabric    AHB-Lite write data
``hready``         in   1      fabric    AHB-Lite bus ready
``hreadyout``      out  1      fabric    AHB-Lite slave ready
``hresp``          out  1      fabric    AHB-Lite response (1 = ERROR)
``hrdata``         out  32     fabric    AHB-Lite read data
``tck``            in   1      --        test clock, 50 MHz
``trst_n``         in   1      tck       TAP reset, active low, synchronous
``tms``            in   1      tck       TAP mode select
``tdi``            in   1      tck       TAP data in
``tdo``            out  1      tck fall  TAP data out
``tdo_en``         out  1      tck fall  TAP data out enable
``test_mode``      in   1      static    1 in every production test mode
``scan_en``        in   1      static    scan shift enable
``scan_in``        in   16     shift     scan chain inputs
``scan_out``       out  16     shift     scan chain outputs
=================  ===  =====  ========  =======================================

In normal operation ``test_mode`` and ``scan_en`` are 0. While ``scan_en`` is
1 no macro is read or written, so that shifting leaves the contents of every
macro intact. The wrappers hold the macros' enables at 0 for this. In the RTL,
which has no chains, a kernel access under the grant then still completes on
the bus, but its write is lost and its read returns an undefined word. The scan ports are
tied off in the RTL (``scan_out`` is 0) and are connected to the chains when
the chains are stitched after placement.

Every stream uses valid/ready handshaking. A beat is transferred in a cycle in
which both valid and ready are 1. A source that has raised valid holds it and
its data until the beat is transferred. The lane's ``res_valid`` and
``res_data`` follow the same rule.

2. Coefficient stream
=====================

2.1 Messages
------------

The coefficient stream carries two kinds of message: a pair of 34 beats and a
one-beat end-of-CTU marker. Beat 0 of every message is header 0, and its mode
field tells the two apart.

==========  ======================================================
Beat        Content
==========  ======================================================
0           header 0
1           header 1
2 to 17     Cb coefficients, rows 0 to 7, two beats a row
18 to 33    Cr coefficients, rows 0 to 7, two beats a row
==========  ======================================================

2.2 Header 0
------------

The fields of header 0 are these.

==========  =============  ================================================
Bits        Field          Meaning
==========  =============  ================================================
6:0         ``mode``       chroma intra mode: 0 to 66 (planar, DC,
                           angular), 81 to 83 (cross-component linear model,
                           CCLM), 127 (end-of-CTU marker)
12:7        ``qp_cb``      Cb quantization parameter, 0 to 63
18:13       ``qp_cr``      Cr quantization parameter, 0 to 63
20:19       ``log2_w``     log2 of the chroma TU width, minus 2 (4 to 32)
22:21       ``log2_h``     log2 of the chroma TU height, minus 2
32:23       ``luma_pos``   co-located luma 4x4 position in the CTU map
63:33       ``cost0``      cost of coding the pair without LFNST, unsigned
==========  =============  ================================================

A mode of 67 to 80 or 84 to 126 is reserved and is evaluated as planar (0).
For a marker (mode 127) bits 63:7 are ignored and no other beat follows.
``luma_pos`` is read only for CCLM modes.

2.3 Header 1
------------

Header 1 holds the energy of each component outside its top-left 8x8 block,
which LFNST sets to zero. The source saturates each value at 2^32 - 1.

==========  ===============  ==============================================
Bits        Field            Meaning
==========  ===============  ==============================================
31:0        ``outside_cb``   sum of squared Cb coefficients outside the
                             top-left 8x8 block
63:32       ``outside_cr``   the same for Cr
==========  ===============  ==============================================

2.4 Coefficient beats
---------------------

Each component's top-left 8x8 block of primary coefficients is sent in raster
order, four signed 16-bit coefficients a beat. Beat 2 + k carries row k / 2
(integer division), columns 4 (k mod 2) to 4 (k mod 2) + 3. Coefficient
column 4 (k mod 2) + c lies in bits 16c + 15 to 16c. The Cr block follows in
beats 18 + k in the same way. Positions that the TU does not have, such as
columns 4 to 7 of a TU 4 wide, are sent as zero.

2.5 Acceptance
--------------

``coef_ready`` is 0 in any of the following cases. A rule marked "at a
boundary" takes effect only between messages, so a pair whose header 0 was
accepted is always taken whole.

* The core is in reset (see section 8).
* The kernel-valid flag is 0 (at a boundary).
* Load state is requested or the grant is high, or the bridge is not yet idle
  after the grant fell (at a boundary).
* Memory BIST has been started and has not finished (at a boundary).
* At a boundary, all eight pair slots are in use or the message queue, of
  eight messages, is full (a marker needs two free entries).

Apart from a core reset, ``coef_ready`` is 1 from header 0 to the last beat of
a message. How many headers are still accepted after ``CTRL.LOAD`` rises or
BIST starts is free. Every accepted pair finishes before the grant rises or
the March starts.

3. Luma map stream
==================

The luma map of a CTU gives the luma intra mode of each of its 1,024 luma 4x4
blocks, in raster order of 32 blocks a row. It is written as 256 words of
32 bits, in order of address. Word w holds the modes of positions 4w to
4w + 3, position 4w + b in bits 8b + 7 to 8b. A mode above 66 is read as
planar (0).

The map of CTU n goes to bank n mod 2. The lane counts CTUs from 0 after
reset and after memory BIST, so the first map after either goes to bank 0.
Each bank is empty, filling or complete. It is filling from its first word,
and complete after its 256th. A bank becomes empty again when the end-of-CTU
marker of its CTU leaves the lookup stage. ``lmap_ready`` is 0 while the core
is in reset, from the start of the March until the edge after the one that
sets done, and whenever the bank that the next word goes to is complete. It is
1 otherwise. Both banks are empty after reset and after memory BIST.

A CCLM pair waits in the lookup stage until its CTU's bank is complete. So
does an end-of-CTU marker, so that a marker never frees a bank that is still
filling. The encoder must therefore send a full map for every CTU, whether or
not the CTU has a CCLM pair. While a pair or marker waits, the messages behind
it wait too, but the map port keeps accepting words.

When ``lmap_ready`` is 0 because the next word goes to a complete bank, it
rises in the cycle after the marker of that bank's CTU leaves the lookup
stage. The lookup stage and the hand-off register in front of the
multiply-accumulate array hold one pair each. A marker with pairs waiting
ahead of it therefore leaves one cycle before the array issues the last input
of the third pair ahead of it. That pair's result header is valid 19 cycles
after this issue (specification, section 4.3) when the result port is idle,
that is when ``res_valid`` was 0 in the three cycles before the header.
``lmap_ready`` is then 1 from the later of the two cycles in the table below,
counted in ``clk_core`` cycles from the cycle in which the event is seen at
the ports.

=====================================================  =========================
Event                                                  ``lmap_ready`` 1 from
=====================================================  =========================
the marker is transferred                              3 cycles after it
the result header of the third pair ahead of the       19 cycles before it
marker is first valid, on an idle result port
=====================================================  =========================

With fewer than three pairs ahead of the marker, only the first row applies.
A result port still busy with an earlier result delays the header, but not
``lmap_ready``.

4. Result stream
================

The lane sends one result for each pair, in the order in which the pairs
arrived. A result is one header beat for index 0, and one header beat followed
by eight level beats for index 1 or 2. A marker produces no result.

==========  ================  ============================================
Bits        Field             Meaning
==========  ================  ============================================
1:0         ``index``         chosen LFNST index, 0 to 2
3:2         ``set``           kernel set, 0 to 3
4           ``transpose``     transpose flag
7:5         --                0
8           ``codable1``      index 1 has a nonzero level outside position 0
9           ``codable2``      the same for index 2
31:10       --                0
62:32       ``cost``          joint cost of the chosen index (``cost0`` for 0)
63          --                0
==========  ================  ============================================

Level beats 1 to 4 hold Cb levels 0 to 15 and beats 5 to 8 hold Cr levels 0
to 15, four a beat. Level i of a beat lies in bits 16 (i mod 4) + 15 to
16 (i mod 4), as a signed 16-bit value. Level i is the quantized LFNST output
i, in the order of the kernel's rows.

5. AHB-Lite slave
=================

5.1 Transfers
-------------

The slave follows AHB-Lite. A transfer is taken in a cycle in which ``hsel``,
``hready`` and ``htrans[1]`` are 1. Every transfer must be a word
(``hsize`` = 2); any other size ends with an ERROR response and has no
effect. ``haddr[1:0]`` is ignored. IDLE and BUSY transfers get an OKAY
response with no wait state. An ERROR response takes two cycles, the first
with ``hreadyout`` at 0, both with ``hresp`` at 1. ``hreadyout`` is 1 from the
first rising edge of ``hclk`` that samples ``hresetn`` at 0, and a transfer
issued in the first cycle after ``hresetn`` rises is served normally.

5.2 Registers
-------------

The registers are listed below. Addresses not listed read as 0 and ignore
writes, with an OKAY response.

=======  ==================  ======  ===========================================
Address  Name                Access  Content
=======  ==================  ======  ===========================================
0x0000   ``ID``              RO      0x4C460003
0x0004   ``CTRL``            RW      bit 0 ``LOAD``: request load state,
                                     bit 1 ``MBIST``: request memory BIST
0x0008   ``STATUS``          RO      bit 0 ``GRANT``, bit 1 ``KERNEL_VALID``,
                                     bit 2 ``BIST_RUNNING``, bit 3 ``BIST_DONE``
0x000C   ``KCMD``            WO      write bit 0 = 1 to declare a complete
                                     kernel load
0x0010   ``MBIST_RESULT``    RO      bits 9:0 pass, bit 10 done, bit 11 running
=======  ==================  ======  ===========================================

Writes to ``ID``, ``STATUS`` and ``MBIST_RESULT`` are ignored with an OKAY
response. ``STATUS`` bits are core-domain flags seen through synchronizers,
so they lag the core by up to four ``hclk`` cycles, from the first cycle
after ``hresetn`` on as well (section 8). ``KCMD`` reads as 0.
``CTRL`` and the write staging register are cleared by ``hresetn`` only.
Unused bits of every register read as 0.

``MBIST_RESULT`` gives the memory BIST status as the fabric sees it. Running
and done come through the same synchronizers as the ``STATUS`` bits. At a
test's end the core clears running and sets done on one edge, but the two
cross through synchronizers of their own and can reach ``hclk`` a cycle
apart. In release 2.0 the fabric's running is therefore held through an
``hclk`` cycle in which running has fallen and done has not yet risen, and
reads 0 once done is seen, so that one read shows running and the next done,
never both and never neither. A reset of the core during a test shows in
running one ``hclk`` cycle later than the synchronizer alone would. In
releases 1.1 and 1.2 one read at a test's end can show both or neither. The
pass
bits are numbered by macro as in section 6.3, 1 = passed, and read as 0
unless done reads 1 in the same read. From the write that raises
``CTRL.MBIST`` until the fabric has seen running at 1, done reads 0, so a
poll that follows the write never returns the previous test's result. This
holds for a read issued directly behind the write: the write's own data
phase counts.

``STATUS.BIST_DONE`` is the same masked done as ``MBIST_RESULT`` bit 10, in
every read: it reads 0 from the write that raises ``CTRL.MBIST``, its data
phase included, until the fabric has seen running at 1, and the core's done
through its synchronizer otherwise. Firmware may therefore poll either
register for done, and a read of the other register that follows gives the
same done. ``STATUS.BIST_RUNNING`` is not masked. The TAP's ``MBIST_STATUS``
keeps its unmasked done (section 6.3).

5.3 Kernel window
-----------------

The kernel store is seen at 0x8000 to 0x9FFF. ``haddr[12:11]`` selects the
kernel macro (0 to 3), ``haddr[10:3]`` its word and ``haddr[2]`` the half:
0 for bits 31:0, 1 for bits 63:32. The layout of the kernels in the macros is
given in the specification, section 3.4.

* A write to a low half is held in a staging register, with no wait state.
* A write to a high half writes ``{hwdata, staging}`` to the macro word. The
  transfer waits until the core has written it.
* A read of either half reads the whole word from the macro and returns the
  half. The transfer waits until the core returns it.
* Every kernel-window access and every ``KCMD`` write needs the grant. Without
  it the transfer ends at once with an ERROR response and has no effect.

A transfer that waits for the core crosses a two-stage synchronizer in each
direction and, for a kernel word, the three-cycle read of the macro. At the
nominal clocks of section 1 it completes after six to eight wait states, eight
only directly behind another such transfer. A core reset that cuts it off can
add one more before the ERROR response. Register transfers have no wait
state. A ``KCMD`` write waits for the core like a kernel word when bit 0 is 1,
and has one wait state when it is 0. No transfer has more than nine wait
states, counting the first cycle of an ERROR response.

5.4 Load sequence
-----------------

Software loads the kernels as follows.

#. Write ``CTRL.LOAD`` = 1.
#. Poll ``STATUS`` until ``GRANT`` is 1. The core raises the grant once it has
   stopped taking pairs at a message boundary and every accepted pair has
   left the result port.
#. Write the kernel words. Every high-half write clears the kernel-valid
   flag, so pairs stay blocked until ``KCMD`` follows the last word.
#. Write ``KCMD`` = 1. The core sets the kernel-valid flag.
#. Write ``CTRL.LOAD`` = 0. The grant falls, and pairs are taken again once
   the bridge is idle and ``KERNEL_VALID`` is 1.

A read-back of the window is allowed at any point under the grant.

5.5 Memory BIST from firmware
-----------------------------

Firmware runs memory BIST in functional mode, with ``test_mode`` at 0, as
follows.

#. Stop the lane's input at a frame boundary: the last end-of-CTU marker of
   the frame has been sent and no map word of the next frame.
#. Write ``CTRL.MBIST`` = 1.
#. Poll ``MBIST_RESULT``, or ``STATUS``, until done is 1, and read the pass
   bits from ``MBIST_RESULT``.
#. Write ``CTRL.MBIST`` = 0.
#. Reload the kernels (section 5.4), then start the next frame at CTU 0.

The test follows section 7. ``CTRL.MBIST`` is set at the end of the write's
data phase. With the lane drained, done is set in the core on the 2,575th
rising edge of ``clk_core`` counted from the first edge that samples
``CTRL.MBIST`` at 1 (into the first stage of its synchronizer) as edge 1,
that is 2,574 cycles after it, as for the TAP's request. A
read whose address phase starts four ``hclk`` cycles after done is set in the
core returns it. A fabric request that stands through ``rst_core_n`` is seen
as a rise once the core has left reset, and its test then runs as after a
write. A reload takes about 27 us at
400 MHz, which fits in the time that a frame leaves spare (27 cycles in each
of 2,040 CTU slots, about 50 us).

The test overwrites both map banks and restarts the CTU count at 0, so it may
run only between frames. A test started mid-frame gives wrong CCLM indices
for the rest of the frame: pairs of the current CTU read the next map
written, and the frame's remaining end-of-CTU markers may wait for maps that
never come, which stops the lane until ``rst_core_n``.

6. Test access port
===================

6.1 Controller
--------------

The TAP has the 16-state controller of IEEE 1149.1 and a 4-bit instruction
register. Capture-IR loads 0101. Test-Logic-Reset selects ``IDCODE``.
``trst_n`` is sampled on the rising edge of ``tck``: a 0 there puts the
controller into Test-Logic-Reset. ``tdo`` and ``tdo_en`` are registered on
the falling edge of ``tck``. ``tdo_en`` is 1 from the falling edge in the
first Shift-IR or Shift-DR cycle until the falling edge in Exit1-IR or
Exit1-DR, and ``tdo`` is 0 while ``tdo_en`` is 0. While ``trst_n`` is 0, a
gate after the registers holds both ``tdo`` and ``tdo_en`` at 0 at once,
whatever the controller's state, so that both are known with ``tck`` stopped. Registers shift in at
``tdi`` and out at ``tdo``, least significant bit first.

6.2 Instructions
----------------

The instructions are these. Every other code selects BYPASS. The lane has no
boundary register, so EXTEST and SAMPLE/PRELOAD are not implemented, and 0000
selects BYPASS.

========  ================  ====  ===========================================
Code      Instruction       DR    Function
========  ================  ====  ===========================================
0001      ``IDCODE``        32    captures the IDCODE, 0x34C46001
1000      ``MBIST_START``   1     raises the BIST request while selected
1001      ``MBIST_STATUS``  12    captures the BIST status
1111      ``BYPASS``        1     captures 0
========  ================  ====  ===========================================

The IDCODE is a parameter of the RTL, fixed before hardening. Its value has
version 3 (release 1.2), part number 0x4C46 and a manufacturer field of 0,
which chip integration replaces with its own code before the block is
hardened. Release 1.1 has version 2 and release 1.0 version 1.

The BIST request is 1 while ``MBIST_START`` is the current instruction, from
Update-IR on, and 0 otherwise, in Test-Logic-Reset too. The 1-bit data
register of ``MBIST_START`` captures 0.

6.3 BIST status
---------------

``MBIST_STATUS`` captures the 12-bit status below, synchronized to ``tck``.

========  ==============================================================
Bits      Content
========  ==============================================================
11        running
10        done
9:0       pass, one bit a macro, 1 = passed, 0 unless done is 1
========  ==============================================================

The pass bits are numbered by macro as follows: 0 to 3 kernel macros 0 to 3,
4 and 5 luma map banks 0 and 1, 6 and 7 the coefficient buffer macros for
even and odd slots, 8 and 9 the level macros of index 1 and index 2.

Running in ``MBIST_STATUS`` is held and cleared against done in release 2.0
as on the fabric side (section 5.2), in ``tck`` cycles, so that one capture
never shows both or neither at a test's end.

Done in ``MBIST_STATUS`` is the core's done through the ``tck``
synchronizer, without the mask that ``MBIST_RESULT`` and ``STATUS`` have
(section 5.2). Right after ``MBIST_START`` is selected it may still show the
previous test's done for the few ``tck`` cycles that the request and the
cleared done take through the synchronizers. A test program over the TAP
times its reads from the start (section 5.5 gives the test's length), so it
never reads in that window. The mask would need a register on ``tck``, and
release 1.2 is made in metal alone from spare cells, whose flip-flops all run
on the core and fabric clocks.

7. Memory BIST
==============

Memory BIST has two requests: the TAP's (section 6.2) and the fabric's
(``CTRL.MBIST``). Each crosses a two-stage synchronizer into the core, and
the core keeps its own copy of each to find its rise. The copy of the TAP's
request is loaded from its synchronizer during ``rst_core_n``, so a TAP
request that stands through a core reset starts nothing. The fabric's
synchronizer and copy are cleared by ``rst_core_n``, so a fabric request that
stands through a core reset starts a complete test after it. ``hresetn``
clears ``CTRL.MBIST``, so nothing starts at power-on. The outcomes are listed
below.

=====================================  =======================================
Event                                  Outcome
=====================================  =======================================
Rise of the fabric request, seen in    Starts BIST, whatever ``test_mode`` is.
the core
Rise of the TAP request, seen in the   Starts BIST while ``test_mode`` is 1.
core
Either rise while BIST runs            Ignored. The running test goes on and
                                       its status is not cleared.
Both rise in the same core cycle       One BIST.
Fall of either request, ``hresetn``,   Starts nothing, stops nothing.
``trst_n``
``rst_core_n``                         Stops a running BIST and clears done
                                       and running. A fabric request that
                                       still stands starts a new test after
                                       the reset.
=====================================  =======================================

BIST runs from the start until running falls. A rise seen in the cycle after
a start, or in any later cycle before running falls, is ignored.

At the start the core clears done, sets running, stops taking pairs
at a message boundary, and drops the grant, so kernel accesses end with ERROR.
It keeps ``lmap_ready`` as it was until every accepted pair and marker has
left, so that a CCLM pair that waits for its map can finish. It then runs
March C- on all ten macros at the core clock, in the order
(w0) up(r0, w1) up(r1, w0) down(r0, w1) down(r1, w0) (r0), with all-zero and
all-one words. At the end every macro holds zeros. The core then sets the pass
bits, clears the kernel-valid flag, marks both map banks empty, restarts the
CTU count at 0 and clears running. Done is set one cycle after the pass bits
are final. The kernels must then be reloaded over AHB before the next pair.

The pass bits change only when a March ends, while done is 0 in every domain.
They have no reset: a start and ``rst_core_n`` leave them as they are, and
their value before the first test is undefined. Every reader masks them with
done as seen in its own domain, so ``MBIST_RESULT`` and ``MBIST_STATUS`` read
them as 0 unless done reads 1.

``rst_core_n`` stops a running BIST and clears done and running. ``trst_n``
leaves a running BIST alone.

8. Resets
=========

Each reset acts on its own domain alone. The outcomes are listed below.

==============  ==============================================================
Reset           Outcome
==============  ==============================================================
``rst_core_n``  Passes through a two-stage synchronizer. Clears every core
                register: pairs in flight and a result being sent are lost,
                both map banks are empty, the CTU count is 0, kernel-valid is
                0, the grant is 0 and the BIST status is 0. The macros keep
                their contents. The BIST pass bits keep their value, and the
                fabric's BIST request is seen again as a rise (section 7).
                The stream ports follow it on the edges given below. A kernel
                access waiting in the bridge ends with ERROR. After the reset
                the core raises the grant again only when ``CTRL.LOAD`` is 1
                and the fabric side has seen the grant low.
``hresetn``     Synchronous. Clears ``CTRL``, the staging register and the
                fabric half of the bridge. ``CTRL.LOAD`` = 0 makes the core
                drop the grant, and pairs resume once the bridge is idle. A
                kernel write made under the grant has already cleared
                kernel-valid, so pairs resume only after a complete load.
                The synchronizers that bring the grant, kernel-valid and
                BIST running and done into ``hclk`` are not cleared, and
                the fabric takes the grant again only once it has seen it
                low.
``trst_n``      Synchronous to ``tck``. The TAP goes to Test-Logic-Reset with
                ``IDCODE`` selected and the BIST request at 0. The core is not
                affected.
==============  ==============================================================

A kernel word write that ``rst_core_n`` or ``hresetn`` cuts off may have
written its word, and a ``KCMD`` write that ``hresetn`` cuts off may have set
kernel-valid.

Since ``hresetn`` leaves those synchronizers as they are, a read from the
first cycle after it shows the core's flags within the lag of section 5.2,
and a ``GRANT`` read of 1 after a bus reset is the core's grant, under which
the kernel window takes accesses (section 5.4).

The stream outputs follow ``rst_core_n`` on the rising edges of ``clk_core``
listed below. Edge 1 is the first edge that samples ``rst_core_n`` at 0, and
for the release the first that samples it at 1 again. The count runs on
whatever ``rst_core_n`` does after edge 1, and the edges hold for a reset of
any length from one edge. A reset of one edge holds ``lmap_ready`` at 0 for a
single cycle.

==================================  ======  ==================================
Output                              Level   From
==================================  ======  ==================================
``coef_ready``, ``lmap_ready``,     0       edge 3 of the reset
``res_valid``
``lmap_ready``                      1       edge 3 of the release
``coef_ready``                      1       once the kernels are loaded again
                                            (section 5.4)
``res_valid``                       1       with the first result
==================================  ======  ==================================

A core reset that meets memory BIST stops it in any cycle, the last cycle of
the test included, and leaves running and done at 0. A March cut off by the
reset does not change the pass bits.
``lmap_ready`` then rises on edge 3 of the release, as after any other reset.

9. Requests that meet
=====================

The following cases settle the outcome where two requests meet on one
resource or address.

=====================================  =======================================
Case                                   Outcome
=====================================  =======================================
Kernel access while pairs run          ERROR, unless the grant is high. The
                                       grant is raised only when the core is
                                       drained, so no access meets a pair.
Load request during a pair             The pair and every accepted one
                                       finish; the grant follows.
Core reset during a waiting kernel     The access ends with ERROR. The grant
access                                 stays low until the fabric has seen
                                       it low.
BIST start during traffic              Accepted pairs finish, new ones wait;
                                       kernel accesses end with ERROR.
BIST start during a load               The grant falls; a waiting kernel
                                       access ends with ERROR.
Load request during BIST               The grant is raised only after BIST.
Map word and lookup on one bank        Never: a lookup reads only a complete
                                       bank, and words go only to a bank that
                                       is empty or filling.
Read and write of one coefficient      Never in one cycle: a word is read only
buffer word                            after its write, and a slot is reused
                                       only after its levels are read back.
Read and write of one level word       Never in one cycle, as above.
Write and read of a kernel word        Served in AHB order: the bridge takes
                                       one access at a time.
AHB start during a TAP start           One test, whichever rise the core sees
                                       first, and the other is ignored.
                                       ``MBIST_RESULT`` gives the result of
                                       the test that runs. If the TAP's test
                                       ends within the synchronizer delay
                                       before the core sees the fabric's
                                       rise, a second test follows, and a
                                       poll may return the first test's
                                       complete result while the second runs.
                                       The edge is this: let F be the first
                                       rising edge of ``clk_core`` that
                                       samples ``CTRL.MBIST`` at 1 (into the
                                       first stage of its synchronizer) and E
                                       the edge that sets the running test's
                                       done (section 5.5). F at E - 2 or
                                       earlier: the fabric's rise is ignored.
                                       F at E - 1 or later: a second test
                                       runs. Where the fabric has seen
                                       running at 0 before the write, done
                                       stays masked until it sees the second
                                       test running.
``STATUS`` read directly behind the    ``BIST_DONE`` reads 0, as done in
write that raises ``CTRL.MBIST``       ``MBIST_RESULT``: the write's data
                                       phase counts (section 5.2).
Reads that alternate between           Both give the same done in every read,
``STATUS`` and ``MBIST_RESULT``        from the one masked done. The pass
                                       bits of ``MBIST_RESULT`` read 0 unless
                                       its done reads 1.
AHB start during a kernel load         The grant falls and a waiting kernel
                                       access ends with ERROR, as for a TAP
                                       start. The load must be made again
                                       after the test.
AHB start during traffic               Accepted pairs finish, new ones wait;
                                       the test overwrites the map banks, so
                                       the frame rule of section 5.5 applies.
AHB start mid-frame                    The test runs. The rest of the frame
                                       gives wrong CCLM indices and may stop
                                       the lane (section 5.5).
AHB write of ``CTRL.MBIST`` = 0        Starts nothing, stops nothing; the
during BIST                            test runs to its end.
=====================================  =======================================
