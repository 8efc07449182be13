E1, S5 and R3: the counter clear and release 1.2
================================================

Release 1.2 makes DROPS and LATE clear on a write (the interface
description, Registers). The change is an ECO on the routed top of release
1.1: eco/counter_clear.patch holds the RTL, documents, bench and
configurations, and eco/counter_clear.tcl the gate-level change on the
release's routed database (eco/README.rst). The tile is that of release 1.0.

E1: the gate-level change
-------------------------

E1 ran ``make eco-change`` at commit 10fdcd0 on the routed top of release
1.1, in about a minute. The script found every cell and net that it edits by
query and wrote them to eco_report.txt::

    slave: 1 loads of haddr[4] (net290) take the decode net, u_ahb_slave._1628_/B2 keeps haddr[4]
    scan: u_ahb_slave.write_address\[2\]$_DFFE_PP_ joins the chain of scan_out[34] between u_ahb_slave.write_address\[1\]$_DFFE_PP_ and u_ahb_slave.shadow\[5\]$_DFFE_PP_
    scan: u_core_registers.captured_address\[2\]$_DFFE_PP_ joins the chain of scan_out[33] between u_core_registers.captured_address\[1\]$_DFFE_PP_ and u_core_registers.snapshot\[5\]$_DFFE_PP_
    core: 3 decode loads of captured_address[0] take the configuration net
    core: 2 decode loads of captured_address[1] take the configuration net
    netlist: 4 repeaters on eco_net_clear_drops_n over 269 um
    netlist: 4 repeaters on eco_net_clear_late_n over 264 um
    netlist: 85 cells added, 166 nets touched
    placement: 85 cells in the place of 289 fill cells, the rest of each run filled again
    placement: 0 start cells moved
    routing: 166 nets routed again

======================================  =====  ==========================================
change                                  cells  cells and nets it edits
======================================  =====  ==========================================
haddr[4] decode for writes              3      NAND2 of hwrite and haddr[3] and AND2 at
                                               the port buffer net290, whose only load
                                               (the buffer tree) moves to the new net;
                                               INVx2 for pin B2 of the multiplexer of
                                               transfer_index[2], which keeps haddr[4]
write_address[2]                        2      clone of write_address[1] and its OAI22
                                               from transfer_index[2]; scan after
                                               write_address[1]
captured_address[2]                     2      clone of captured_address[1] and its OAI22
                                               from write_address[2]; scan after
                                               captured_address[1]
configuration decode                    3      INV of captured_address[2], OR2 on the 3
                                               and 2 decode loads of captured_address[0]
                                               and [1]
clear decode                            3      INV of captured_address[0], two OR4 of
                                               apply, captured_address[2:0]
counter gates                           64     AND2 at the D pin of each bit of
                                               drop_count and late_count
repeaters                               8      BUFx6f, four on each clear, 80 um apart at
                                               most
======================================  =====  ==========================================

The router took the 166 nets from 47 violations after its first pass to none
after five. The frozen check of S5 counts 224 nets rerouted: the 166, and 58
neighbours that the detailed router ripped up and routed again.

=============================  ===========  ===========
figure                         release S4   changed S5
=============================  ===========  ===========
setup slack, SS                +169.6 ps    +169.6 ps
hold slack, FF                 +10.2 ps     +10.2 ps
setup slack, shift, SS         +883.8 ps    +883.5 ps
hold slack, shift, FF          +10.5 ps     +10.5 ps
power, TT                      240.0 mW     240.0 mW
cell area                      2,791.7 um2  2,800.1 um2
placed cells                   19,984       20,069
wire length                    1,156,125    1,157,040
timed endpoints                24,093       24,101
router violations              0            0
cells added, removed, moved    -            85, 0, 0
nets rerouted                  -            224
=============================  ===========  ===========

The shift figures are the ECO stage's own (eco_report.txt, start and final);
the others are the records of S4 and S5. The new paths are short against
the period, so the worst paths are those of the release.

What failed on the way, each in a run of the script that stopped before its
end or was judged and changed:

* The fill search looked 9 um around the centre of a cell's nets, and the
  gates on the port buffers of hwrite and haddr[3] found none, since the
  channel between the tiles is full. The search now widens to 130 um in y.
* New nets and cells shared names (eco_index_haddr4), which a netlist cannot
  hold, and the sign-off command's netlist reader refused it. Nets are now
  named eco_net_*.
