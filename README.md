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

Release 2.0 is built from its own source, which holds the function of
release 1.4 (the changes of releases 1.2 to 1.4, once ECOs on the routed top,
are merged into its RTL, model, documents, configurations and testbench, run
M1), and REVISION reads 0x00000200 (Saintes-MLSD interface, Registers). It is a
respin of both levels that cuts the tile's power by a third. The sample and
coefficient edge registers load only after a strobe of the tile, the
survivors are written in place, a column a step, and clocked in groups of
five columns, the candidate metrics are packed from 24 to 15 bits for each
predecessor and decision, and the output register is clocked only around a
readout (specification, Power). Spare groups are placed with the design at
both levels, 12 in the tile and 13 at the top, each one abutted run with its
tie cell. The tile keeps release 1.4's outline, pins and pin order, and the
top its ports, pins, pin order and outline, which both levels' frozen checks
hold with 0 changes.

From commit a6d88c1 on, the core keeps its read request low and holds its
read snapshot word from a core reset until it reports itself up (the word
alone was held from commit bd1caf2). A read that waits behind a completed
write as core_rst_n falls ends with the written value or with ERROR, and
after a reset of any length the snapshot handshake starts again from rest,
one four-phase cycle at a time, so the slave never marks valid a copy taken
while the word changes (specification, Clocks; design review, Findings on
the read snapshot). The top was laid out again from that RTL, with no ECO,
and the tile is unchanged. Release 2.0 has no release commit yet, and the
fix is in its source.

The record run of release 2.0, `make signoff SIGNOFF_OPTIONS=--record` at
commit 1206be3 (run S12, with the figures of run S11 at 1b42966), gave SIGNOFF PASS for the tile and for the top,
with the locked limits' synthesis ceilings of 39,000 and 21,000 cells. The
tile draws 9.241 mW against its goal of 10.96 mW and release 1.4's
13.700 mW (-32.5%), and the lane 168.11 mW against its goal of 197 mW and
240.05 mW (-30.0%); the top's own cells draw 20.25 mW against at most 21.6.
Every check of the project's own passed: floorplan (with the tile's 53.7%
utilization open, as listed), routed top, views, scan shift of 37 chains,
four-state, flat timing in both modes at both corners, level figures, the
equivalence proofs of both routed levels, the saturated-counter run, the
reset-pulse run, the clock gate bench, the read race bench, the crossing
bench and the readout bench. With bumps at 124.416 um the top drops 1.65% on VSS and 1.05% on VDD,
inside its 2% share. The release run, `make release` from a clean clone, is
still to be made, so release 2.0 is not released yet. The targets below
come from run S11, whose sign-off figures run S12 repeated (run records
Snapshot handshake after short resets and Readout pairs; the
first snapshot fix is in the run record Read snapshot across core resets,
and the power changes in the run record Release 2.0 respin).

Release 1.4 is commit e090fa9. It adds REVISION at 0x020, a read-only
constant of the fabric domain that reads 0x00000104 there, made in metal
alone from 11 spare cells of release 1.3's changed top. A checkout of that
commit still builds and signs it off with `make signoff`, which makes the
change's copy beside the checkout (`make signoff ECO=reset_hold` there gives
release 1.3, and `ECO=counter_clear` release 1.2). Its lock, design and bench
checks were run once more in that copy against the current locked limits and
testbench, and passed (run M1). The release run, `make release` from a clean
clone of e090fa9 as one uninterrupted run of 135 minutes (run R5), gave
SIGNOFF PASS with the release bars for the spared tile and for the changed
top: the frozen check kept ports, pins, pin order, outline, placement and
base layers with 0 changes, the goals held (0 cells added, removed, resized
and moved, 41 nets rerouted against at most 45), and every check of the
project's own passed; the bump step stays open on VSS as listed in
signoff/pending (runs/eco_revision.rst).

Release 1.3 is commit d1f238f. A core-register write that is in the
handshake when a core reset begins is never applied after that reset, for a
reset of any length, and the ERROR window after a core reset ends at most 18
core_clk plus 3 fab_clk cycles after core_rst_n rises (doc/interface.rst,
Access timing around resets). It also put spare cells into both levels, 4,160
cells in all. Its release run R4 gave SIGNOFF PASS with the release bars at
both levels.

## Targets

