Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it (ordinary operation, limits and mode
changes, and budgets). A second reading of the plan added the cases S1 to S4.
Each finding below was fixed in the specification. The last column names the
bench run (``+test=NAME`` of the top-level testbench) or the flow check that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one adapted window in 64 or fewer, the next adapted beat
       overwrites the single capture buffer before the window's decisions
       come out, so LMS pairs decisions with another window's samples.
     - serious
     - K is 7 at least, and a smaller write reads back as 7. The next adapted
       beat then comes 130 cycles or more later, after the run has ended.
     - ``adapt`` (K = 7 at 64 beats in 65 cycles, bit-exact against the
       model); ``registers`` (a write of 3 reads back 7)
   * - R2
     - LMS symbols 0 to 2 of a window need samples of the previous beat and
       decisions of the previous window, which are not captured.
     - moderate
     - The run covers symbols 3 to 39 only.
     - ``adapt``
   * - R3
     - A two-flop synchronizer on fab_rst_n keeps the fabric in reset for two
       cycles after release while hreadyout is high, so a transfer in the
       first cycle after reset is lost.
     - serious
     - fab_rst_n is used directly as the fabric's synchronous reset and timed
       like the AHB inputs. The core keeps its synchronizer, and the
       specification gives the first accepted beat.
     - ``fabric_reset`` (read and write in the first cycle after release);
       ``core_reset`` (beat at the fifth edge accepted, one edge earlier
       ignored); the locked port budget on fab_rst_n
   * - R4
     - Engine clock gates enabled only by busy leave idle engines unreset,
       so fec_valid is unknown after reset and idle engines keep old warm-up
       samples.
     - serious
     - Each engine's clock gate is enabled by busy, by its strobes and by
       reset, and dec_valid is qualified by busy.
     - ``core_reset`` (reset with every engine idle, four-state simulation);
       four-state check of control outputs after reset (planned)
   * - R5
     - Configuration held in the fabric goes stale when either domain is
       reset alone.
     - serious
     - The working copy of every field is in the core, and the fabric holds
       only read shadows. Core-register accesses during a core reset end
       with ERROR.
     - ``core_reset``, ``fabric_reset`` (reads after each reset compared
       with the model)
   * - R6
     - A write in mid-traffic reaches the core a cycle earlier or later with
       the clocks' phase, so the first window that uses it is unpredictable,
       and a queued adaptation result can overwrite a coefficient write.
     - serious
     - The change applies from the next beat, and APPLIED records that beat's
       number for the model. A coefficient write cancels the adaptation of
       the 128 windows before it, and wins on the same beat.
     - ``registers`` (writes in mid-traffic, bit-exact)
   * - R7
     - Accumulators wrap at their ends on a channel whose a is above 15/16.
     - moderate
     - Accumulators saturate at the coefficient's range.
     - ``adapt`` (channel with a above 15/16)
   * - R8
     - A one-cycle core reset releases the top before the tiles, so a window
       read out just before the tile reset reaches the output after release.
     - moderate
     - The reset reaches the tiles through the same ranks as the strobes,
       and the OR tree and output stage stay in reset for that depth.
     - ``core_reset`` (one-cycle reset in mid-traffic)
   * - R9
     - A dropped beat that is not broadcast gives its neighbours wrong
       warm-up and tail samples, and precoding removal joins unrelated
       windows.
     - moderate
     - Every valid beat is broadcast. A drop marker at the fixed latency
       restarts precoding removal with P = 0.
     - ``overrun``
   * - R10
     - The ACS loop, survivors and candidate stage in SLVT are over 40% of a
       tile's cells against the 25% cap, and in RVT the loop misses 1.25 ns.
     - serious
     - SLVT barred in every stage. The plan first held the loop and the
       candidate stage to LVT; the layouts met timing with RVT and LVT mixed
       by synthesis and repair, so that rule was dropped (L5).
     - SLVT share in the floorplan check (CI); timing at SS in sign-off
   * - R11
     - The latency table left out the ACS registers' cycle.
     - moderate
     - Latency is 75 cycles exactly, one under the limit of 76.
     - ``workload`` (latency figures, locked goals), every run checks the
       output cycle of each window
   * - R12
     - One free M6 band of a third of the tile height leaves 38 um crossed by
       M5 straps alone, about 3.6% of static drop.
     - moderate
     - The free tracks are split into several bands between M6 supply
       straps, and the M5 pitch is set by the tile's own IR analysis.
     - M6 band check in the floorplan check (CI); tile IR (planned)
   * - R13
     - A 71 um tile with a 10 um channel puts every odd column's M5 pins half
       a track off the top's grid.
     - moderate
     - The column pitch is a multiple of 1.728 um.
     - column pitch check in the floorplan check (CI)
   * - R14
     - A trunk balanced to each tile's clock pin clocks the tile edge
       registers about 100 ps after the spine ranks, and hold fails at FF on
       every tile input.
     - moderate
     - The top's tree balances the spine registers against the tile's
       internal insertion delay from its timing view.
     - flat timing across the hierarchy, hold at FF
   * - S1
     - One early beat drops 64 windows if the engine count advances on a
       drop, or lets the next beat's tail strobe overwrite window 63's tail if
       it holds.
     - serious
     - The pointer advances only when a window starts. A dropped beat still
       gives warm-up to the waiting engine and tail to window n-1, and the
       beat after a dropped beat gives no tail strobe.
     - ``overrun`` (one early beat after 64, then a sustained overrun)
   * - S2
     - A read just after a reset of one domain returns a default or a stale
       shadow with OKAY.
     - serious
     - After either reset and after each write, the shadows are invalid and
       core-register reads wait until a complete new copy has crossed.
     - ``fabric_reset`` (read of COEF in the first cycle after release),
       ``core_reset`` (reads return defaults, not stale values)
   * - S3
     - A register write during an LMS run makes the coefficients depend on
       input gaps.
     - serious
     - The run uses working copies taken at the adapted beat with the steps
       latched there. A coefficient write applied at beats n+1 to n+128
       cancels window n's whole adaptation.
     - ``registers`` (STEP and COEF writes during a run), ``adapt``
   * - S4
     - A core reset that falls at any point of the cycle reaches some
       synchronously reset flops before an edge and others after it, so a
       decision beat leaves half cleared.
     - serious
     - Two ordinary flops follow the asynchronously cleared pair, and every
       synchronous reset comes from the last one.
     - ``core_reset`` (a fall in mid-cycle while a window leaves, output whole
       or absent); the reset scheme of the crossings check