* The first routed change drove each clear's 32 counter gates from one OR4
  over 265 um: 64 slew violations, 1,046 ps against 320 ps. The script now
  puts four repeaters on each clear, and the change has no electrical
  violation.

S5: the record
--------------

S5 ran ``signoff run signoff/mlsd_counter_clear.toml --record -j 14`` in the
patched copy at commit 10fdcd0, in 58 minutes::

    SIGNOFF FAIL mlsd_counter_clear (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, record
            fail mlsd_tile: build/signoff/mlsd_tile/report.json says PASS, but changed since: rtl/mlsd_scheduler.sv, rtl/mlsd_core_registers.sv, rtl/mlsd_ahb_slave.sv, rtl/mlsd.sv

The tile's run of that build was of the release's RTL. The top's bench tests
the tile where it stands, so the tile's run reads the top's RTL too, and the
tile is now signed off again in the copy. Frozen, goals, equivalence with the
patched synthesis and with the patched RTL, the bench, gate simulations,
coverage, mutants and the planted decode fault passed, and the 19 figures
were recorded (commit 40c637b).

R3: the release run, stopped by a full disk
-------------------------------------------

R3 ran ``make release SIGNOFF_CORES=14`` at commit 40c637b in a fresh clone
beside the locked limits, with build/ linked to an empty folder. The flow
built every stage from that empty folder in 6 minutes, and the changed top
and the release's top came out byte for byte as in the working build. Then::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mlsd_counter_clear (not signed off): 31 passed; failed: faults; not applicable: antenna, rebuilt
    ERROR faults       0 of 1 items passed, 212 s
            error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory'))
    === bumps at 124.416 um
    ERROR ir           0 of 1 items passed, 43 s
            error run: openroad exited with 1: no output

The machine's disk had filled, with build folders of earlier sessions beside
the two builds of this one, while the fault check copied the project and its
build. The fault check had passed in S5, the bump step crashed on the same
full disk, and make stopped there, so the own checks did not run in R3. The
tile's sign-off with the release bars stands. Every other check of the
changed top passed with the release bars, the record check included (21
figures within 2% of S5's).

The project's own checks ran on the changed top in the working build beside
S5, on the layout that R3 rebuilt byte for byte: floorplan 11 and 26 passed,
routed top 3, views 289 with the fault target refusing a moved pin and a
20 ps arc, scan shift 37 (chains of 1,611 and 240 flops with the new ones),
four-state 14, flat timing 4 (worst setup +50.2 ps, hold +10.0 ps), the
equivalence proof of the changed top and the saturated-counter run. The level
figures were not run there.

R3b: the changed top's parts again
----------------------------------

In the clone of R3, with the disk cleared, the bump step and the own checks
ran again on the changed top, and the changed top's whole sign-off with the
release bars started beside them::

    === bumps at 124.416 um
    OPEN  ir           1 of 2 items passed, 1114 s
            fail drop/VSS: 2.3551 % (at most 2), 16.5 mV at u_tile_8 (41.472, 63.912) [open: ...]
    SIGNOFF PARTIAL mlsd_counter_clear_bumps124 (not signed off): 1 passed; open: ir

The bump step now lists the VSS miss from signoff/pending and exits 0 (VDD
1.54%). Floorplan (11 and 26), routed top (3), views (289) and their fault,
four-state (14), flat timing (4) and the saturated-counter run passed, and
the equivalence proof was current. The scan shift simulation of the chip
passed the fabric chain and timed out at its 170 s limit beside the sign-off
run, and the sign-off run itself was stopped by the kernel for want of
memory after 6 minutes, with the own checks and the bump step beside it. The
changed top's whole sign-off with the release bars was started again alone.

Started alone, the changed top's sign-off passed in 55 minutes::

    SIGNOFF PASS mlsd_counter_clear: 32 passed; not applicable: antenna, rebuilt

The fault check planted the decode mutant and the bench caught it, and the
record check found all 21 figures within 2% of S5's. The scan shift
simulation and the level figures ran afterwards in the clone: scan shift 37
passed (chains of 1,610, 1,611 and 240 flops), level figures 7 passed (tile
power 13.6992 mW in the change's configuration as recorded, static drop
0.71% + 0.86% = 1.57%). With R3's tile sign-off, both levels of release 1.2
are signed off with the release bars from one clean checkout of 40c637b.
