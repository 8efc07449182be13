T1: tile trial synthesis and placement
======================================

The first synthesis of ``mlsd_tile`` at full size, with the SS LVT and RVT
libraries (SLVT barred), register names kept and the clock gates
instantiated, then floorplan, scan-flop swap, power grid and placement with
repair and ideal clocks.

Size
----

The trial count is 32,863 cells against the plan's estimate of about 26,000
(26% over), and 6,550 flops. The candidate unit (4,555 cells an engine
against 4,000) and the survivors (1,472 against 700) account for most of the
difference. The survivors need an append multiplexer on each of their 320
entries and a four-way select of every entry, which the estimate left out.
The count stays under the specification's ceiling of 52,000, and D and the
function are unchanged.

==========================  ======  ======  =====  ========
unit                        copies  cells   flops  um2
==========================  ======  ======  =====  ========
tile edge and output OR     1       955     390    143.7
engine control              4       1,307   36     125.2
sample store                4       454     450    131.5
candidate branch metrics    4       4,555   694    562.4
ACS                         4       184     40     23.0
survivors                   4       1,472   320    190.5
clock gates                 16      1-2     0      0.3-0.4
total                               32,863  6,550  4,278.5
==========================  ======  ======  =====  ========

Floorplan
---------

The outline is 72.576 x 114.48 um (42 x 1.728 um by 212 x 0.54 um, 1.58 tall
to 1 wide, the nearest to 1.6 on the two grids), recomputed from the
synthesized area at 58% after the scan swap (4,756 um2 of cells). The plan's
first figure was 70.848 x 113.4 um. Four free M6 bands of 9.728 um (152
tracks each) leave 607 of 1,789 M6 tracks free (33.9%), with an M6 strap
pair on each side of every band. The M5 straps are 0.12 um wide at a 5.4 um
pitch. At a 10.8 um pitch the placed tile's static drop was 1.26%, over the
tile's 1% share, and at 5.4 um it is 0.83%. All 396 signal pins are on M5 on
the spine edge in lane order, with core_clk in the middle.

Placement
---------

Each engine is fenced in its own vertical strip, and a band along the spine
edge holds the port buffers and the edge registers. Two chains of 3,275
flops are stitched by location.

================================  ==============================
figure                            value
================================  ==============================
worst setup slack, SS, func       +74.7 ps
total negative slack              0
utilization with taps             62%
cells by threshold                27,509 RVT, 10,180 LVT, 0 SLVT
static drop, default activity     0.83% (12.7 mW)
================================  ==============================

The worst path runs from an ACS decision register through the candidate
select of the second candidate stage (a chain of full adders) to a candidate
register::

    u_engine_0.u_acs.decision[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    59.6
    ...
    u_engine_0.u_branch_metrics._05672_/CON (FAx1_ASAP7_75t_R)     351.1
    slack (MET)                                                      74.7

The ACS loop itself and the first candidate stage follow at +82 to +89 ps.
Nothing was routed, and hold, clock tree and sign-off were not run.