Findings on the first sign-off
------------------------------

The layouts, documents and bench of the first sign-off (runs S1 and S2) were
read against the plan. The cases L1 to L5 were found there, and each was fixed
at its cause before the closing run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The south ports spread over 180 um of the south edge under the lower
       tiles, and the strips above and below the tile rows held rows. The
       placer put 573 cells in the south strip outside the channels, among
       them repair buffers of spine nets, and 514 nets crossed the lower
       tiles on M7 (44,952 um).
     - moderate
     - The south ports enter at the mouths of channels 2, 3 and 4, the
       south strip keeps rows only under those mouths, the north strip none,
       and the router keeps off M7 over the tiles.
     - floorplan check of the routed top (south strip, north strip, M7 over
       the lower row)
   * - L2
     - The free M6 bands were open over the tiles only, and the top's router
       used them: 341 top nets entered the bands of the lower row.
     - serious
     - The top's router keeps out of every band from the west edge of the
       die to the east edge, and the top's abstract leaves the bands open.
     - floorplan check of the routed top (free M6 bands), which fails on the
       layout of run S2
   * - L3
     - No run made a core-register access in the first fabric cycle after
       core_rst_n rises, and the testbench notes said the ERROR window after
       a core reset was unbounded while the interface bounded it.
     - moderate
     - The interface states the window's opening and its end bound (7
       core_clk plus 2 fab_clk cycles after the rise) and the outcome of an
       access at the first edge after the rise (ERROR, no effect). The bench
       makes that access after a long and a ten-cycle reset in mid-traffic,
       and fails any ERROR after the bound or after a normal response.
     - ``core_reset``; ``fabric_reset`` (access at the first edge after the
       release)
   * - L4
     - The tile mutant that ignores bit 1 of a residual in the test for a
       negative residual raises one candidate's metric from 49 to 63 when its
       residual is -14, and no run made that candidate decide.
     - minor
     - A directed run repeats beats whose level-3 samples lie 14 low, so
       that candidate decides eight times a window in every engine. The
       design is unchanged.
     - ``residual``, which catches the mutant
   * - L5
     - The plan said the ACS loop and candidate stage were built in LVT and
       a tile drew about 8 mW, and the sizes compared synthesized counts with
       a placed estimate.
     - minor
     - The plan states what is built (RVT and LVT mixed by synthesis and
       repair, SLVT barred), the measured power, the units' sizes
       (estimate, synthesized, placed) and the derivation of D = 40, and the
       planned size is corrected to the measured one.
     - unit sizes script, README targets


