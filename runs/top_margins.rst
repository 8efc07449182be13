P3: south ports in the channels, closed margins and free M6 bands
=================================================================

The routed top of run S2 (commit 660d075, rebuilt here at 662fba3 with the
same layout scripts) was read for the nets that crossed the lower tiles. The
south ports were spread over 180 um of the south edge, most of them under
tiles 10 to 13, and the 6.48 um strips below and above the tile rows held
rows. Placement used the south strip as spare room: 1,034 cells stood there,
875 of them outside the channels. They were the port and slew buffers of the
scan inputs (127), of the tiles' scan outputs (44) and decision outputs (37),
of hwdata, haddr, eq_data and scan_en, and repair buffers of spine nets such
as the launch and rank registers of the sample bus, pushed out of the crowded
west end of the spine. Their wires climbed over the lower tiles on M7, and the
top's router also used the tiles' free M6 bands, which the tile's abstract
leaves open for the neighbouring lanes.

The fixes, in commit 4c82621:

* Each group of south ports enters at the mouth of one of the middle channels
  of the lower row (scan inputs and scan_en at channel 2, AHB, clocks and
  resets at channel 3, scan outputs and test_mode at channel 4), as the plan's
  floorplan intends.
* The south strip keeps rows only under those three mouths, 5.184 um either
  side, and the north strip none.
* The router keeps out of the free M6 bands from the west edge of the die to
  the east edge, and off M7 over the tiles. The obstructions are removed
  after routing, so the layout and the top's abstract leave the bands open.
* Placement repair keeps 10% of the slew limit in hand, since the routed
  wires to the tile inputs came out up to 6% slower than their estimates.

=============================================  ============  ============
figure (floorplan check of the routed top)     before (S2)   after (P3)
=============================================  ============  ============
cells in the south strip, placed               1,034         571
of them outside the channel mouths, placed     875           0
cells in the south strip, routed               678           400
of them outside the channel mouths, routed     573           0
M7 signal wire over the lower row              44,952 um     0
nets crossing the lower row on M7              514           0
top nets in the free M6 bands                  341           0
setup slack at placement, ideal clocks         +66.8 ps      +84.9 ps
setup slack, SS, extracted                     +149.0 ps     +141.1 ps
hold slack, FF, extracted                      +5.6 ps       +11.8 ps
=============================================  ============  ============

Slack is the flow's own, on its extraction, after the ECO stage for P3. The
8 ps of setup lost after routing is on the spine's own paths, which now have
only the spine for their buffers. The check of the routed top fails on the
layout of S2 (bands and south strip) and passes on P3:

::

    FAIL  free m6 bands: 8 bands with 1212 tracks across the die, 341 top nets in them, such as net10627
    FAIL  south strip: 678 cells below the lower row, 573 outside the mouths of channels 2, 3, 4
    m7 over the lower row: 44952.0 um of signal wire on 514 nets

    pass  free m6 bands: 8 bands with 1212 tracks across the die, 0 top nets in them
    pass  south strip: 400 cells below the lower row, 0 outside the mouths of channels 2, 3, 4
    m7 over the lower row: 0.0 um of signal wire on 0 nets

The pictures are runs/images/mlsd_final_s2.png (before) and
runs/images/mlsd_final_p3.png (after). In the second, the south nets climb
channels 2, 3 and 4, and a few scan nets run along the south strip to
channels 1 and 5.

ECO stage
---------

The routed database now passes through a scripted ECO stage (commit 9f89a26).
Its first form called the router's whole design repair, which on extracted
wires resized 2,089 cells and added 2,963 buffers for 5 slew violations, cost
33 ps of setup and left about 2,000 routing violations after eight passes of
the router. It was replaced by a repair of the overloaded nets alone: a
stronger driver of the same function, or a buffer where none is left, then
setup and hold repair and the touched nets routed again. A net that a round
has resized and that is still over its limit after routing gets a buffer in
the next. On P3 the first round met 21 slew violations at the tile
inputs and in the west end of the spine (up to 6% over), gave 10 drivers a
larger size and 3 nets a buffer, and routed 126 nets again. The second round
found nothing to repair. The tile needed no repair.
