P1: top trial synthesis and placement
=====================================

The first synthesis of ``mlsd`` with ``mlsd_tile`` as a black box, then the
floorplan with the 16 tiles as macros (views written from the placed tile
T1, one corner a session), the power grid, the scan-flop swap and placement
with ideal clocks.

The top's own logic is 8,917 cells and 3,461 flops after synthesis, against
the plan's estimate of about 14,000 (36% under). Placement adds 7,733 repair
buffers, mostly for slew on the 280-bit sample bus and its fanout to 16
tiles, which gives 17,245 placed cells of its own without taps, under the
ceiling of 28,000.

==========================  =====  =====
unit                        cells  flops
==========================  =====  =====
sample spine                2,527  1,556
adaptation                  1,870  589
AHB slave and shadows       996    233
decision tree               820    408
scheduler                   684    248
core registers              532    249
output stage                451    164
synchronizers               27     14
==========================  =====  =====

The die is 663.552 x 326.97 um, with a column pitch of 82.944 um (48 x 1.728
um), channels of 10.368 um and an 85.05 um spine. The worst setup slack at SS
is +95 ps, on the adaptation unit's LMS adder chain
(``u_adaptation.product_2[2]`` to ``direction_p2[0]``, 1,087 ps of mostly full
adders), followed by the fec outputs at +91 to +125 ps. In shift mode setup
slack is +931 ps and hold +44 ps with ideal clocks. A trial global route had
no overflow, with the fullest gcell at 114% along the lower tiles' pin edge.
The static drop of the top's own logic is 0.98% at 19 mW. Nothing was routed.