Review of the counter clear
---------------------------

The change of release 1.2, a write to DROPS or LATE that clears the counter,
was reviewed with only the requirements, the specification, the interface
description and the change's RTL, without its bench. The cases
were worked cycle by cycle through the RTL and run in a scratch simulation of
the reset synchronizer, scheduler, core registers and slave (3,000 random
clears against a reference count, with a broken copy of the slave to show
that the comparison fails). C1 is a fault of the write handshake of release
1.1, which the change inherits and does not mend. C2 to C7 were fixed in the
documents, and C8 is covered by checks of the changed top.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - core_rst_n pulses low for 0.4 ns and a write starts at the next
       fab_clk edge, while the synchronized core-up flag still reads high.
       The slave raises the request, the core's reset ends before the
       request is seen, so blocked clears and the write is applied after the
       reset, while the slave ends it with ERROR. APPLIED reads 3 after the
       reset, and a CTRL write of 0xF1 leaves CTRL at 0xF1, against the
       interface's rule that a write waiting at a core reset leaves every
       field at its reset value. It needs a core reset of about five core
       cycles or less.
     - serious
     - Fixed in release 1.3 (Review of the write hold, below). Release 1.2
       itself has no fix; software that resets the core for longer than 5
       core cycles, or makes no access during a reset, does not meet it.
     - closed by the reset_pulses run, which fails 16 cases on release
       1.2's RTL and passes on release 1.3's (run record of the write hold)
   * - C2
     - A clear waiting at a core reset, acknowledged just before the ERROR
       window opens, ends OKAY, while the new row of the interface said
       ERROR.
     - minor
     - The row gives ERROR, or OKAY where the core acknowledged before the
       window opened; both counters and APPLIED are zero after the reset.
     - ``ahb`` (a DROPS clear cut by a core reset, ERROR); the OKAY branch
       is not seen with these clocks
   * - C3
     - A clear cut by a fabric reset with no beat since the last apply
       leaves APPLIED at the same value whether it was applied or not.
     - minor
     - The row says that the counter itself tells which in that case, as no
       event comes without a beat.
     - ``ahb`` (a LATE clear cut by a fabric reset, APPLIED decides); the
       case without a beat is not run
   * - C4
     - The plan's "late tails of the beats from APPLIED onward" could count
       the late tail of the window of beat APPLIED - 1, which is found at
       beat APPLIED.
     - minor
     - The plan says that the counter holds the late tails found at beats
       from APPLIED onward, a late tail being found at the beat after its
       window's beat.
     - ``ahb`` (clears in mid-traffic against the model, a late tail in the
       core cycle of a clear)
   * - C5
     - The interface's first row of requests meeting said that any AHB write
       on the beat of an adaptation update wins and cancels windows, while
       only a COEF write cancels, and the new row said a clear cancels none.
     - minor
     - The first row names the COEF write.
     - ``ahb`` (a DROPS clear on the beat of an adaptation result, both take
       effect); ``registers`` (a COEF write during a run cancels it)
   * - C6
     - A clear after a COEF or CTRL write moves APPLIED before software has
       read the beat of that write, which a bit-exact model needs.
     - minor
     - The interface says that APPLIED holds the beat of the last write of
       any register, clears included, so software reads it before its next
       write.
     - the bench reads APPLIED after every write and hands it to the model
   * - C7
     - The plan gave the clear's rule twice, once inside the tail rule.
     - minor
     - The rule stands once, in Configuration and the apply point.
     - none needed
   * - C8
     - write_address[2] and captured_address[2] are a new crossing bit and
       two new flops in an ECO without spare cells.
     - minor
     - The constraints bound every path between the two clocks by
       set_max_delay from clock to clock, which covers the new bit, and
       both flops join a scan chain in the ECO.
     - crossings check of the changed top; scan shift simulation of the
       changed top

