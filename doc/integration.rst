Integration notes
=================

The detector is delivered as the hard block ``mlsd``, one for each receive
lane, with 16 copies of the hardened tile ``mlsd_tile`` inside it. Both levels
are built by ``make`` from the committed files into build/, which is not part
of the repository. The figures below come from run R1 (runs/).

Hand-off views
--------------

``make views`` builds every view of both levels from the final database of
each level, after the ECO stage. ``make check-views`` compares the abstracts
and timing views with the layouts (Checks of the views).

===========  ===============================  ===============================
view         tile (build/mlsd_tile/)          top (build/mlsd/)
===========  ===============================  ===============================
layout       final.gds                        final.gds, tiles merged
abstract     views/mlsd_tile.lef              views/mlsd.lef
timing       views/mlsd_tile_SS.lib, TT, FF   views/mlsd_SS.lib, TT, FF
netlist      views/mlsd_tile.v                views/mlsd.v
parasitics   views/mlsd_tile_SS.spef, FF      views/mlsd_SS.spef, FF
constraints  views/views.sdc (func)           views/mlsd.func.sdc, .shift.sdc
===========  ===============================  ===============================

Each timing view is written in a session with only its own corner loaded, so
that no view takes another corner's clock-to-output, and from the functional
constraints without set_driving_cell, since a driver on the clock port would
count into every arc. The kit has one set of extraction rules, so the slow and
fast parasitics are the same extraction. The SDC views are the project's
constraints without the port drivers, and they source the sign-off command's
helper for the mean clock arrival (``at_mean_arrival``).

The top's abstract has its signal pins on the west, east and south edges as
placed, and its supply pins on every M8 and M9 strap. It is closed on M1 to
M5 and M7 over the whole die, and on M6 outside the tiles' free bands. The M6
bands are open from the west edge of the die to the east edge (Free M6
bands).

Pin map
-------

==============================  =====  ======  ======================  =========================
ports                           edge   layer   span (um)               notes
==============================  =====  ======  ======================  =========================
eq_data[279:0], eq_valid        west   M4, M6  y 124.6 to 145.6        in the spine's height
fec_data[79:0], fec_valid       east   M4, M6  y 142.5 to 151.7        in the spine's height
core_clk                        south  M5      x 331.788               middle of channel 3
h*, fab_clk, fab_rst_n,         south  M5, M7  x 327.7 to 335.9        mouth of channel 3
core_rst_n
scan_in[34:0], scan_en          south  M5, M7  x 244.8 to 252.9        mouth of channel 2
scan_out[34:0], test_mode       south  M5, M7  x 410.6 to 418.8        mouth of channel 4
VDD, VSS                        top    M8, M9  2 um straps, 3 um step  nets alternate, M8 edge zones
==============================  =====  ======  ======================  =========================

Channel k lies between tile columns k and k + 1 of the lower row. The south
ports run up their channels to the spine, and no top signal crosses a tile.

Port timing
-----------

Port delays count from the mean clock arrival at the registers of the port's
clock. Every input is driven by BUFx2_ASAP7_75t_R and every output loaded with
10 fF. In shift mode every port has 4 ns on the 10 ns shift clocks.

=============================  ======  ============  =============  =========
ports                          clock   input delay   output delay   min delay
=============================  ======  ============  =============  =========
eq_data, eq_valid              core    450 ps                       0
fec_data, fec_valid            core                  600 ps         0
h*, fab_rst_n                  fabric  1,100 ps      1,100 ps       0
scan_in, scan_out 0 to 33      core    100 ps        100 ps         0
scan_in, scan_out 34           fabric  100 ps        100 ps         0
=============================  ======  ============  =============  =========

core_rst_n is bounded by set_max_delay of 1,250 ps with the clock latency
ignored and no hold check. The scan ports carry no function in the functional
mode, so their 100 ps only keeps their paths timed.

The clock arrivals at each level's own registers, from its clock pin, are
given below as the mean and the spread from the earliest to the latest
(run R1).

=========  =====  ===================  ===================
level      clock  mean, SS / FF        spread, SS / FF
=========  =====  ===================  ===================
tile       core   209.4 / 123.3 ps     25.6 / 17.0 ps
top        core   450.6 / 282.6 ps     33.0 / 16.1 ps
=========  =====  ===================  ===================

The top's tree balances its spine registers against the tiles' internal
insertion delay, which the tile's timing views state, and not against the
tile's clock pin.

Power
-----

