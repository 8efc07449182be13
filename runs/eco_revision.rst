REVISION register in metal (runs B3, E4, S7, R5)
================================================

Release 1.4 adds REVISION at 0x020, which reads 0x00000104 (major 1, minor
4), so that a driver can tell the release apart (the interface description,
Registers). It is the first change made from spare cells: release 1.3's
changed top keeps every cell, fill included, in its place, and 11 of its
spare cells are wired into the AHB slave's read path. The tile is release
1.3's spared tile, unchanged.

Bench (run B3)
--------------

The ahb run of the bench gained the REVISION cases (the testbench notes). On
release 1.3's RTL, with the new bench, it fails at the first read of 0x020,
where 1.3 answers as for an unmapped offset::

    BENCH FAIL REVISION: 0x020 gave 00000000 resp 0 after 0 wait states, expected 00000104 OKAY at once (cycle 87, 110370)
    ERROR: tb/mlsd_tb.sv:164: REVISION: 0x020 gave 00000000 resp 0 after 0 wait states, expected 00000104 OKAY at once
    BENCH FAIL stopping after 10 failures

On the change it passes, in 4,125 cycles (3,435 before) and 0.7 s. The
core_reset and fabric_reset runs pass unchanged. The change's planted fault
(REVISION decoded at 0x024) fails the ahb run at the same read, and so does
a value with bit 0 set (0x00000105), planted by hand in a scratch copy.

Gate-level change (run E4)
--------------------------

``eco/revision.tcl`` on release 1.3's changed routed top. Each tap, spare and
gate is in the plan (the ECO notes, revision); the script found the same ones
by query:

===============================  ==========================================
item                             figure
===============================  ==========================================
spare cells taken into use       11: 7 of spare_g14, 4 of spare_g15
cells added, removed, resized    0, 0, 0, and 0 moved; fill untouched
nets touched                     29: 11 new, 14 tapped, 2 D nets, 2 tie nets
inputs that left the tie nets    26
longest new wire to a tap        18.4 um (haddr[5]), none over the 80 um
                                 reach, so no repeater
new paths, setup at SS           +633.0 ps, hsize[1] to hrdata[8]
new paths, hold at FF            +123.6 ps, haddr[4] to hrdata[2]
worst setup, func SS             +156.6 ps before and after (the script's
                                 own extraction)
worst hold, func FF              +10.5 ps before and after
slew, capacitance, fanout        0 violations
===============================  ==========================================

The detailed router found 16 violations in its first pass around the new
wires (metal and cut spacing on M2 to V6), 2 in the next two, and none after
the fourth. To clear them it moved 12 neighbours, so 41 nets differ from
the start (a comparison of the two DEF files, and the sign-off's figure
nets_rerouted in a partial run): the 29 touched and _0006_, _0022_, _0367_,
_1797_, net10788, net10917, net11088, net11998, net14933, net14935, net6711
and net6815. The goal is 45.

What failed on the way: the first attempt stopped at the query, since it
followed the hreadyout input of the transfer AND4 back through an input
buffer to a port with no driver. The second stopped at the reach check, as
haddr[4]'s true tree has ended at the south edge since release 1.2's change,
128.5 um from the spare; the decode takes haddr[4] inverted from release
1.2's inverter beside the slave instead. The third ran through.

The first RTL of the change loaded REVISION in a branch of the read decode.
The sign-off's equiv check then found 30 hrdata registers whose next state
differs from the synthesized netlist, and the equivalence tool's job ended
inconclusive (its budget spent, exit 2), which fails. With the registers free, a transfer to 0x020 in the wait state of a
core-register read (hreadyout low, so never reached) replaces the shadow's
value in that RTL, while the gates OR the constant into it. The RTL now ORs
the REVISION read into the read data, as the gates do, which is the same
function in every reachable state; both proofs pass on it.

Record (run S7)
---------------

S7 began as ``make signoff SIGNOFF_OPTIONS=--record SIGNOFF_CORES=14`` in the
working build at commit a93bbc4. The spared tile passed and was recorded::

    SIGNOFF PASS mlsd_tile_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

with its goals as in release 1.3 (192 cells added, 0 removed, 0 moved, 46 nets
rerouted) and every recorded figure equal to release 1.3's. The top's run was
then killed by the kernel for want of memory, since a trial of the CI script
ran on the same machine, and the make went on to the bump step, which gave
release 1.1's listed VSS miss (2.3557%, 16.5 mV at u_tile_8). The own checks
then showed that the gate-level stage was redone at every step: the script
had copied release 1.3's scan chain file, which kept its date, so the group
of outputs was never newer than its stamp. Commit 20287d1 writes the file
anew. The stage, run again, gave a DEF of the same size and the same report.

The top's sign-off was then run by itself, ``signoff run
signoff/mlsd_revision.toml --record -j 14`` in the copy made from commit
20287d1, in 73 minutes::

    SIGNOFF PASS mlsd_revision: 31 passed; not applicable: antenna, rebuilt, record

    frozen  ports, pins, pin_order, outline, placement, base_layers: 0 changes each
    goals   cells_added 0 (at most 0); cells_removed 0 (at most 0); cells_resized 0
            (at most 0); cells_moved 0 (at most 0); nets_rerouted 41 (at most 45)
    faults  revision_decode: caught by bench:run/test=ahb: BENCH FAIL REVISION: 0x020
            gave 00000000 resp 0 after 0 wait states, expected 00000104 OKAY at once
            clear_decode: caught by bench:run/test=ahb; reset_hold: the command
            exited with 2 and printed 'FAIL reset_pulses write CTRL'
    levels  mlsd_tile: build/signoff/mlsd_tile_spares/report.json says PASS

