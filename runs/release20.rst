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
