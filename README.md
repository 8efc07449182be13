# Saintes-MLSD

Saintes-MLSD is the maximum-likelihood sequence detector of one receive lane
of a 400G PAM4 optical module DSP, hardened in ASAP7 for 800 MHz at the SS
corner. It takes 40 equalized 7-bit samples per core cycle and gives 40
two-bit Gray decisions per cycle to the FEC. A four-state Viterbi on a 1 + aD
target with per-survivor noise prediction runs in windows of 64 trellis steps
on 64 window engines, built as 16 copies of a hardened four-engine tile
(`mlsd_tile`) around a spine that holds the top logic (`mlsd`): window
scheduler, sample bus, output tree and precoding removal, sign-sign LMS
adaptation and the AHB-Lite registers.

![Routed top level](doc/images/mlsd_final.png)

Both levels are signed off by the sign-off command: SIGNOFF PASS for the tile
(run S1) and for the top (run S2), and the project's own checks pass (runs/).

## Targets

Figures are from the sign-off runs S1 (tile, commit 7bd671e) and S2 (top,
commit 660d075) and from the testbench's sustained workload in those runs.
The table of runs and their records are in runs/.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns | tile +62.5 ps, top +164.5 ps worst setup slack | S1, S2 |
| hold, FF | no negative slack | tile +9.1 ps, top +5.4 ps | S1, S2 |
| flat timing across the hierarchy | no negative slack | func and shift at SS and FF pass, worst hold +6.4 ps, worst boundary path +52.6 ps hold | F1 |
| tile size, synthesized | about 33,000 cells | 32,863 | T1, S1 |
| top size, own logic, synthesized | about 9,000 cells | 8,940 | S2 |
| total size, placed, taps and fill left out | about 628,000 cells | 628,344 (16 tiles of 37,919 and 21,640 in the top) | S1, S2 |
| tile utilization at the floorplan | 58% | 57.9% | T1 |
| tile aspect | about 1.6 tall to 1 wide | 72.576 x 114.48 um, 1.58 | T1 |
| top outline | about 2:1 | 663.552 x 326.97 um, 2.03 | P1 |
| channels between tiles | at most 12 um | 10.368 um | P1 |
| free M6 tracks over each tile | a third | 34.0% in 4 bands, no tile wire in them | T2, F1 |
| SLVT share | at most 25% a level | 0% at both levels | S1, S2 |
| static IR drop, tile | 1% | 0.71% | S1 |
| static IR drop, top | 2% | 1.52% | S2 |
| static IR drop, both levels | 3% | 2.22% | S1, S2 |
| sustained throughput | at least 33.21 symbols a cycle | 39.38 | S2 |
| dropped windows in the sustained run | 0 | 0 | S2 |
| latency, input to output register | at most D + 36 = 76 cycles, constant | 75 on every beat, spread 0 | S2 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS, top SIGNOFF PASS | S1, S2 |

## RTL freeze

The RTL is frozen at commit 98eb2d3. The die is 663.552 x 326.97 um with the
core 1.08 um inside it, and the tile is 72.576 x 114.48 um, 8,308.5 um2, of
which its 4,756 um2 of cells after the scan swap fill 58% of the core
(Saintes-MLSD specification, Floorplan). After the freeze an RTL change needs a reason
from a report, a review or a failing test.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface, design review, integration notes, layout pictures |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model |
| tb/ | self-checking top-level testbench, scan shift and four-state checks |
| sdc/ | constraints by level and mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, stream, views and check scripts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| signoff/ | sign-off configurations, locked limits and the list of open items |
| designs/ | design descriptions for sign-off |
| runs/ | table of runs, run records and the recorded sign-off figures |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place and route, simulation and equivalence tools named in
tools/README.rst, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME` and KLayout. `make` builds every result from the committed
files into build/.

| command | result |
|---|---|
| `make` | both levels placed |
| `make gds-tile views-tile gds-top` | both levels routed and streamed, tile views |
| `make signoff` | the above, the whole sign-off of each level, scan shift, four-state, flat timing and level figure checks |
| `make pictures` | the layout pictures in doc/images |

## Test

The test command, which CI runs on a clean clone:

    make ci

It runs the sign-off checks lock, design, bench, coverage and mutants at both
levels, the tile's flow through placement with its gates, the equivalence
proof of the placed tile netlist, the early sign-off of both levels, and the
floorplan check, and closes with a count of passed and failed steps.
