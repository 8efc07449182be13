P2: top clock trees and routing
===============================

The top P1 was taken through its clock trees and routing with the routed
tile views of T2.

core_clk enters at the middle of the south edge, climbs the middle channel of
the lower row and runs along the spine as a balanced trunk to eight column
taps. The tiles and the two clock gates of the adaptation unit hang on
buffers beside the taps, and delay buffers bring every branch to within
10 ps of the latest. The trunk is balanced to the tile's internal insertion
delay of 199 ps at SS, read from the tile's timing view, not to its clock
pin.

=====================================  ===============  ================
figure                                 SS               FF
=====================================  ===============  ================
register insertion delay, mean         433.7 ps         270.6 ps
register insertion delay, spread       24.2 ps          16.0 ps
registers at ports from the mean       -7.3 to +9.1 ps  -2.8 to +11.2 ps
setup slack, func, extracted           +132.3 ps        +392.2 ps
hold slack, func, extracted            +40.3 ps         +14.0 ps
setup slack, shift, extracted          +868.0 ps        +1062.3 ps
=====================================  ===============  ================

The first routed build passed all fourteen checks of a sign-off run of the
timing and layout groups, but held the core_rst_n removal check at the reset
synchronizer to +0.45 ps at FF in the shift mode. The functional constraints
do not check hold on core_rst_n, so the flow never repaired that path. The
clock tree and routing stages now load the shift constraints as a mode of
their own and repair hold in both modes, which took that check to +48.9 ps
for 23 ps of setup at SS. The rebuilt layout has not been through sign-off
yet.

Global routing uses 12.8% of the tracks. 627 horizontal gcell edges on M2, M4
and M6 exceed the capacity left after the 25% reserve, by 773 tracks in all,
along the lower spine edge at the west exit and at the two rank columns. All
of them have free tracks, and the detailed route ended with 0 violations.

The power figure of that run, 19.7 mW, and its static drop of 0.72% leave out
the tiles, because the tile's own run gave no power.
