Power by class and unit (run R5)
================================

The power of release 1.4 is split here by class and by unit, from the
sign-off power tables of its record run R5: the spared tile
(build/signoff/mlsd_tile_spares in R5's clone) and the changed top
(build/signoff/mlsd_revision). Each table lists every leaf instance with its
internal, switching and leakage power in the bench's sustained workload
(test=workload, mode func, corner TT, core_clk at 1.25 ns). The activity
comes from a run without cell delays, so glitch power is left out. The top's
table gives the 16 tiles no power of their own, and its sign-off figure
counts each tile at the tile's 13.6997 mW.

The tables were summed by flow/power_breakdown.py::

    python3 flow/power_breakdown.py build/signoff/mlsd_tile_spares/power --top 12 \
        --netlist build/signoff/mlsd_tile_spares/layout/final.v
    python3 flow/power_breakdown.py build/signoff/mlsd_revision/power --top 12

The instance sums equal the reports' figures to 0.0001 mW at both levels:
13.6997 mW for the tile, and for the top 20.8513 mW of its own cells plus
16 x 13.6997 = 219.1952 mW of tiles, 240.0465 mW in all. Every instance of
both tables matched a unit pattern.

By class
--------

The top's shares are of its own cells. The sequential, combinational and
clock network figures are the reports', and the script's own split by cell
type and clock tree name gives the same to 0.0001 mW.

==============  ========  ======  ========  ======
class           tile mW   share   top mW    share
==============  ========  ======  ========  ======
internal        8.129     59.3%   7.434     35.7%
switching       5.561     40.6%   13.411    64.3%
leakage         0.010     0.1%    0.007     0.0%
sequential      6.820     49.8%   5.494     26.4%
combinational   4.813     35.1%   13.081    62.7%
clock network   2.066     15.1%   2.276     10.9%
own cells       13.700    100%    20.851    100%
16 tiles                          219.195
total           13.700            240.047
==============  ========  ======  ========  ======

Leakage is 0.010 mW in a tile (0.07%) and 0.17 mW over the whole detector.
The plan (Power grid) puts the gap between the first plan's figure of about
8 mW and the tile's 13.7 mW down to the leakage of the LVT cells, and that
reading does not hold. The tile's power is dynamic. Half of it (6.82 mW) is
taken by its 6,550 flops, and the clock network takes 2.07 mW more.

Tile by unit
------------

=============================================  ======  =======  ======  ======
unit                                           flops   cells    mW      share
=============================================  ======  =======  ======  ======
branch metrics, candidate register             1,536   1,536    2.028   14.8%
branch metrics, residual_base register         640     640      0.928   6.8%
branch metrics, product registers              416     416      0.479   3.5%
branch metrics, other registers and logic      184     15,023   2.104   15.4%
survivors, register-exchange flops             1,280   1,280    1.764   12.9%
survivors, multiplexers                                4,605    0.494   3.6%
ACS, own cells                                 160     731      0.307   2.2%
ACS compare and select, engine level                   3,188    0.725   5.3%
sample store                                   1,800   1,816    0.398   2.9%
readout, engine level                                  1,276    0.058   0.4%
engine control registers                       144     144      0.148   1.1%
engine control logic and window constants              353      0.015   0.1%
tile edge, sample input flops                  280     280      0.475   3.5%
tile edge, other registers                     110     110      0.110   0.8%
tile edge, tile-level logic                            552      0.468   3.4%
clock gates and their enables                          20       0.026   0.2%
clock tree, leaf buffers                               340      1.712   12.5%
clock tree, other buffers                              86       0.329   2.4%
layout repair                                          5,523    1.133   8.3%
spare cells                                    24      192      0.000   0.0%
fill and taps                                          108,969  0.000   0.0%
total                                          6,574   147,080  13.700  100%
=============================================  ======  =======  ======  ======

Synthesis kept no hierarchy for the readout, which is combinational, and it
built most of the ACS compare and select among the engine's own cells
(u_engine_0._1234_ and the like). With ``--netlist`` the script splits these
by the first registers they reach: the dec_data registers for the readout,
the ACS and survivor flops for the compare and select, the branch metric
flops for the window constants, and the rest as control. The ACS thus takes
1.03 mW in all, and the branch metrics 5.54 mW, 40% of the tile.

The tile-level logic is mostly the 275 inverters that drive the sample bus
from the sample input flops (INVx2 and INVx3, 0.456 mW).

Top by unit
-----------

===========================  ======  =========  =======  ======
unit                         flops   cells      mW       share
===========================  ======  =========  =======  ======
window scheduler             248     684        0.278    1.3%
sample spine                 1,556   2,523      4.218    20.2%
decision tree                408     574        0.533    2.6%
output stage                 164     451        0.357    1.7%
adaptation                   589     1,867      0.238    1.1%
registers and crossings      507     1,538      0.378    1.8%
between units                        976        0.431    2.1%
cells of the ECO changes             96         0.005    0.0%
clock trunk                          97         0.689    3.3%
clock tree, leaf buffers             173        1.193    5.7%
clock tree, other buffers            47         0.393    1.9%
layout repair                        11,062     12.138   58.2%
spare cells                  136     1,088      0.000    0.0%
fill and taps                        1,793,582  0.000    0.0%
own cells                    3,608   1,814,758  20.851   100%
16 tiles                             16         219.195
===========================  ======  =========  =======  ======

Repair cells take 58% of the top's own power. The slew and wire-length
buffers (6.36 mW) and the setup buffers (5.21 mW) are mostly BUFx3_R
(3,852 and 3,589 of them).

Clock tree
----------

The tile's tree has 426 buffers, 340 of them leaves, and 16 clock gates, one
for each engine and three in each sample store. The leaves take 1.71 mW of
the clock network's 2.07 mW.

==========  ======  ======  ===============  ======
buffer      leaves  mW      other buffers    mW
==========  ======  ======  ===============  ======
BUFx8_L     129     0.973   36               0.180
BUFx6f_L    133     0.326   12               0.012
BUFx4_L     63      0.265   30               0.080
BUFx12_L    15      0.148   8                0.057
all         340     1.712   86               0.329
==========  ======  ======  ===============  ======

The top's 173 leaves are 119 BUFx6f_L (0.900 mW), 38 BUFx8_L, 10 BUFx12f_L
and 6 BUFx4_L, and its trunk is 97 BUFx12f_L (0.689 mW).

Repair cells
------------

The layout flow names the cells it adds by their kind. The tile holds 4,100
repair buffers and 1,423 remapped gates, and the top 10,622 buffers and 440
remapped gates. Of the tile's 2,514 setup cells, 310 are inverters.

=====================  ======================================  ======  =====  ======  ======
kind                   names                                   tile    mW     top     mW
=====================  ======================================  ======  =====  ======  ======
port buffers           input*, output*                         391     0.061  393     0.503
setup buffers          rebuffer*, split*                       2,514   0.786  4,942   5.206
slew and wire length   load_slew*, max_length*, wire*          0       0      5,003   6.360
hold buffers           hold*                                   1,191   0.095  282     0.008
remapped gates         remap*                                  1,423   0.189  440     0.061
scan port buffers      scan_in_*_buffer, scan_out_*_buffer     4       0.001  2       0.000
all                                                            5,523   1.133  11,062  12.138
=====================  ======================================  ======  =====  ======  ======

Checks
------

The script stops with an error on a row it cannot read, a missing table,
report or figure. This was tried on copies of the tile's table cut inside a
row and with a power replaced by text, and on a report without
clock_power_mw. The tiles at the top are counted at the tile's own figure,
not at the activity of each tile's position, and glitch power is left out at
both levels.
