Release 2.0 respin (runs W2, S8 and later)
==========================================

Release 2.0 cuts the tile's power by a fifth, from release 1.4's 13.6997 mW
(run R5) to at most 10.96 mW, in a respin of both levels from the merged
source (specification, Power). This record holds the power trials at
placement, the tile's first sign-off and the figures before and after by
class and by unit.

Trials at placement (run W2)
----------------------------

Each set of changes was synthesized, placed with the tile's flow and
estimated with ``make power-estimate-tile`` on the workload's activity (run
record Power estimate before routing), in a scratch clone of the source. The
first row is release 1.4's placed tile from run W1. The estimate builds a
trial clock tree with the flow's settings in its session.

=================================================  ==============  ==========
RTL and flow                                       estimate (mW)   change
=================================================  ==============  ==========
release 1.4 (run W1)                               13.83
sample edge gate, survivors in place, output gate  11.27           -2.56
the same, leaf slew 60 ps                          11.18           -0.09
the same, leaf slew 80 ps                          11.00           -0.27
the same, slew 60 ps, BUFx2 to BUFx6f leaves       11.08           -0.19
the same, slew 80 ps, BUFx2 to BUFx6f leaves       11.06           -0.21
one multiplier a tap (trial, left out)             11.18           -0.09
packed candidates added (kept)                     9.96            -1.31
=================================================  ==============  ==========

By unit, the first set took the survivors from 2.26 to 1.00 mW, the sample
edge flops from 0.48 to 0.09 mW, the tile-level logic behind them (the
sample bus drivers) from 0.47 to 0.04 mW and the sample store from 0.40 to
0.07 mW. The clock tree's leaves stayed at 1.72 mW, since the trial tree
built 486 leaves for the 50 gates against 340 for 16. The packed candidates
took the candidate register from 2.00 to 1.30 mW (960 flops against 1,536)
and the branch metric logic from 2.36 to 2.20 mW. The slower trees were left
out: their saving was small beside the goal's margin, and they move the
tile's insertion delay, which the top's tree balances against. The shared
multiplier saved 0.09 mW for about 750 more cells and was left out.

The ACS loop, which the packed candidates lengthen by a compare and a select,
had +149 ps at placement (paths into the path metric registers), and the
worst path of the placed tile was +45.5 ps, from the window coefficient
registers into product_p2.

Tile sign-off before the spare groups (run S8)
----------------------------------------------

The tile of commit cf78883 (the power changes, release 1.4's outline, no
spare cells yet) was routed in about a minute and signed off with the full
configuration: 28 checks passed and only ``record`` failed, since
runs/signoff.csv still holds release 1.4's figures. The goals passed::

    PASS  goals        2 of 2 items passed
        die_area_um2: 8308.5 (at most 8309)
        power_mw: 9.3303 (at most 10.96)

==========================  =============  =============  ============
figure                      release 1.4    S8             change
==========================  =============  =============  ============
power                       13.700 mW      9.330 mW       -31.9%
internal                    8.129          5.479
switching                   5.561          3.841
leakage                     0.010          0.010
sequential                  6.820          4.062
combinational               4.813          3.434
clock network               2.066          1.834
setup slack, SS             +62.5 ps       +73.9 ps
hold slack, FF              +9.1 ps        +9.8 ps
synthesized cells           32,863         30,393
cell area                   5,191.8 um2    4,793.9 um2
IR drop                     0.71%          0.49%
==========================  =============  =============  ============

By unit, from ``python3 flow/power_breakdown.py`` on the sign-off's tables:

=============================================  ===========  ===========
unit                                           R5 mW        S8 mW
=============================================  ===========  ===========
candidate register                             2.028        1.312
residual_base register                         0.928        0.876
product registers                              0.479        0.477
branch metric logic                            2.104        1.858
survivor flops                                 1.764        0.540
survivor multiplexers                          0.494        0.234
ACS                                            0.307        0.290
sample store                                   0.398        0.073
engine control and logic                       0.946        0.969
tile edge (sample flops, other flops, logic)   1.053        0.155
clock tree and gates                           2.067        1.713
layout repair                                  1.133        0.831
total                                          13.700       9.330
=============================================  ===========  ===========

