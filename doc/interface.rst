Saintes-MLSD interface
======================

This is what is seen at the ports and registers of ``mlsd`` and of its tile
``mlsd_tile``. The algorithm, the window rules and the latency are in the
Saintes-MLSD specification. Times are in cycles of the named clock, and a
signal is sampled at the rising edge.

Top ports
---------

=============  ====  =====  ======  =============================================
port           dir   width  domain  function
=============  ====  =====  ======  =============================================
core_clk       in    1      core    core clock, 1.25 ns
core_rst_n     in    1      core    asynchronous core reset, low active
fab_clk        in    1      fabric  AHB clock HCLK, 2.5 ns
fab_rst_n      in    1      fabric  HRESETn, synchronous to fab_clk
eq_data        in    280    core    sample i in bits 7i+6 to 7i, two's complement
eq_valid       in    1      core    eq_data holds a beat
fec_data       out   80     core    symbol i (b1 b0) in bits 2i+1 to 2i
fec_valid      out   1      core    fec_data holds a window's 40 decisions
hsel           in    1      fabric  AHB-Lite slave select
haddr          in    12     fabric  byte address
htrans         in    2      fabric  transfer type
hwrite         in    1      fabric  write
hsize          in    3      fabric  transfer size
hburst         in    3      fabric  burst type, not used
hprot          in    4      fabric  protection, not used
hwdata         in    32     fabric  write data
hready         in    1      fabric  previous transfer ends
hreadyout      out   1      fabric  this slave's transfer ends
hresp          out   1      fabric  0 OKAY, 1 ERROR
hrdata         out   32     fabric  read data
scan_en        in    1      test    scan shift enable
test_mode      in    1      test    scan test mode
scan_in        in    35     test    chain inputs
scan_out       out   35     test    chain outputs
=============  ====  =====  ======  =============================================

``fec_data`` is zero whenever ``fec_valid`` is low, so every output bit is
defined in every cycle. ``hrdata`` is zero except in the last cycle of an
OKAY read. In functional mode scan_en and test_mode are 0, and scan_out is
not defined.

Sample and decision streams
---------------------------

Every cycle with ``eq_valid`` high at the input register is a beat, and there
is no back pressure. The detector never stalls the equalizer: a beat that
finds its engine busy is dropped and counted (start and drop rule in the
specification). Window n appears at ``fec_data`` with ``fec_valid`` high
exactly 75 cycles after the input register held beat n; a dropped beat leaves
``fec_valid`` low in that cycle. Symbol i of the output is the decision for
sample i of the beat.

Registers
---------

The slave decodes haddr[11:2]; haddr[1:0] must be 0. Every register is
32 bits wide, and fields not listed read 0 and ignore writes.

=======  ========  ====  ==========  ===================================================
offset   name      kind  reset       fields
=======  ========  ====  ==========  ===================================================
0x000    ID        RO    0x4D4C5344  constant, held in the fabric domain
0x004    CTRL      RW    0x00000070  [0] adapt_en; [7:4] adapt_shift K
0x008    COEF      RW    0x00000000  [3:0] A; [13:8] p1; [21:16] p2
0x00C    STEP      RW    0x00100010  [7:0] step_a; [23:16] step_p
0x010    APPLIED   RO    0x00000000  beat number from which the last write applies
0x014    BEATS     RO    0x00000000  beat count since the core reset, wrapping
0x018    DROPS     WC    0x00000000  dropped beats, saturating at 2^32 - 1
0x01C    LATE      WC    0x00000000  late tails, saturating at 2^32 - 1
0x020    REVISION  RO    0x00000200  [15:8] major; [7:0] minor; held in the fabric domain
=======  ========  ====  ==========  ===================================================

CTRL.adapt_shift takes 7 to 15. A write of 0 to 6 stores 7, and reads give
7. A write to COEF loads the adaptation accumulators (ACC_A = A * 4096,
ACC_P1 = p1 * 1024, ACC_P2 = p2 * 1024). A read of COEF returns the
coefficients in effect, that is the top bits of the accumulators, which
adaptation changes. The result of window n is committed in the cycle after
the input register holds beat n + 127, so a read of COEF between beats
n + 127 and n + 128 can already show it. All registers except ID and REVISION
are core registers, and offsets from 0x024 up are unmapped.

