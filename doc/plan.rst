Saintes-MLSD specification
==========================

Saintes-MLSD is the maximum-likelihood sequence detector of one receive lane
of a 400G PAM4 optical module DSP. It takes 40 equalized 7-bit samples per
core cycle from the equalizer and gives 40 two-bit Gray decisions per cycle to
the FEC. It is built in ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C) as
16 copies of one hardened tile of four window engines (``mlsd_tile``), plus a
top level (``mlsd``) that schedules windows, reorders and decodes the output,
adapts the channel target and holds the AHB-Lite registers. There are no
macros. The ports and registers are specified in the interface description
(Saintes-MLSD interface). The bit-exact reference model (model/) follows this
document and is the reference of the testbench.

Signal model
------------

The transmitter Gray-maps each bit pair to a symbol G in 0 to 3 and precodes
it mod 4:

.. math:: P(j) = (G(j) - P(j-1)) \bmod 4

The channel target is

.. math:: y(j) = L(P(j)) + a \, L(P(j-1))

with the nominal levels L(0) = -24, L(1) = -8, L(2) = 8 and L(3) = 24 sample
LSBs, that is L(p) = 16p - 24. The coefficient a is an unsigned 4-bit
fraction A/16 (A from 0 to 15). Samples are 7-bit two's complement, -64 to 63.

Gray mapping
~~~~~~~~~~~~

====  ==========
G     bits b1 b0
====  ==========
0     00
1     01
2     11
3     10
====  ==========

The FEC receives the bit pair, so b1 = G[1] and b0 = G[1] xor G[0].

Windows and beats
-----------------

The sample input register samples ``eq_data`` and ``eq_valid`` at every rising
edge of ``core_clk``. A cycle in which the input register holds
``eq_valid = 1`` is a beat. Beats are numbered from 0 after each core reset
(the beat count, 32 bits, wrapping). The cycle in which the input register
holds beat n is written c(n).

Each beat n has one window n of 64 trellis steps, run at one step per cycle:

=========  ================================  ===================
steps      samples                           group
=========  ================================  ===================
0 to 11    samples 28 to 39 of beat n-1      warm-up
12 to 51   samples 0 to 39 of beat n         decided (D = 40)
52 to 63   samples 0 to 11 of beat n+1       tail
=========  ================================  ===================

Beat n-1 is the beat before beat n, whether or not its own window ran. For
beat 0 after a core reset the warm-up samples are zero. The decisions of steps
12 to 51 are the 40 output symbols of the window, and every other step only
conditions the trellis. D is 40, so a window's decided part is exactly one
beat. The setting is derived under Units and sizes.

Windows are run by 64 engines, four to a tile. Engine e is engine e mod 4 of
tile e div 4. The engine pointer starts at 0 after reset and advances by one
(mod 64) each time a window starts, never on a dropped beat.

Start and drop rule
~~~~~~~~~~~~~~~~~~~

Beat n starts its window on the engine that the pointer names unless 64
windows started in the 64 cycles before it (in cycles c(n)-64 to c(n)-1).
In that case the engine that the pointer names started its last window less
than 65 cycles before and is still busy, so beat n is dropped: its window does
not run, the drop counter increments, and the pointer stays. A dropped beat
is still broadcast, so it serves as the tail of window n-1 and the warm-up of
window n+1.

Tail rule
~~~~~~~~~

Window n uses the first 12 samples of beat n+1 as its tail if
c(n+1) - c(n) is at most 52 cycles. Otherwise the tail samples are taken as
zero, and the late-tail counter increments once, at beat n+1 or, where no beat
follows, not at all. Only a window that ran can have a late tail, so a late
beat after a dropped beat is not counted. The tail of a window is taken from the very next beat,
whether that beat starts a window or is dropped. A window whose beat was
dropped has no tail to take, and the next beat gives no tail strobe (so it
cannot overwrite the tail of window n-1 on its engine).

Admissible input
~~~~~~~~~~~~~~~~

An input is admissible when no 65 consecutive cycles hold more than 64 beats
and no two consecutive beats are more than 52 cycles apart. Admissible input
is never dropped and never has a late tail, and the detector is then
bit-exact to the model with no counted event. The nominal rate of 26.5625 GBd
is 425 beats in every 512 cycles, well inside the bound.

Throughput
~~~~~~~~~~

An engine holds a window for D + 25 = 65 cycles (64 steps, and the readout in
the next cycle). Sixty-four engines therefore take 64 windows in 65 cycles,
64 D / (D + 25) = 39.38 symbols per cycle. The specification's floor is 33.21
symbols per cycle in the sustained workload.

Detection
---------

The detector is a four-state Viterbi on the 1 + aD target, with the state
equal to the last level index P(j-1) and four branches per state, and with
per-survivor noise prediction. All arithmetic is on integers, with the
rounding points below.

Targets
~~~~~~~

The target of a branch from state s to state s' is rounded to a whole LSB,
half up:

.. math:: t(s, s') = L(s') + \lfloor (A \cdot L(s) + 8) / 16 \rfloor

The error of a branch from u to s at time j is e = y(j) - t(u, s), an
integer from -111 to 109.

Noise prediction
~~~~~~~~~~~~~~~~

The taps p1 and p2 are 6-bit two's complement with five fraction bits
(-32/32 to 31/32). For a branch out of state s at step m, the two past errors
are taken along the survivor of s, whose last decisions are P(m-1) = s,
P(m-2) = u and P(m-3) = w:

.. math::

   e_1 = y(m-1) - t(u, s), \qquad e_2 = y(m-2) - t(w, u)

   \hat n = \lfloor (p_1 e_1 + p_2 e_2 + 16) / 32 \rfloor

so the predicted noise rounds half up to a whole LSB. At steps 0 and 1 the
predictor is off and the predicted noise is zero. At step 2, w = P(-1) is the
predecessor that step 0 chose for the survivor.

Branch metric
~~~~~~~~~~~~~

