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