=============================  ===================  ===================
figure                         tile / top R4        tile / top S7
=============================  ===================  ===================
setup slack, SS                +62.5 / +169.6 ps    +62.5 / +169.7 ps
hold slack, FF                 +9.1 / +10.2 ps      +9.1 / +10.2 ps
power, TT                      13.6997 / 240.05 mW  13.6997 / 240.05 mW
cell area                      5,191.8 / 2,925.9    5,191.8 / 2,925.9 um2
synthesized cells              32,863 / 8,937       32,863 / 8,989
nets rerouted against start    46 / 975             46 / 41
=============================  ===================  ===================

Power is unchanged within the record's six digits, as the new gates switch
only on REVISION reads. The top's cell area counts the spares, used or not,
so it is unchanged too. The patched RTL synthesizes to 52 more cells than
release 1.3's, the decode and the OR of the constant. The top's rows in
runs/signoff.csv are this run's record, and the tile's rows are those of the
tile's part of S7.

The own checks ran after the top's sign-off, on the changed top and the
spared tile, and all passed: floorplan 11 and 26, with the 11 used spares
named and counted as cells (1,077 unused spare cells and 136 unused spare
flops apart in the top); routed top 3; views 289, with the view check's two
planted faults refused; scan shift 37 chains; four-state 14; flat timing 4
sessions; level figures 7 (tile power 13.6997 mW as recorded, static drop
0.71% + 0.86% = 1.57%); the equivalence tool's proof of the changed top
against the patched RTL (EQUIVALENT, kept from its run on the same netlist,
whose content stamp was unchanged) and of the spared tile; the
saturated-counter run and the reset-pulse run in the copy. The release run
from a clean clone is R5, below.

Release run (run R5)
--------------------

R5 ran ``make release SIGNOFF_CORES=14`` at commit e090fa9 in a fresh clone
beside the locked limits, build/ linked to an empty folder, as one
uninterrupted run with nothing else running on the machine. It took 135
minutes (build of both levels and the three changes 12, tile sign-off 20, top
sign-off 69, bump step 24, own checks 10) and ended with exit 0; the build
folder held 23 GB at its end. Its verdicts::

    SIGNOFF PASS mlsd_tile_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_revision: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PARTIAL mlsd_revision_bumps124 (not signed off): 1 passed; open: ir
        fail drop/VSS: 2.3557 % (at most 2), 16.5 mV at u_tile_8 (41.472, 63.912)

Both levels passed with the release bars, and the record check found each
figure as recorded in S7 (19 of 19 for the tile, 21 of 21 for the top). The
bump step's miss is the one listed in signoff/pending; VDD passed. Excerpts of
the checks that judge the change::

    top   frozen  ports, pins, pin_order, outline, placement, base_layers: 0 changes each
    top   goals   cells_added 0 (at most 0); cells_removed 0 (at most 0);
                  cells_resized 0 (at most 0); cells_moved 0 (at most 0);
                  nets_rerouted 41 (at most 45)
    top   faults  revision_decode: caught by bench:run/test=ahb: BENCH FAIL REVISION:
                  0x020 gave 00000000 resp 0 after 0 wait states, expected 00000104
                  OKAY at once; clear_decode: caught by bench:run/test=ahb;
                  reset_hold: the command exited with 2 and printed
                  'FAIL reset_pulses write CTRL'
    top   levels  mlsd_tile: build/signoff/mlsd_tile_spares/report.json says PASS
    tile  frozen  ports, pins, pin_order, outline, placement: 0 changes each
    tile  goals   die_area_um2 8308.5 (at most 8309); cells_added 192 (at most 192);
                  cells_removed 0 (at most 0); cells_moved 0 (at most 0);
                  nets_rerouted 46 (at most 60)

=============================  ===================  ===================
figure                         tile / top S7        tile / top R5
=============================  ===================  ===================
setup slack, SS                +62.5 / +169.7 ps    +62.5 / +169.7 ps
hold slack, FF                 +9.1 / +10.2 ps      +9.1 / +10.2 ps
power, TT                      13.6997 / 240.05 mW  13.7 / 240.05 mW
cell area                      5,191.8 / 2,925.9    5,191.8 / 2,925.9 um2
synthesized cells              32,863 / 8,989       32,863 / 8,989
nets rerouted against start    46 / 41              46 / 41
mutants killed, top            not read             28 of 30, 15 of 20
=============================  ===================  ===================

The top's mutant figures are from R5's report (93.3% and 75.0%); its seven
survivors and the tile's one (control 101) are those listed in the testbench
notes, Mutants. The tile's power is shown as the sign-off
summary rounds it; the level figures read 13.6997 mW from the record.

The own checks ran after the sign-off in the same run, on the changed top and
the spared tile, and all passed: floorplan 11 and 26, with the 11 used spares
named and counted as cells (20,099 top cells, 1,077 unused spare cells and
136 unused spare flops apart); routed top 3; views 289, with the view check's
two planted faults (a moved pin, a setup arc 20 ps later) refused; scan shift
37 chains; four-state 14; flat timing 4 sessions (func at SS: setup +50.2 ps,
hold +31.6 ps; func at FF: hold +10.0 ps); level figures 7 (tile power
13.6997 mW in the top's configuration as in the record, static drop 0.71% +
0.86% = 1.57%); the equivalence tool's proofs of the changed top against the
patched RTL and of the spared tile against the tile's RTL, both EQUIVALENT;
the saturated-counter run; the reset-pulse run, 752 of 752 cases. The layout
pictures of both levels that the run made are byte for byte those in
doc/images.