Release 2.0's figures, from its record run S11 at commit 1b42966, whose
sign-off figures run S12 at 1206be3 repeated (runs/signoff.csv unchanged); release
1.4's are in run R5 (run record REVISION register in metal).

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns | tile +52.4 ps, top +200.1 ps worst setup slack | S11 |
| hold, FF | no negative slack | tile +9.6 ps, top +12.3 ps | S11 |
| flat timing across the hierarchy | no negative slack | func SS setup +38.9 ps, FF hold +10.0 ps; shift passes at SS and FF | S11 |
| tile power, sustained workload | at most 10.96 mW (release 2.0's goal) | 9.241 mW (release 1.4: 13.700) | S11 |
| lane power, sustained workload | at most 197 mW, the top's own cells at most 21.6 mW | 168.11 mW, own cells 20.25 mW (release 1.4: 240.05 and 20.85) | S11 |
| tile size, synthesized | about 26,000 cells planned, at most 39,000 buffers and ties aside | 30,585 (30,583 buffers and ties aside) | S11 |
| top size, own logic, synthesized | about 14,000 cells planned, at most 21,000 buffers and ties aside | 9,030 (9,025 buffers and ties aside) | S11 |
| total size, placed, taps and fill left out | about 628,000 cells | 573,192 (16 tiles of 34,623 and 19,224 in the top) and 3,280 spare cells | S11 |
| spare cells | none specified | tile 192 in 12 groups, top 208 in 13 groups (0.47% and 0.86% of the functional cells' area), within 29.3 of 30 um and 77.5 of 80 um of every cell | S11 |
| tile outline | 72.576 x 114.48 um, 8,309 um2 | 72.576 x 114.48 um, 8,308.5 um2, release 1.4's pins and pin order | S11 |
| top outline | 663.552 x 326.97 um, 216,962 um2 | 663.552 x 326.97 um, 216,961.6 um2, release 1.4's ports and pins | S11 |
| tile utilization at the floorplan | 58% | 53.7% in release 1.4's outline, missed, listed in signoff/pending | S11 |
| channels between tiles | at most 12 um | 10.368 um | S11 |
| free M6 tracks over each tile | a third | 33.9% in 4 bands, no wire of either level in them | S11 |
| SLVT share | at most 25% a level | 0% at both levels | S11 |
| static IR drop, tile | 1% | 0.45% | S11 |
| static IR drop, top, every M9 strap fed | 2% | 0.58% | S11 |
| static IR drop, top, bumps at 124.416 um | 2% | VDD 1.05%, VSS 1.65% | S11 |
| static IR drop, both levels | 3% | 1.03% | S11 |
| sustained throughput | at least 33.21 symbols a cycle | 39.385 | S11 |
| dropped windows in the sustained run | 0 | 0 | S11 |
| latency, input to output register | at most D + 36 = 76 cycles, constant | 75 on every beat, spread 0 | S11 |
| read waiting behind a write as core_rst_n falls | the written value or ERROR | 4,130 of 4,130 cases (111 failed before the fix, run B1) | S11 |
| read snapshot handshake after core and fabric resets | no valid copy within 1.25 ns of a reload, the normal copy rate after every reset | 420 of 420 cases, 1,080 core pulses and 4,320 fabric resets, word at least 5.259 ns before a valid copy, at most 1.01 times the normal rate (2,079 checks failed before the fix, run B4) | S11 |
| sign-off | SIGNOFF PASS at both levels | tile and top SIGNOFF PASS in the record run; release run not yet made | S11 |

## Closed and open

Closed in the source for release 2.0:

- The changes of releases 1.2 to 1.4 are in the source, so the root builds
  release 1.4's function from its RTL, and the testbench files equal the
  locked ones (run M1). REVISION reads 0x00000200. The saturated-counter and
  reset-pulse runs are runs of the source (`make saturation`, `make
  bench-resets`), and the own check of the reset-pulse run no longer remakes
  a change's copy, which had emptied the copy's runs/signoff.csv (run S6).
- A read that waits behind a completed write as core_rst_n falls ends with
  the written value or with ERROR: the core holds its read snapshot from the
  reset until it is up (design review, Y1 and Y2). The read race bench
  (`make reset-race`, in CI and the own checks) sweeps the fall over the
  read's handshake at two clock pairs and fails 111 of its 4,130 cases on
  the RTL before the fix (run B1).
- A core_rst_n pulse of up to a few core cycles no longer leaves the read
  snapshot handshake running at three times its rate, with the word reloaded
  under copies that the slave marks valid: the read request stays low until
  the core is up (design review, Y4). The crossing bench (`make crossing`,
  in CI and the own checks) delays every crossing by up to 1.25 ns, applies
  1,080 core pulses and 4,320 fabric resets at eight clock pairs, checks
  every valid copy against the word's last change and the copy rate after
  every reset, and fails 2,079 checks on the RTL before the fix (run B4).
- A readout that took state 3 as best without its compare against state 0
  passed every run of the locked bench. The readout bench (`make readout`,
  in CI and the own checks) drives a stream whose windows end, for every
  ordered pair of states, at least three times with the first best and the
  second next on survivors that differ in a decided symbol, and compares
  every output cycle with the reference model. It fails on that fault, which
  the top's sign-off plants, and on each of the twelve faults that drop one
  compare from one state's best flag (run B5). The RTL is unchanged.
- The specification gives the allowed clock periods (either clock slower,
  never faster, fab_clk at most twice core_clk), that fab_clk must not stop
  while fab_rst_n is high, the fabric reset's minimum of four fab_clk and
  six core_clk cycles, that a write cut by a fabric reset is applied before
  fab_rst_n rises or not at all, and the branch error's range of -111 to
  109; the interface counts a shadow's age to the fab_clk edge that ends
  the read.
- The sign-off takes the locked limits' planned sizes, 26,000 cells for the
  tile and 14,000 for the top's own logic, so the synthesis ceilings are
  39,000 and 21,000 cells, and the unread-input waiver names only the hwdata
  bits in no register field (14, 15 and 24 to 31), so a field bit left
  unread fails the structure check (run S10).

Closed in the record runs of release 2.0 (runs S9 to S11):

- The tile draws 9.241 mW, 32.5% less than release 1.4 and inside its goal
  of 10.96 mW, and the lane 168.11 mW (run S11). The changes were reviewed as a plan
  and as RTL (design review, W1 to W12 and X1 to X3), judged at placement by
  an estimate of the project's own (runs W1 and W2), and the power-only
  faults that the locked bench cannot see are caught by the clock gate bench.
- Spare groups are placed with the design, each one abutted run with its tie
  cell, so the tie nets are short and routed with the design, and the top's
  groups take 0.86% of its own cell area in run S11 against 4.35% in release 1.3.
- REVISION comes from the RTL, in the slave's read decode (design review,
  W12 and V12).
- With bumps at 124.416 um the top holds its 2% share (VSS 1.65%).

Closed in release 1.4:

- REVISION at 0x020 tells a driver the release, made in metal alone from 11
  spare cells (runs B3, E4, S7 and R5). A fresh review of the change found no
  fault of the function and five in the documents, fixed there (design
  review, Review of the REVISION register).
- The CI script no longer names the flow's programs; their list is in
  tools/.

Closed in release 1.3:

- A write in the handshake at a core reset of any length, from a pulse
  shorter than a core cycle, is never applied after the reset (design
  review, C1). A fresh review of the fix found no fault in the RTL and four
  in the documents, each fixed there: the end bound of the ERROR window had
  no margin for the path delays that the constraints allow, and is now 18
  core_clk plus 3 fab_clk cycles (R6); a waiting write can end OKAY (R3);
  the row of accesses after a short pulse (R5); and fab_clk must run through
  a core reset (R12) (design review, Review of the write hold). The
  reset_pulses run sweeps the access over every fab_clk edge around pulses
  of 0.4 ns to 40 cycles and fails on release 1.2's RTL (run B2), and the
  old hold length is planted by the change's sign-off and caught by it.
- Spare cells in both levels, tied, outside the scan chains, within 30 um of
  every tile cell and 80 um of every top cell (runs E2 and E3). The own
  checks count them apart.

Closed in release 1.2:

- DROPS and LATE clear on a write, with wait states until the core
  acknowledges, and a read after the clear returns a copy taken after it.
  The interface gives the outcome where a clear meets a drop, a late tail, a
  saturated counter, either reset or an adaptation commit. The change was
  reviewed (design review, C1 to C8), is tested in the ahb run and in a run
  of saturated counters under its own wrapper, and its decode mutant is
  planted by the change's sign-off.
- The change is an ECO on the release's routed top: a patch, a gate-level
  script found by query, new cells in fill, no start cell moved, the touched
  nets routed again, and the new flops on the scan chains. The sign-off
  command's equivalence checks and the equivalence tool prove the changed
  top equal to the patched RTL (run E1, runs/eco_counter_clear.rst).
- The top's drop with bumps at 124.416 um stands in signoff/pending, so the
  bump step reports it open, and the level figures fail when the tile power
  given to the top differs from the tile's recorded figure.

Closed in release 1.1:

- The top's M8 and M9 straps are 2 um wide at a 3 um step, as close as the
  deck allows, and M8 gives the net without a bump column three rows in four
  near the west and east edges. With bumps at 124.416 um the top drops 1.54%
  on VDD and 2.36% on VSS, against 5.53% and 10.2% in release 1.0 (runs G0
  to G3). M7 takes fewer signal tracks than before, and the free M6 bands are
  untouched.
- The 124.416 um bump pattern is a step of `make signoff`.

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

- Release 2.0 has its record run (S11) but not yet its release run, `make
  release` from a clean clone at the same commit, so it is not released.
- The read race and crossing benches run the RTL, where every synchronizer
  resolves the same way, so a cycle gained or lost to metastability is not
  simulated, and the crossing bench gives every bit of a bus one delay. The
  holds rest on the bounds derived in the specification (Clocks). The
  fabric reset's minimum length has no margin against the crossing bounds at
  core_clk 1.667 ns and fab_clk 2.5 ns with both crossings at exactly
  1.25 ns (design review, Y3).
- The readout bench takes its pairs of best and second state from its
  generator's own detection and does not read the engines' path metrics, so
  a pair that the stream stops reaching shows only in a fault run. Only the
  twelve faults that drop one compare from a readout best flag were run
  against it (run B5); the ACS's select flags, built the same way for each
  next state, were not swept in the same way.
- The tile fills 53.7% of its core at the floorplan against the starting
  utilization of 58%, since release 2.0 keeps release 1.4's outline for its
  abstract and has fewer cells; listed in signoff/pending.
- The power estimate before routing was 7.9% above release 2.0's tile
  sign-off, against 1.7% on release 1.4 (run record Release 2.0 respin).
- The bench's REVISION checks tell release 1.3 apart only by the value
  (testbench notes, Known misses).
- The end bound of the ERROR window is derived from the constraints' bounds
  on the core_rst_n path and the core-up crossing; no run simulates those
  delays (design review, R6). The reset_pulses run uses one seed, one clock
  ratio and two phases of the fall, sweeps no COEF write or counter clear,
  and reports its two pulses in test mode without judging them.
- Release 1.3's changed top missed its goal on nets_rerouted: the goal was
  set at 184 before its run, the run rerouted 975 nets, and the goal was then
  raised to 1,000, which release 1.3 keeps (run E3). Release 2.0 places its
  spare groups with the design, so a later change starts from short tie
  nets that are already routed.
- The bench does not see a clear lost to a fabric reset, or one acknowledged
  before a core reset's ERROR window opens, with its clocks (testbench
  notes, Known misses).