The top has one supply pair, VDD and VSS (0.7 V typical, 0.63 V at the slow
corner). The chip feeds it on the top's M9 straps, 2 um wide at a 3 um step
with the nets alternating, running north to south. Below them M8 straps of
the same width and step run east to west, and M7 straps (0.544 um, 5.184 um
pitch a net) carry the supply to the spine's rails and to the tiles' M6
supply pins. In the two edge zones of M8, west of the first ground bump
column (x = 114 um) and east of the last power bump column (x = 549.5 um),
the net without a column has three rows in four (plan, Top grid). Every M8
and M9 strap is a supply pin of the top's abstract.

In the testbench's sustained workload (64 beats in 65 cycles) release 2.0's
detector draws 168.5 mW at TT, 9.22 mW of it in each tile (run S9; release
1.4 drew 240.0 mW with 13.70 mW a tile). The static drop is shared out as 1%
of the supply in the tile and 2% in the top. The sign-off run feeds the top
over every M9 strap, and gives 0.58% in the top and 0.45% in the tile.

Bumps
~~~~~

The package's bumps are modelled on the top's M9 straps, with no
redistribution layer between them. A bump is a 16 um square pad that feeds
every strap of its own net under it, two or three of them, at five points
along each. In a checkerboard the VSS bumps are offset from the VDD bumps by
half the pitch in both directions. The pattern is centred on the die and
moved in x onto the nearest VDD strap, at most 4.5 um. The tiles count with
their recorded power, which the top's configuration gives them. The
configurations are generated from the routed top by::

    python3 flow/bump_sources.py --pitch 207.36 --pitch 124.416

The 124.416 um pattern (88 um between neighbours, 15 bumps of each rail on
the die) is a step of ``make signoff`` (``signoff run
signoff/mlsd_bumps124.toml --only power,ir --out build/signoff/mlsd_bumps124``),
which fails the target when the command fails.

===================  ================  ================  ============================  ======
feed                 VDD               VSS               configuration                 run
===================  ================  ================  ============================  ======
every M9 strap       0.29% (2.0 mV)    0.58% (4.1 mV)    signoff/mlsd.toml             S9
bumps, 124.416 um    1.05% (7.4 mV)    1.64% (11.5 mV)   signoff/mlsd_bumps124.toml    S9
bumps, 124.416 um    1.54% (10.8 mV)   2.36% (16.5 mV)   release 1.4's current         R2
bumps, 207.36 um     5.43% (38.0 mV)   5.92% (41.5 mV)   signoff/mlsd_bumps207.toml    G3
===================  ================  ================  ============================  ======

Drops are shares of the 0.7 V typical supply at which the drop is analysed.
The 207.36 um figure (146.6 um between neighbours, 6 bumps of each rail) is
a recorded figure of run G3 on the same layout, run with ``--only power,ir
-j 4`` and not a step of the sign-off target.

With release 2.0's current the top holds its 2% share with bumps at 124.416 um
(run S9), and the rest of this section explains release 1.4's miss of 2.36%
on VSS, whose cause stands. The worst tile
is u_tile_8, at the west end of the lower row. The centred pattern leaves
114 um between the first ground column and the west edge (and as much
between the last power column and the east edge), and there the current
flows sideways to its bumps on M8 alone, since M7 and M9 run north to south.
M8 has 0.401 ohm per square and the deck's width and spacing rules let it
cover two thirds of the layer. The analysis also feeds each tile at the
middle of its pin bars, which adds 4.8 mV on VSS, where the nearest VSS
strap of M7 runs 2.8 um from that middle. Three grids were judged (runs G1
to G3), 2.25%, 2.89% and 2.36% on VSS.

No coarsest per-rail pitch at which the top holds 2% was found with this
grid. The edge zones are cut for the 124.416 um pattern, and at 114.048 um
and 103.68 um the outer columns move and the zones starve the net that needs
them (2.35% and 3.37% at worst, run record Top grid for bumps on the block). The drop follows the
distance from the outer columns to the die's edges more than the pitch. A
chip that puts its bumps on this block should place a bump column of each
net near the west and the east edge, or join each net's M9
straps above the block in a redistribution layer, so that the straps are fed
along their length as in the sign-off run.

Reset and bring-up
------------------

The two resets are independent, and each can be applied alone while the other
domain runs. fab_rst_n is released synchronously to fab_clk, as AHB-Lite
requires, after at least four fab_clk cycles and at least six core_clk cycles
low, and a transfer in the first
cycle after its release is accepted. core_rst_n may fall at any time and is
released through the core reset synchronizer, and fab_clk must keep running
from its fall until the end bound below. fab_clk must not stop while
fab_rst_n is high. At power-up both are held low
until both clocks run. The first beat after core_rst_n rises is sampled at the
fifth rising core_clk edge with core_rst_n high.

A core-register access in a window after a core reset is answered with ERROR.
Software waits past the end bound of that window, 18 core_clk cycles plus 3
fab_clk cycles after core_rst_n rises (24 core_clk cycles with the functional
clocks, the interface description, Access timing around resets), before its
first core-register access, and then sees no ERROR from that reset. The register map is in the interface description,
Registers.