The review also worked these cases and found them sound: a drop or late tail
in the clear's cycle or later, a clear of a saturated counter, a clear of one
counter while the other counts, the write data ignored, a read after the
clear and one in the first cycle after its write, the held address and data
across the crossing, clears back to back, a fabric reset in mid-handshake, the
first access after either reset, a long core reset, unknown values at power-up
(the clears are gated by apply, which resets), the decode of 0x010 to 0x01C
and of wrong sizes and alignments, and the other registers. The bench covers
them in the ``ahb`` run and the saturation run (tb/README.rst).

Review of the write hold
------------------------

The fix of C1 in release 1.3 holds the core's write handshake blocked for 11
core cycles after the internal reset is released, and then until the
synchronized request falls, and raises core-up 12 cycles after the release.
It was reviewed with only the requirements, the specification, the interface
description, the integration notes and the change, with the RTL of the core
registers, the slave, the synchronizers and their wiring in the top, without
the bench. The cases were worked cycle by cycle and run in a scratch
simulation of those modules, about 1.1 million trials in all: 72,870 writes
and 72,870 reads over ten handshake phases, 21 pulse widths from 0.2 to
100 ns and falls swept 30 ns either side of the access, plus double pulses,
fabric resets, test mode and power-up. The same sweep on release 1.2's core
registers shows C1 in 1,508 trials, and the fix in none. The fix holds the
rule in every case. The faults were in the documents, and each is fixed there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - id
     - case
     - severity
     - fix
     - covered by
   * - R1
     - C1's case: a pulse of 0.2 ns to 8 core cycles with a write that
       starts while the core-up flag still reads high. The request reaches
       the core by the ninth core edge after the fall and falls by the
       twelfth, while blocked holds until at least the sixteenth.
     - sound
     - none
     - ``reset_pulses`` (CTRL and STEP writes at every fab_clk edge for
       pulses of 0.4 ns, 0.9 ns, 1 to 8 and 40 cycles)
   * - R2
     - A write in each phase of the handshake when core_rst_n falls, from
       before the request to the response. A capture or apply at the first
       reset edge loses to the reset.
     - sound
     - none
     - ``reset_pulses`` (the access from four fab_clk edges before the
       fall to past the end bound)
   * - R3
     - A write in the handshake when the reset begins can end OKAY, where
       the core acknowledged it before the window opened, while three texts
       said ERROR. The reset then clears it.
     - minor
     - The interface's Access timing around resets and its row of a waiting
       access, and the specification's Core reset, give ERROR or OKAY, and
       say that no such write takes effect after the reset.
     - ``reset_pulses`` (a write 4.3 ns before the fall ends OKAY after it,
       and its effect is gone after the reset)
   * - R4
     - A read in place of the write, at every phase and length. A read
       before the window opens returns the value from before the reset, and
       one after the end bound waits for a copy taken after it.
     - sound
     - none
     - ``reset_pulses`` (the CTRL read sweeps)
   * - R5
     - With a pulse shorter than the window takes to open, reads run OKAY,
       ERROR, OKAY, against the row that said no access gets ERROR after the
       first normal response.
     - minor
     - The row holds once the window has opened.
     - ``reset_pulses`` (no ERROR after the first OKAY once the window has
       opened)
   * - R6
     - The end bound of 16 core_clk plus 2 fab_clk cycles was exact with no
       delay on the paths. With the delays that the constraints allow on
       core_rst_n and on the core-up crossing (1.25 ns each), ERROR started
       up to 26.9 ns after the rise, past the 25 ns bound. Release 1.2's
       bound had no margin either.
     - serious
     - The end bound is 18 core_clk plus 3 fab_clk cycles (24 core_clk
       cycles with the functional clocks): a core cycle for each path and a
       fab_clk cycle of margin. The integration notes give the same wait.
     - ``reset_pulses`` and ``core_reset`` check every ERROR against the
       bound, without path delays; a run with those delays (a netlist with
       its delays) was not made
   * - R7
     - Resets back to back, the second during the first one's hold.
     - sound
     - none
     - ``reset_pulses`` (two pairs, the second pulse inside the hold)
   * - R8
     - fab_rst_n together with core_rst_n, and overlapping it. A write cut
       by the fabric reset is applied whole or not at all.
     - sound
     - none
     - ``reset_pulses`` (both resets together, with a 0.4 ns core pulse
       and with both released together); the overlap is swept only in the
       scratch simulation
   * - R9
     - Test mode bypasses the reset synchronizer's pair, so a pulse that
       spans no core_clk edge is not seen. The hold covers the one-cycle
       reset of a pulse over one edge.
     - sound
     - The interface says that every reset opens the window with test_mode
       low.
     - ``reset_pulses`` reports both pulses in test mode and does not judge
       them, since the interface defines no access in test mode
   * - R10
     - The window's opening bound of 3 core_clk plus 3 fab_clk cycles, with
       one fab_clk cycle of margin.
     - sound
     - none
     - ``reset_pulses`` (reads on the 40-cycle reset) and ``core_reset``
   * - R11
     - The hold's assumption of a fab_clk period of at most twice the
       core_clk period. It holds in the scratch simulation up to 5.5 times.
     - sound
     - none; the documented assumption stays
     - not a bench item
   * - R12
     - A fab_clk that stops during a core reset lets the slave raise the
       request after the hold, and the write is applied after the reset.
     - minor
     - The integration notes and the interface require fab_clk to run from
       the fall of core_rst_n to the end bound.
     - none; a limit of use
   * - R13
     - Power-up from unknown values. With both resets held low until both
       clocks run, as the integration notes say, nothing in the handshake is
       unknown after the release.
     - sound
     - none
     - the four-state check of the RTL and the routed netlists
   * - R14
     - A write and a read after the end bound of every reset.
     - sound
     - none
     - ``reset_pulses`` (every register against the model after each case)
   * - R15
     - A sub-cycle fall in the setup window of the synchronizer's second
       flop gives a one-cycle internal reset. The hold still ends as
       designed. Reasoned only.
     - sound
     - none
     - no run; the one-cycle reset in test mode is reported, not judged

