Runs
====

Every run that decided something, newest last. Slack is setup at the SS
corner (0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty, and hold
at the FF corner where the stage has a clock tree. Placement runs have ideal
clocks. Overflow is the global router's. Area is the cell area without taps
and fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - T1
     - mlsd_tile
     - be66adb
     - placement
     - +74.7
     - 0
     - not run
     - trial, 18 edges over by one track
     - not run
     - 32,863 synthesized; 37,689 placed without taps
     - 4,278.5 synthesized; 5,085 placed with taps
     - ``tile_trial.rst``
   * - P1
     - mlsd
     - be66adb
     - placement
     - +95
     - 0
     - not run
     - trial, none
     - not run
     - 8,917 own synthesized; 17,245 own placed without taps
     - 1,345 in the top's units, synthesized
     - ``top_trial.rst``
   * - T2
     - mlsd_tile
     - a8584cf
     - routed, layout and timing sign-off
     - +62.5
     - 0
     - +9.1 (FF)
     - 3 edges over by one track
     - 0 router violations; decks not run
     - 37,919 without taps and fill
     - not recorded
     - ``tile_routed.rst``
   * - P2
     - mlsd
     - 2d3a647
     - routed
     - +132.3
     - 0
     - +14.0 (FF)
     - 627 edges over the derated capacity, all with free tracks
     - 0 router violations; decks not run
     - not recorded
     - not recorded
     - ``top_routed.rst``
   * - S1
     - mlsd_tile
     - 7bd671e
     - whole sign-off, SIGNOFF PASS
     - +62.5
     - 0
     - +9.1 (FF)
     - 3 edges over by one track
     - 0 router violations; drc passed
     - 37,919 without taps and fill
     - 5,170.3
     - ``tile_signoff.rst``
   * - S2
     - mlsd
     - 660d075
     - whole sign-off, SIGNOFF PASS (third run)
     - +164.5
     - 0
     - +5.4 (FF)
     - edges over the derated capacity, all with free tracks
     - 0 router violations; drc passed
     - 8,924 own synthesized
     - 2,794.3 own cells
     - ``top_signoff.rst``
   * - F1
     - both
     - 660d075
     - flat timing and level figures
     - +50.2
     - 0
     - +6.4 (FF)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - ``top_signoff.rst``
   * - P3
     - mlsd
     - 9f89a26
     - routed, ECO stage
     - +141.1
     - 0
     - +11.8 (FF)
     - 557 edges over the derated capacity, none short of tracks
     - 0 router violations; decks not run
     - not recorded
     - not recorded
     - ``top_margins.rst``
   * - S3
     - both
     - dfffc5a
     - whole sign-off of both levels and every own check, from a clean build, recorded; SIGNOFF PASS at both levels
     - tile +62.5, top +154.1, flat +50.2
     - 0
     - tile +9.1, top +10.7, flat +10.0 (FF)
     - top: 557 edges over the derated capacity, none short of tracks
     - 0 router violations; drc passed at both levels
     - tile 32,863 synthesized, 37,919 placed; top 8,940 synthesized, 21,868 placed
     - tile 5,170.3; top 3,070.6
     - ``release.rst``
   * - R1
     - both
     - e9af1fa
     - release run, make release from a clean clone: SIGNOFF PASS at both levels with the release bars, every own check passing
     - tile +62.5, top +154.1, flat +50.2
     - 0
     - tile +9.1, top +10.7, flat +10.0 (FF)
     - as S3
     - 0 router violations; drc passed at both levels
     - as S3
     - as S3
     - ``release.rst``
   * - G0
     - mlsd
     - e2deae0
     - R1's layout, drop with bumps at 124.416 um, split by layer and region; VDD 5.53%, VSS 10.2%
     - as R1
     - 0
     - as R1
     - as R1
     - as R1
     - as R1
     - as R1
     - ``top_grid.rst``
   * - G1
     - mlsd
     - c526af1 with the grid of a135bea, ground two straps in three
     - routed, drop with bumps at 124.416 um; VDD 3.51%, VSS 2.25%
     - +175.3 (flow)
     - 0
     - +10.5 (FF, flow)
     - 1,000 edges over the derated capacity, none short of tracks
     - 0 router violations; decks not run
     - not recorded
     - not recorded
     - ``top_grid.rst``
   * - G2
     - mlsd
     - c526af1 with the grid of a135bea, nets alternating, no edge zones
     - routed, drop with bumps at 124.416 um; VDD 2.02%, VSS 2.89%
     - +152.8 (flow)
     - 0
     - +10.5 (FF, flow)
     - 1,171 edges over the derated capacity, none short of tracks
     - 0 router violations; decks not run
     - not recorded
     - not recorded
     - ``top_grid.rst``
   * - G3
     - mlsd
     - a135bea
     - routed, drop with bumps at 124.416 um; VDD 1.54%, VSS 2.36%; 207.36 um 5.43%, 5.92%
     - +156.5 (flow)
     - 0
     - +10.5 (FF, flow)
     - 1,171 edges over the derated capacity, none short of tracks
     - 0 router violations; drc passed (--only drc)
     - not recorded
     - not recorded
     - ``top_grid.rst``
   * - S4
     - mlsd
     - 512a09b, power again at 8606222
     - whole sign-off of the top, recorded; 28 passed, level check failed (no tile run in that build), tiles counted at 0 W until the power was recorded again
     - +169.6
     - 0
     - +10.2 (FF)
     - 1,171 edges over the derated capacity, none short of tracks
     - 0 router violations; drc passed
     - 8,940 synthesized, 19,984 placed
     - 2,791.7
     - ``release.rst``
   * - R2
     - both
     - 8606222
     - release run, make release from a clean clone: SIGNOFF PASS at both levels with the release bars, every own check passing, bump step at 124.416 um failed on VSS (2.36%)
     - tile +62.5, top +169.6, flat +50.2
     - 0
     - tile +9.1, top +10.2, flat +10.0 (FF)
     - as S4
     - 0 router violations; drc passed at both levels
     - as S4, tile as S3
     - as S4, tile as S3
     - ``release.rst``
   * - E1
     - mlsd
     - 10fdcd0
     - gate-level change of the counter clear on the routed top of release 1.1: 85 cells in fill, 2 flops on the chains, no start cell moved, 166 nets routed again
     - +156.5 (the stage's own timing, as at its start)
     - 0
     - +10.5 (FF)
     - incremental global route of the touched nets
     - 47 router violations after the first pass, 0 after five
     - 20,069 placed
     - 2,800.1
     - ``eco_counter_clear.rst``
   * - S5
     - mlsd
     - 10fdcd0
     - whole sign-off of the changed top in the change's copy, recorded; 30 passed, level check failed (the tile's run was of the release's RTL)
     - +169.6
     - 0
     - +10.2 (FF)
     - as E1
     - 0 router violations; drc passed; 224 nets rerouted, 0 cells moved
     - 8,934 synthesized, 20,069 placed
     - 2,800.1
     - ``eco_counter_clear.rst``
   * - R3
     - both
     - 40c637b
     - release run, make release from a clean clone: tile SIGNOFF PASS with the release bars; changed top 31 passed with the release bars, fault check and bump step crashed on a full disk, own checks not reached
     - tile +62.5, top +169.6, flat +50.2
     - 0
     - tile +9.1, top +10.2, flat +10.0 (FF)
     - as E1
     - 0 router violations; drc passed at both levels
     - as S5, tile as S3
     - as S5, tile as S3
     - ``eco_counter_clear.rst``
   * - R3b
     - mlsd
     - 40c637b
     - in R3's clone: the changed top's whole sign-off with the release bars alone, SIGNOFF PASS (32 passed); bump step open on VSS as listed; every own check passing
     - +169.6, flat +50.2
     - 0
     - +10.2, flat +10.0 (FF)
     - as E1
     - 0 router violations; drc passed
     - as S5
     - as S5
     - ``eco_counter_clear.rst``
   * - B2
     - mlsd
     - bfbc421
     - reset_pulses run of the bench: fails 16 cases on release 1.2's RTL, passes 752 of 752 on the fix, fails 6 with the old hold length
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not counted
     - not counted
     - ``eco_reset_hold.rst``
   * - E2
     - mlsd_tile
     - bfbc421
     - spare cells in release 1.0's routed tile: 12 groups, 192 cells in fill, no start cell moved, 12 tie nets routed, 23 neighbours rewired
     - +50.2 (the stage's own timing, as at its start)
     - 0
     - +10.0 (FF)
     - incremental global route of the tie nets
     - 0 router violations
     - 37,919 and 192 spare
     - 5,170.3 and 21.5 spare
     - ``eco_reset_hold.rst``
   * - E3
     - mlsd
     - bfbc421
     - write hold on release 1.2's changed routed top, on the spared tile: 19 cells and 68 spare groups of 16 in fill, 9 flops on the chains, no start cell moved, 92 nets routed again
     - +156.6 (the stage's own timing)
     - 0
     - +10.5 (FF)
     - incremental global route of the touched nets
     - 830 router violations after the first pass, 0 after 40; 975 nets rerouted
     - 20,088 and 1,088 spare
     - 2,804.0 and 121.9 spare
     - ``eco_reset_hold.rst``
   * - S6
     - both
     - d369258
     - whole sign-off of the spared tile and the changed top in the change's copy, recorded: SIGNOFF PASS at both levels; bump step open on VSS as listed; every own check passing
     - tile +62.5, top +169.6, flat passed
     - 0
     - tile +9.1, top +10.2 (FF)
     - as E2 and E3
     - 0 router violations; drc passed at both levels; 46 and 975 nets rerouted, 0 cells moved
     - tile 32,863 synthesized; top 8,937 synthesized, 20,088 and 1,088 spare placed
     - tile 5,191.8; top 2,925.9 with the spares
     - ``eco_reset_hold.rst``
   * - R4
     - both
     - d1f238f
     - release run, make release from a clean clone beside the locked limits, one uninterrupted run of 118 minutes: spared tile and changed top SIGNOFF PASS with the release bars; bump step open on VSS as listed; every own check passing. A first attempt at 985615a stopped on a missing rule for release 1.2's top
     - tile +62.5, top +169.6, flat passed
     - 0
     - tile +9.1, top +10.2 (FF)
     - as E2 and E3
     - 0 router violations; drc passed at both levels; 46 and 975 nets rerouted, 0 cells moved
     - as S6
     - as S6
     - ``eco_reset_hold.rst``
   * - B3
     - mlsd
     - a93bbc4
     - ahb run of the bench with the REVISION cases: fails on release 1.3's RTL at the first read of 0x020, passes on the change in 4,125 cycles
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not counted
     - not counted
     - ``eco_revision.rst``
   * - E4
     - mlsd
     - 1faf36f
     - REVISION in metal on release 1.3's changed routed top: 11 spare cells taken into use, no cell added, removed, resized or moved, fill untouched, 29 nets routed again
     - +156.6 (the stage's own timing); new paths +633.0
     - 0
     - +10.5 (FF); new paths +123.6
     - incremental global route of the touched nets
     - 16 router violations after the first pass, 0 after the fourth; 41 nets rerouted
     - 20,099 and 1,077 unused spare
     - not recorded
     - ``eco_revision.rst``
   * - S7
     - both
     - a93bbc4, 20287d1
     - record of release 1.4: the spared tile SIGNOFF PASS at a93bbc4 in make signoff, whose top run was killed for want of memory; the changed top SIGNOFF PASS by itself at 20287d1, recorded; bump step open on VSS as listed; own checks after it
     - tile +62.5, top +169.7
     - 0
     - tile +9.1, top +10.2 (FF)
     - as E2 and E4
     - 0 router violations; drc passed at both levels; 46 and 41 nets rerouted, 0 cells added or moved
     - tile 32,863 synthesized; top 8,989 synthesized
     - tile 5,191.8; top 2,925.9 with the spares
     - ``eco_revision.rst``
   * - R5
     - both
     - e090fa9
     - release run of release 1.4, make release from a clean clone beside the locked limits, one uninterrupted run of 135 minutes: spared tile and changed top SIGNOFF PASS with the release bars, base layers kept, 41 nets rerouted against at most 45; bump step open on VSS as listed; every own check passing
     - tile +62.5, top +169.7, flat passed
     - 0
     - tile +9.1, top +10.2 (FF)
     - as E2 and E4
     - 0 router violations; drc passed at both levels; 46 and 41 nets rerouted, 0 cells added or moved
     - tile 32,863 synthesized; top 8,989 synthesized, 20,099 placed with 11 spares in use and 1,077 unused
     - tile 5,191.8; top 2,925.9 with the spares
     - ``eco_revision.rst``
   * - M1
     - both
     - 65918c1
     - the source with releases 1.2 to 1.4 merged: lock, design and bench at the root with the locked testbench, the saturated-counter and reset-pulse runs; release 1.4's lock, design and bench checks in its copy at e090fa9 beside the new lock
     - not built
     - 
     - 
     - 
     - 
     - 
     - 
     - ``source_merge.rst``
   * - W1
     - mlsd_tile
     - e090fa9
     - power estimate before routing calibrated on release 1.4's tile of run R5 against its sign-off's 13.6997 mW: 13.829 mW at placement (+0.9%), 13.872 at the clock tree (+1.3%), 13.931 routed with the flow's SPEF (+1.7%)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``power_estimate.rst``, ``power_r5.rst``
   * - W2
     - mlsd_tile
     - 784595a
     - power trials at placement: the sample edge gate, survivors in place and output gate gave 11.27 mW, packed candidates 9.96 mW against 13.83 for release 1.4; slower clock trees and a shared multiplier were tried and left out
     - +45.5 (placed)
     - 0
     - 
     - 
     - 
     - 30,393 synthesized
     - 
     - ``release20.rst``
   * - S8
     - mlsd_tile
     - cf78883
     - tile of release 2.0 before its spare groups, full sign-off: 28 checks passed, record failed on release 1.4's figures; power 9.3303 mW against the 10.96 mW goal
     - +73.9
     - 0
     - +9.8 (FF)
     - 
     - 0 router violations; drc passed
     - 30,393 synthesized, 35,137 placed
     - 4,793.9
     - ``release20.rst``
   * - S9
     - both
     - a2952a8
     - record run of release 2.0, make signoff --record: tile and top SIGNOFF PASS, frozen 0 changes at both levels, goals held (tile 9.222 mW of at most 10.96, lane 168.48 of 197, top's own 20.93 of 21.6); bump drop passed (VSS 1.64%) and its stale pending row was removed; every own check passing, the tile's utilization open as listed
     - tile +52.4, top +163.7, flat +38.9
     - 0
     - tile +9.6, top +9.7 (FF)
     - 
     - 0 router violations; drc passed at both levels
     - tile 30,585 synthesized, 34,815 placed; top 9,152 synthesized, 20,978 placed, spares included
     - tile 4,788.3; top 2,888.0
     - ``release20.rst``
   * - B1
     - mlsd
     - c24183a
     - read race bench on the RTL before the snapshot hold: 111 of 4,130 cases fail, the reported falls among them; all pass on the fixed RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``read_snapshot.rst``
   * - S10
     - both
     - 2a9e780
     - record run with the snapshot hold, the locked limits and the narrowed hwdata waiver, make signoff --record: tile and top SIGNOFF PASS, frozen 0 changes, goals held (tile 9.222 mW, lane 168.23, top's own 20.68); bump drop passed (VSS 1.65%); every own check passing, the read race bench included, the tile's utilization open as listed
     - tile +52.4, top +187.0, flat +38.9
     - 0
     - tile +9.6, top +11.5 (FF)
     - 
     - 0 router violations; drc passed at both levels
     - tile 30,585 synthesized, 34,815 placed; top 9,000 synthesized, 20,031 placed, spares included
     - tile 4,788.3; top 2,822.5
     - ``read_snapshot.rst``
   * - B4
     - mlsd
     - aef21ae
     - crossing bench on the RTL before the read request hold: 2,079 checks fail in the core-pulse cases (word 1,904, rate 175), copy rates up to five times normal; all 420 cases pass on a6d88c1
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``handshake_restart.rst``
   * - S11
     - both
     - 1b42966
     - record run with the read request held until core up and the tile's power of 9.2414 mW given to the top, make signoff --record: tile and top SIGNOFF PASS, frozen 0 changes, goals held (tile 9.241 mW, lane 168.11, top's own 20.25); bump drop passed (VSS 1.65%); every own check passing, the crossing bench included, the tile's utilization open as listed
     - tile +52.4, top +200.1, flat +38.9
     - 0
     - tile +9.6, top +12.3 (FF)
     - 
     - 0 router violations; drc passed at both levels
     - tile 30,585 synthesized, 34,815 placed; top 9,030 synthesized, 19,432 placed, spares included
     - tile 4,788.3; top 2,762.6
     - ``handshake_restart.rst``
   * - B5
     - mlsd
     - 77a74fc
     - readout bench: its stream reaches every ordered pair of best and second state at least three times on differing survivors; passes on the RTL, fails on the reported readout fault (6 output cycles) and on each of the twelve faults that drop one compare from a best flag; the locked bench passes with the reported fault; the top's faults check alone 4 of 4
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``readout_pairs.rst``
   * - S12
     - both
     - 1206be3
     - record run with the readout bench in the own checks and the readout fault in the top's faults, make signoff --record: tile and top SIGNOFF PASS, faults 4 of 4, frozen 0 changes, goals held (tile 9.241 mW, lane 168.11, top's own 20.25); bump drop passed (VSS 1.65%); every own check passing, the readout bench included, the tile's utilization open as listed; figures as S11
     - tile +52.4, top +200.1, flat +38.9
     - 0
     - tile +9.6, top +12.3 (FF)
     - 
     - 0 router violations; drc passed at both levels
     - tile 30,585 synthesized; top 9,030 synthesized (placed counts not read in this run)
     - tile 4,788.3; top 2,762.6
     - ``readout_pairs.rst``