A driver can read REVISION at 0x020 at any time, also in a core reset, to learn
the release. It reads 0x00000200 on release 2.0, 0x00000104 on release 1.4,
and 0 on releases 1.0 to 1.3,
where that offset is unmapped; on those a driver uses release 1.3's end bound,
which is the longest.

Test
----

The top has 35 scan chains. Chains 2t and 2t+1 are tile t's two chains, passed
through the top from its ports to the tile and back, chains 32 and 33 are the
top's core_clk chains and chain 34 its fab_clk chain. Each chain is clocked by
one clock and stays within one level, so no lockup latch is needed. ASAP7's
scan flops have only an inverted output, so a chain of an odd number of flops
inverts the shifted data.

==========  ======  =========  ===============  ================
chains      flops   clock      scan_in          scan_out
==========  ======  =========  ===============  ================
0 to 31     3,275   core_clk   scan_in[2t+k]    scan_out[2t+k]
32, 33      1,610   core_clk   scan_in[32, 33]  scan_out[32, 33]
34          239     fab_clk    scan_in[34]      scan_out[34]
==========  ======  =========  ===============  ================

scan_en high shifts every chain, and is held at 0 in the functional mode.
test_mode high makes core_rst_n bypass the first two flops of the core reset
synchronizer, so that the reset is controlled from the port during capture.
The only flops outside the chains are those two flops, the asynchronously
cleared pair of the core reset synchronizer, since no scan flop of the
library has an asynchronous clear. The tiles have no flop outside their
chains.

Free M6 bands
-------------

A third of the M6 tracks over every tile carries no metal of either level, in
four bands a tile. The top keeps them free from the west edge of the die to
the east edge, over the channels and margins too, for the neighbouring lanes'
sample and decision buses. The routed top of run R1 has no wire, via or
strap in them (floorplan check of the routed top).

=========  ===================  ==================
row        band (y, um)         free M6 tracks
=========  ===================  ==================
upper      215.456 to 225.184   152
upper      244.076 to 253.804   152
upper      272.696 to 282.424   152
upper      301.316 to 311.044   151
lower      15.926 to 25.654     152
lower      44.546 to 54.274     151
lower      73.166 to 82.894     151
lower      101.786 to 111.514   151
=========  ===================  ==================

Later changes
-------------

A functional change after the release is made as an ECO on the release's
routed top, and eco/README.rst gives the procedure. The change's RTL,
documents, testbench and sign-off configurations are a patch eco/NAME.patch,
which ``make eco-copy ECO=NAME`` applies to a copy of the committed files
beside the checkout. The gate-level change is a script eco/NAME.tcl on the
release's routed database, which edits the cells and nets that it finds by
query, places the new cells in fill or takes spare cells into use, and routes
the touched nets again. No start cell moves. The changed top is signed off in
the copy with a configuration of its own, which includes the same locked
limits, holds a [frozen] table whose start is the release's routed top and
sets its own goals on the cells added, removed and moved and the nets
rerouted.

Releases 1.2 to 1.4 were such changes, each on the routed top of the release
before it, from release 1.1's on: the counter clear (1.2), the write hold
after a short core reset with spare cells in both levels (1.3), and REVISION
in metal alone (1.4). Their function is now in the source, and release 2.0 is built from it. Release 1.4 stays buildable
from its commit, e090fa9: a checkout of that commit builds and signs it off
with ``make signoff``, in its change's copy beside the checkout.

Checks of the views
-------------------

``make check-views`` runs one session for each abstract and each timing view
of both levels, and ``make check-views-fault`` shows that it refuses a tile
abstract with one pin moved by 0.096 um and a tile timing view with one setup
arc 20 ps later. The abstract's size, pins, directions and pin shapes must
equal the database's exactly, the free M6 bands must be open and the closed
layers closed. Each timing view's setup and hold arcs are compared with the
routed level's timing at the same corner, from each input at no external
delay, and its clock-to-output arcs with the arrival at each output, with the
view's own constraints, extracted parasitics and propagated clocks. The
tolerance is 2 ps, or 0.5% of an arc over 400 ps. An output's tables count the
output pin's own capacitance, the port's wire inside the level, into the
load, as the parent's timer does, so the routed level is timed with the
table's load less that capacitance. In run R1 setup and hold agreed within
0.01 ps (0.8 ps at worst) and clock to output within 0.9 ps.

core_rst_n is not compared. The constraints bound it by set_max_delay with the
clock latency ignored, which a timing model cannot state, and the view gives
it a plain setup arc. The chip keeps the constraints' bound on that port.