Review of the REVISION register
-------------------------------

Release 1.4 adds REVISION at 0x020 and makes it from spare cells of release
1.3's routed top. It was reviewed with the requirements, the specification,
the interface description, the patch and the plan of the gate-level change,
with the script, its report and the routed netlists and DEF files of both
releases, without the bench. The reviewer traced every tap back to its port,
evaluated the new gates against the RTL's read term over all 262,144
combinations of haddr, hsize, hwrite, hreadyout and fab_rst_n (no mismatch),
and compared the two releases cell by cell and net by net. No fault of the
function was found. The faults were in the documents and are fixed there,
except V12, which is listed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - id
     - case
     - severity
     - fix
     - covered by
   * - V1
     - The decode of 0x020 against ID at 0x000, the unmapped 0x024 and up,
       and every offset one address bit away from 0x020 (0x000, 0x024,
       0x028, 0x030, 0x060, 0x0A0, 0x120, 0x220, 0x420, 0x820). The RTL
       compares haddr[11:2] whole, and 0x020 is neither mapped nor a core
       register.
     - sound
     - none
     - ``ahb`` (every one of these offsets), and the decode fault that the
       change's sign-off plants
   * - V2
     - A wrong size or alignment at 0x020, read or write, gives the
       two-cycle ERROR with hrdata 0, since the read term holds the
       aligned-word term.
     - sound
     - none
     - ``ahb`` (hsize 0 to 7 and haddr 0x021 to 0x023)
   * - V3
     - A REVISION read whose address phase falls in ERROR's second cycle
       (hreadyout high) is taken and ends OKAY with the value, in the RTL
       and in the gates.
     - sound
     - none
     - ``ahb`` (REVISION at the core release)
   * - V4
     - REVISION read in a core reset, with fab_rst_n low (hrdata stays 0,
       the read term holds fab_rst_n), and at the first edge after
       fab_rst_n rises.
     - sound
     - none
     - ``ahb`` (all three)
   * - V5
     - Back-to-back transfers, hready low from another slave, IDLE and BUSY
       transfers, and writes to 0x020, which end OKAY with no effect.
     - sound
     - none
     - ``ahb``
   * - V6
     - The OR2 at the D pins of bits 2 and 8 against the RTL in every state,
       reachable or not. The RTL ORs the read term into the read data, so
       the two are equal.
     - sound
     - none
     - ``equiv`` and ``rtl`` of the sign-off, and the equivalence tool's
       proof, which fails on release 1.3's top
   * - V7
     - What the used spares leave: no input of a used cell stays on a tie
       net, every unused cell is fully tied to its own group's net, and no
       unused output is connected.
     - sound
     - none
     - ``structure`` and ``frozen`` (base layers) of the sign-off
   * - V8
     - Setup at SS and hold at FF of the new paths, recomputed from the path
       reports (+633 ps and +123.6 ps, about +585 and +105 ps with the 5%
       derate taken by hand); the old paths into the two flops now pass an
       OR2 and still meet.
     - sound
     - none
     - ``slack`` of the sign-off
   * - V9
     - The plan said that the tie nets lose 22 inputs; the used cells have
       26 (16 and 10).
     - minor
     - The ECO notes give 26.
     - the plan
   * - V10
     - The plan said that an inverter and a NOR2 give three more OR2
       functions in the two groups; both NOR2 of spare_g14 are used.
     - minor
     - The notes give two in spare_g15 and one from spare_g14's NAND2 and
       inverters.
     - the plan
   * - V11
     - The plan named the aligned term as an inverter of the OR5 of the
       three hsize bits, which read literally is never true for a word
       access; hsize[1] enters inverted.
     - minor
     - The notes say that hsize[1] is inverted.
     - the plan
   * - V12
     - The script takes every decode gate from the group nearest the hrdata
       flops' centre, so the chain crosses between spare_g14 and spare_g15
       four times, and the read net is driven by a NOR2xp33 over about
       30 um, at 293 ps of slew at SS (92% of its limit).
     - minor
     - none in this change; a later change places each gate by its loads
     - ``electrical`` of the sign-off (no violation)
   * - V13
     - The interface said that a driver reading 0 at 0x020 tells releases
       1.0 to 1.3 apart by behaviour. Releases 1.0 and 1.1 behave alike at
       the registers, and a probing write of DROPS clears the counter.
     - minor
     - The interface says what a driver can and cannot tell, and that it
       waits for release 1.3's end bound.
     - the interface description
   * - V14
     - Release 1.3's changed top had its goal on nets_rerouted set at 184
       before its run, missed at 975 and raised to 1,000 afterwards.
     - minor
     - Stands in release 1.3; the README's Open list gives the cause (68
       tie nets of 38 pins over the fill of the dense spine) and what a
       respin would do instead. This change set its goal before its sign-off
       run and did not raise it.
     - run E3; this change's goals
   * - V15
     - The CI script named the synthesis, layout, simulation and
       equivalence programs in its check of installed tools, which only
       the tools folder may name.
     - minor
     - The list is in the tools folder, which the CI script reads; a
       missing list or program fails CI.
     - CI

