Snapshot handshake after short resets (runs B4 and S11)
=======================================================

A core_rst_n pulse of up to a few core cycles left the read snapshot
handshake out of step. The internal reset cleared the read request without an
acknowledge, and at the release the core raised a new request as soon as its
synchronized acknowledge was low, while the slave still saw the request from
before the reset. The slave copied on both, both acknowledges came back, and
request and acknowledge carried three pulses round the loop from then on.
The copy rate was three times normal until the next long reset, and reloads
and copies fell at any phase, so the core reloaded its word within the
crossing's 1.25 ns of copies that the slave marked valid. The fix of run B1
held only the word. The read request now stays low too, from the internal
reset until the core reports itself up, at least 13 core cycles after the
reset starts (specification, Clocks). No port shows a torn copy, so the
read race bench and the locked bench pass either way, and the crossing bench
(testbench notes, Crossing bench) watches the copies instead.

Run B4: crossing bench before and after the fix
-----------------------------------------------

``make crossing`` on the RTL of commit aef21ae, before the request hold, and
on the fixed RTL of a6d88c1, 420 cases each:

.. code-block:: text

   FAIL crossing reported core pulses, no delay, core_clk 1.269 ns, fab_clk 2.501 ns, core offset
   1.226 ns: valid copy at 169033.047 ns, core word changed 1.220 ns before it; core_rst_n low
   0.362 ns from 168674.678 ns
   FAIL crossing core pulses, no delay, core_clk 2.500 ns, fab_clk 3.000 ns, core offset 2.068 ns:
   100.0 copies/us from 844594.343 to 844994.343 ns after the reset, normal 33.3; core_rst_n low
   0.755 ns
   FAIL crossing 2079 failures in 420 cases: word 1904, rate 175, restart 0, capture 0, apply 0,
   read 0, bus 0, bench 0
   BENCH FAIL

=====================  =========================  =====================  ==========================
core_clk / fab_clk     worst copy rate after a    closest reload before  after the fix
(ns)                   reset, before the fix      a valid copy, before
=====================  =========================  =====================  ==========================
1.25 / 2.5             120.5 /us, 3.0 x normal    0.102 ns               50.0 /us, 5.856 ns
1.269 / 2.501          150.3 /us, 3.0 x           0.070 ns               50.0 /us, 5.259 ns
1.252 / 2.503          199.8 /us, 4.8 x           0.015 ns               49.9 /us, 5.557 ns
1.786 / 2.730          183.2 /us, 5.0 x           0.004 ns               45.8 /us, 5.562 ns
1.5 / 2.5              150.3 /us, 3.0 x           0.145 ns               50.0 /us, 5.525 ns
2.0 / 2.5              50.0 /us, 1.0 x            5.397 ns               50.0 /us, 5.397 ns
1.3 / 2.6              144.2 /us, 3.0 x           1.453 ns               48.1 /us, 5.512 ns
2.5 / 3.0              101.0 /us, 3.0 x           0.283 ns               33.3 /us, 6.432 ns
=====================  =========================  =====================  ==========================

Every failure before the fix is in a core-pulse case. The fabric resets of
all pairs and the sweep of 3,600 four-cycle fabric resets at 1.5 / 2.5 ns
with the crossings at 1.0 to 1.25 ns pass before and after it, the word
changing at least 6.750 ns before a valid copy in the sweep. On the fixed RTL
the run passes with 18,651 reads, 5,886 writes and 457 ERROR responses, all
in core reset windows.

A first form of the fix also held the slave's copies for two fab_clk cycles
after a fabric reset, for the case of a fabric reset that ends while the
core's answer to the cut acknowledge is still crossing. The core's part alone
passes every fabric case of the bench, and so did a sweep of 27,648 fabric
resets of the allowed length at core_clk 1.25 to 1.666 ns against 2.5 ns and
at two more pairs, every crossing at 1.0 to 1.25 ns, made in a scratch copy
of the bench. The timing agrees: the slave could take the old request after
the reset only if the two crossing delays and three core cycles together
exceeded three fab_clk cycles, which a reset of at least four fab_clk and
six core_clk cycles rules out, with no margin left at core_clk 1.667 ns,
fab_clk 2.5 ns and both crossings at exactly 1.25 ns. The slave's hold was
therefore taken out before the record run, as no bench could see it. In the
same scratch copy fabric resets of 3 fab_clk cycles ran the loop at three
times its rate, and resets of 2 cycles failed the word check (a valid copy
1.250 ns after a reload at 1.25 / 2.5 ns), so the specification's minimum
length is needed.