REVISION gives the release of the block: major 2 and minor 0 (0x00000200) for
release 2.0, and 0x00000104 for release 1.4. Like ID it is a constant of the fabric domain, so a read answers
at once, also while the core is in reset. Releases 1.0 to 1.3 have no
REVISION: 0x020 is unmapped there and reads 0, which is no valid revision, as
every release from 1.4 on has a major number of at least 1. A driver that
reads 0 at 0x020 runs on release 1.3 or earlier, and waits for release 1.3's
end bound after a core reset (Access timing around resets), which holds for
every earlier release too. The registers of releases 1.0 and 1.1 behave
alike. Releases 1.2 and 1.3 clear DROPS and LATE on a write, and a driver
that needs the clear cannot tell from the registers alone whether it has
one, since a probing write clears the counter and moves APPLIED.

Reads of core registers come from shadows in the fabric domain, which the
core refreshes continuously over the handshake. BEATS, DROPS, LATE and COEF
are therefore a recent copy, at most 32 core cycles old at the fab_clk edge
that ends the read. A read of CTRL,
STEP or APPLIED after a write has completed returns the written value.

DROPS and LATE (kind WC) read like RO registers, and a write to either sets
that counter to zero in the core. The write data is ignored. The clear is
applied as a write of CTRL is, between two beats, and moves APPLIED to the
number of the beat after the one in the input register. From then on the
counter counts the beats dropped, and the late tails found, from beat APPLIED
on. A beat dropped, or a late tail found, in the core cycle of the clear is
not counted. A clear of a saturated counter sets it to zero, and it counts
again. A read after the clear's write has completed returns a copy taken
after the clear. As APPLIED holds the beat of the last write of any register,
clears included, software that needs the beat of a configuration write reads
APPLIED before its next write.

Transfers
---------

A transfer starts when hsel, hready and htrans[1] are high at a rising edge of
fab_clk. Only word transfers (hsize = 2) at word addresses are supported; any
other size or an address with haddr[1:0] not 0 ends with ERROR. hburst and
hprot are not used, and bursts are taken as a sequence of single transfers.

An ERROR response has two cycles, as AHB-Lite requires: hresp high with
hreadyout low, then hresp high with hreadyout high.

======================================  =====================================================
transfer                                response
======================================  =====================================================
read of ID, REVISION or unmapped        OKAY with no wait state (unmapped reads give 0)
write of ID, RO registers or unmapped   OKAY with no wait state, no effect
read of a core register                 OKAY once the shadows are valid; wait states before
write of CTRL, COEF, STEP, DROPS, LATE  wait states until the core acknowledges, then OKAY
any core-register access in core reset  ERROR, also for writes to APPLIED and BEATS
wrong size or alignment                 ERROR
======================================  =====================================================

The rows are taken in the order of this table from the bottom up, so a wrong
size always gives ERROR and a core reset takes precedence over the rules for
read-only registers.

Access timing around resets
---------------------------

The core reports itself up to the slave twelve core_clk cycles after its
internal reset is released, and the slave sees that report through a two-flop
synchronizer in the fabric domain. Core-register accesses are therefore
answered with ERROR in a window that opens and closes later than the reset.
It opens at most 3 core_clk cycles plus 3 fab_clk cycles after core_rst_n
falls and closes at most 18 core_clk cycles plus 3 fab_clk cycles after
core_rst_n rises (the end bound), counted to the rising fab_clk edge at which
the access starts. The end bound holds one core_clk cycle for the delay from
core_rst_n to the reset synchronizer and one for the core-up crossing, which
the constraints bound to 1.25 ns each, and one fab_clk cycle of margin. With
the functional clocks these bounds are 9 and 24 core_clk cycles. With
test_mode low, every core reset opens the window, even a pulse shorter than a
cycle.

A write request that the slave raised before it saw the core go down can
still be crossing into the core when a short reset has ended. The core
therefore takes no write for the first eleven core_clk cycles after its
internal reset is released, and after that none until the request it sees
has fallen. With the functional clocks such a request reaches the core at
most 9 core_clk cycles after the internal reset starts. A write that is in
the handshake when a core reset begins ends with ERROR, or with OKAY where the
core acknowledged it before the window opened, and the reset then returns
every field and APPLIED to its reset value. Such a write never takes effect
after the reset, for a reset of any length. The hold assumes the clock
periods that the specification allows (Clocks), and a fab_clk that runs from
the fall of core_rst_n to the end bound.

