Changes after the release
=========================

A functional change after a release is made as an ECO on the routed top of
the release before it. The release's RTL, constraints, flow scripts and configurations stay as
they are, so that ``make`` still rebuilds the release's routed top unchanged.
Each change NAME has two files here:

==================  ==========================================================
file                content
==================  ==========================================================
NAME.patch          RTL, specification, interface, model, testbench and the
                    change's sign-off configurations, made with ``git diff``
                    from the patched copy of the change before
NAME.tcl            the gate-level change on the release's routed top
==================  ==========================================================

``make eco-copy ECO=NAME`` applies the patches of every change up to NAME, in
turn, to a copy of the committed files
beside the checkout (its folder is the checkout's name followed by ``-NAME``),
so that the sign-off command's lock check finds the same locked limits there
as in the checkout. The copy's build folder lies in this build, under
build/eco/NAME, and takes the tile and the libraries of this build through
links. The tile is signed off again in the copy, since the top's bench tests it
where it stands, so that its run is of the patched RTL. ``release`` there is the release's routed top,
the start of the change.

================  ============================================================
target            result in build/eco/NAME/mlsd
================  ============================================================
eco-synth         the patched RTL synthesized as the release's was, which the
                  equivalence checks compare with
eco-change        the changed routed top (final.odb, .def, .v, .spef), its
                  scan chains and eco_report.txt
eco-gds           its stream and picture
eco-views         its hand-off views
equiv-eco         the changed top proved equal to the patched RTL
eco-bench         the copy's lock, design and bench checks, as CI runs them
eco-saturation    the patch's own bench runs outside the sign-off bench
================  ============================================================

``make signoff`` builds the latest change and signs off the tile and the
changed top, whose views ``make views`` gives as the hand-off.

The gate-level change
---------------------

The script reads the release's routed database and changes its netlist as an
ECO engineer would by hand. Every cell and net that it edits is found by query
(a register by its RTL name, the multiplexer in front of its D pin, the
buffer tree of an input port) and named in eco_report.txt. Releases 1.2 and
1.3 had no spare cells to use, so those changes are all-layer ECOs. Each new cell takes the fill
in the nearest run of free sites to the cells on its nets, and the rest of
that run is filled again. No start cell moves. The router's M6 and M7
obstructions of the release are put back, the global routes of the touched
nets are redone incrementally, their wires are destroyed, and the detailed
router routes them again. New flops join a scan chain next to the register bit
that they were cloned from. The changed top is then extracted and timed at
both corners in both modes, and its electrical limits are checked. A net that
the change makes too long gets repeaters in the script itself, so that no
other net is repaired.

counter_clear
-------------

A write to DROPS or LATE sets that counter to zero (the interface description,
Registers). The gate-level change is:

============================  ===================================================
block                         change
============================  ===================================================
AHB slave, address decode     the buffered haddr[4] is gated with
                              NAND(hwrite, haddr[3]) ahead of its buffer tree, so
                              writes to 0x018 and 0x01C take the path of writes
                              to 0x008 and 0x00C; the multiplexer of
                              transfer_index[2] keeps the true haddr[4] through a
                              new inverter
AHB slave, write address      write_address[2], a clone of write_address[1] and
                              its hold multiplexer, from transfer_index[2]
core registers, address       captured_address[2], a clone of captured_address[1]
                              and its hold multiplexer, from write_address[2]
core registers, decode        the configuration decode sees captured_address[1:0]
                              through OR gates with captured_address[2], so that a
                              clear writes no configuration field
core registers, clears        two OR4 gates give the low-active clears from apply
                              and captured_address[2:0]
scheduler, counters           an AND gate in front of the D pin of each of the 64
                              counter bits
clear nets                    four repeaters on each clear over its 265 um
============================  ===================================================

It adds 85 cells and 2 flops, which join the chains of scan_out[34] and
scan_out[33]. APPLIED moves on a clear, since the clear is applied as a write.

reset_hold
----------

A core-register write that is in the handshake when a core reset begins is
never applied after the reset, for a reset of any length (the interface
description, Access timing around resets). It starts from counter_clear's
changed top, and it is an all-layer ECO, since neither level had spare cells.
The gate-level change is:

============================  ===================================================
block                         change
============================  ===================================================
core registers, core up       up_delay grows from 3 to 12 bits: 9 clones of
                              up_delay[2], each with a NOR2 of the reset and the
                              bit below at its D pin
AHB slave, core-up flag       the synchronizer's input moves from up_delay[2] to
                              up_delay[11]
core registers, write hold    an OR2 at the D pin of blocked sets it while
                              up_delay[10] is low
============================  ===================================================

It adds 19 cells and 9 flops, which join the chain of scan_out[33] after
up_delay[2], in bit order. The same stage puts 68 spare groups into the top
(the specification, Spare cells), and ``spare-tile`` puts 12 into release
1.0's routed tile (``eco/tile_spares.tcl``). The tile's pins, abstract and
function stay as they were; the check of its abstract compares pins and the
obstructions of every routing layer with the release's, since only the
threshold implant layers' obstructions follow the new cells. The top is
changed on the spared tile's views, whose power enters its configuration.
``make signoff ECO=counter_clear`` still builds and signs off release 1.2.

revision
--------

REVISION at 0x020 reads 0x00000104 (the interface description, Registers),
so that a driver can tell release 1.4 and later apart. It is the first
metal-only change: it starts from release 1.3's changed top, takes spare cells
of that top into use, and adds, removes, resizes and moves no cell. Fill is
untouched, so the base layers are release 1.3's. The tile is release 1.3's
spared tile.

In the RTL, a read of 0x020 (haddr[11:2] = 0x008) at a word transfer loads
the constant into hrdata as a read of ID does. At the gate level that is a
decode of the read's address phase and an OR2 at the D pin of each hrdata
bit that reads 1 (bits 8 and 2):

===============  ====================================  ==================  =================
net              function                              spare cell          place (um)
===============  ====================================  ==================  =================
upper            OR4(haddr[6], [7], [8], [9])          spare_g14_or4_0     315.1, 122.7
lower            OR4(haddr[10], [11], [2], [3])        spare_g15_or4_0     345.9, 123.0
zeros            NOR2(upper, lower)                    spare_g14_nor_1     315.3, 123.3
word             AND2(zeros, haddr[4] inverted)        spare_g14_and_1     315.9, 123.3
start            AND2(haddr[5], transfer)              spare_g14_and_0     314.7, 122.4
valid            AND2(aligned, fab_rst_n)              spare_g15_and_1     345.5, 123.0
access           NAND2(valid, start)                   spare_g14_nand_1    316.7, 122.2
read             NOR2(access, hwrite)                  spare_g14_nor_0     314.8, 122.7
read_term        AND2(word, read)                      spare_g15_and_0     345.0, 122.4
hrdata_2_d       OR2(old D of hrdata[2], read_term)    spare_g14_or_0      315.6, 123.3
hrdata_8_d       OR2(old D of hrdata[8], read_term)    spare_g15_or_0      345.0, 122.2
===============  ====================================  ==================  =================

The AHB slave lies at x 273 to 330 um in the spine, at y 122 to 148 um, and
groups spare_g14 and spare_g15 are the two nearest its hrdata flops (8.5 and
21.3 um from the flops that they feed). The script takes each cell from the
nearest group that still has a free one of its kind. The decode needs the
fabric reset, since hrdata is zero while fab_rst_n is low, and it needs
hreadyout through the transfer term, since no transfer starts in the first
cycle of ERROR or in a wait state. Every tap is found by query and is the net
of the signal's buffer tree with the wanted polarity that has a pin nearest
the spare cell:

=========================  =====================================  ======================
signal                     tapped net, as the query finds it      distance to its spare
=========================  =====================================  ======================
haddr[2], [3]              buffer nets net8899, net289            12.4, 10.4 um
haddr[4], inverted         eco_net_index_haddr4 (release 1.2's    11.1 um
                           inverter for transfer_index[2])
haddr[5] to [8]            input buffer nets net291 to net294     17.7 to 18.4 um
haddr[9], [10], [11]       net16751, net285, net286               16.7, 14.9, 14.9 um
hwrite                     buffer net net14899                    6.4 um
transfer                   buffer of the AND4 of hsel,            4.8 um
                           htrans[1], hready and hreadyout
                           (net16812)
aligned                    inverter of the OR5 of haddr[1:0],     15.4 um
                           hsize[0], hsize[2] and hsize[1]
                           inverted (net6686)
fab_rst_n                  input buffer net net283                9.8 um
=========================  =====================================  ======================

haddr[4] is taken inverted because its true tree, since release 1.2's change,
ends at the south edge, 128 um away, beyond the 80 um reach. Every tap is
within the reach, so no repeater is needed. The change touches 29 nets: the
11 new ones, the 14 tapped nets, the D nets of the two hrdata bits, which now
end on the OR2 gates, and the tie nets of the two groups, which lose the 26
inputs of the used cells (16 and 10). The used spares keep their places and names, leave
their tie nets, and have every input on a functional net. The other cells of
both groups stay on their ties. The touched nets are routed again
incrementally. The detailed router can move a few neighbours of the new wires
to clear its own violations, so the goal on nets_rerouted is 45, 29 and 16 for
neighbours.

The new paths start at the AHB inputs (1.1 ns of input delay at the mean
clock arrival) and end at the two hrdata flops, through at most six gates and
about 120 um of existing input wire from the south edge. With about 80 ps a
gate at SS and the input wire's 150 ps, the arrival is near 1.9 ns against
2.5 ns less the 75 ps of uncertainty, so about 0.6 ns of setup slack is
expected at SS. At FF, the shortest new path has four gates from haddr[4],
about 150 ps, which is well above the 8 ps of hold uncertainty.

The script writes spares_used.txt beside the changed top. The own checks that
count spare cells apart (scan shift, four-state, floorplan and level figures)
take the cells listed there as functional cells, and name them.

A later metal-only change of the value takes one OR2 for each bit that turns
to 1, with its A input on the bit's old D net and its B input on read_term. A
bit that turns to 0 has its OR2's B input moved from read_term to its group's
tie net. spare_g14 and spare_g15 have no OR2 left, but a NOR2 and an
inverter make one (two more in spare_g15), a NAND2 with both inputs
inverted makes one more in spare_g14, and spare_g13, spare_g29,
spare_g30 and spare_g31 each hold an OR2 within 50 um of the slave's hrdata
flops. ``make signoff ECO=reset_hold`` still builds and signs off release 1.3.
