Top grid for bumps on the block (runs G0 to G3)
===============================================

Release 1.0 held the top's 2% share of static drop only with every M9 strap
fed. With the package's bumps on the straps in a 124.416 um checkerboard it
dropped 5.53% on VDD and 10.2% on VSS. These runs find where that drop lay,
rebuild the top's M8 and M9 grid, and judge three grids at the bump pattern
with ``signoff run signoff/mlsd_bumps124.toml --only power,ir -j 4 --out
OUT``. The derivation is in the plan (Power grid, Top grid). Nothing below
the top's M7 straps changed, and the tile is the one of release 1.0.

Where the drop lay (G0)
-----------------------

G0 is the bump run of release 1.0's layout (run R1), split by layer and
region with ``python3 flow/ir_split.py --ir OUT/ir --net NET``. The script
rebuilds each node's voltage from the solver's resistor currents and checks
itself against the voltage file (largest mismatch 0.38 mV on VSS and 0.29 mV
on VDD) and against the loss in the grid (within 0.01%). A wrong M8 width
(``--width M8=3.2``) makes it fail by 30.7 mV and 17% of the loss.

=========  ===========  ==========  ======  ======  ======  ======  ======
net        worst        drop        M9      M8      M7      M6      vias
=========  ===========  ==========  ======  ======  ======  ======  ======
VSS        u_tile_0     71.6 mV     48.7%   43.4%   1.6%    5.4%    0.9%
VDD        u_tile_2     38.7 mV     62.2%   26.3%   10.6%   0%      0.9%
=========  ===========  ==========  ======  ======  ======  ======  ======

The shares are those of the path from the worst tile to its bump. Over the
whole net, M8 lost 35% (VSS) and 43% (VDD) of the grid's power and M9 29%
and 22%, the rails and via stacks under 3%. Every tile of the west column
and the spine beside it were above 8.8% on VSS. The analysis takes a tile at
the mean of its pin bars' centres, fed at the middle of each bar.

Grids judged
------------

========  ==================================================  ===============  ==============  ===========  ========
run       M8 and M9                                           VDD              VSS             SS setup     FF hold
========  ==================================================  ===============  ==============  ===========  ========
G0        1.6 um, 21.6 um (M8) and 41.472 um (M9) a net       5.53% u_tile_2   10.2% u_tile_0  +141.1 ps    +11.8 ps
G1        2 um at 3 um, VSS VSS VDD                           3.51% u_tile_15  2.25% u_tile_8  +175.3 ps    +10.5 ps
G2        2 um at 3 um, VSS VDD                               2.02% u_tile_7   2.89% u_tile_8  +152.8 ps    +10.5 ps
G3        as G2, and M8 edge zones                            1.54% u_tile_15  2.36% u_tile_8  +156.5 ps    +10.5 ps
========  ==================================================  ===============  ==============  ===========  ========

Slacks are the flow's after routing. G1 to G3 ran on commit c526af1 with the
grid of commit a135bea and the settings of the table; G3 is that commit.

G1 gave ground two straps in three, since release 1.0's bump pattern had 18
VDD and 15 VSS bumps on the die and its VSS columns lay 94 um from the west
edge. The bump generator centres the pattern and moves it onto the nearest
VDD strap, and with the new 9 um VDD strap period the pattern moved 18.7 um.
Both rails then had 15 bumps and one outer column 114 um from an edge, and
VDD, with a third of the metal, dropped 3.51%.

G2 shares the metal equally. Its worst tiles lie in those 114 um edge zones,
and on VSS the M8 path across the west zone takes 62% of the 20.2 mV at
u_tile_8.

G3 gives the net that lacks a column in an edge zone three M8 straps in four
from the die's edge to the outer column of the other net (picture below).
It is the best of the three and is kept. At u_tile_8 on VSS the path splits
as M9 5.3 mV, M8 5.5 mV, M7 1.9 mV, the tile's M6 pins 2.9 mV and the vias
0.9 mV. The last two follow from the tile being fed at the middle of its pin
bars, 2.8 um from the nearest VSS strap of M7, while a VDD strap of M7 runs
0.2 um from the middle.

Drop at every feed
------------------

==================  ==================  ==================  ====================
feed                release 1.0 (R1)    G3                  configuration
==================  ==================  ==================  ====================
every M9 strap      1.10%, 1.52%        0.43%, 0.86% (R2)   signoff/mlsd.toml
bumps, 124.416 um   5.53%, 10.2%        1.54%, 2.36%        mlsd_bumps124.toml
bumps, 114.048 um   not run             2.16%, 2.35%        generated, not kept
bumps, 103.68 um    not run             3.19%, 3.37%        generated, not kept
bumps, 207.36 um    24.8%, 27.4%        5.43%, 5.92%        mlsd_bumps207.toml
==================  ==================  ==================  ====================

VDD first, then VSS. The finer patterns were generated with ``python3
flow/bump_sources.py --pitch 114.048 --pitch 103.68 --macro mlsd_tile
--output OUT/mlsd_bumps{pitch}.toml``. A finer pitch is not better with
this grid. The edge zones are cut for the 124.416 um pattern, where they
give each net M8 where it has no column. At 114.048 um and 103.68 um the
outer columns move, and the worst tiles are those of the net that a zone
starves of M8: VDD at u_tile_0 in the west zone and VSS at u_tile_15 in the
east zone, at both pitches.

Layout, timing and routing
--------------------------

=================================  ====================  ====================
figure                             release 1.0 (R1)      G3
=================================  ====================  ====================
M7 strap length                    78,183 um             70,687 um
router's M7 capacity               1,726,944             1,830,744
M8 to M9 via arrays                480                   11,880
M7 to M8 via arrays                3,825                 11,669
global route, edges over derated   557, none short       1,171, none short
wire length                        1,272,644 um          1,261,998 um
detailed route violations          0                     0
SS setup, flow after the ECO       +141.1 ps             +156.5 ps
FF hold, flow after the ECO        +11.8 ps              +10.5 ps
power at TT                        240.9 mW              240.0 mW
stream                             188 MB                189 MB
=================================  ====================  ====================

The new M8 rows move the placer's routing estimate slightly, so placement
and routing differ from release 1.0, but no signal resource was given up.
The deck (``--only drc``, 443 windows) passed on G3. Sign-off figures of the
kept grid are those of run S4.

.. image:: images/mlsd_grid_r1.png
   :width: 100%

Release 1.0's M8 and M9 over the whole die. Power is red and ground blue,
M9 dark and M8 light.

.. image:: images/mlsd_grid.png
   :width: 100%

G3's M8 and M9 over the whole die, at 0.3 um a pixel.

.. image:: images/mlsd_grid_m8.png
   :width: 100%

G3's M8 alone: the west zone gives ground three rows in four up to the first
ground column at x = 114 um, and the east zone gives power the same from the
last power column at x = 549.5 um.

.. image:: images/mlsd_grid_west_zone.png
   :width: 60%

The west zone's edge, x 96 to 132 um and y 40 to 76 um: the rows cut 1 um
apart at x = 114 um.

What failed
-----------

- The first build of G1 gave each net its own stripe definition on M8 and
  M9. The grid generator kept only the first, so VDD had one M8 strap and no
  M9 strap. The strap counts showed it before any run, and one definition
  with both nets listed replaced it (tools notes, Layout tool).
- In that build the M7 straps reached into the margins, where the generator
  trimmed them at the new M8 rows, and the router's M7 capacity fell by
  0.29%. The M7 straps now end at their last via down.
- VSS misses the top's 2% share with every grid tried, 2.36% at best. No
  fourth grid was run.
