Integration notes
=================

The detector is delivered as the top level ``mlsd`` with 16 copies of the
hardened tile ``mlsd_tile``. Both levels are built by ``make`` from the
committed files into build/, which is not part of the repository.

Hand-off views
--------------

==========================  =================================  ====================
view                        tile (build/mlsd_tile/)            top (build/mlsd/)
==========================  =================================  ====================
layout                      final.gds                          final.gds, tiles merged
abstract                    views/mlsd_tile.lef                not built yet
timing                      views/mlsd_tile_SS.lib, _TT, _FF   not built yet
netlist                     final.v, views/mlsd_tile.v         final.v
parasitics                  written by the sign-off run        written by the sign-off run
constraints                 sdc/mlsd_tile.func.sdc, .shift     sdc/mlsd.func.sdc, .shift
==========================  =================================  ====================

Each timing view of the tile is written in a session with only its own corner
loaded, from a copy of the tile's functional constraints without
set_driving_cell, since a driver on the clock port would count into every
arc. The sign-off runs extract the parasitics afresh and keep them under
build/signoff/NAME/.

The top's abstract and timing views are not built, since the top is the last
level of this block. A chip that instantiates ``mlsd`` reads its netlist, its
layout and its constraints.

Tile boundary
-------------

Every tile port but core_clk and scan_en is registered at the tile edge.
The tile's functional port budgets are 700 ps of the 1,250 ps period on both
inputs and outputs, with a minimum of 0 ps, counted from the mean clock
arrival at the tile's registers (the specification's tile port budgets). Its
clock insertion delay is about 208 ps at SS and 123 ps at FF from the clock
pin, and the top's tree must balance its spine ranks against that delay, not
against the tile's clock pin.

All signal pins are on M5 on the spine edge of the tile. The supply pins are
the tile's M6 straps. A third of the M6 tracks over the tile, in four
horizontal bands, carries no tile metal, and the top may route there. The
abstract obstructs M1 to M5 everywhere and M6 outside the bands.

Supplies and drop
-----------------

The tile has one supply pair, VDD and VSS. Its own static drop is at most 1%
of 0.63 V, and the top's at most 2%, so that the two levels add up to at most
3%. The top feeds its M8 and M9 mesh over all its top straps. The bump pitch
of the package is not known to this block, so the top's drop is an estimate
until the chip feeds the mesh at its real bumps.

Scan
----

Top chains 2t and 2t+1 are tile t's two chains, chains 32 and 33 the top's
core chains and chain 34 the fabric chain. Each chain is clocked by one clock
and stays within one level, so no lockup latch is needed. ASAP7's scan flops
have only an inverted output, so a chain of an odd number of flops inverts
the shifted data: the 3,275-flop tile chains and the 239-flop fabric chain
invert, and the 1,610-flop core chains do not.

Resets
------

core_rst_n may be asserted asynchronously and is released through the core
reset synchronizer, and test_mode bypasses that synchronizer's first two
flops. fab_rst_n must be released synchronously to fab_clk, as AHB-Lite
requires, and held low for at least four fab_clk cycles. The interface
description gives what each reset does alone.
