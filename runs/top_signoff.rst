S2: whole sign-off of the top
=============================

The whole sign-off of ``mlsd`` ran three times on the routed top, each after
the tile's SIGNOFF PASS of S1, which the levels check needs.

First run: static drop and the layout stream
--------------------------------------------

The first run (commit 7bd671e) failed two checks and was stopped during its
DRC.

::

    FAIL  ir           1 of 2 items passed, 677 s
            fail drop/VSS: 2.0291 % (at most 2), 14.2 mV at u_tile_2 (207.36, 263.058)
    FAIL  lvs          2 of 7 items passed, 1065 s
            fail gds/wires: 10913336 wires, vias or pins of the database are
            missing from the GDS: on M1 at 330.264 1.080 um, ...
            fail ports: 533 of 533 ports lack their label on their pin

The drop was 14.0 to 14.2 mV at every one of the 16 tiles and at most
5.6 mV anywhere in the spine, so it lay in the joints between the top's M7
straps and the tiles' M6 supply pins and not in the mesh. The M7 pitch was
halved from 10.368 to 5.184 um, which doubles those joints.

The layout stream had read the first layer map of the platform's layout
technology, an empty one that belongs to another reader, so every layer of
the top went to a default number. The stream now reads the map from the
LEF/DEF reader's own settings, as the tile's stream does.

Second run: V6 spacing in the spine grid
----------------------------------------

The second run (commit 9683894) passed 28 checks, the static drop among
them, and failed only DRC.

::

    FAIL  drc          3 of 4 items passed, 1904 s
            fail rule/V6.S.1-2-3: 140875 of 'Min. spacing between V6 : 45nm'
            at (282.31, 133.38) in mlsd, ...; stock blocks have none

The markers lay in the spine, in the via stacks from the M2 rails to the M7
straps, which were made at pdngen's default cut pitch. The stack now takes the
0.078 um cut pitch that the joints onto the tiles already had. A spacing
check of V6 alone on the rebuilt layout (KLayout, 45 nm, the whole die) went
from 305,235 markers to 0, and the platform's deck on a 10 um clip at the
first marker showed no V6 marker.

==========================  ==============  ==============
figure                      second run      rebuilt
==========================  ==============  ==============
setup slack, SS             +162.4 ps       +149.0 ps (flow)
hold slack, FF              +11.7 ps        +5.6 ps (flow)
static drop, top            under 2%        see the third run
V6 spacing markers          140,875         0 (own check)
==========================  ==============  ==============

Third run: SIGNOFF PASS
-----------------------

The third run (commit 660d075, 14 cores, about 32 minutes) passed every
check that applies and wrote the top's figures to runs/signoff.csv. The
bench had its twelfth run (ties) by then.

::

    PASS  bench        16 of 16 items passed, 254 s
    PASS  gatesim      24 of 24 items passed, 257 s
    PASS  coverage     3 of 3 items passed, 283 s
    PASS  lvs          7 of 7 items passed, 449 s
    PASS  ir           2 of 2 items passed, 630 s
    PASS  mutants      2 of 2 items passed, 1108 s
    PASS  drc          3 of 3 items passed, 1514 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS mlsd: 29 passed; not applicable: frozen, antenna, rebuilt,
      faults, record

==============================  ======================
figure                          value
==============================  ======================
setup slack, worst corner       +164.5 ps (SS)
hold slack, worst corner        +5.4 ps (FF)
clock insertion delay, SS       456 ps
clock skew                      24.0 ps
port register skew              12.1 ps
power, sustained workload       240.5 mW, tiles included
static IR drop                  1.52% (limit 2%)
==============================  ======================

The static drop is fed over the top's M9 straps with ideal supplies, since
the package's bumps are not known to this block (integration notes).

Flat timing and level figures (F1)
----------------------------------

``make flat-timing level-figures`` on the same layout, with the 16 routed
tiles and their parasitics linked into the top::

    func  SS  setup wns    50.2  hold wns   30.5  into tiles 284.0 / 174.0  out of tiles 360.7 / 153.2  pass
    func  FF  setup wns   393.5  hold wns    6.4  into tiles 740.0 / 76.7   out of tiles 808.8 / 52.6   pass
    shift SS  setup wns   860.1  hold wns   30.5  pass
    shift FF  setup wns  1056.5  hold wns    6.4  pass
    4 passed, 0 failed
    top   static drop, both levels       2.22 %       limit at most 3 %        pass
    6 passed, 0 failed

The scan shift check (37 chains) and the four-state check after reset were
run on the routed netlists of commit 6a785d7 and have not been rerun on
this layout, whose changes were to the supply grid and the layout stream
only.
