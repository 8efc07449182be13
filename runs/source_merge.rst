Source merge (run M1)
=====================

Releases 1.2 to 1.4 were ECOs on the routed top, each with a patch of RTL,
model, documents, testbench and configurations that make applied to a copy.
Release 2.0 is built from its own source, so the three patches were applied
in turn to the committed files and the result committed as the source. The
testbench files now equal the locked ones byte for byte, and the lock check
passes at the root, where it had failed on tb/mlsd_tb.sv and
tb/saturation/saturation_tb.sv.

Changes beyond the patches:

- REVISION reads 0x00000200 (major 2, minor 0) in the RTL, the model and the
  interface description. The model differs from release 1.4's patched model
  in that value alone; the latency stays 75 cycles. The RTL answers it in the slave's ordinary read
  decode, after ID, in place of the OR at the hrdata D pins that release 1.4
  took from spare cells; the answer is the same for every access.
- The top's configuration signoff/mlsd.toml takes the three planted faults
  and the core-up flag's synchronizer (up_delay[11]) from release 1.4's
  change configuration. The change configurations and the spared tile's
  configuration leave the tree with the patches and gate-level scripts.
- ``make saturation`` and ``make bench-resets`` run the saturated-counter and
  reset-pulse runs on the source. The own checks prove both routed levels
  equal to the RTL (``equiv-top``, ``equiv-final-tile``).
- eco/ keeps the procedure and make rules for a change on 2.0.

The REVISION mutant of the testbench notes was run again on the source with
minor number 1 in place of 0 (0x00000201): the ahb run fails at the first
REVISION read, ``REVISION: 0x020 gave 00000201 ... expected 00000200``.

Runs
----

On the source, with the layouts not built:

=====================================  ==================================================
run                                    result
=====================================  ==================================================
top's lock, design and bench checks    lock 3 of 3 (0 of 9 locked files changed), design
                                       14 of 14, bench 16 of 16 in 286 s
``make saturation``                    BENCH PASS, 897 cycles
``make bench-resets``                  BENCH PASS, 95,523 cycles
=====================================  ==================================================

The top's checks were ``signoff run signoff/mlsd.toml --only
lock,design,bench``.

Bench figures: symbols_per_cycle 39.385, dropped_windows 0, latency_cycles
75, latency_spread_cycles 0, window_symbols 40, as in release 1.4.

Release 1.4 from its commit, e090fa9, in a fresh clone beside the locked
limits and testbench: ``make eco-copy`` made the change's copy, and in it
``signoff run signoff/mlsd_revision.toml --only lock,design,bench`` gave lock
2 of 2 (0 of 9 locked files changed), design 14 of 14 and bench 16 of 16,
with the same bench figures. This was run once; release 1.4's layouts were
not built again here, and run R5 stands as its release run.

Not run here: coverage, mutants and the layout checks of the source, which
the continuous integration run and the sign-off of release 2.0 make.
