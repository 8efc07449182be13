Changes after the release
=========================

A functional change after a release is made as an ECO on the release's
routed top. The release's RTL, constraints, flow scripts and configurations
stay as they are, so that ``make`` still rebuilds the release's routed top
unchanged. A change NAME has two files here:

==================  ==========================================================
file                content
==================  ==========================================================
NAME.patch          RTL, specification, interface, model, testbench and the
                    change's sign-off configurations, made with ``git diff``
                    from a patched copy
NAME.tcl            the gate-level change on the release's routed top
==================  ==========================================================

``make eco-copy ECO=NAME`` applies the patch to a copy of the committed files
beside the checkout (its folder is the checkout's name followed by
``-NAME``), so that the sign-off command's lock check finds the same locked
limits and testbench there as in the checkout. The copy's build folder lies
in this build, under build/eco/NAME, and takes the tile, the libraries and the
release's routed top (``release``) of this build through links. The tile is
signed off again in the copy, since the top's bench tests it where it stands.

================  ============================================================
target            result in build/eco/NAME/mlsd
================  ============================================================
eco-synth         the patched RTL synthesized as the release's was, which the
                  equivalence check compares with
eco-change        the changed routed top (final.odb, .def, .v, .spef), its
                  scan chains and eco_report.txt
eco-gds           its stream and picture
eco-views         its hand-off views
equiv-eco         the changed top proved equal to the patched RTL
eco-bench         the copy's lock, design and bench checks
================  ============================================================

``make signoff ECO=NAME`` builds the change and signs off the tile and the
changed top in the copy, with the copy's configuration
signoff/mlsd_NAME.toml and its bump variant signoff/mlsd_NAME_bumps124.toml,
and runs the project's own checks on the changed top. ``make views ECO=NAME``
gives the hand-off.

The gate-level change
---------------------

The script reads the release's routed database and changes its netlist as an
ECO engineer would by hand. Every cell and net that it edits is found by query
(a register by its RTL name, the multiplexer in front of its D pin, the
buffer tree of an input port) and named in eco_report.txt. A change takes the
spare cells of the nearest groups first (the specification, Spare cells), so
that the base layers stay as they are, and adds new cells in fill only where
no spare serves. The router's M6 and M7 obstructions of the release are put
back, the global routes of the touched nets are redone incrementally, their
wires are destroyed, and the detailed router routes them again. New flops join
a scan chain next to the register bit that they were cloned from. The changed
top is then extracted and timed at both corners in both modes, and its
electrical limits are checked. A net that the change makes too long gets
repeaters in the script itself, so that no other net is repaired.

The change's configuration includes the top's and holds a [frozen] table
whose start is the release's routed top (ports, pins, pin order, outline and
placement kept, and the base layers for a metal-only change), with goals on
the cells added, removed, resized and moved and on the nets rerouted, set
before its first run.

Earlier changes
---------------

Releases 1.2 (DROPS and LATE clear on a write), 1.3 (the write hold after a
core reset, and spare cells in both levels) and 1.4 (REVISION, in metal
alone) were made this way, each on the routed top of the release before it.
Their patches and gate-level scripts stand at release 1.4's commit, e090fa9,
with their records in runs/ (runs E1 to E4, S5 to S7, R3 to R5). Release 2.0
carries their function in its source, and has no change of its own yet.
