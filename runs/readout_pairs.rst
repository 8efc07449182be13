Readout pairs (runs B5 and S12)
===============================

The readout takes the survivor of the best state at the end of each window,
the lowest state on a tie (specification, Detection). A fault that drops one
compare from a state's best flag, such as state 3 taken as best without its
compare against state 0, makes the readout also take the second state's
survivor in windows where that state is best of the other three, and gives
the OR of the two survivors. The output changes only where the two survivors
still differ in a decided symbol, and in most windows the survivors of all
four states merge within the twelve tail steps. The locked bench's tie run
reaches such windows for some pairs of states, not for state 0 best and
state 3 second, so that fault passed every run of it. The readout bench
(testbench notes, Readout bench) reaches every ordered pair. The RTL is
unchanged.

Run B5: the readout bench and the readout faults
------------------------------------------------

On the files of commit 77a74fc. The stream's generator reports, for each
ordered pair of best and second state, the windows that end with the pair on
survivors that differ as above:

.. code-block:: text

   best 0 second 1: 3 windows      best 2 second 0: 3 windows
   best 0 second 2: 3 windows      best 2 second 1: 4 windows
   best 0 second 3: 3 windows      best 2 second 3: 3 windows
   best 1 second 0: 3 windows      best 3 second 0: 3 windows
   best 1 second 2: 3 windows      best 3 second 1: 3 windows
   best 1 second 3: 3 windows      best 3 second 2: 3 windows
   41 beats, every pair in at least 3 windows

On the RTL the bench passes in the four-state simulator and in Verilator:

.. code-block:: text

   readout: 41 windows of 41 beats compared at the ports, 37 planned (best, second) pair windows, 0 failures
   BENCH PASS

With the fault of ``tests/faults/readout_best3.patch`` in a copy of the tree
it fails on the three windows that end with state 0 best and state 3 second
(windows 6, 34 and 39) and on the window after each, whose first symbol is
taken against the last decision before it:

.. code-block:: text

   FAIL readout: output cycle 185 (window 6): fec_valid 1 expected 1, fec_data ffffffffffffffff3e2e expected ffffffffffffff82fe2e
   FAIL readout: output cycle 187 (window 7): fec_valid 1 expected 1, fec_data fffffffffffffd7dcbbd expected fffffffffffffd7dcbbe
   FAIL readout: output cycle 241 (window 34): fec_valid 1 expected 1, fec_data ffffffffffffff0fffc1 expected fffffffffffffed8bab6
   BENCH FAIL

The same copy passed the locked bench, ``signoff run signoff/mlsd.toml
--only design,bench``: design 14 of 14 items and bench 16 of 16 items, so no
run of the locked bench shows the fault. The sign-off's faults check on the
top, run alone (``--only faults``), plants the four faults of the top's
configuration, this one with ``make readout``, and passed 4 of 4 items.

Each of the twelve faults that drop one compare from one best flag was then
planted in turn in the copy, by a scratch script that replaced the compare
against state s in the line of state t with a copy of another compare of
that line, and ``make readout`` was run on each:

=====  ========  ==============================================  =================
state  compare   line with the fault                             output cycles
t      dropped                                                   failing
=====  ========  ==============================================  =================
0      1         best[0] = !beats[0][2] && !beats[0][2] && ...    6
0      2         best[0] = !beats[0][1] && !beats[0][1] && ...    6
0      3         best[0] = ... && !beats[0][2] && !beats[0][1]    6
1      0         best[1] = !beats[1][2] && !beats[1][2] && ...    6
1      2         best[1] = beats[0][1] && beats[0][1] && ...      7
1      3         best[1] = ... && !beats[1][2] && beats[0][1]     6
2      0         best[2] = beats[1][2] && beats[1][2] && ...      6
2      1         best[2] = beats[0][2] && beats[0][2] && ...      6
2      3         best[2] = ... && beats[1][2] && beats[0][2]      6
3      0         best[3] = beats[1][3] && beats[1][3] && ...      6
3      1         best[3] = beats[0][3] && beats[0][3] && ...      6
3      2         best[3] = ... && beats[1][3] && beats[0][3]      6
=====  ========  ==============================================  =================

Every one fails the bench, and with the line restored it passes again. Only
these twelve were run against the bench. Other faults of the readout, and
faults that drop a compare from the ACS's select flags, were not swept
against it. The bench checks the pairs through the outputs alone: it does not
read the engines' path metrics, so the pairs rest on the generator's own
detection, and the fault runs above are what show them reached in the RTL.

Run S12: record run at 1206be3
------------------------------

``make signoff SIGNOFF_CORES=14 SIGNOFF_OPTIONS=--record`` at commit
1206be3, with the readout bench in the own checks and the readout fault in
the top's configuration, ran from 12:28 to 14:44 (136 minutes) and ended
with exit 0. Both levels had been laid out again from the committed files
in an empty build folder at 41ef70d, whose layout inputs are those of
1206be3, and gave the figures of run S11, so runs/signoff.csv is unchanged.

.. code-block:: text

   SIGNOFF PASS mlsd_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   PASS  faults       4 of 4 items passed, 798 s
   SIGNOFF PASS mlsd: 31 passed; not applicable: antenna, rebuilt, record
   drop/VDD 1.051 % (at most 2), drop/VSS 1.645 % (at most 2)   (bumps at 124.416 um)
   === readout
   readout: 41 windows of 41 beats compared at the ports, 37 planned (best, second) pair windows, 0 failures
   BENCH PASS

Top: setup +200.1 ps at SS, hold +12.3 ps at FF, 9,030 cells synthesized,
cell area 2,762.6 um2, lane 168.11 mW, own cells 20.25 mW. Tile: +52.4 /
+9.6 ps, 30,585 cells synthesized, 9.241 mW. The sign-off mutants check
leaves the survivors of run S11 at both levels (top 27 of 30 and 16 of 20,
tile 30 of 30 and 16 of 20): its draw has no mutant in the readout's best
flags. Every own check passed, the readout bench included; flat timing
+38.9 / +10.0 ps, static drop of both levels 1.03%.