- At 124.416 um the top drew 2.36% on VSS in releases 1.1 to 1.4 (runs R2,
  R4 and R5), over its 2% share: the outer ground columns stand 114 um in
  from the die's edges, and the current reaches the edge tiles on M8 alone.
  Release 2.0's lower current brings it to 1.64%, but the cause stands, and
  a chip that puts its bumps on the block still gains from a bump column of
  each net near both edges (the integration notes, Bumps).
- At 207.36 um release 1.4's top dropped 5.43% on VDD and 5.92% on VSS (run
  G3, a recorded figure); release 2.0 was not run at that pattern.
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
from a report, a review or a failing test. After a release a change is made
as an ECO (eco/README.rst), and the release's RTL stays as it is, or in a
respin of both levels from the source, as release 2.0 is.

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
| `make signoff` | the whole sign-off of the tile and of the top, the top's drop with bumps at 124.416 um, then the project's own checks: floorplan, routed top, views, scan shift, four-state, flat timing, level figures, the equivalence proofs of both routed levels, the saturated-counter run, the reset-pulse run, the clock gate bench, the read race bench, the crossing bench and the readout bench |
| `make signoff SIGNOFF_OPTIONS=--record` | the same, writing the figures to runs/signoff.csv |
| `make release` | the same with the release bars, against that record |
| `make saturation`, `make bench-resets` | the saturated-counter run and the reset-pulse run, outside the sign-off bench |
| `make gating` | the clock gate bench of the tile, beside the locked bench (testbench notes) |
| `make reset-race` | the read race bench of the top, beside the locked bench (testbench notes) |
| `make crossing` | the crossing bench of the register path through core and fabric resets (testbench notes) |
| `make readout` | the readout bench of the top, every ordered pair of best and second state on different survivors (testbench notes) |
| `make power-estimate-tile` | the tile's power before routing, on the workload's activity from the RTL (`make power-activity`), at placement by default (runs/power_estimate.rst) |
| `make pictures` | the layout pictures in doc/images |
| `make signoff ECO=NAME` | a later change, eco/NAME.patch and eco/NAME.tcl, built on the routed top and signed off in its copy (eco/README.rst) |

Release 1.4 is built from its own commit: `git checkout e090fa9`, then
`make signoff`, or `make release` for the release bars.

## Test

The test command, which CI runs on a clean clone:

    make ci

It runs the sign-off checks lock, design, bench, coverage and mutants at both
levels, the tile's flow through placement with its gates, the equivalence
proof of the placed tile netlist, the early sign-off of both levels, the
floorplan check, the saturated-counter run, the reset-pulse run, the
clock gate bench, the read race bench, the crossing bench and the readout
bench, and closes with a count of passed and failed steps. The
top's bench and mutants, half of the time, run beside the other steps, which
run in turn. On this machine it takes 11 to 13 minutes (13 minutes 11 s
at commit 5f7755f).
