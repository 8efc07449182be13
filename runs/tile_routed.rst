T2: tile clock tree, routing and layout sign-off
================================================

The tile T1 was taken through the clock tree, routing, fill, the layout
stream and its hand-off views, and the sign-off command then ran its timing
and layout groups on the routed database.

Clock tree
----------

Without a skew limit the tree builder gave 70 ps of skew, and the edge
registers clocked 29 ps from the mean arrival, just inside the 30 ps that the
clocks check allows at ports. With a limit of 20 ps and the clock wires
priced on M5, the tree has seven levels of LVT buffers.

=======================================  ==========  ==========
figure                                   SS          FF
=======================================  ==========  ==========
insertion delay, mean                    209.4 ps    123.3 ps
insertion delay, spread                  25.6 ps     17.0 ps
edge registers from the mean             10.1 ps     2.5 ps
setup slack after routing, extracted     +50.2 ps    +386.6 ps
hold slack after routing, extracted      +34.7 ps    +10.0 ps
=======================================  ==========  ==========

Routing
-------

The first global route left 12 gcell edges over capacity, all in one spot of
about 2.3 um inside engine 1 under the lowest free M6 band, where horizontal
nets fall to M2 and M4. Lowering the reserve on M2 to 0.2 and on M4 to 0.1
(0.25 elsewhere) brought it to 5, and 3 after incremental repair, each one
track over with free tracks beside it. The detailed route ended with 0
violations. No signal wire lies on M6 inside the four free bands. 1,191 hold
buffers were added, mostly on scan inputs.

Sign-off, timing and layout groups
----------------------------------

The run took 12 min 21 s with 8 cores. Eleven checks passed: placement, grid,
parasitics, electrical, slack, corners, routing, exceptions, clocks,
constrained and sdc. Setup slack was +62.5 ps at SS, hold +9.1 ps at FF, clock
skew 23.8 ps, port skew 9.9 ps and clock slew 34.7 ps at TT (limit 60).

power and ir failed, because the workload run stopped at its first cycle on
the final netlist (``BENCH FAIL no output sample for cycle 1``). The testbench
was being changed while that run compiled it, and the bench passed from the
next version on. The decks (drc, lvs) and the function and logic groups were
not part of this run.