Review of the release 2.0 power plan
------------------------------------

Release 2.0 cuts the tile's power by a fifth in a respin of both levels
(specification, Power). The Power section was reviewed before any RTL or
flow change, with the requirements and the specification alone. The reviewer
recomputed the breakdown, the savings and the spare cells' reach, and worked
the sample gate through consecutive strobes, a warm and a tail on one beat,
the first cycle after reset, drops, late tails and idle cycles, the survivors
in place through back-to-back windows, a window after a drop and a reset in
mid-window, and the output gate through readouts of two engines in
consecutive cycles. These were found correct. The faults below were fixed in
the specification. The reviewed section held the packed candidates in
reserve; finding W8 showed the reserve understated, a trial at placement
confirmed it, and the packed form became a change. The RTL review follows the
RTL.

Two findings of the review of release 1.4 carry over: the specification gave
the tile's power above its first estimate to the leakage of LVT cells, which
the sign-off's 0.01 mW of leakage refutes (W11), and the REVISION decode of
release 1.4 took its gates from spare cells with one weak driver (V12), which
release 2.0 builds from its RTL (W12).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - id
     - case
     - severity
     - fix
     - covered by
   * - W1
     - The top's spare groups stood on the spine and the south strip only,
       and a top cell in the lower row's middle channel at (336.5, 86.0) um
       lay 82.2 um from the nearest group, over the 80 um reach.
     - moderate
     - Each lower-row channel that holds top cells gets a group at its
       mid-height; the floorplan check measures the reach over the placed
       top cells.
     - own floorplan check of the top
   * - W2
     - The spine's reach, 79.39 um to a group's centre, left 0.6 um for a
       group that is 6.64 um long; a fix at the far cell of a group reaches
       81.8 um.
     - minor
     - Ten groups on the spine, 78.8 um to the farthest cell; reach measured
       to a group's farthest cell.
     - own floorplan check of the top
   * - W3
     - The top's own power had two baselines, 20.85 mW (run R5) and
       21.7 mW (run R1), and against R1 the top already missed its 21.6 mW
       goal.
     - moderate
     - The specification names run R5 as the baseline, says why R1 differs,
       and the top's own power is measured again on the rebuilt top.
     - the top's goal on its own power
   * - W4
     - The tile's gated groups change its clock insertion delay, and the top's
       tree balances its spine ranks against that delay; with the old top's
       tree, hold fails at FF on the tile inputs.
     - moderate
     - The top's tree is built again on release 2.0's tile views, and hold at
       the tile inputs is signed off again at FF. The tile's tree keeps its
       settings.
     - the top's sign-off, flat timing at FF
   * - W5
     - The sample gate's saving left out the D-pin power that the gated edge
       flops keep, since the spine still changes every beat: 1.14 mW, not
       1.2 mW.
     - minor
     - Figure restated.
     - the power estimate at placement
   * - W6
     - The layout repair cells' 1.13 mW was itemised as 0.89 mW.
     - minor
     - The specification gives the split (setup 0.79, remapped gates 0.19,
       hold 0.10, ports 0.06 mW).
     - run record Power by class and unit (run R5)
   * - W7
     - "An engine is busy in 90% of cycles" fits neither the sustained rate
       (100%) nor the nominal rate (84%).
     - minor
     - Corrected: at the sustained rate an engine holds a window for 65 of
       every 65 cycles, and finer gates would gain at most one idle cycle.
     - the specification
   * - W8
     - At most two candidate metrics of a predecessor and decision lie below
       63, for adjacent next states, so the packed form needs far fewer bits
       than the 20 held in reserve, and saves about 0.8 mW, not 0.3 mW.
     - minor
     - Packed candidates of 15 bits became a change (576 flops fewer).
     - the locked bench, bit-exact; the power estimate at placement
   * - W9
     - The survivors' write multiplexer could be read as a 2:1 select after
       the four-way select, in the ACS loop, and its cells were given as
       about 0.
     - minor
     - The written column's decision enters the data side of the four-way
       select as a constant; about 300 cells a tile.
     - placed timing of the loop; the RTL review
   * - W10
     - The specification said every core flop takes reset while the hazards
       relied on datapath flops without reset; the tile's edge register was
       called the sample input register, a name of the top's; nothing said
       that the strobe and reset edge flops stay off the new gate.
     - minor
     - Core reset states that datapath flops have no reset; the tile's is the
       sample edge register; strobe and reset edge flops stay ungated.
     - the specification; the four-state check
   * - W11
     - The specification put the tile's power above its first estimate down
       to the leakage of LVT cells; the sign-off gives 0.01 mW of leakage in
       13.7 mW.
     - minor
     - Withdrawn; the tile's power is dynamic, half of it in its flops.
     - run record Power by class and unit (run R5)
   * - W12
     - Release 1.4's REVISION decode drives about 30 um from a NOR2xp33 at
       293 ps of slew (V12).
     - minor
     - Release 2.0 builds REVISION from its RTL, in the slave's read decode.
     - the ahb run; ``electrical`` of the sign-off

