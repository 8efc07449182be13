Power estimate before routing
=============================

``make power-estimate-tile`` estimates the tile's power from its placed,
clock tree or routed database, so that a change of the RTL or of the flow
can be judged before the tile is routed and signed off. It takes the
register activity of the bench's workload run on the RTL and the typical
corner libraries, as the sign-off does. It was calibrated on release 1.4's
tile from run R5 against that run's sign-off, 13.6997 mW for the tile (Power
by class and unit (run R5)).

Method
------

``make power-activity`` runs the workload run (``+test=workload
+period_ns=1.25``) on the RTL and keeps the toggle count and the time high
and low of every net of tile 0 (``mlsd_tb.dut.u_tile_0``) in a SAIF file of
1.9 MB, in about 1 s. It is made again only when the RTL, the bench files or
the simulator's options change, and every stage's estimate reads it. The file
covers the whole run, 2,277.87 ns or 1,821 cycles, as the sign-off's activity
does.

flow/power_estimate.tcl reads the database, the slow and typical corner
libraries and the functional constraints in the layout tool, and sets the
activity as below. The timing engine then computes the power at the typical
corner on wires estimated from the placement, or on a SPEF, which the routed
database takes by default.

==================  ===============================================================
part                activity
==================  ===============================================================
input ports         the port's toggles and time high in the run
registers           the RTL bit of the same name, so ``u_engine_0.u_acs.metric[3]``
                    for the flop ``u_engine_0.u_acs.metric[3]$_DFF_P_``, inverted
                    at QN
clock gates         the output pulses in each cycle in which the enable is high,
                    from the enable's time high
clock tree          from the port and the gates, through the tree's buffers
combinational       propagated from the registers and ports, cycle by cycle
spare flops         held at zero
==================  ===============================================================

The timing engine's own propagation, a transition density, adds the changes
of every input at the output, so inputs that change together in a cycle give
several output changes. In a run without delays, which is what the sign-off
counts, a net changes at most once a cycle. On R5's placement the engine's
propagation gave 33.49 mW, 2.4 times the sign-off, with 21.55 mW of
combinational power against 4.81 mW. The script therefore propagates by
itself. Each net is a two-state chain with its share of time high and its
chance of changing from one cycle to the next, the inputs of a cell are taken
as independent, and the chance that the output changes is found from the
cell's function over two cycles. The result is set on every driver, and the
engine computes the power from it. ``PE_PROPAGATION=engine`` keeps the
engine's propagation for comparison.

At placement no clock tree is built. The script builds a trial tree in its
session with the flow's tree settings and the slow corner, prices it, and
saves nothing. On R5's placement the trial tree equals the flow's own (426
buffers, 341 leaves, skew 25.5 ps), and its clock network is within 0.001 mW
of the clock tree stage's.

The script prints first what it counts and what it leaves out. Left out are
glitches, as in the sign-off, the correlation between the inputs of a cell
where logic reconverges, before routing the detours and coupling of the
wires, and at placement the repair after the tree and its hold buffers. A
flop that maps to no register bit is listed and held constant. More than 8
such flops (``PE_UNMAPPED_LIMIT``) stop the estimate, as do a missing file, a
port, clock or clock gate enable missing from the dump, a cell on a
combinational loop and a figure that is missing or not a power.

Runs
----

The R5 databases are release 1.4's tile without the 192 spare cells that the
sign-off's spared tile adds, and which take no power there::

    make power-estimate-tile PE_DB=/var/cache/mlsd-release14/mlsd_tile/place.odb PE_NAME=r5_place
    make power-estimate-tile PE_DB=/var/cache/mlsd-release14/mlsd_tile/cts.odb PE_NAME=r5_cts
    make power-estimate-tile PE_DB=/var/cache/mlsd-release14/mlsd_tile/final.odb PE_NAME=r5_final
    python3 flow/power_breakdown.py /var/cache/mlsd-release14/eco/revision/signoff/mlsd_tile_spares/power

The routed estimate reads final.spef beside final.odb. Each estimate takes 6
to 8 s on four threads. The source's own placement, which equals R5's, gives
13.8290 mW with ``make power-estimate-tile`` as well.

By class
--------

=============  ========  ==================  ==================  ==================
class          sign-off  placement           clock tree          routed
=============  ========  ==================  ==================  ==================
internal       8.129     8.105 (-0.3%)       8.125 (-0.0%)       8.153 (+0.3%)
switching      5.561     5.714 (+2.7%)       5.737 (+3.2%)       5.768 (+3.7%)
leakage        0.010     0.011               0.010               0.010
sequential     6.820     6.810 (-0.2%)       6.808 (-0.2%)       6.819 (-0.0%)
combinational  4.813     4.854 (+0.9%)       4.898 (+1.8%)       5.016 (+4.2%)
clock network  2.066     2.165 (+4.8%)       2.166 (+4.8%)       2.097 (+1.5%)
total          13.700    13.829 (+0.9%)      13.872 (+1.3%)      13.931 (+1.7%)
=============  ========  ==================  ==================  ==================

