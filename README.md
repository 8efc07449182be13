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

Release 1.0 is commit e9af1fa. Both levels are signed off by the sign-off
command from a clean checkout of that commit in one `make release` run (run
R1): SIGNOFF PASS for the tile and for the top with the release bars, and
every check of the project's own passes. The figures below come from that run,
whose record is in runs/.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns | tile +62.5 ps, top +154.1 ps worst setup slack | R1 |
| hold, FF | no negative slack | tile +9.1 ps, top +10.7 ps | R1 |
| flat timing across the hierarchy | no negative slack | func and shift at SS and FF pass, worst setup +50.2 ps, worst hold +10.0 ps | R1 |
| tile size, synthesized | about 33,000 cells | 32,863 | R1 |
| top size, own logic, synthesized | about 9,000 cells | 8,940 | R1 |
| total size, placed, taps and fill left out | about 628,000 cells | 628,572 (16 tiles of 37,919 and 21,868 in the top) | R1 |
| tile outline | 72.576 x 114.48 um, 8,309 um2 | 72.576 x 114.48 um, 8,308.5 um2 | R1 |
| top outline | 663.552 x 326.97 um, 216,962 um2 | 663.552 x 326.97 um, 216,961.6 um2 | R1 |
| tile utilization at the floorplan | 58% | 57.9% | R1 |
| channels between tiles | at most 12 um | 10.368 um | R1 |
| free M6 tracks over each tile | a third | 34.0% in 4 bands, no wire of either level in them, free across the die | R1 |
| SLVT share | at most 25% a level | 0% at both levels | R1 |
| static IR drop, tile | 1% | 0.71% | R1 |
| static IR drop, top, every M9 strap fed | 2% | 1.52% | R1 |
| static IR drop, both levels | 3% | 2.23% | R1 |
| sustained throughput | at least 33.21 symbols a cycle | 39.38 | R1 |
| dropped windows in the sustained run | 0 | 0 | R1 |
| latency, input to output register | at most D + 36 = 76 cycles, constant | 75 on every beat, spread 0 | R1 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS, top SIGNOFF PASS, release bars | R1 |

## Closed and open

Closed in release 1.0 (design review, findings L1 to L5):

- The south ports climb the middle channels, the margins take no stray cells,
  and no top wire crosses a tile.
- The top keeps the free M6 bands free from the west edge of the die to the
  east edge.
- An ECO stage repairs the routed database of each level.
- `make views` builds the hand-off views of both levels, and `make
  check-views` compares them with the layouts.
- The ERROR window after a core reset is bounded, and an access at the first
  edge after each reset is tested.
- The tile's residual mutant is caught by a directed run.

Open:

- Bumps on the top's M9 straps do not meet the top's 2% share of static drop
  at any flip-chip pitch: 27.4% at 207 um and 10.2% at 124 um on VSS (the
  integration notes, Power). The sign-off run feeds every M9 strap, the
  sign-off command's default for a block's supply pins. A chip that places
  its bumps directly on the block needs a stronger top grid, which is the
  next work.
- The timing views give core_rst_n no usable arc, since the constraints bound
  it by set_max_delay with the clock latency ignored. The chip keeps that
  bound, and the view check lists the port.
- The stream scripts of the two levels share most of their text.
- Mutant survivors are listed with their reasons in the testbench notes.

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

The project needs, first, the installed `signoff` command, which is its
sign-off and the only judge of SIGNOFF PASS; then the synthesis, place and
route, simulation and equivalence tools named in tools/README.rst, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout,
Verilator and Python 3. `make` builds every result from the committed
files into build/.

| command | result |
|---|---|
| `make` | both levels placed |
| `make gds-tile gds-top` | both levels routed, repaired by the ECO stage and streamed |
| `make views` | the hand-off views of both levels (the integration notes) |
| `make signoff` | the whole sign-off of each level, then the project's own checks: floorplan, routed top, views, scan shift, four-state, flat timing and level figures |
| `make signoff SIGNOFF_OPTIONS=--record` | the same, writing the figures to runs/signoff.csv |
| `make release` | the same with the release bars, against that record |
| `make pictures` | the layout pictures in doc/images |
| `make eco-copy ECO=NAME` | a later change's patch applied to a copy (eco/) |

## Test

The test command, which CI runs on a clean clone:

    make ci

It runs the sign-off checks lock, design, bench, coverage and mutants at both
levels, the tile's flow through placement with its gates, the equivalence
proof of the placed tile netlist, the early sign-off of both levels, and the
floorplan check, and closes with a count of passed and failed steps.