Review of the release 2.0 RTL
-----------------------------

The RTL of the power changes was reviewed afterwards by another reviewer,
with the specification, the model and the locked testbench. The reviewer
checked the packed candidates against release 1.4's saturated metrics for
all 1,024 residuals and four next states, ran the new tile in lockstep beside
release 1.4's for 3.8 million cycles over 11 seeds (about 122,000 readouts
and 1,240 resets, with drops, gaps of 51 to 53 cycles, one engine's windows
65 cycles apart, and strobes and coefficients while rst_n is low) with no
mismatch, traced the group clocks, the readout and the output gate cycle by
cycle, ran the locked bench and the four-state check on the routed tile's
netlist, and timed the new enables on the routed tile (the sample gate's
enable +134.7 ps setup at SS and +84.6 ps hold at FF). Fourteen planted
faults of the new control were run against the locked bench; the two that
survive and are not equivalent are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - id
     - case
     - severity
     - fix
     - covered by
   * - X1
     - The eight survivor groups each wrote a slice of one packed variable
       from their own always_ff; the language forbids several writers, a
       pedantic lint refused the file, and Verilator warned MULTIDRIVEN.
     - minor
     - Each group keeps its flops in storage of its own, joined to the
       survivors by continuous assignments.
     - lint of the RTL; the locked bench; the design check
   * - X2
     - The output gate's reset term can be removed and every locked run
       passes, since a four-state start clears the register at its first
       clock edge; a tile that powers up with dec_valid low and dec_data
       nonzero would keep its gate shut and corrupt every window of the
       lane until its first readout.
     - moderate
     - The design keeps the term. The clock gate bench deposits such a
       power-up state before a reset and checks that the reset clears it.
     - clock gate bench (``make gating``), in CI and the own checks
   * - X3
     - A survivor group enabled one step early, or without the running
       term, passes every run.
     - none
     - Equivalent: the column holds nothing of use before its write, and
       the step counter is 0 outside a window. The clock gate bench sees the
       early group by its clock edges.
     - clock gate bench