All figures are in mW, with the difference from the sign-off in brackets.

By unit
-------

====================  ========  ==================  ==================  ==================
unit                  sign-off  placement           clock tree          routed
====================  ========  ==================  ==================  ==================
branch metrics        5.539     5.728 (+3.4%)       5.721 (+3.3%)       5.724 (+3.3%)
survivors             2.258     2.158 (-4.5%)       2.157 (-4.5%)       2.175 (-3.7%)
ACS                   0.307     0.300 (-2.1%)       0.299 (-2.4%)       0.300 (-2.2%)
sample store          0.398     0.397 (-0.3%)       0.396 (-0.4%)       0.398 (+0.0%)
engine level          0.946     1.047 (+10.7%)      1.042 (+10.2%)      1.039 (+9.9%)
tile edge             1.053     1.011 (-4.0%)       1.010 (-4.0%)       1.081 (+2.7%)
clock gates and tree  2.066     2.165 (+4.8%)       2.166 (+4.8%)       2.097 (+1.5%)
layout repair         1.133     1.024 (-9.6%)       1.079 (-4.8%)       1.118 (-1.3%)
total                 13.700    13.829 (+0.9%)      13.872 (+1.3%)      13.931 (+1.7%)
====================  ========  ==================  ==================  ==================

The units are those of the breakdown script, without the netlist split of
the engine-level logic.

Differences
-----------

The registers take the activity of the RTL run. Over the 6,550 flops their
changes add up to 99.8% of those in the sign-off's gate-level run, and half
of the bits are within 0.15% (``u_engine_0.u_branch_metrics.candidate[12]``
changes 2.546e8 times a second here and 2.551e8 times there). Most of the
rest is one change at the start, from the random start value of the
sign-off's two-state run, which the RTL run does not count because it starts
unknown. The sequential class is within 0.2% at every stage.

The combinational error comes from the inputs taken as independent. It
overestimates the branch metric logic outside the registers by 9% and the
engine-level logic, mostly the ACS compare and select, by 12%, and
underestimates the survivor multiplexers by 18%, which partly cancel. The routed database with the
sign-off's own SPEF gives 13.7588 mW (+0.4%), with combinational 4.912 mW
(+2.0%), sequential 6.782 mW (-0.6%) and clock network 2.065 mW (-0.1%), so
about 2% of combinational power is the propagation's own error. The flow's
final.spef holds 32.56 pF of wire against 29.54 pF in the sign-off's
extraction, which adds 1.3% at the routed stage. Before routing the wires
are estimated shorter, which offsets most of the propagation's excess.

The clock network is 4.8% high at placement and clock tree, where the tree's
wires are estimated, and 1.5% high routed. The layout repair is 9.6% low at
placement, since the 1,191 hold buffers (0.095 mW) and the repair after the
tree come later. The tile edge is 4% low before routing, as the 275
inverters that drive the sample bus have long wires that the placement
estimate shortens.

The dump covers the reset, the set-up before the first beat at 96.875 ns
and the drain after the last window leaves at 2,176.875 ns, as the sign-off's
does. Over the sustained part alone, from the first beat to the last output
(1,664 cycles), the placement estimate is 14.653 mW, 6.0% above the whole
run. That window was taken as the difference of two dumps started at the two
times, since a dump runs to the end of the run. Release 2.0's target of
10.96 mW is a cut on the sign-off's figure over the whole run, so the whole
run is the default.

Checks
------

The estimate was run on a copy of the dump without the 32 bits of
``u_engine_0.u_acs.metric``. It listed the 32 flops and stopped::

    registers: 6518 mapped, 0 spare, 32 unmapped; clock gates: 16
    power estimate: 32 flops map to no register bit of the run, more than 8
    FAIL power-estimate-tile, see build/mlsd_tile/power_estimate/r5_bad.log

A copy without the clock gates' enables stopped at the first gate
(``u_clock_gate_0.enable``), and a database that does not exist stopped make
before the run. A copy without ``sample_delay[1][3]`` leaves 4 flops
unmapped, one in each engine, which are listed, and gives 13.8156 mW.

The estimate was calibrated on one design and one run, and has not yet been
run on a changed RTL. The sign-off's copy of the spared tile is in a
database version that the layout tool does not read, so the spared tile
itself was not estimated, and the holding of spare flops at zero, which goes
by their names (``spare_g*_flop_*``), was not exercised.