=========================================  ===================================================
access start, against core_rst_n           response to a core-register access
=========================================  ===================================================
after the fall, before the window opens    a read can end OKAY with a value from before the
                                           reset, and an access still waiting when the window
                                           opens ends with ERROR
inside the window, core_rst_n low          ERROR, no effect
first rising fab_clk edge after the rise   the two-cycle ERROR with hrdata 0 and no effect, if
                                           core_rst_n was low for longer than the window takes
                                           to open
later, up to the end bound                 ERROR or the normal response; once the window has
                                           opened, no access gets ERROR after the first normal
                                           response
after the end bound                        never ERROR: wait states until the shadows hold a
                                           copy taken after the reset (read) or until the core
                                           acknowledges (write), then OKAY
=========================================  ===================================================

Software that waits beyond the end bound after releasing the core never sees
ERROR from that reset. A fabric reset opens no window, and a transfer at the
first rising fab_clk edge after fab_rst_n rises is accepted.

Where requests meet
-------------------

===================================================  =========================================================
case                                                 outcome
===================================================  =========================================================
COEF write and an adaptation update on the same      the write wins; the adaptation of every window from
beat                                                 APPLIED - 128 to APPLIED - 1 is cancelled
coefficient write during an adaptation run           the run's result is discarded (cancel rule above)
CTRL or STEP write during an adaptation run          the run keeps the step and K latched at its beat
write while an earlier write is in the handshake     cannot happen: the earlier one holds hreadyout low
read after a write                                   waits until a copy taken after the apply has arrived
beat dropped or late tail found in the core cycle    the clear wins: the counter is zero after that cycle
of a DROPS or LATE clear                             and the event is not counted
clear of a saturated DROPS or LATE                   the counter is zero and counts again
clear waiting when the core enters reset             ERROR, or OKAY where the core acknowledged before the
                                                     window opened; both counters and APPLIED are zero after
                                                     the reset
clear waiting when the fabric enters reset           the counter is cleared or not; APPLIED tells which where
                                                     a beat arrived since the last apply, and the counter
                                                     itself tells which otherwise, as no event comes without
                                                     a beat
clear and an adaptation commit on the same beat      both take effect; a clear writes no coefficient, so it
                                                     cancels no adaptation, and APPLIED moves to its beat
core-register access while the core is in reset      ERROR, no effect
core-register access waiting when the core enters    ERROR, or OKAY where the core acknowledged before the
reset                                                window opened; the reset returns every field and
                                                     APPLIED to its reset value, and no write is applied
                                                     after the reset
write waiting when the fabric enters reset           applied whole before fab_rst_n rises, or not at all;
                                                     APPLIED tells which
read in the first cycle after fab_rst_n rises        accepted; waits until the shadows are refilled
first beat after core_rst_n rises                    sampled at the fifth rising edge with core_rst_n high
write and a beat in the same core cycle              the write applies from the next beat after the one in the
                                                     input register; APPLIED gives its number
===================================================  =========================================================

Tile ports
----------

=============  ====  =====  ======================================================
port           dir   width  function
=============  ====  =====  ======================================================
core_clk       in    1      core clock
rst_n          in    1      synchronous reset, low active, registered
smp_data       in    280    the beat on the sample bus
smp_warm       in    4      one-hot by engine: capture lanes 28 to 39 as warm-up
smp_load       in    4      one-hot by engine: capture all lanes, start the window
smp_tail       in    4      one-hot by engine: capture lanes 0 to 11 as tail
coef_a         in    4      A, latched at smp_load
coef_p1        in    6      p1, latched at smp_load
coef_p2        in    6      p2, latched at smp_load
dec_data       out   80     precoded decisions P of symbols 0 to 39, 2 bits each
dec_valid      out   1      a window's readout; dec_data is zero when low
scan_en        in    1      scan shift enable
scan_in        in    2      chain inputs
scan_out       out   2      chain outputs
=============  ====  =====  ======================================================

Every tile input but core_clk and scan_en is registered at the tile edge, and
dec_data and dec_valid leave from registers. The strobes of one beat arrive
together with its samples. An engine that gets smp_load in the tile-edge
cycle k (cycle 3 after the top's input register) gives its window on dec_data
in cycle k + 68. A warm or tail strobe writes only that group's slots and sets
its valid flag; smp_load writes the 40 decided slots and clears the tail flag.
A group whose flag is clear reads as zero. rst_n clears all flags, the engine
states and the output registers.