The residual is r = y(m) - t(s, s') - n (from -333 to 333 in the worst case).
The branch metric is the square of the residual, scaled by 1/4 and saturated
to six bits:

.. math::

   BM = 63 \text{ if } |r| \ge 16, \text{ else } \lfloor r^2 / 4 \rfloor

Residuals up to one level spacing (15 LSBs) stay unsaturated, and the largest
unsaturated metric is 56.

Path metrics
~~~~~~~~~~~~

Path metrics are 8-bit and wrap mod 256. All four start at 0 before step 0.
At each step, for each next state s', the four candidates
PM(s) + BM(s, s') mod 256 are compared, and the smallest wins. The compare is
modulo: x is below y when (x - y) mod 256 is 128 or more. Ties take the lowest
predecessor s. Because every state reaches every state in one step, the spread
of the four path metrics never exceeds one branch metric (63), two candidates
never differ by more than 126, and the modulo compare is exact.

Survivors and readout
~~~~~~~~~~~~~~~~~~~~~

The survivor of state s' after step m holds P(m) = s', its chosen predecessor
P(m-1) and the survivor of that predecessor before. After step 63 the best
state is the lowest state among those whose path metric is smallest (by the
modulo compare). Its survivor gives P(12) to P(51), which are the precoded
decisions of symbols 0 to 39 of beat n.

An engine latches a, p1 and p2 at its window's start and keeps them for the
whole window.

Output
------

The top removes the precoding across window boundaries,

.. math:: G(j) = (P(j) + P(j-1)) \bmod 4

where, for symbol 0 of window n, P(j-1) is symbol 39 of the window output
before it. It is taken as 0 for the first window output after a core reset
and for the first window output after a dropped beat. Cycles without a
window output keep the last P. The output stage then Gray-decodes G to bits as
above.

Window n's decisions are in the decision output register in cycle c(n) + 75,
for every window, so the latency from the sample input register to the
decision output register is 75 cycles, constant, against the specification's
limit of D + 36 = 76. A dropped beat gives an empty output slot (``fec_valid``
low) in cycle c(n) + 75. ``fec_data`` is zero whenever ``fec_valid`` is low.
Windows leave in input order, because all engines have the same fixed delay,
and at most one window finishes in any cycle.

Adaptation
----------

The adaptation unit runs sign-sign LMS on a, p1 and p2 from decided windows.
Each coefficient has a 16-bit accumulator, whose top bits are the coefficient
in use:

===========  ===================  =============  ========================
coefficient  accumulator          coefficient    range and saturation
===========  ===================  =============  ========================
a            ACC_A, unsigned      ACC_A[15:12]   0 to 65535
p1           ACC_P1, signed       ACC_P1[15:10]  -32768 to 32767
p2           ACC_P2, signed       ACC_P2[15:10]  -32768 to 32767
===========  ===================  =============  ========================

Window selection
~~~~~~~~~~~~~~~~

Window n is adapted when, with the configuration in effect at beat n,
adaptation is enabled, n mod 2^K is 0 (K from 7 to 15, from the control
register) and beat n starts its window. At beat n the unit takes working
copies of the three accumulators as they stand in effect at beat n (after any
change applied at beat n), and latches the two step sizes. Only the working
copies change during the run. Because K is 7 or more, adapted windows are at
least 128 beats apart, and their runs and capture buffers never overlap.

Update
~~~~~~

The run covers window symbols j = 3 to 39, in order, whose past samples and
decisions all lie in the window. Here y_j is sample j of beat n, P_j the
window's precoded decision of symbol j, and A, p1 and p2 those of window n:

.. math::

   e_j = y_j - t(P_{j-1}, P_j)

   \hat n_j = \lfloor (p_1 e_{j-1} + p_2 e_{j-2} + 16) / 32 \rfloor

   \varepsilon_j = e_j - \hat n_j

   ACC_A \leftarrow sat(ACC_A + step_a \cdot sgn(e_j) \cdot sgn(L(P_{j-1})))

   ACC_{P1} \leftarrow sat(ACC_{P1} + step_p \cdot sgn(\varepsilon_j) \cdot sgn(e_{j-1}))

   ACC_{P2} \leftarrow sat(ACC_{P2} + step_p \cdot sgn(\varepsilon_j) \cdot sgn(e_{j-2}))

with sgn(0) = 0. The three updates of one symbol all read the values before
that symbol. step_a and step_p are unsigned 8-bit register fields.

Lag and write priority
~~~~~~~~~~~~~~~~~~~~~~

The working copies become the accumulators in effect at beat n + 128, so new
coefficients from window n take effect for windows n + 128 onward, counted in
beats. The result never depends on cycle timing. A coefficient write applied
at any beat from n + 1 to n + 128 cancels the whole adaptation of window n,
whether it is pending, running or finished, so a write wins over an update on
the same beat. A coefficient write loads the accumulators with the written
coefficients and zero fraction bits. A core reset cancels every adaptation.

Configuration and the apply point
---------------------------------

The working copy of every configuration field lives in the core domain. An
AHB write to a core register crosses to the core by a request and acknowledge
handshake with held data. The core applies it between two beats: it takes
effect from the next beat on, and the core records that beat's number (the
beat count at the moment of the apply) in the APPLIED register. Windows of
beats from that number onward use the new value. A write to DROPS or LATE
is applied the same way, and sets that counter to zero in the cycle of the
apply, so that the counter then holds the beats dropped from APPLIED onward,
or the late tails found at those beats (a late tail is found at the beat after
its window's beat). APPLIED holds the beat of the last write of any register,
clears included, so the testbench reads it after each write. The testbench reads APPLIED
and hands it to the model. The crossing's delay varies by a cycle with the
clocks' phase, but the result is fixed once APPLIED is known.

Identification
--------------

Two constants in the AHB-Lite slave identify the block: ID (0x4D4C5344) and,
from release 1.4 on, REVISION, whose major and minor fields give the release
(0x00000200 for 2.0). Both are held in the fabric domain and answer at once,
so a driver can read them while the core is in reset. Releases 1.0 to 1.3
have no REVISION, and their 0x020 is an unmapped offset that reads 0. A
major number of 0 is therefore never a release; a driver that reads it knows
that the block is release 1.3 or earlier and must assume the longest wait
after a core reset, that of release 1.3, and clears of DROPS and LATE that may
not act. The register map is in the interface description, Registers.

Clocks
------

=============  ========  ==========  =======  ===============================
clock          port      functional  shift    setup / hold uncertainty
=============  ========  ==========  =======  ===============================
core clock     core_clk  1.25 ns     10 ns    30 ps / 8 ps
fabric clock   fab_clk   2.5 ns      10 ns    75 ps / 8 ps (shift: 30 / 8)
=============  ========  ==========  =======  ===============================

The two clocks are asynchronous. Either clock can run slower than its
functional period, never faster, as long as the fab_clk period is at most
twice the core_clk period. fab_clk must not stop while fab_rst_n is high,
since the read shadows are refreshed only while it runs. The fabric domain holds only the AHB-Lite
slave, the request side of the write handshake and the read shadows. Every
crossing is a two-flop synchronizer on a request or acknowledge level, with
data held stable while it is sampled. Crossings and the asynchronous reset
are bounded by set_max_delay of 1.25 ns.

The data stay held across resets too. The core reloads its read snapshot
only as it raises the read request after the slave has released the last one,
so the slave sees the request low whenever the word changes. A core reset
drops the request without an acknowledge. The slave sees it fall and
releases its acknowledge within one core_clk cycle plus three fab_clk edges,
at most 7 core_clk cycles with the slowest fab_clk allowed, and the core sees
the release three core_clk cycles later. The core therefore keeps the request
low, and the word held, from the internal reset until it reports itself up,
at least 13 core_clk cycles after the reset starts. A copy that the slave
takes on the old request holds the values from before the reset, and the
handshake starts again from rest, one four-phase cycle at a time, after a
reset of any length. A fabric reset drops the acknowledge without a release,
and the core answers by dropping and raising its request again. With both
crossings at their bound the new request reaches the slave at most
5 core_clk cycles after the reset starts, so after a fabric reset of the
length given under Fabric reset the slave takes its first copy on the new
request, and it marks the shadows valid only by a copy that follows a
completed handshake. A shorter fabric reset can leave the handshake out of
step.

Resets
------

Core reset
~~~~~~~~~~

core_rst_n is asynchronous. It clears a two-flop synchronizer at once, and two
ordinary flops follow, so the internal core reset is asserted and released
synchronously to ``core_clk`` even when core_rst_n falls at any point of the
cycle. A fall shorter than a cycle is still caught. Every core control flop
takes the internal reset through its D logic, since ASAP7's scan flops have
no asynchronous reset. Datapath flops (samples, metrics, products, survivors)
have no reset, and valid flags make their contents unused until written.

The internal reset is asserted from the second rising edge after core_rst_n
falls, and ``fec_valid`` is low from the third. When core_rst_n rises at least a setup time before a rising edge E1,
the input register is cleared at E1 to E4 and samples the first beat (beat 0)
at E5, the fifth rising edge at which core_rst_n is high. A beat presented
earlier is ignored. An asynchronous release can move this by one cycle.

The internal reset reaches the tiles through the same register ranks as the
strobes, and the output tree and output stage stay in reset for that depth, so
no window from before a reset comes out after it. During a core reset and
until the first window after it: ``fec_valid`` and ``fec_data`` are 0, every
configuration field returns to its reset value, the beat count, the drop and
late-tail counters and APPLIED are 0, every adaptation is cancelled, and every
engine is reset (its clock gate is enabled by reset), including idle ones.

The fabric domain keeps running. An AHB access to a core register while the
core is in reset ends with an ERROR response, and one still waiting when the
core enters reset ends with ERROR, or with OKAY where the core acknowledged it
before the slave saw the reset. The core takes no write for eleven cycles
after the internal reset is released, and then none until the fabric's write
request has fallen, so a write that was in the handshake when a reset began
never takes effect after it, for a reset of any length. The read snapshot
holds its values from before the reset until the core is up again (Clocks).
Reads of core registers after the core leaves reset wait until a complete new
copy of the core's registers has reached the shadows.

Fabric reset
~~~~~~~~~~~~

fab_rst_n is HRESETn. It is released synchronously to ``fab_clk`` by the
system, as AHB-Lite requires, and is used directly as the fabric domain's
synchronous reset, timed like the AHB inputs. It must stay low for at least
four ``fab_clk`` cycles and at least six ``core_clk`` cycles. A transfer in the first cycle after its release is
accepted.

The core keeps running with its configuration during a fabric reset. A write
still waiting in the handshake when the fabric enters reset is applied whole
before fab_rst_n rises, or not at all (APPLIED tells which). The shadows are marked invalid, and
a read of a core register after the fabric leaves reset waits until a complete
new copy has crossed, so it never returns a value that the core is not using.

Test
----

Full scan uses mux-D scan flops (SDFHx*) swapped in after the floorplan and
stitched by placement. Chains never cross a clock domain or a tile edge, so no
lockup latches are needed.

============  ======  =================================  =============
level         chains  content                            ports
============  ======  =================================  =============
mlsd_tile     2       the tile's flops, about half each  scan_in[1:0]
mlsd          35      32 tile chains, 2 core, 1 fabric   scan_in[34:0]
============  ======  =================================  =============

Top chain 2t and 2t+1 are tile t's two chains (t = 0 to 15), chains 32 and 33
are the top's core chains and chain 34 is the fabric chain. The integrated
clock gates (ICGx*) take scan_en on their test pin. test_mode bypasses the two
asynchronously cleared flops of the core reset synchronizer, which are the only
flops that are not scanned.

=======  ========  =========  ===================
mode     scan_en   test_mode  clocks
=======  ========  =========  ===================
func     0         0          1.25 ns and 2.5 ns
shift    1         1          both at 10 ns
=======  ========  =========  ===================

Latency
-------

Each row gives the cycle, counted from the cycle in which the sample input
register holds a beat, in which the named register holds that beat's result.

=========================================================  =======
stage                                                      cycle
=========================================================  =======
launch register, west end of the spine                     1
spine rank (one copy for each half)                        2
tile edge register                                         3
sample store                                               4
candidate registers for step 0 (computed in cycles 4, 5)   6
path metrics and survivors after steps 0 to 63             7 to 70
tile output register, after the readout                    71
output OR tree ranks                                       72, 73
output stage                                               74
decision output register                                   75
=========================================================  =======

The tail of window n is read by the candidate stage of step 52 in cycle
c(n) + 56, and beat n+1 reaches the store in cycle c(n+1) + 4, which gives the
52-cycle rule. An engine's next window can start 65 cycles after its last:
the old window's last store read is in cycle 67 and its readout in cycle 70,
while the new window's samples reach the store in cycle 69 and its step 0 runs
in cycle 71.

Levels
------

=========  ==========  ======  ===========================
level      module      copies  instances
=========  ==========  ======  ===========================
top        mlsd        1
tile       mlsd_tile   16      u_tile_0 to u_tile_15
=========  ==========  ======  ===========================

Every tile port but core_clk and scan_en is registered at the tile edge, so
the top's wires to a tile have a whole cycle. Tile t's engines are engines 4t
to 4t+3, and tiles 0 to 7 form the upper row (west to east) and 8 to 15 the
lower row.

Units and sizes
---------------

=========================  ======  ====================================================
unit                       level   function
=========================  ======  ====================================================
sample store               engine  64 slots of 7 bits in three capture groups with a valid
                                   flag each, read three samples a step
candidate branch metrics   engine  two pipeline stages, 64 candidate metrics a step
ACS                        engine  radix-4, four states, 8-bit modulo metrics
survivors                  engine  register exchange, 4 states x (D + 2) entries of 2 bits
best-state readout         engine  four-way modulo minimum and survivor select
tile edge                  tile    registers on every port, engine clock gates, output OR
window scheduler           top     pointer, start and drop rule, strobes, counters
sample and decision spine  top     bus ranks and the balanced OR tree
output stage               top     precoding removal, Gray output, output register
adaptation                 top     sign-sign LMS of a, p1 and p2
registers and crossings    top     AHB-Lite slave, handshakes, reset synchronizers
=========================  ======  ====================================================

The candidate unit works one step ahead of the ACS. For step m it builds a
candidate for each predecessor s, next state s' and survivor decision
u = P(m-2), 64 in all. P(m-3) is already known for each u when the candidates
are built, so it selects a term there. The ACS loop is then candidate select
by u, add, four-way modulo compare, select and survivor update, in one cycle.
This loop and the candidate stage that reads the last decisions are the two
critical paths.

Both units are built from RVT and LVT cells as synthesis and timing repair
choose them, and SLVT is barred in every stage at both levels. No unit is held
to LVT, because timing is met with the mix (tile setup slack +62.5 ps at SS,
run S1). Synthesis
gives LVT to 22% of the candidate units' cells and 18% of the ACS cells, and
the repair in placement and routing raises both shares to those below (the
routed tile of run S1, with cells counted as under Sizes).

==========================  ======  ======  =========
cells of the four engines   LVT     RVT     LVT share
==========================  ======  ======  =========
candidate branch metrics    6,624   13,197  33%
ACS                         372     724     34%
whole tile                  10,704  27,215  28%
==========================  ======  ======  =========

The SLVT share is 0% at both levels (S1, S2), inside the limit of 25% of the
cells at each level.

Sizes
~~~~~

The tables give each unit's size in cells, as estimated in the first plan,
synthesized and placed. The placed count is taken from the routed netlist. It
contains the scan flops, repair and hold buffers and the clock tree, and
leaves out taps and fill. Repair gives the cells it adds or remaps new names
without the hierarchy. Each of them is counted with the unit that drives its
first input, or, behind a port or a tile, with the unit that it drives. The
counts come from flow/unit_sizes.tcl on the netlists of the release run R1,
whose tile is that of run S1.

============================  ======  ========  ===========  ======
tile unit                     copies  estimate  synthesized  placed
============================  ======  ========  ===========  ======
sample store                  4       2,600     1,828        2,339
candidate branch metrics      4       16,000    18,220       19,821
ACS                           4       5,200     736          1,096
survivors                     4       2,800     5,888        6,069
engine control and readout    4       1,200     5,228        6,131
tile edge                     1       1,000     963          2,037
clock tree                                                   426
tile                                  28,800    32,863       37,919
============================  ======  ========  ===========  ======

============================  ========  ===========  =======
top unit                      estimate  synthesized  placed
============================  ========  ===========  =======
window scheduler              1,500     694          1,027
sample and decision spine     5,000     3,346        9,084
output stage                  1,000     451          453
adaptation                    2,500     1,885        2,414
registers and crossings       3,000     1,558        1,799
between units                           1,006        6,767
clock tree                                           324
top, own logic                13,000    8,940        21,868
16 tiles                      460,800   525,808      606,704
detector                      473,800   534,748      628,572
============================  ========  ===========  =======

The unit estimates add to 28,800 cells a tile and 13,000 in the top, while the
first plan set the tile at about 26,000 cells, the top's own logic at about
14,000 and the detector at about 430,000 placed. The synthesized tile is 26%
over 26,000. Most of the excess is in the candidate unit (4,555 cells an
engine against about 4,000) and the survivors (1,472 against about 700), whose
320 flops each need an append multiplexer and a four-way select that the
estimate left out. The readout's estimate did not count the engine's control,
which synthesis merges with the readout. The cells between units are mostly
the inverters from the spine ranks to the tiles' sample inputs, with their
slew buffers. The layout adds 12,900 cells to the top's own logic, mostly slew
buffers on the 280-bit sample bus and its fanout to 16 tiles.

Release 2.0's tile synthesizes to 30,585 cells, 2,278 fewer than release
1.4's, since the packed candidates take 576 flops and the logic that formed 64
saturated metrics an engine, and the sign-off counts 34,815 placed cells in
the routed tile (run S9).

Setting of D
~~~~~~~~~~~~

D can be set from 32 to 48. Each step of D costs about 44 cells an engine: 8
survivor flops with their selects (1,472 cells for 40 steps) and one 7-bit
store slot (about 7 cells). Because a beat carries 40 symbols, D = 40 is the
only setting whose window boundaries fall on beat boundaries. At any other D a
window starts at a lane that changes from window to window, and every engine
then needs a lane rotator on its sample input, six stages of two-way selects
on 280 bits or at least 1,680 cells, and the output needs a rotator of its own
to pack the decisions into beats. D = 32 saves about 350 cells an engine and
adds at least 1,680, and every D above 40 adds to both. D = 40 is therefore
the setting nearest the planned size, and it stays. The planned size is
corrected to the measured one instead: about 33,000 cells a tile, 9,000 in the
top's own logic and 535,000 in all synthesized, and about 628,000 placed.

Floorplan
---------

The top is a rectangle of about 2:1. Samples enter at the west end of the
spine and decisions leave at its east end. AHB, scan, both clocks and both
resets are on the south edge, and reach the spine through the middle channels
of the lower row. The tiles sit in two rows of eight on either side of a
horizontal spine that holds the top logic. The upper row stands R0 and the
lower row MX, so that both face the spine, and every tile has all its signal
pins on its spine edge.

=======================  ==========================================================
item                     value and derivation
=======================  ==========================================================
tile cells               4,756 um2 after synthesis and the scan-flop swap
tile core at 58%         8,200 um2, about 71.6 x 114.5 um at 1.6 tall to 1 wide
tile outline             72.576 x 114.48 um: 42 x 1.728 um wide and 212 x 0.54 um
                         tall, 1.58 tall to 1 wide, the nearest to 1.6 on both grids
tile utilization         57.9% at the floorplan, after the scan swap
channel                  10.368 um (6 x 1.728 um), under the 12 um limit
column pitch             82.944 um (48 x 1.728 um), so every copy's pins lie on
                         the top's M3, M5 and M6 tracks
tile row                 8 x 72.576 + 7 x 10.368 = 653.184 um
spine                    85.05 um (315 rows of 0.27 um), the full width of the die
margins                  5.184 um west and east, 6.48 um south and north
die                      663.552 x 326.97 um, 2.03 to 1
=======================  ==========================================================

The plan's first outline, 70.848 x 113.4 um, came from the estimate of 26,000
cells. The outline above is recomputed from the trial synthesis (runs/).
Release 2.0 keeps it, since the top is placed on the tile's abstract, and its
tile cells, 4,405 um2 after the scan swap, fill 53.7% of the core at the
floorplan. That misses the starting utilization of 58% (plus or minus 3) by
the cells that the power changes removed, and it stands in signoff/pending.

The spine holds, west to east, the input register, the scheduler and the
launch register, the two sample-bus rank copies at the quarter points (each
drives the four columns of its half, upper and lower row), the adaptation
unit and the registers near the middle, and the OR tree and output stage
toward the east. The OR tree's first rank joins the four tiles of two
neighbouring columns, and its second rank joins the four groups.

Routing layers
~~~~~~~~~~~~~~

Tiles route on M1 to M6. A third of the M6 tracks over every tile stays free
for the top's sample and decision buses to the lane's neighbours, split into
several horizontal bands between the tile's M6 supply straps, in the same
place in every tile, so that no part of the tile relies on M5 alone to carry
supply across a wide band. The top routes on M1 to M7, and M8 and M9 carry
power only.

The bands are the neighbouring lanes' buses, which run over this lane from
the west edge of the die to the east edge. The top keeps them free over the
channels and margins too, and no top signal crosses a tile on M7. Each band
is 9.728 um tall and centred in a quarter of the tile, so the mirrored lower
row keeps them in place (run R1, floorplan check of the routed top):

=====  ==================  ==================  ==================  ==============
band   in the tile (um)    lower row, die      upper row, die      free M6 tracks
=====  ==================  ==================  ==================  ==============
1      9.446 to 19.174     15.926 to 25.654    215.456 to 225.184  152, 152
2      38.066 to 47.794    44.546 to 54.274    244.076 to 253.804  151, 152
3      66.686 to 76.414    73.166 to 82.894    272.696 to 282.424  151, 152
4      95.306 to 105.034   101.786 to 111.514  301.316 to 311.044  151, 151
=====  ==================  ==================  ==================  ==============

Bands are numbered from the bottom of each tile as it stands in the die. The
die columns give the y range in the top, and the tracks are counted in the
lower and the upper row, 1,212 in all.

Clock tree
----------

core_clk enters at the middle of the south edge and is built as a balanced
trunk along the spine to each tile column. The top's tree balances its spine
registers against the tile's internal insertion delay, taken from the tile's
timing view, and not against the tile's clock pin. Otherwise the tile edge
registers clock about 100 ps after the spine ranks that feed them, and hold
fails at the fast corner on every tile input. fab_clk drives only the AHB
slave and the fabric side of the crossings, near the middle of the spine.

Power grid
----------

=========  ======================================================================
layer      use
=========  ======================================================================
M1, M2     cell rails
M5         vertical straps in the tile, pitch set by the tile's IR analysis
M6         horizontal straps in the tile outside the free bands; the tile's pins
M7         top straps, 0.544 um at 5.184 um a net, on the tiles' M6 pins and the spine
M8         top straps, horizontal, 2 um at a 3 um step, nets alternating
M9         top straps, vertical, 2 um at a 3 um step, nets alternating; the bump layer
=========  ======================================================================

The static IR drop is shared out as at most 1% in the tile and 2% at the top,
3% in all, since the drops of the two levels add. The top's share holds with
the supply fed at the package's bumps, which stand on the top's M9 straps in
a checkerboard of 124.416 um on each rail (88 um between neighbours),
centred on the die.

A tile draws 13.7 mW in the testbench's sustained workload (run S1), and the
whole detector 240.9 mW with its 16 tiles (run R1). This is above the first
plan's figure of about 8 mW, which was made for a tile of about 26,000 cells.
Leakage explains none of the gap: it is 0.01 mW of the tile's 13.7 mW, and
the power is dynamic, half of it in the tile's 6,550 flops (run record Power
by class and unit, run R5). Power describes where it goes and how release
2.0 cuts it. The M5 pitch was set from the placed tile's own
analysis at 12.7 mW (run T1), and the routed tile's static drop at 13.7 mW is
0.71% (run S1).

Top grid
~~~~~~~~

Each rail carries 344 mA at 0.7 V: 19.6 mA into each tile and 31 mA into the
top's own cells. Inside a tile the current density is 2.36 A/mm2, and in the
spine 0.55 A/mm2. The centred checkerboard puts 15 bumps of each rail on the
die at 124.416 um, 23 mA a bump, and 6 at 207.36 um, 57 mA a bump.

M7, M8 and M9 have 0.401 ohm per square, a V7 cut 8.2 ohm and a V8 cut 6.3
ohm, as the sign-off analysis takes them. The first grid had 1.6 um straps on
M8 (21.6 um a net) and M9 (41.472 um a net), 5.4 and 10.4 ohm per square for
each net. With bumps at 124.416 um it dropped 10.2% on VSS and 5.5% on VDD,
and the drop lay in those two layers. On the path from the worst tile to its
bump, M9 took 49% and M8 43% of the drop on VSS, and M9 62% and M8 26% on
VDD. M7 took 2% and 11%, the vias under 1% (run G0).

The deck allows M8 and M9 wires up to 2 um wide, and long wires must stand
1 um apart. The straps are therefore 2 um wide at a 3 um step, which covers
two thirds of each layer, and the nets alternate, 1.20 ohm per square a net,
4.5 times less than before on M8 and 8.6 times on M9. A bump's 16 um pad
lands on two or three straps of its own net. At each crossing of the same
net, V8 is an array of 17 by 18 cuts at a 0.114 um pitch (0.02 ohm), and V7
from an M8 strap to an M7 strap one of 26 by 7 cuts at 0.078 um (0.05 ohm).
M7 took little of the drop, so its straps keep their width and pitch.

The centred checkerboard leaves 114 um between the outermost ground column
and the west edge of the die, and between the outermost power column and the
east edge. There the current of that net flows sideways to its bumps on M8
alone, since M7 and M9 run north to south. The sign-off analysis takes a tile
at its centre, 72 um from that column, where a strip of M8 with sheet
resistance R drops J R (L d - d^2 / 2) with L = 114 um and d = 72 um: 15.9 mV
(2.3%) at 1.20 ohm per square, more than the top's share. In these two edge
zones every other strap of the other net is therefore given to the net that
lacks a column, so it has three M8 straps in four there (0.80 ohm per square,
10.6 mV), and the other net, whose column lies inside the zone, keeps one in
four. The rows are cut 1 um apart at the zone's edge.

The M7 straps end at their last via down to the rails or the tiles, so the
dense M8 straps take no M7 track. The M7 straps are 7,496 um shorter in all
than before, and the router finds 6.0% more M7 capacity. M8 and M9 carry no
signal, and M6 is not touched, so the free bands stay as they were. The
spine's timing is not worse: setup at SS +169.6 ps against +154.1 ps, hold
at FF +10.2 ps against +10.7 ps (runs S4 and R1), the difference coming from
a slightly different placement. The cost is in the layout's size: 11,880
V8 arrays and 11,669 V7 arrays against 480 and 3,825, and 1,014,336 deck
markers in the rules that the sign-off deck does not judge, against 655,498.

Three grids were judged at the bump pattern (runs G1 to G3). The last one is
kept: 1.54% on VDD and 2.36% on VSS, against 2.02% and 2.89% with alternating
straps alone. The VSS figure misses the top's share. Of the 16.5 mV at the
worst tile (u_tile_8, in the west zone), M8 and M9 take 10.8 mV, and the
M7 straps over the tile and its M6 pins 4.8 mV, since the analysis feeds a
hardened block at the middle of each pin shape, 2.8 um from the nearest VSS
strap of M7 (run G3). A redistribution layer above M9, or a bump column of
each net near each edge of the die, would remove the edge zones (integration
notes, Bumps).

Spare cells
~~~~~~~~~~~

Releases 1.3 and 1.4 carry spare cells, so that a later fix can be made in
metal alone. They were put into the fill of the routed databases of releases
1.0 and 1.2 by the ECO of release 1.3, and release 1.4's REVISION register
took 11 of the top's into use. The source's own flow places none yet; release
2.0 places its groups with the design, before routing. A group holds what
the two functional changes of releases 1.2 and 1.3 needed: 1.2's counter
clear took a register bit with its OAI22 hold multiplexer, a NAND2 and AND2
decode, inverters, OR2 and OR4 gates and AND2 gates at counter D pins, and
BUFx6f repeaters; 1.3's write hold took register bits with a NOR2 at each D
pin and an OR2 at a D pin.

=================  =====  ==========================================================
cell               count  use
=================  =====  ==========================================================
SDFHx1             2      a register bit; the flow's scan flop, so it can join a chain
OAI22xp33          2      the hold multiplexer of a bit
NAND2xp5           2      decode
NOR2xp33           2      a shift or reset gate at a D pin
AND2x2             2      a gate at a D pin, decode
OR2x2              1      a gate at a D pin
OR4x2              1      a wide decode
INVx1              2      polarity
BUFx6f             1      a repeater of the size 1.2 needed
TIELOx1            1      ties every input of the group
=================  =====  ==========================================================

Every input of a group, the flops' clock, data, scan and enable pins
included, is tied low by the group's tie cell, and no output is connected.
The spare flops' clocks are tied rather than on the clock tree, because a
tree load in every group would add skew and power to the built tree; a flop
taken into use is connected to the nearest clock leaf in the same metal
change. Spare cells are named ``spare_gNN_`` and stand outside the scan chains.

A change in metal reaches a spare over a new wire. 1.2's clears needed a
repeater every 80 um, so that is the reach without a repeater, and the groups
are spread so that every cell has one within it. In the tile, a 3 by 4 grid
of 24.19 by 28.62 um puts a group at the centre of each grid cell, at most
26.4 um from any point of it, and the bound is 30 um. The top's own cells lie
in the spine, the channels and the strip below the lower row, so a 16 by 8
grid of 41.47 by 40.87 um over the die gets a group in each grid cell that
holds top cells, at the centre of those cells, and the bound is 80 um. Each
group takes the fill nearest its place, and no other cell moves.

=========  ======  =====  ======  ===========  =================================
level      groups  cells  flops   area (um2)   share of the level's cell area
=========  ======  =====  ======  ===========  =================================
tile       12      192    24      21.5         0.42% of 5,170 um2
top        68      1,088  136     121.9        4.35% of the top's own 2,804 um2
chip       260     4,160  520     466.3        0.55% of 85,529 um2
=========  ======  =====  ======  ===========  =================================

Power
-----

Release 1.4's tile draws 13.70 mW in the bench's sustained workload (run
R5), and the lane 240.05 mW, 219.20 mW of it in the 16 tiles and 20.85 mW in
the top's own cells. Release 2.0 cuts the tile to at most 10.96 mW, a fifth
less, with the same function, latency, ports and outline. The top's goals
follow from it: at most 197 mW for the lane, and at most 21.6 mW for the
top's own cells. These figures are the sign-off's, at the typical corner on
the activity of the bench's workload run, over the whole run. Release 1.0's
240.9 mW (run R1) was the same measure on another layout of the top, with
0.85 mW more in its own cells; the top is built again in release 2.0, so its
own figure is measured again there.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The tile's power is dynamic: internal 8.13 mW, switching 5.56 mW and leakage
0.01 mW. The flops take 6.82 mW, the other cells 4.81 mW and the clock tree
2.07 mW (run record Power by class and unit (run R5)). A flop that is clocked
in every cycle takes 1.0 to 1.2 uW of internal power, most of it at its
clock pin, and 0.12 to 0.27 uW of switching power at its output. A flop under
a gate that is rarely open still takes 0.22 uW when its D pin follows a bus
that changes in every cycle, as the sample store's slots do.

=============================================  ======  =======
unit                                           flops   mW
=============================================  ======  =======
candidate register                             1,536   2.03
residual_base register                         640     0.93
product registers                              416     0.48
branch metric logic                            184     2.10
survivor register-exchange flops               1,280   1.76
survivor multiplexers                                  0.49
ACS, compare and select                        160     1.03
sample store                                   1,800   0.40
tile edge, sample flops                        280     0.48
tile edge, sample bus drivers and other logic  110     0.58
clock tree buffers and gates                           2.07
layout repair cells                                    1.13
engine control and readout                     144     0.22
=============================================  ======  =======

The layout repair cells are the setup buffers (0.79 mW, mostly on the branch
metric logic), the gates that repair remapped (0.19 mW), the hold buffers
(0.10 mW) and the port buffers (0.06 mW).

Changes
~~~~~~~

Each change keeps every output bit, the latency of 75 cycles and the ACS
loop at one trellis step a cycle, and the survivors stay in flops. Every
functional flop stays on a scan chain, and every new clock gate is the
project's clock gate wrapper, whose test pin is scan_en, so it is transparent
in shift. The savings below are derived from run R5's tables and checked by
the power estimate at placement and at the clock tree (run record Power
estimate before routing) before the tile is routed.

Sample edge register. The tile loads all 280 bits of smp_data in every
cycle, but its engines use a beat only in the cycle after one of their
strobes. With beats given to the 64 engines in turn, tile t needs beats 4t-1
to 4t+4, 6 in every 64. The sample edge register is therefore clocked
through a gate whose enable is the OR of the 12 strobe inputs at the pins, so
that it holds exactly the beats that a strobe follows. The coefficient edge
registers go under the same gate, since an engine reads them only with its
load strobe. The strobe and reset edge flops stay on the ungated clock, so a
registered strobe falls in the cycle after its pin does. The edge flops keep
the D-pin power of a bus that changes in every cycle (0.06 mW), and the 275
bus drivers behind them (0.46 mW) and the D pins of the 1,792 store slots
(0.39 mW) see a tenth of their activity. Expected saving 1.14 mW, for one
clock gate and an OR of 12 inputs. The enable's path starts at the tile pins,
which have 550 ps inside the tile (Tile port budgets), and ends at the gate's
enable, which is clocked earlier than the flops by the gate's own insertion
delay.

Survivors in place. The survivors shift by one symbol at every step, so every
bit of the 1,280 flops takes its neighbour's value and about half of them
toggle at each step, even where the four survivors have long merged. In
release 2.0 each decided symbol has a column of its own, and a step writes
its decision into the column of that step (column j at ACS step 13 + j, for
P(12 + j)) while the exchange copies every other column from the chosen
predecessor as before. The survivors of the four states agree in the columns
that lie further back than their merge point, so those columns keep their
values. The columns are clocked in groups of five, 8 gates an engine: group g
is enabled from ACS step 13 + 5g to the last step, and a column holds
nothing of use before its write, so a group is clocked on average in half of
a window's cycles. The readout takes the columns in order, as it took the
shifted bits. The decision of a written column enters the data side of the
four-way select as a constant, the predecessor's index, in place of the
shifted bit, so the loop keeps its depth. Expected saving 1.55 mW (flops
1.1 mW, multiplexers 0.4 mW, clock leaves 0.17 mW, less 0.1 mW for the 32
gates, a 6-bit step register of the ACS stage and the column decode in each
engine).

Packed candidates. For a predecessor s and a survivor decision u, the four
next states' residuals differ by exactly 16, so at most two of the four
candidate metrics are below 63: those of next = h and next = h + 1, where h
is the residual's upper part (Branch metric). The candidate register holds,
for each s and u, the two quarter squares and h + 1 (0 to 4, or 7 when no
metric is below 63), 15 bits in place of 4 x 6 = 24, and the ACS selects
these 15 bits by u and expands them to the four metrics: the first square
where next = h, the second where next = h + 1, and 63 elsewhere. The
candidate register loses 576 of its 1,536 flops, and the candidate stage no
longer forms 64 saturated metrics. Expected saving 0.7 mW. The cost is a
3-bit compare and a three-way select in the ACS loop, one or two gate delays
after the select by u, which itself narrows from 16 selects of 6 bits to 4 of
15; the loop had +111 ps at SS in release 1.4's routed tile.

Output register. The tile's 81 output flops load in every cycle, though they
change only in the cycles of a readout and the one after it. They are
clocked through a gate enabled by any engine's valid, by the output valid and
by reset, so that they return to zero after a window and clear in reset.
Expected saving 0.08 mW.

=========================  ==========  ===========  ===========================
change                     saving mW   cells        timing
=========================  ==========  ===========  ===========================
sample edge register       1.14        +5           new enable path from pins
survivors in place         1.55        +300         loop depth kept
packed candidates          0.7         -576 flops   one or two gates in the loop
output register            0.08        +3           none
all                        3.47
=========================  ==========  ===========  ===========================

With these the tile is expected at about 10.2 mW, 0.7 mW inside its goal.
It measured 9.22 mW in its sign-off with the spare groups, 32.7% below
release 1.4 (run S9; the units in run record Release 2.0 respin).
The clock tree keeps its settings (leaf slew 40 ps, skew 20 ps), since the
gates above already take its busiest leaves and a slower tree would move the
tile's insertion delay, which the top's tree balances against.

Considered and not changed:

- Cutting the candidate stage at the residuals (160 bits an engine) would
  move the range test and the quarter squares into the ACS loop, where the
  packed form leaves only a compare and a select.
- residual_base (160 bits an engine) could be formed after its register from
  the error and the product, but that puts two adders into the candidate
  stage that reads the last decisions, the second critical path.
- The products p * error[u] could share one multiplier for each tap, since
  error[u] is the sample plus a window constant. A trial gave 0.09 mW for
  about 750 more cells, and it was left out.
- A leaf slew of 60 or 80 ps in the tile's tree saved 0.1 to 0.27 mW in
  trials at placement, at the cost of the insertion delay above.
- The 2,514 setup repair cells are mostly on the branch metric logic, whose
  worst path runs from the step counter through the sample store's read
  multiplexer into the products (+62.5 ps, run R5); 238 more drive scan_en and
  take no power in function. The 1,191 hold cells take 0.1 mW. Neither is
  changed in the RTL.
- Finer gates below the engine for the candidate, residual and product
  registers would gain at most the one idle cycle of a window, about 0.05 mW,
  since at the sustained rate an engine starts a window every 65 cycles and
  holds it for 65.

The top's own cells are not changed. Its tree is built again on release
2.0's tile timing views, which carry the tile's new insertion delay, and hold
at the tile inputs is signed off again at the fast corner.

Hazards and their checks:

- A gated register that misses its first or last update: the sample gate
  opens in the cycle of a strobe at the pins, the edge register loads at its
  end, and the store captures in the next cycle under the registered strobe.
  A survivor group opens in the cycle of its first write and stays open to
  the last step, and the readout reads the survivors in the cycle after the
  last step, when every group is closed and holds. Covered by the locked
  bench, bit-exact in every window.
- Back-to-back windows of one engine: the next window's first write is its
  ACS step 13, more than ten cycles after the readout of the window before,
  and every group is closed from that readout to that write, so the old
  survivors are read before any group of the new window opens.
- Either reset and the first cycle after it: the gates need no reset, since
  the edge and survivor flops are datapath flops without reset (Core reset)
  and their contents are used only after a write; the output register's gate is
  open in reset, so it clears. Covered by the bench's reset runs and the
  four-state check.
- Test mode: every new gate is transparent with scan_en, so the scan shift
  simulation shifts through every chain as before.
- Hold on the new gated clocks, and timing of the enables: judged at the
  clock tree stage and by the sign-off at both corners.

Spare cells in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 places its spare groups with the design, after global placement
and before the clock tree, as fixed cells. A group's 16 cells are abutted in
one run of sites, 6.64 um long, with its tie cell at the run's end, so the tie
net is short and is routed with the design. The mix is that of releases 1.3
and 1.4 (Spare cells). The reach is measured as the Manhattan distance from a
cell's centre to the farthest cell of the nearest group, 3.05 um more than to
the group's centre. In the tile, the 3 by 4 grid of release 1.3 stays, 12
groups within 26.41 + 3.05 = 29.46 um of every cell, against 30 um.

At the top, the reach stays 80 um, but the groups stand where the top's logic
is, not in every grid cell that holds a top cell. The spine is 85.05 um
tall, so ten groups on its centre line, 66.355 um apart, reach every point of
it within 33.18 + 42.53 + 3.05 = 78.8 um. The channels between the lower
row's tiles hold no rows, since the taps drop their short row pieces, so the
south ports' buffers stand in the strip below the lower row, and each of its
three stretches of rows, under channels 2, 3 and 4 and 82.944 um apart, gets
a group; two groups would leave the middle of the third stretch 81.1 um away.
That is 13 groups and 208 cells, 0.8% of the top's own cell area against
4.35% in release 1.3. The own floorplan check counts the groups, checks that
each is one abutted run with its tie at an end and its tie net no longer
than the run plus 2 um, and measures the reach over the placed cells. Release
1.4's change took its cells from two groups by the AHB slave, and the changes
of releases 1.2 and 1.3 needed cells by the AHB slave, the core registers and
the scheduler's counters, all on the spine.

Constraints
-----------

=============  =====  ===========  ============  ===============================
ports          mode   input delay  output delay  reason
=============  =====  ===========  ============  ===============================
eq_*           func   450 ps                     the equalizer abuts on the west
fec_*          func                600 ps        the FEC sits past the east edge
h*, fab_rst_n  func   1.1 ns       1.1 ns        AHB-Lite on the south edge
all            shift  4 ns         4 ns          tester
=============  =====  ===========  ============  ===============================

Port delays count from the mean clock arrival at the registers. Every port is
driven by BUFx2_ASAP7_75t_R and loaded with 10 fF. The crossings and
core_rst_n are bounded by set_max_delay of 1.25 ns with the clock latency
ignored and hold not checked. Timing is signed off with 5% OCV at the SS and
FF corners.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile input is registered at the tile edge and every output leaves from
a register, so the budgets split one cycle between the spine and the tile.
A spine rank sits at a quarter point and drives its half's four columns: the
farthest tile pin is about 120 um along the spine and 45 um across it, about
165 um of wire with a fanout of eight per bit. With a flop's clock-to-output
of about 50 ps and a buffered wire of about 200 ps, 700 ps of the 1,250 ps
period is given to the outside, both for inputs and outputs. The tile keeps
the other 550 ps, less the uncertainty, for the short path between its pin and
its edge register.

============  =====  ======  ======
tile ports    mode   min     max
============  =====  ======  ======
inputs        func   0 ps    700 ps
outputs       func   0 ps    700 ps
all           shift  0 ps    4 ns
============  =====  ======  ======

The minimum of 0 ps relies on the top's tree balancing the spine ranks to the
tile's internal insertion delay.

Verification
------------

The self-checking top-level testbench (tb/) compares every output cycle of
``fec_valid`` and ``fec_data`` with the reference model, including zero data
when idle. Its runs are listed in the testbench's own notes.
The sustained workload runs at 64 beats in every 65 cycles and prints the
figures that the limits read (symbols per cycle, dropped windows, latency and
its spread, window symbols).
