S4 and R2: the record and release 1.1
=====================================

Release 1.1 changes only the top's M8 and M9 grid and the trim of its M7
straps (runs G0 to G3, run record Top grid for bumps on the block). The
tile's layout, views and record are those of release 1.0.

S4: the record
--------------

S4 ran ``signoff run signoff/mlsd.toml -j 11 --record`` at commit 512a09b on
the routed top of the flow in the working build, in 55 minutes. The tile's
record stayed that of S3, since the tile did not change::

    SIGNOFF FAIL mlsd (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The level check failed because that build held no sign-off run of the tile,
and for the same reason the power check counted each tile at 0 W, so the
top's power figure (20.8 mW) and its static drop (0.30%) left the tiles out.
The top's configuration now gives the tile the 13.70 mW of its recorded run
(``power.macro_mw``, as the bump configurations did before), and ``--only
power --record`` wrote the power figure again, 240.0 mW (commit 8606222).
The other figures are S4's.

=============================  ===========  ===========
figure                         top R1       top S4
=============================  ===========  ===========
setup slack, SS                +154.1 ps    +169.6 ps
hold slack, FF                 +10.7 ps     +10.2 ps
setup slack, shift, SS         +830.6 ps    +897.8 ps
power, TT                      240.9 mW     240.0 mW
cell area                      3,070.6 um2  2,791.7 um2
placed cells                   21,868       19,984
wire length                    1,159,620    1,156,125
mutants, all and control       28/30 15/20  28/30 15/20
router violations              0            0
deck markers not judged        655,498      1,014,336
=============================  ===========  ===========

The top's paths are as in release 1.0, and the placement and routing
differ only as the new M8 rows move the placer's routing estimate. The
repair before routing added fewer buffers (1,884 fewer cells). The deck's
unjudged markers grow with the M8 and M9 shapes.

R2: release 1.1
---------------

R2 ran ``make release SIGNOFF_CORES=14`` at commit 8606222 in a fresh clone
beside the locked limits, with build/ linked to an empty folder. The flow's
stages had been built there from that empty folder at commit 512a09b, while
S4 ran, and the record commit changed none of their inputs, so make found
them current and started with the tile's sign-off::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    === bumps at 124.416 um
    FAIL  ir           1 of 2 items passed, 1193 s
            fail drop/VSS: 2.3551 % (at most 2), 16.5 mV at u_tile_8 (41.472, 63.912)
    SIGNOFF FAIL mlsd_bumps124 (not signed off): 1 passed; failed: ir
    === check-floorplan     11 passed, 0 failed; 26 passed, 0 failed
    === check-routed        3 passed, 0 failed
    === check-views         289 passed, 0 failed
    === check-views-fault   moved pin and late arc refused
    === scan-sim            37 passed, 0 failed
    === xcheck              14 passed, 0 failed
    === flat-timing         4 passed, 0 failed
    === level-figures       6 passed, 0 failed

Both levels are signed off. The bump step failed on VSS (VDD 1.54%), as in
run G3, so make ended with an error. The run took 92 minutes. Flat timing
gave worst setup +50.2 ps and worst hold +10.0 ps, and the level figures
0.71% + 0.86% = 1.57% of static drop over both levels with every M9 strap
fed.

The lock check passed at both levels, and the record check found every figure
within 2% of the record (S3 for the tile, S4 for the top). The routed top of
the clone is the one of S4 (the same DEF, byte for byte), and its figures are
those of S4 with the power recorded again. With every M9 strap fed the top
drops 0.43% on VDD and 0.86% on VSS (1.10% and 1.52% in release 1.0).

What the sign-off command left out or estimated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The notes of each level's report in R2, as the command gives them, but for
the mutant survivors, which the testbench notes list with their reasons.
The tile::

    bench: tested through a level above, as mlsd_tb.dut.u_tile_0, mlsd_tb.dut.u_tile_1, mlsd_tb.dut.u_tile_2, mlsd_tb.dut.u_tile_3, mlsd_tb.dut.u_tile_4 and 11 more
    equiv: compared only with scan_en = 0
    equiv: outputs not compared: scan_out[0], scan_out[1]
    rtl: compared only with scan_en = 0
    rtl: outputs not compared: scan_out[0], scan_out[1]
    rtl: not a full proof: 2029 of 19677 compare points rest on 20000 random cycles (u_engine_0.u_acs.decision[0], u_engine_0.u_acs.decision[1], u_engine_0.u_acs.decision[2] and 2026 more)
    crossings: mode shift only shifts scan chains, and was not searched
    crossings: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    frozen: the configuration freezes nothing
    macros: the layout holds no macro
    routing: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    antenna: the kit has no antenna rules
    power: activity comes from a run without cell delays, so glitch power is left out
    ir: static, with ideal supplies: VDD over its 8 pin shapes on M6; VSS over its 8 pin shapes on M6
    drc: the deck ran on 36 of the die's 96 windows; --seed draws others
    drc: 12863 markers lie in 10 rules that stock blocks break too, and are not judged
    lvs: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    corners: one set of RC rules serves the slow and the fast corner
    electrical: neither Liberty nor the SDC limits fanout
    rebuilt: no [[rebuilt]] view is listed
    levels: no macro is a hardened block with a gds and no netlist
    faults: no [[fault]] is listed for this run

The top::

    size: cells inside mlsd_tile are not counted
    equiv: compared only with scan_en = 0, test_mode = 0
    equiv: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 30 more
    rtl: compared only with scan_en = 0, test_mode = 0
    rtl: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 30 more
    rtl: not a full proof: 9 of 15506 compare points rest on 20000 random cycles (u_adaptation.product_1[10], u_adaptation.product_1[6], u_adaptation.product_1[7] and 6 more)
    structure: unread inputs that are listed: 18
    crossings: mode shift only shifts scan chains, and was not searched
    crossings: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    crossings: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    frozen: the configuration freezes nothing
    routing: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    antenna: the kit has no antenna rules
    power: activity comes from a run without cell delays, so glitch power is left out
    power: the power of mlsd_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    ir: static, with ideal supplies: VDD over its 110 pin shapes on M9; VSS over its 110 pin shapes on M9
    drc: the deck ran on 443 of the die's 2211 windows; --seed draws others
    drc: 1014336 markers lie in 17 rules that stock blocks break too, and are not judged
    lvs: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    lvs: traced to their pins, and not checked inside: mlsd_tile
    corners: one set of RC rules serves the slow and the fast corner
    slack: timed by the project's Liberty views as given, not flat: mlsd_tile
    electrical: neither Liberty nor the SDC limits fanout
    rebuilt: no [[rebuilt]] view is listed
    faults: no [[fault]] is listed for this run


S3 and R1: the closing sign-off and release 1.0
===============================================

Both runs start from a clean clone with build/ linked to an empty folder, and
run ``make`` from the synthesis of the tile to the project's own checks in
one command. S3 writes the record of figures that the release bars compare
against, and R1 is the release run itself.

S3: the record
--------------

The first attempt at commit dfffc5a ran ``make release`` with the recording
option too, and the sign-off command refused both levels at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its layouts and the own checks were kept, all of which passed but the level
figures, which need the two sign-off reports. ``make signoff
SIGNOFF_OPTIONS=--record`` then ran in the same clone at the same commit, on
the layouts that the attempt had built from the empty folder, in 62 minutes::

    SIGNOFF PASS mlsd_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mlsd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    === check-floorplan     11 passed, 0 failed; 26 passed, 0 failed
    === check-routed        3 passed, 0 failed
    === check-views         289 passed, 0 failed
    === check-views-fault   moved pin and late arc refused
    === scan-sim            37 passed, 0 failed
    === xcheck              14 passed, 0 failed
    === flat-timing         4 passed, 0 failed
    === level-figures       6 passed, 0 failed

The lock check had nothing to judge in that clone, whose parent folder holds
no copy of the locked limits, so R1 ran in a clone beside them. The release
target no longer records (commit e9af1fa).

=============================  ===========  ===========  ===========  ===========
figure                         tile S1      tile S3      top S2       top S3
=============================  ===========  ===========  ===========  ===========
setup slack, SS                +62.5 ps     +62.5 ps     +164.5 ps    +154.1 ps
hold slack, FF                 +9.1 ps      +9.1 ps      +5.4 ps      +10.7 ps
setup slack, shift, SS         +5,715 ps    +5,715 ps                 +830.6 ps
power, TT                      13.70 mW     13.70 mW     240.5 mW     240.9 mW
static drop                    0.71%        0.71%        1.52%        1.52%
synthesized cells              32,863       32,863       8,940        8,940
placed cells                   37,919       37,919                    21,868
mutants, all and control       26/30 19/20  30/30 19/20  28/30 15/20  28/30 15/20
router violations              0            0            0            0
=============================  ===========  ===========  ===========  ===========

The top lost 10.4 ps of setup against S2, all of it on the spine's own paths,
whose repair buffers now stay in the spine (P3), and gained 5.3 ps of hold.
The tile's layout is that of S1, and its ECO stage found nothing to repair.
The tile's residual mutant, a survivor in S1, is caught by the new residual
run. The synthesized total is 534,711 cells and the placed total 628,572
(16 x 37,919 + 21,868).

Flat timing of the top with every tile's routed netlist and parasitics, one
session a mode and corner:

::

    func  SS  setup wns    50.2  hold wns   34.1  into tiles 293.4 / 173.1  out of tiles 316.4 / 146.4  pass
    func  FF  setup wns   410.5  hold wns   10.0  into tiles 718.9 / 79.2   out of tiles 760.8 / 53.8   pass
    shift SS  setup wns   811.7  hold wns   34.1  pass
    shift FF  setup wns  1021.7  hold wns   10.0  pass

The level figures give 0% SLVT at both levels, 34.0% of the M6 tracks free
over the tile with no tile net in them, 10.368 um channels, and 0.71% + 1.52%
= 2.23% of static drop over both levels against 3%. The ECO stage of the top
made one round of repair, 10 stronger drivers and 3 buffers for 21 slew
violations at the tile inputs and in the west end of the spine, and found
nothing in the second round.

R1: release 1.0
---------------

The first attempt at R1 (commit e9af1fa) passed the tile and was stopped in
the top's sign-off, 487 s in, when the machine ran out of memory with a CI
check running beside it; the kernel ended the sign-off command's own process.
R1 was then run again alone, in a fresh clone with an empty build folder,
beside the locked limits, with ``make release``::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    === check-floorplan     11 passed, 0 failed; 26 passed, 0 failed
    === check-routed        3 passed, 0 failed
    === check-views         289 passed, 0 failed
    === check-views-fault   moved pin and late arc refused
    === scan-sim            37 passed, 0 failed
    === xcheck              14 passed, 0 failed
    === flat-timing         4 passed, 0 failed
    === level-figures       6 passed, 0 failed

The lock check passed at both levels, and the record check found every figure
within 2% of S3's. The layouts are those of S3, since the flow repeats exactly
at its fixed thread counts, and so are the figures above. The release bars
found nothing open. The run took 81 minutes.

