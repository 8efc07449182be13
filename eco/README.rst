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
buffer tree of an input port) and named in eco_report.txt. The release has no
spare cells, so the change is an all-layer ECO. Each new cell takes the fill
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
