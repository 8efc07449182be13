Read snapshot across core resets (runs B1 and S10)
==================================================

A read of STEP waiting behind a completed STEP write ended OKAY with STEP's
reset value when core_rst_n fell in one core cycle of the read's handshake.
The internal reset dropped the read request without an acknowledge, and the
core reloaded its snapshot word with the reset state at once, while the slave
still saw the old request through its synchronizer and copied the word at
that edge. The copy was valid, as the slave sees the core go down no earlier
than the request fall. A short reset gave the same race at its release. The
fix loads the word only while the core reports itself up, at least 13 core
cycles after the internal reset starts, when the slave has seen the request
fall (specification, Clocks). Nothing else of the RTL changed, and the tile
is as in run S9.

Run B1: read race bench before the fix
--------------------------------------

The read race bench (testbench notes, Read race bench) was run on the RTL of
commit c24183a, before the fix, and on the fixed RTL.

.. code-block:: text

   FAIL reset_race STEP write b9057d07 (reads 00050007), read waiting behind it, core_rst_n fell
   19.614 ns after the write ended (t0 + 37.114 ns, 0.386 ns before a rising fab_clk edge, 0.386 ns
   before a rising core_clk edge), low 13.750 ns, core_clk 1.250 ns, fab_clk 2.500 ns; read OKAY
   after 11 wait states with 00100010, expected 00050007 or ERROR
   FAIL reset_race 111 of 4130 cases failed
   BENCH FAIL

Every group failed but the 2-cycle reset at core_clk 1.6 ns: 25 of the 800
STEP falls at 50 ps, 11 of 266 for CTRL and for COEF, 4 to 11 of 266 for each
short reset, and 8 of 512 at core_clk 1.6 ns. On the fixed RTL all 4,130
cases pass. Three changes were planted in copies of the fixed RTL and run
against this bench and the reset_pulses run:

==================================================  =====================  =============
change                                              read race bench        reset_pulses
==================================================  =====================  =============
word loaded without core up (the RTL before)        fails 111 cases        passes
request also held while the core is not up          passes                 passes
slave's copy also held in a fabric reset            passes                 passes
==================================================  =====================  =============

The last two were in the first form of the fix. No port shows either: a
request raised before the core is up carries the held word, and the slave
marks the shadows valid only with a copy that follows a completed handshake
after it sees the core up, or after its own reset. Both terms were taken out
before the record run, so the fix is the one term that the bench sees.

Run S10: record run at 2a9e780
------------------------------

``make signoff SIGNOFF_CORES=14 SIGNOFF_OPTIONS=--record`` at commit 2a9e780,
with the limits of the lock (cells 26,000 and 14,000, so synthesis ceilings
of 39,000 and 21,000) and the unread-input waiver naming hwdata[14], [15]
and [24] to [31] alone. It ran from 13:26 to 15:50 and exited 0.

.. code-block:: text

   SIGNOFF PASS mlsd_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mlsd: 31 passed; not applicable: antenna, rebuilt, record
   PASS  size         2 of 2 items passed   (8995 cells (at most 21000), buffers and ties aside; 14000 planned)
   PASS  structure    7 of 7 items passed
   PASS  frozen       4 of 4 items passed   (ports, pins, pin_order, outline: 0 changes)
   drop/VDD 1.051 % (at most 2), drop/VSS 1.6491 % (at most 2)   (bumps at 124.416 um)

==========================================  ==============  ==============
figure                                      S9 (a2952a8)    S10 (2a9e780)
==========================================  ==============  ==============
tile setup slack, SS                        +52.4 ps        +52.4 ps
tile hold slack, FF                         +9.6 ps         +9.6 ps
tile power                                  9.222 mW        9.222 mW
tile cells, synthesized (logic)             30,585          30,585 (30,583)
top setup slack, SS                         +163.7 ps       +187.0 ps
top hold slack, FF                          +9.7 ps         +11.5 ps
lane power                                  168.48 mW       168.23 mW
top's own cells' power                      20.93 mW        20.68 mW
top cells, synthesized (logic)              9,152           9,000 (8,995)
top cell area                               2,888.0 um2     2,822.5 um2
top static drop, every M9 strap fed         0.58%           0.58%
bump drop at 124.416 um, VDD / VSS          1.05% / 1.64%   1.05% / 1.65%
top mutants, all / control                  not recorded    27 of 30 / 16 of 20
==========================================  ==============  ==============

The top's own checks all passed: floorplan (the tile's 53.7% utilization
open as listed), routed top, views with both planted view faults refused,
scan shift of 37 chains, four-state (14), flat timing (func SS setup
+38.9 ps, FF hold +10.0 ps), level figures (7), eqcheck EQUIVALENT for the
routed top and the routed tile, the saturated-counter run, the reset-pulse
run, the clock gate bench and the read race bench (4,130 cases). The top's
three planted faults were caught. The survivors of the top's mutant draw are
listed with their reasons in the testbench notes (Mutants).

What failed or went unchecked
-----------------------------

A first record run at 0f28063, with the fix's first form, was stopped after
the tile's sign-off (SIGNOFF PASS, 9.2414 mW), when the planted changes above
showed two of its three terms invisible at the ports. The read race bench
runs the RTL only: a cycle gained or lost to metastability in a synchronizer
is not simulated, and the hold's margins rest on the bounds in the
specification. The release run of release 2.0 has not been made.
