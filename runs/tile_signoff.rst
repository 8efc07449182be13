S1: whole sign-off of the tile
==============================

The whole sign-off of ``mlsd_tile`` ran on the routed tile of T2 at commit
7bd671e, with 12 cores, in 14 min 55 s, and wrote the tile's figures to
runs/signoff.csv. Its verdict is SIGNOFF PASS. An earlier whole run on the
same layout failed only the record check, because runs/signoff.csv did not
exist yet.

::

    PASS  placement    4 of 4 items passed, 18 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    6 of 6 items passed, 25 s
    PASS  design       14 of 14 items passed, 33 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  crossings    2 of 2 items passed, 47 s
    PASS  equiv        5 of 5 items passed, 90 s
    PASS  electrical   13 of 13 items passed, 94 s
    PASS  slack        30 of 30 items passed, 96 s
    PASS  lvs          7 of 7 items passed, 182 s
    PASS  routing      6 of 6 items passed, 243 s
    PASS  coverage     3 of 3 items passed, 283 s
    PASS  bench        14 of 14 items passed, 321 s
    PASS  clocks       10 of 10 items passed, 322 s
    PASS  sdc          20 of 20 items passed, 322 s
    PASS  drc          3 of 3 items passed, 413 s
    PASS  gatesim      22 of 22 items passed, 498 s
    PASS  mutants      2 of 2 items passed, 586 s
    PASS  rtl          6 of 6 items passed, 638 s
    PASS  power        3 of 3 items passed, 845 s
    PASS  ir           2 of 2 items passed, 883 s
    SIGNOFF PASS mlsd_tile: 26 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, goals, faults, record

==============================  ======================
figure                          value
==============================  ======================
setup slack, worst corner       +62.5 ps (SS)
hold slack, worst corner        +9.1 ps (FF)
clock insertion delay, SS       208 ps
clock skew                      23.8 ps
port register skew              9.9 ps
utilization                     63.4%
power, sustained workload       13.7 mW
static IR drop                  0.71% (limit 1%)
==============================  ======================

What the command left out or estimated, in its own notes: the deck ran on 36
of the die's 96 windows, and 12,863 markers in 10 rules that stock blocks
also break were not judged. ASAP7 has no LVS deck, so the layout's metal and
vias were traced to the cells' pins and no device was extracted. The rtl
check rests 2,029 of 19,677 compare points on 20,000 random cycles. The
static drop is fed over the tile's eight M6 pin shapes with ideal supplies,
and the power has no glitch part. Mutants: 26 of 30 caught over all modules
and 19 of 20 in control logic. The survivors are a tail slot bit of one
engine, a residual bit of the branch metric's saturation test, and two bits
of the readout's best-state compare, which show only when survivors have not
merged by the readout.