Each check of the bench was seen to fail once on a planted fault in a copy
of the fixed tree:

==================================================  ====================================
planted fault                                       failing check
==================================================  ====================================
request not held until core up (the RTL before)     word 1,904 and rate 175, as above
word reloaded at every core edge while up           word
rate limit 0.9 of normal                            rate
spacing compared against normal + 0.5 ps            rate (spacing)
core_rst_n never released                           restart 1,080 and bus
slave's write data moving while the request is up   capture and apply
bench expecting the written data, bit 0 flipped     apply
slave's BEATS view giving APPLIED                   read
one case planned too many                           bench (420 of 421 cases ran)
watchdog at 1 ms                                    watchdog
==================================================  ====================================

Run S11: record run at 1b42966
------------------------------

The tile's power comes from the activity of the top's workload run, whose
reads after a reset now wait a few cycles longer, so the unchanged tile's
sign-off power moved from 9.2220 to 9.2414 mW. A first record run at 2ece24b
gave SIGNOFF PASS at both levels with the old figure still given to the top,
and was stopped in the bump step, since the level figures check would fail on
the difference. The top then took the new figure (commit 2cfda4e), and
``make signoff SIGNOFF_CORES=14 SIGNOFF_OPTIONS=--record`` ran at 1b42966
from 19:33 to 21:42 with every part passing. The top was laid out again from
the RTL with no ECO, and the tile's layout is the one of run S10.

.. code-block:: text

   SIGNOFF PASS mlsd_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mlsd: 31 passed; not applicable: antenna, rebuilt, record
   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   drop/VDD 1.051 % (at most 2), drop/VSS 1.645 % (at most 2)   (bumps at 124.416 um)
   top   tile power in mlsd.toml        9.2414 mW    limit 9.24137 mW in signoff.csv          pass

==========================================  ==============  ==============
figure                                      S10 (2a9e780)   S11 (1b42966)
==========================================  ==============  ==============
tile setup slack, SS                        +52.4 ps        +52.4 ps
tile hold slack, FF                         +9.6 ps         +9.6 ps
tile power                                  9.222 mW        9.241 mW
tile cells, synthesized (logic)             30,585          30,585 (30,583)
top setup slack, SS                         +187.0 ps       +200.1 ps
top hold slack, FF                          +11.5 ps        +12.3 ps
lane power                                  168.23 mW       168.11 mW
top's own cells' power                      20.68 mW        20.25 mW
top cells, synthesized (logic)              9,000 (8,995)   9,030 (9,025)
top cells placed, spares included           20,031          19,432
top cell area                               2,822.5 um2     2,762.6 um2
top static drop, every M9 strap fed         0.58%           0.58%
bump drop at 124.416 um, VDD / VSS          1.05% / 1.65%   1.05% / 1.65%
flat func timing, SS setup / FF hold        +38.9 / +10.0   +38.9 / +10.0
top mutants, all / control                  27 of 30 /      27 of 30 /
                                            16 of 20        16 of 20
==========================================  ==============  ==============

The sign-off's equivalence passed at both levels, and the frozen check kept
the ports, pins, pin order and outline with 0 changes. The top's mutant
survivors are the seven of run S10 (3, 4, 8, 91, 92, 101 and 103, listed in
the testbench notes, Mutants), and its three planted faults were caught.
Every own check passed: floorplan (the tile's 53.7% utilization open as
listed), routed top, views with both planted view faults refused, scan shift
of 37 chains, four-state (14), flat timing (4), level figures (7), the
equivalence proofs of the routed top against the changed RTL and of the
routed tile, the saturated-counter run, the reset-pulse run, the clock gate bench,
the read race bench (4,130 cases) and the crossing bench (420 cases).

What failed or went unchecked
-----------------------------

The bench runs the RTL. A synchronizer flop always takes its input from
before the edge, so metastability itself is not simulated, and a word that
changes near a copy is caught by the timing check rather than as a wrong
value. One delay serves every bit of a bus, so skew between bits is not
modelled. No fabric reset shorter than the allowed four fab_clk cycles is in
the bench. The margin of the fabric reset's minimum against the crossing
bounds is nil at one corner of the allowed clocks, as above.