Findings on the read snapshot
-----------------------------

A read that raced the start of a core reset was answered from a snapshot word
that the core reloaded while the slave copied it. The case was traced in the
RTL and reproduced by a bench of its own (run B1), which fails on the earlier
RTL and passes on the current one. A short core reset could also leave the
snapshot handshake out of step, which no port shows, and the crossing bench
watches the copies themselves for it (run B4).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Y1
     - A STEP write of 0xb9057d07 ends OKAY, a read of STEP waits behind it,
       and core_rst_n falls 19.614 ns after the write ended, 0.386 ns before
       a rising edge of both clocks. The internal reset drops the read
       request without an acknowledge, the core reloads its snapshot word
       with the reset state, and the slave copies it at the same edge on the
       request it still sees. The read ends OKAY with 0x00100010, STEP's
       reset value, and on silicon the copy can mix both words.
     - serious
     - The core loads its snapshot word only while it reports itself up, at
       least 13 core cycles after the internal reset starts, when the slave
       has seen the request fall (specification, Clocks).
     - read race bench (``make reset-race``), in CI and the own checks; it
       fails 111 of 4,130 cases on the earlier RTL (run B1)
   * - Y2
     - After a reset of a few cycles the core reloaded the word and raised a
       new request at the release, while the slave could still see the
       request from before the reset.
     - serious
     - The same fix: the word does not change before the core is up.
     - read race bench, resets of 0.4 ns to 8 core cycles
   * - Y3
     - A fabric reset drops the acknowledge without a release, so the core
       drops and raises its request again while the slave is in reset or
       has just left it.
     - none
     - None needed within the specification. The new request reaches the
       slave at most 5 core cycles after the reset starts, with both
       crossings at their bound, and a fabric reset lasts at least four
       fab_clk and six core_clk cycles, so the slave's first copy after it
       is on the new request (specification, Clocks). The margin is nil at
       core_clk 1.667 ns against fab_clk 2.5 ns with both crossings at
       exactly 1.25 ns. A reset of 2 fab_clk cycles, shorter than allowed,
       leaves the handshake out of step.
     - crossing bench (``make crossing``): 4,320 fabric resets at eight
       clock pairs, 3,600 of them four cycles long at 1.5 / 2.5 ns with the
       crossings at 1.0 to 1.25 ns, in CI and the own checks (run B4)
   * - Y4
     - core_clk 1.269 ns, fab_clk 2.501 ns, beats flowing and a read of
       BEATS every 50 core cycles. core_rst_n is low for 0.362 ns while the
       read request is high and not yet seen by the slave. The core raises
       a new request at the release, as its synchronized acknowledge is
       low, and the slave copies on the old one and then on the new one.
       Request and acknowledge then carry three pulses round the loop until
       the next long reset, the copy rate is three times normal, and the
       core reloads its word within 1.25 ns of copies that the slave marks
       valid. On silicon such a copy can mix two words or go metastable.
     - serious
     - The read request stays low from the internal reset until the core
       reports itself up, as the word is held (specification, Clocks), so
       the handshake starts again from rest after a reset of any length.
     - crossing bench: 1,080 core_rst_n pulses of 0.3 ns to 40 core cycles
       at eight clock pairs, with the crossings at 0 to 1.25 ns; 2,079
       checks fail on the earlier RTL (run B4)