Against the specification's expected savings: the sample edge gate gave
0.90 mW in the tile edge and 0.33 mW in the store (1.14 expected), the
survivors 1.48 mW in their flops and multiplexers (1.55 expected with the
leaves), the packed candidates 0.72 mW in the register and 0.25 mW in the
branch metric logic (0.7 expected), and the clock tree 0.35 mW. The
estimate on the routed tile (9.95 mW with the flow's SPEF) was 0.62 mW, 6.6%,
above the sign-off; on release 1.4 it had been 1.7% above. Most of the
difference is in the survivors (1.00 against 0.77 mW) and the branch metric
logic, where the estimate's activity, propagated cycle by cycle from the
registers, does not see that merged survivor columns and the packed
metrics change less often than independent inputs would.

Not run in S8: the top, which was built but not signed off, and the own
checks. The utilization at the floorplan, 53.7% in the kept outline, misses
the starting 58% and stands in signoff/pending.

Record run (run S9)
-------------------

``make signoff SIGNOFF_OPTIONS=--record`` at commit a2952a8, with both
levels built from the source by the flow, the spare groups placed with the
design and the top's pins read from its frozen start, wrote the figures of
both levels to runs/signoff.csv. An earlier start of the same run at commit
2288ac2 was stopped after the tile's sign-off, when the top's frozen check
failed on 454 pins and 428 places in the pin order: the top's pin placer had
placed the ports anew for the new tile and spare cells. The top now reads
release 1.4's pins from the frozen start (flow/top/pins.tcl), and the run was
made again from the start.

::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mlsd: 31 passed; not applicable: antenna, rebuilt, record
    PASS  frozen       4 of 4 items passed (ports, pins, pin_order, outline: 0 changes each, both levels)
    PASS  goals        tile power_mw 9.2220 (at most 10.96); top power_mw 168.48 (at most 197),
                       own_power_mw 20.927 (at most 21.6)

==========================  =============  =============  ============
figure                      release 1.4    S9             change
==========================  =============  =============  ============
tile power                  13.700 mW      9.222 mW       -32.7%
lane power                  240.05 mW      168.48 mW      -29.8%
top's own cells             20.85 mW       20.93 mW       +0.4%
tile setup slack, SS        +62.5 ps       +52.4 ps
tile hold slack, FF         +9.1 ps        +9.6 ps
top setup slack, SS         +169.7 ps      +163.7 ps
top hold slack, FF          +10.2 ps       +9.7 ps
tile cells, synthesized     32,863         30,585
top cells, synthesized      8,989          9,152
tile cell area              5,191.8 um2    4,788.3 um2
top cell area               2,925.9 um2    2,888.0 um2
tile IR drop                0.71%          0.45%
top IR drop                 0.86%          0.58%
spare cells, tile and top   192, 1,088     192, 208
==========================  =============  =============  ============

The tile by class: internal 5.367 mW, switching 3.846 mW, leakage
0.009 mW; sequential 4.075 mW, combinational 3.481 mW, clock network
1.666 mW. By unit, from ``python3 flow/power_breakdown.py``:

=============================================  ===========  ===========
unit                                           R5 mW        S9 mW
=============================================  ===========  ===========
candidate register                             2.028        1.301
residual_base register                         0.928        0.888
product registers                              0.479        0.482
branch metric logic                            2.104        1.972
survivor flops                                 1.764        0.539
survivor multiplexers                          0.494        0.106
ACS                                            0.307        0.296
sample store                                   0.398        0.073
engine control and logic                       0.946        0.995
tile edge (sample flops, other flops, logic)   1.053        0.156
clock gates and their enables                  0.026        0.155
clock tree buffers                             2.041        1.512
layout repair                                  1.133        0.749
total                                          13.700       9.222
=============================================  ===========  ===========

The savings against the specification's expectations: the sample edge gate
1.22 mW (tile edge and store, 1.14 expected), the survivors 1.61 mW in flops
and multiplexers less 0.13 mW for their 32 gates (1.55 expected), the packed
candidates 0.73 mW in the register and 0.13 mW in the branch metric logic
(0.7 expected), the clock tree 0.53 mW and the layout repair 0.38 mW, since
fewer and lighter paths needed fewer repair cells. The estimate before
routing was 9.96 mW at placement and 9.95 mW routed on the tile without
spares (run W2), 7.9% above the sign-off's 9.22 mW.

The top's own cells are unchanged in function and draw 20.93 mW against
20.85 mW in release 1.4; 12.39 mW of it is layout repair on the sample bus and
its fanout, as before (run record Power by class and unit (run R5)).

The bump step with bumps at 124.416 um gave VDD 1.05% (7.36 mV at
u_tile_15) and VSS 1.64% (11.5 mV at u_tile_8), inside the top's 2% share.
It ended SIGNOFF FAIL only on the pending row of release 1.4's miss::

    fail pending/drop/VSS: nothing fails under the pending row mlsd*_bumps124:ir:drop/VSS: remove the row

The row was removed, and the step was run again without it (``--only power,ir``):
SIGNOFF PARTIAL, power and ir passed, with the same drops.

The project's own checks in the same run: floorplan 14 passed and 1 open
(the tile's utilization, listed) and 30 passed at the top; routed top 3;
views 289, with both planted view faults refused; scan shift 37 chains;
four-state 14; flat timing 4 sessions (func SS setup +38.9 ps, FF hold
+10.0 ps); level figures 7 (static drop 0.45% + 0.58% = 1.03%); the
equivalence tool gave EQUIVALENT for the routed top against the RTL and for
the routed tile with its spare cells (the latter proved at 01:32 on the same
netlist, which the run found up to date); the saturated-counter and
reset-pulse runs passed, and the clock gate bench passed 17 of 17. The run
took 111 minutes. Its layout pictures are those now in doc/images.

Not yet run: the release run, ``make release`` from a clean clone at one
commit with the release bars.
