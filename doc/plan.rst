=========================
Lapis-DPU specification
=========================

1 Design
========

Lapis-DPU is the Doppler processor of the corner-radar SoC. The front end has four receivers and hops the
start frequency and start time of each chirp against interference. Lapis-DPU takes the range-FFT output,
removes the range-Doppler coupling that the hops cause, and stores a cube of 256 range bins by 128 chirps
by 4 receivers. Eight engines then run a nonuniform slow-time DFT on the cube in lockstep. The Doppler
results replace the samples in the cube, where the angle DSP reads them over a 64-bit read port. A
log-magnitude map, summed over the receivers, leaves on a 32-bit stream.

The design is built in ASAP7 for a core clock of 1.44 GHz (694 ps) at SS, 0.63 V, 100 C. It has two
levels. The top, ``lapis_dpu``, holds the spine with the shared units. The slice, ``dpu_slice``, holds
one engine, its map stage and sixteen cube banks. It is hardened once and placed eight times, four
slices north of the spine and four mirrored south of it.

The RTL is frozen at commit d2b416a, after both levels were routed and the slice was signed off. A later
RTL change needs a reason from a report, a review or a failing test, and is recorded in the commit that
makes it. Figures marked (estimate) rest on first estimates or on the SRAMs' typical-only timing views.

2 Targets
=========

The targets below are the specification's limits. Both levels are timed flat with extracted parasitics,
and the slice's budgets must hold in all eight placements.

===============================  ==================================================================
Target                           Value
===============================  ==================================================================
Core clock ``clk``               1.44 GHz (694 ps), 36 times the 40 MHz ADC clock
AXI4-Lite clock ``lite_clk``     720 MHz (1,388 ps), divided from the same source, synchronous
Scan shift clock                 100 MHz (10 ns) on both clocks
Corners                          setup at SS, 0.63 V, 100 C, hold at SS and FF
Clock uncertainty                setup 20 ps, hold 8 ps
Range-FFT stream (``rfft_``)     280 ps input and output delay
Map stream (``map_``)            310 ps
Detection read port (``det_``)   380 ps
AXI4-Lite (``axil_``)            690 ps
Slice utilization                63%
Channels between slices          at most 12 um
Routing layers                   slice M1 to M6, top M1 to M7, M8 and M9 for the SoC's power
SLVT cells                       at most 32% of cells
Static IR drop                   3% per rail, shared as 0.6% in the slice and 2.4% at the top
Crossbar read latency            12 cycles from engine request to data, equal for every bank
Frame time                       128 x N_c x ceil(N_d / L) cycles, plus 1% (sections 4.3 and 13)
===============================  ==================================================================

3 Units
=======

The units are listed below with the first cell estimates at L = 4, made before any synthesis. The
macros are the kit's ``fakeram_256x128`` (cube bank), ``fakeregfile_128x64`` (ping-pong buffer) and
``fakeram7_128x64`` (chirp table), each behind a wrapper.

==================  ===========  =======================  ========  ==========================================
Unit                Place        Memories                 Estimate  Function
==================  ===========  =======================  ========  ==========================================
Correction          top, west    reads the chirp table    9,000     rotates each sample by the phase of its chirp's offset and range bin (section 6.5), with two complex multipliers and one sine/cosine generator
Cube writer         top, west    none                     1,000     packs the two beats of a range bin into one 128-bit word and addresses the skewed cube
Chirp table         top, centre  1 x fakeram7_128x64      wrapper   frequency offset and start time of each chirp
Twiddle generator   top, centre  reads the chirp table    12,000    L phases f(d) x t(c) a cycle, L sine/cosine generators, 32L-bit broadcast
Frame sequencer     top, centre  none                     2,000     frame states and the lockstep schedule
Spine crossbar      top, centre  none                     15,000    hub joining 10 requesters to 8 slices at a fixed latency (section 7)
Spine registers     top, spine   none                     6,000     port, repeater and balancing registers of the crossbar and the twiddle trunk
Map unit            top, east    32L words, flip-flops    7,000     collects the slices' map words in a FIFO read through eight banked head registers (section 4.4) and drives the map stream
Read port           top, east    none                     1,000     detection reads through the crossbar
Register block      top, east    none                     2,500     AXI4-Lite slave on ``lite_clk``, configuration, status and the chirp table window
Bank array          slice        16 x fakeram_256x128     4,000     bank controller with lane writes by read-modify-write, 16:1 read mux
Engine              slice        1 x fakeregfile_128x64   20,000    column loader, ping-pong buffer, L complex MAC lanes, result rounding, write-back
Map stage           slice        sum buffer, 128 x 16     7,000     magnitude, its log2 and the sum over the four receivers, in that order
==================  ===========  =======================  ========  ==========================================

The estimates add up to 55,500 cells at the top and 31,000 in each slice, 303,500 in all. The first
synthesis of the full design, at both lane counts that section 4.3 allows, measured the cell counts below
(runs S1, S2, T1 and T2). The top was synthesized with the slice as a black box, so its count holds the
top's own cells.

=======================  ==========  ==========  ==========
Level                    Estimate    L = 4       L = 2
=======================  ==========  ==========  ==========
Slice, each              31,000      31,361      20,397
Top                      55,500      74,350      57,409
Design, 8 slices + top   303,500     325,238     220,585
=======================  ==========  ==========  ==========

L = 4 comes within 4.9% of the 310,000 cells of the requirements and L = 2 falls 29% short, so L is 4.
The measured counts replace the estimates as the planned size: about 31,400 cells a slice and 74,000 at
the top. The top exceeds its estimate mostly in the map unit, whose FIFO of 32L words of 32 bits holds
4,096 flip-flops, and in the spine registers. The timing changes made since (synthesis aimed at 95% of
the period, and the top's RTL changes of runs P1 to P10) raised the counts to about 32,400 a slice and
77,000 at the top. There are 137 macros: 128 cube banks, 8 ping-pong buffers and the chirp table.

The kit gives the three memories a LEF and a typical Liberty view only. Timing through them is taken
from that view with a 10% derate and is an estimate. The project writes the simulation models of
``fakeram7_128x64`` and ``fakeregfile_128x64`` from their LEF pins, because the kit ships no model of
the first and a model with other ports for the second. The register file's wrapper passes the macro's
64-bit write mask, which the ping-pong buffer uses (section 4.2).

4 Cube and schedule
===================

4.1 Cube mapping
----------------

The cube is stored skewed, so that the eight engines in lockstep never meet on one slice in one cycle.
A 128-bit word holds the four receivers of one cell (r, c), with r the range bin and c the chirp, or the
Doppler bin d once the results have replaced the samples. The mapping is given below (integer division).

=========  ==============================================
Field      Value
=========  ==============================================
Slice      (c + r) mod 8
Bank       c mod 16
Word       (c / 16) x 32 + r / 8
Lane       receiver k, bits [32k+31:32k]
=========  ==============================================

4.2 Engine schedule
-------------------

Engine e (the engine of slice e) owns the range bins r = 8j + e, j = 0 to 31. A column is one pair (r, k)
and holds N_c samples. The engine works through its columns in order of j and then of k. It loads the next
column into the free half of its ping-pong buffer while its lanes work on the other half.

The ping-pong buffer is one ``fakeregfile_128x64``. Word c holds sample c of both halves, half 0 in bits
[31:0] and half 1 in bits [63:32]. A load writes its sample through the write mask, with ones in the 32
bits of its half only, so the half that the lanes are reading is never disturbed. A MAC step reads word c
and takes the 32 bits of its half.

The lanes take L consecutive Doppler bins at a time, called a group. In each MAC step one sample x(c) is read
from the buffer and shared by all lanes, and lane l adds x(c) x W(d0 + l, c), where d0 is the group's first
bin. W does not depend on r or k, so the twiddle generator makes one stream of L twiddles a cycle and
broadcasts it to every engine. A group takes N_c steps.

When a group completes, its L results are rounded and written back to lane k of the word that held
x(r, k, c = d), which is a read-modify-write in the slice's bank controller. The L results of a group go
to L different banks, because the bank is d mod 16. Lanes with d >= N_d are masked and write nothing.

Every engine request goes through the crossbar in a slot that the sequencer broadcasts with the twiddles.
A slot is idle, a load of one sample, or a write-back of one result. The sequencer keeps four rules, and
the slice may assert them.

1. In one cycle every engine gets the same slot, so the eight requests go to eight different slices.
2. After a write-back slot, the next two slots are write-backs or idle, never a load. A write-back's read
   takes place at the stage-7 edge and its merged write two edges later. Write-backs that close
   together belong to one group, whose L bins lie in L different banks, so no other request reaches
   the bank in its write cycle.
3. A column is fully in its buffer half before its first MAC step, and a half is not refilled while its
   MAC steps are pending.
4. A group's write-back slots come after its results are complete and before the next group completes.

The sequencer places the slots by the slice's fixed latencies W_LAT = 7, M_LAT = 12 and LOAD_LAT = 13
cycles, which the Lapis-DPU interface, section 7.5, defines. It sends slots and MAC steps only while it
holds the engine clock gate open (section 8). A slot that reaches a slice with the gate closed is dropped
there, because the gated engine still holds its last group and would send that group's write-backs again.

4.3 Frame time
--------------

A frame of N_c chirps and N_d Doppler bins needs 256 x 4 x N_c x N_d multiply-accumulates. Each engine
handles 128 columns, each in ceil(N_d / L) groups of N_c steps, so the frame's compute takes

    T = 128 x N_c x ceil(N_d / L) cycles,

which is 2,097,152 / L at 128 by 128. Column loads and write-backs run in slots beside the MAC steps, so
only the first column load and the last drain add to T. They are allowed 1% of T, which is 327 cycles at
32 by 32 with L = 4.

L must divide 32, the smallest N_d, or the last group of a column leaves lanes idle. L = 3 and L = 5 would
take 3.1% and 9.4% longer than T at N_d = 32. L is 4 (``LANES``), and 2 is allowed.

4.4 Map pacing
--------------

The map stage emits one word for each (r, d) after the receiver-3 column of r. At N_c = 32 and L = 4 the
eight slices make 8L / N_c = 1 word a cycle during a receiver-3 column, which is all the stream can carry.
The sequencer therefore counts map words in flight. It starts a receiver-3 group only when the map FIFO
has 8L words free after the words reserved for earlier groups, and otherwise inserts idle cycles between
groups in every engine at once, so the lockstep holds. The FIFO holds 32L words.

The reservation is kept in the map unit. When a receiver-3 group starts, the sequencer reserves 8 words
for each of the group's unmasked lanes, which is 8L words except in a last group with masked lanes, so
no reservation is left over at the end of a frame. A word frees its place when it leaves the map port,
seen one cycle later through registered copies of the handshake. The map unit tells the sequencer from a
register that at most 32L - 8L words are claimed, and that none is, which ends COMPUTE once the last
word has left.

The FIFO is held in flip-flops. Word i lies in read bank i mod 8, and each bank copies its oldest word
into a head register every cycle, so the port's register selects among eight registers instead of 128
words. A word becomes readable one cycle after its write, which adds one cycle to the frame. A head and a
skid register drive the port, and ``map_tlast`` comes from a flag that is registered one word ahead.

5 Frame states
==============

A frame passes through four states. After ``rst_n`` the state is HELD and the cube content is undefined.
Only one class of requester uses the crossbar in each state. The table below gives what each state allows.

=========  =========================================  ===============  ==========================  ===================
State      ``rfft_tready``                            Detection reads  Table and configuration     Crossbar user
                                                                       writes, table reads
=========  =========================================  ===============  ==========================  ===================
HELD       low                                        accepted         accepted                    read port
IDLE       high from the 11th edge after entry        refused          refused (SLVERR)            none
INPUT      high, alternate cycles for the last beat   refused          refused (SLVERR)            cube writer
COMPUTE    low                                        refused          refused (SLVERR)            engines
=========  =========================================  ===============  ==========================  ===================

A write of 1 to CONTROL.release in HELD moves the frame to IDLE. At that move the configuration registers
(CHIRPS, DOPPLER_BINS, DOPPLER_STEP, RESULT_SHIFT) are copied into working registers in the ``clk``
domain, which the frame uses from then on. In IDLE, beats without ``rfft_tuser`` are taken and discarded.
A beat with ``rfft_tuser`` is taken as chirp 0, range bin 0, first beat, and the state moves to INPUT.
After the last beat of chirp N_c - 1 the state moves to COMPUTE. When every result has been written back
and the last map word has been sent, the state moves to HELD and FRAME_COUNT is incremented. The cube
then holds X(r, k, d) in cells d < N_d and the corrected samples in cells N_d <= c < N_c. The ports and
registers are specified in the Lapis-DPU interface, sections 2 to 5.

6 Numeric formats and arithmetic
================================

6.1 Parameters
--------------

The parameters below are fixed in the package ``dpu_pkg``.

================  =========  ===============================================================
Name              Value      Meaning
================  =========  ===============================================================
``LANES``         4 (or 2)   L, complex MAC lanes per engine
``SLICES``        8          slices and engines
``RANGE_BINS``    256        r = 0 to 255
``MAX_CHIRPS``    128        c or d = 0 to 127
``RECEIVERS``     4          k = 0 to 3
``BANKS``         16         banks per slice
``XBAR_LATENCY``  12         cycles from the engine request register to the engine response
                             register (section 7)
================  =========  ===============================================================

6.2 Formats
-----------

A complex sample is 32 bits, with the imaginary part in bits [31:16] and the real part in bits [15:0],
each signed Q1.15. A phase is an unsigned 32-bit fraction of a turn (p / 2^32 turns). sat16(v) limits
v to the range -32768 to 32767, and >>> is an arithmetic shift right.

6.3 Sine and cosine
-------------------

The correction and the twiddle generator use one sine/cosine generator. For a phase p[31:0] the quadrant
is q = p[31:30] and the index is i = p[29:22], truncated. The table holds

    T[i] = round(32767 x sin(pi/2 x (i + 0.5) / 256)), i = 0 to 255,

rounded half away from zero (all entries are positive). The outputs are signed 16-bit values, as given
below.

===  ==============  ==============
q    cos             sin
===  ==============  ==============
0    T[255 - i]      T[i]
1    -T[i]           T[255 - i]
2    -T[255 - i]     -T[i]
3    T[i]            -T[255 - i]
===  ==============  ==============

The rotator is w(p) = cos - j sin = exp(-j 2 pi p / 2^32), so w.re = cos and w.im = -sin.

6.4 Complex multiply with rounding
----------------------------------

y = x x w is formed at full precision as re = x.re w.re - x.im w.im and im = x.re w.im + x.im w.re, each
up to 33 bits. Each part of the output is sat16((v + 2^14) >>> 15).

6.5 Correction
--------------

The sample of range bin r in chirp c, for each receiver of a beat, is rotated by the phase

    phase = (offset(c) x r) mod 2^32,

where offset(c) is the chirp's 32-bit frequency offset from the chirp table. The sample is replaced by
y = x x w(phase), rounded as in section 6.4. The cube holds the corrected samples.

6.6 Doppler DFT
---------------

The Doppler frequency of bin d is f(d) = (d x DOPPLER_STEP) mod 2^32, in UQ0.32 cycles per unit of time.
The start time t(c) is the chirp table's UQ16.16 value. The twiddle is

    phase(d, c) = bits [47:16] of the 64-bit unsigned product f(d) x t(c),
    W(d, c) = w(phase(d, c)),

with w from section 6.3. The engine forms

    acc(r, k, d) = sum over c = 0 to N_c - 1 of x(r, k, c) x W(d, c)

exactly, with the full products and a signed accumulator of at least 41 bits for each part. The result
is X(r, k, d) = sat16((acc + 2^(14 + s)) >>> (15 + s)) for each part, with s = RESULT_SHIFT (0 to 7,
5 after reset). X replaces lane k of the word that held x(r, k, c = d), for d = 0 to N_d - 1.

With DOPPLER_STEP at its reset value 0x0200_0000 and t(c) = c (0x0001_0000 x c), W(d, c) is the
kernel of the ordinary 128-point DFT.

6.7 Map
-------

For each result X(r, k, d), a = \|re\| and b = \|im\| as 16-bit unsigned values (\|-32768\| = 32768).
The magnitude is

    mag = (15 x (2 x max(a, b) + min(a, b)) + 16) >> 5,

alpha-max-plus-beta-min with alpha = 15/16 and beta = 15/32, rounded to nearest. It lies between 6.25%
below the true magnitude (on an axis) and 4.8% above it (near tan = 1/2), so a target's map value moves
with its phase by about 0.16 in log2. It is at most 46,080 and fits 16 bits. The figures below hold
exactly.

==========  ==========  ========
a           b           mag
==========  ==========  ========
0           0           0
1           0           1
2           0           2
32,768      0           30,720
32,768      32,768      46,080
==========  ==========  ========

Release 1.2 used alpha = 1 and beta = 1/4, mag = max(a, b) + (min(a, b) >> 2), at most 40,960. That
estimate reads up to 11.6% low where a and b are close and up to 3.1% high near tan = 1/4, about 0.22
in log2. Release 1.3 makes the change as an ECO (section 6.7.1).

The log2 of mag is a UQ4.8 value in 12 bits (3,944 at most). It is 0 for mag = 0, and otherwise
n x 256 + m, where n (0 to 15) is the position of the leading one and m holds the 8 bits below it,
truncated:

    m = (mag >> (n - 8)) & 0xFF for n >= 8,
    m = (mag << (8 - n)) & 0xFF for n < 8.

The map value sum(r, d) is the sum of the four receivers' log2 values, unsigned in 14 bits (15,776 at
most). The map word and its order on the stream are given in the Lapis-DPU interface, section 2.3.

6.7.1 Magnitude ECO
~~~~~~~~~~~~~~~~~~~

The new magnitude is made on release 1.2's routed databases. Its RTL change lies in stage 2 of the
slice's map stage and reaches all eight placements through the hardened slice. Stage 2 compares a and b
(16 bits), selects max and min, adds 2 x max + min (17 bits, at most 98,304), multiplies by 15 as
16 x s - s with the 16 of the rounding added (21 bits, at most 1,474,576), and keeps bits 20 to 5. The
map stage keeps its registers as they are: ``m2_mag`` stays 16 bits wide, no register is added, and the
map latency and M_LAT = 12 are unchanged, because the whole path fits one cycle.

The path runs from the ``m1_re`` and ``m1_im`` registers to ``m2_mag``. Its budget at SS follows from
release 1.2's routed slice, in which the old path met with 32.0 ps to spare. The table gives the
figures of that path and of the patched synthesis, which times the new logic on ideal wires.

==============================================  =======================  ======================
Item                                            Release 1.2, routed      Patched synthesis
==============================================  =======================  ======================
Launch clock at ``m1_*``                        287.5 ps                 ideal
Clock to output of the launching register       120.2 ps (scan flop)     61.8 ps (plain flop)
Logic and wires to ``m2_mag``                   484.1 ps                 464.0 ps, no wires
Capture clock at ``m2_mag``, with pessimism     281.4 ps                 ideal
Setup and uncertainty                           51.6 ps                  47.6 ps
Slack                                           +32.0 ps                 +120.7 ps
==============================================  =======================  ======================

The capture register is clocked 45 ps before the launching one, and the clock tree is frozen, so the
new logic and its wires have 484.1 + 32.0 = 516 ps at most. The patched synthesis takes 464 ps of
logic for it, 9 ps more than for the old path on ideal wires, which leaves about 50 ps for wires and
placement in the space that the old cones leave.

The old cones hold 164 cells in the routed slice and the new ones 313 in the patched synthesis. The
bounds of the change are set before its first run: at most 450 cells added (the new cones and their
repair), at most 200 removed, none moved, and at most 1,500 nets rerouted (the cones' own 350 nets and
the neighbours that the router takes up around them). Each level keeps the items below.

=========  ===========================================================================================
Level      Frozen from release 1.2
=========  ===========================================================================================
Slice      ports, pins, pin order, outline, clock tree and placement, except the cells of the removed
           cones; every other cell keeps its place
Top        netlist, placement, clock tree, ports, pins, pin order, outline, base layers and the wires
           of every layer from M1 to M9; only its GDS is merged again with the new slice
=========  ===========================================================================================

6.7.2 Clock and port ECO
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is made on release 1.3's routed top, with release 1.3's slice unchanged. It settles the
reference from which the top's port budgets count, brings the slices' registers back within the balance
target of section 11.1, and clocks the chirp table by that section's rule for memories. The RTL, the
constraints and the layout scripts of releases 1.2 and 1.3 stay as they are.

**Port reference.** The budgets of section 7.2 count from a reference register at each corner, and two
are defined:

- the top reference, the register nearest the mean clock arrival at the top's own registers;
- the both-levels reference, the register nearest the mean over the registers of both levels.

The top's constraints, the hand-off SDC and the top's sign-off count from the top reference. A tool that
reads the hand-off views sees the slices by their Liberty, so the top's registers are the only sinks that
it can balance against. The SoC's clock tree may instead be balanced to every register of the block, from
a flat netlist. Each port path must therefore meet its budget against both references at each corner:

- an input, for setup against the later reference and for hold against the earlier one;
- an output, for setup against the earlier reference and for hold against the later one, since a later
  capture gives the data more time to arrive and less time to stay.

``lite_clk`` has registers at the top only, so its two references are the same register. The table gives
the two references of ``clk`` on release 1.3, from flat timing (run C0).

======  ===========  ==============================================================  =======  =======
Corner  Reference    Register (clock pin)                                            Early    Late
======  ===========  ==============================================================  =======  =======
SS      top          ``u_map_unit.fifo_data[1834]``                                  553.1    634.7
SS      both levels  ``u_slice_0/u_engine.g_lane[2].u_lane.u_cmul.re_out[0]``        553.2    641.7
FF      top          ``u_map_unit.fifo_data[4045]``                                  354.9    405.2
FF      both levels  ``u_slice_7/u_engine.g_lane[3].u_lane.u_cmul.rr_part[2][0]``    355.3    407.4
======  ===========  ==============================================================  =======  =======

The both-levels reference is the later one at both corners: by 7.0 ps (late) and 0.1 ps (early) at SS,
and by 2.3 ps and 0.4 ps at FF. A slice's register that lies at the mean has a longer clock path than a
top register at the mean, so the 5% derates put its late arrival further out. Sign-off and flat timing
load one corner in a session and pick a register for each corner, as in the table. The ECO stage loads
both corners and picks one register for both, ``u_map_unit.fifo_data[933]`` on release 1.3, against
which the spreads are 6.8 and 0.3 ps at SS and 2.2 and 0.6 ps at FF.

A check that counts from the reference's late arrival (input setup, output hold) depends on the late
spread, and one that counts from its early arrival (input hold, output setup) on the early spread. The
ECO stage times the ports against the top reference and repairs every port check to a guard no smaller
than its spread: 8 ps for the late checks and 3 ps for the early ones, at both corners. Each is the
largest spread rounded up, with at least 1 ps for the difference between the stage's extraction and
sign-off's. Flat timing judges every port path against each reference, each with its own figure. A
reference picked as the register nearest a mean is not relied on alone: the guard covers either level's
register.

The hand-off SDC must name the same reference as sign-off. Release 1.3's was written on the routed
database without its parasitics, and its reference, ``u_hub.rd_rsp_data[34]``, lies 9.2 ps before the
sign-off reference's early arrival at FF, so an SoC that times the ports with it sees input hold at FF
4.8 ps short on ``det_rsp_ready``. Release 1.4 writes the top's hand-off SDC with its SPEF read at SS
and FF.

**Balance.** The mean clock arrival at the slices' registers must lie within 5 ps of that at the top's
``clk`` registers at SS and at FF. The ECO stage counts a slice's registers at the arrival at its pin
plus the slice's insertion for the pin's slew, and flat timing counts every register. The table gives
both figures on release 1.3 (run C0).

======  =================  ===================
Corner  ECO stage (ps)     Flat timing (ps)
======  =================  ===================
SS      +5.2               +4.9
FF      +3.3               +1.9
======  =================  ===================

Flat timing, which counts every register, is the figure held to the limit. The stage's figure is an
estimate that lies 0.3 ps (SS) and 1.4 ps (FF) above it on release 1.3, and the stage holds it to the
same limit. The ECO sizes the cells that drive the slice pins, to a buffer of the tree's threshold voltage
no wider than their own, so that no neighbour moves. A trim moves its slice's registers, and with them
the slice's budgets of section 7.2: a slice clocked earlier loses as much of its inputs' setup margins and
of its outputs' hold shares. Each round takes, among the changes that keep every budget of the trimmed
slice at least 2 ps above the stage's budget gate (below), the one that brings the worse corner nearest
0, until both corners lie within 4 ps. On release 1.3's wires the first round sizes
``u_slice_3_clock_drive`` from ``BUFx4`` to ``BUFx3`` (slice 3's registers 8.8 ps earlier at SS, 6.3 ps
at FF) and the second ``u_slice_2_clock_drive`` from ``BUFx8`` to ``BUFx4f`` (7.4 and 5.8 ps earlier),
which predicts a balance of +3.2 ps (SS) and +1.9 ps (FF). The first release 1.4 layout (run R7) sized
``u_slice_1_clock_drive`` from ``BUFx8`` to ``BUFx6f``, which moved slice 1's registers 10.7 ps earlier
at SS and took its input setup margin in flat timing from +8.4 to -1.8 ps; the stage now refuses that
change.
``lite_clk`` must stay within 10 ps of its ``clk`` registers at both
corners (section 11.4). No cell of its tree is changed.

**Slices' budgets.** Every slice must meet its budgets of section 7.2 in all eight placements after the
change. For each slice at SS and FF the stage measures the worst input setup margin (the mean late
arrival at the slice's registers plus the port's budget, less the data's arrival at the pin) and the worst
output hold share, from the slice's timing view and insertion; a slice clocked earlier tightens these two,
and widens the other two. The stage sees neither the wire inside a slice up to its first cells nor each
register's own arrival: on the top of run R7 its input setup margins at SS lay 3.0 to 5.5 ps above flat
timing's, and its output hold shares from 3.4 ps below to 1.8 ps above them. It therefore fails the
layout when an input setup margin lies under 6 ps or an output hold share under 2 ps, at either corner.
Flat timing judges all four budgets in every placement, with no allowance (section 13).

**Chirp table.** Section 11.1's rule for memories holds for the chirp table: it must be clocked no later
than 10 ps after the mean arrival at the ``clk`` registers that it exchanges data with (283 in the stage's
count, 282 in flat timing's, which leaves out the table's own clock pin). A late table clock is paid for by
the read paths' setup and the write paths' hold. The rule is held at SS and, for this table, at FF as
well. An early table clock is bounded by sign-off's timing of its paths alone, as in the slice, whose
memories are clocked up to 35 ps before their registers (run S11). On release 1.3 the table takes the
leaf net ``clknet_leaf_597_clk_spine`` and is clocked +17.0 ps (SS) and +7.6 ps (FF) after its registers.
The ECO takes its pin off that net
and drives it from a tap buffer, ``chirp_table_clock_tap``, beside the driver of the lowest tree net at
which one buffer brings it within 5 ps of the registers' mean, either way, on the tree's wires. That is ``clknet_9_11_0_clk_spine``, two
levels up, about 25 um from the pin. One level up, no buffer came within 5 ps. Once the wires are final
the tap is sized again on them, and a drive buffer, ``chirp_table_clock_drive``, may be added where the
leaf buffer stands beside the pin. The pair that brings the worse corner nearest 0 is kept. The first
selection is an estimate only: on release 1.3 a ``BUFx3`` tap read +0.3 and -1.4 ps on the tree's wires
and -6.2 and -10.0 ps on its routed wires. The table's pin also leaves 25 fF on its old leaf net, whose 24
registers are then clocked earlier, so the stage holds every register path as well as the ports.

**Bounds.** The bounds of the change are set before the ECO's first recorded run, and after the trials
of section 6 of the run record. Cells of both clock trees change only as listed below. No cell of release
1.3 moves: the legalizer places only new cells and keeps resized ones where they stand. Fill cells are
taken out round the new cells and placed again, and are not counted.

==================  ======  =================================================================
Figure              Bound   Cells
==================  ======  =================================================================
Cells added         40      the tap and the drive, and the port repair's buffers
Cells removed       0
Cells resized       60      ``u_slice_2_clock_drive``, ``u_slice_3_clock_drive``, the tap, and the
                            port repair's cells
Cells moved         0
Nets rerouted       400     the nets of those cells and the tree nets that they join
==================  ======  =================================================================

The top keeps the ports, pins, pin order, outline, clock tree and placement of release 1.3, except
the drivers of the slice pins that the trims size (``u_slice_2_clock_drive`` and
``u_slice_3_clock_drive``), the chirp table and its two buffers. The stage fails the layout when the
balance lies beyond 5 ps or ``lite_clk`` beyond 10 ps at either corner, when the chirp table is clocked
more than 10 ps after its registers, when a port check misses its guard, when a slice's budget misses the
stage's budget gate, when a register path misses, or when the router leaves a violation. The bounds and
the trimmed cells were set again for run C2, after the slices' budgets missed on the top of run R7; the
other figures of the table stand as first set.

6.7.3 Write response ECO
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is made on release 1.4's routed top, with release 1.3's slice unchanged. It mends the order
of the register block's write decode, so that a write outside the register map is answered DECERR
whatever its strobes, as the response table of the Lapis-DPU interface, section 4.1, requires. After the
``rst_n`` row the decode tests whether the address lies in the map (words 0 to 7 or the chirp table),
and only then the strobes. The read decode already follows the table's order. A write that this change
answers DECERR was answered SLVERR before, and writes nothing in either case, so only the value taken
by ``axil_bresp`` changes. Bit 1 of the response is set for SLVERR and DECERR alike, so the only
register whose logic changes is ``axil_bresp[0]``.

The fan-in cone of that register is replaced. It holds 65 cells in release 1.4's top, of which 3 serve
no other logic and are removed. The patched synthesis gives a new cone of 47 cells, read from 36
register outputs and ports. Each of these is taken from the buffered copy of its net that lies nearest
the register, since the cone's inputs come from across the register block. The cone ends in
``lite_clk`` (1,388 ps), but its slowest input is the ``clk``-domain reset register, so the path has
one ``clk`` cycle (694 ps). The table gives its figures at the ECO stage's extraction.

============================================  ==================  ==================
Item                                          Release 1.4         After the ECO
============================================  ==================  ==================
Setup slack into ``axil_bresp[0]``, SS        +129.8 ps           +15.5 ps
Hold slack into ``axil_bresp[0]``, FF         +58.2 ps            +20.3 ps
============================================  ==================  ==================

The stage repairs the new cells only, to 15 ps of setup and 12 ps of hold into the register (the top's
hold margin on paths from input ports), and may neither move nor size a cell of release 1.4. The bounds
of the change are set by the cones: at most 100 cells added (twice the new cone), at most 65 removed
(the whole old cone), none resized or moved, and at most 300 nets rerouted (about 90 nets of the new cone
and its inputs, and the neighbours that the router takes up). The top keeps the ports, pins, pin order,
outline, clock tree and placement of release 1.4, except the three removed cells. The stage fails the
layout when the router leaves a violation, when setup at SS or hold at FF is negative, when a cell of
release 1.4 is moved or sized, or when a clock net changes.

7 Spine crossbar
================

7.1 Stages and buses
--------------------

The crossbar is a hub at the spine centre, between the second and third pairs, beside the twiddle
generator. It joins ten requesters to the bank arrays of the eight slices. The engines are requesters
0 to 7, the cube writer is 8 and the read port is 9. The writer and the read port enter the hub at the
timing of stage 4, with their request registers standing for stages 1 to 3, so their latency is fixed too.
A read takes 12 cycles from the engine's request register to its response register, for every bank near
or far, in the stages below.

=====  ====================================================================  =====
Stage  Register                                                              Level
=====  ====================================================================  =====
1      engine request, slice output port                                     slice
2      spine input beside the requesting slice                               top
3      spine repeater (a balancing register for the inner pairs)             top
4      hub, after the target select                                          top
5      spine output beside the target slice                                  top
6      bank request, slice input port                                        slice
7      SRAM read (the 16:1 read mux ends in stage 8)                         slice
8      bank response, slice output port                                      slice
9      spine input beside the target slice                                   top
10     hub, after the requester select                                       top
11     spine output beside the requesting slice                              top
12     engine response, slice input port                                     slice
=====  ====================================================================  =====

The ports of both levels and the SRAM read take nine stages and the spine three. The longest hop is about
350 um plus the detour round the keep-out. The bus widths below are chosen to keep the spine narrow.

================  =====  =========================================================================
Bus               Bits   Fields
================  =====  =========================================================================
Bank request      146    valid, write, 4-bit lane mask, 4-bit bank, 8-bit word, 128-bit data
Bank response     65     valid, one 64-bit half chosen by the request
Engine request    51     valid, write, 2-bit lane, 3-bit slice, 4-bit bank, 8-bit word, 32-bit data
Engine response   33     valid, 32-bit lane
Twiddle trunk     182    32L bits of twiddles and 54 bits of schedule fields (at L = 4)
================  =====  =========================================================================

The twiddle trunk leaves the centre to the west and to the east, with a tap at each pair and the same
number of stages to every slice, so all slices see a slot in the same cycle.

7.2 Port budgets
----------------

Every port of the slice is registered inside the slice, and the top registers the other end of each hop
beside the slice: crossbar stages 1 to 2, 5 to 6, 8 to 9 and 11 to 12, the trunk's last stage for
``twid_data`` and the ``sched_`` fields, and the map return register for ``map_`` and ``slice_idle``. Each
hop therefore has one cycle of 694 ps, counted from the mean clock arrival at the port registers. On the
slice's side it runs about 20 um from the port registers in the band along the spine edge to the pin. On
the top's side it crosses the 10 um channel and up to 50 um of spine to the register beside the slice. The
slice takes 40% of the hop and the top the rest:

    slice share = 0.4 x 694 ps = 278 ps,
    outside share = 694 - 278 = 416 ps.

The slice is closed with an input and output delay of 416 ps on every port, a hold budget of 0, a
``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each output (about 50 um of spine wire and one
register pin). Because every slice pin is a register on both sides and the slices are placed N or MX on
the same tracks, the budget is the same in all eight placements. The top must meet 416 ps on its side of
every hop, which the flat timing check measures for each placement (section 13).

The top's own ports take the budgets of section 2, counted the same way. Every data and handshake port of
the top is registered beside its pin, except the inputs that pass logic before their registers (Lapis-DPU
interface, section 1): ``map_tready``, ``det_rsp_ready``, ``rfft_tvalid``, ``axil_awvalid``,
``axil_wvalid``, ``axil_arvalid``, ``axil_bready`` and ``axil_rready``. The ready inputs ``map_tready``
and ``det_rsp_ready`` each control a skid buffer. The head register that drives the port loads only
while the sink is ready, and each byte group of it takes its load enable from its own copy of the valid
register, so the pin drives one gate for each byte group.
The resets are budgeted like other inputs, at half a period of their own clock (347 ps for ``rst_n`` and
694 ps for ``lite_rst_n``). ``rst_n`` is registered beside its pin (section 8), and ``lite_rst_n``, whose
pin lies beside the AXI4-Lite port, goes to the register block without a register of its own. In ``shift``
mode every port has 5 ns, half the shift cycle.

8 Clocks, resets and modes
==========================

The clock and reset inputs are listed below. There are no asynchronous domains, and both clocks are
timed together.

================  ==============================================================================
Port              Function
================  ==============================================================================
``clk``           core clock, 694 ps
``lite_clk``      AXI4-Lite clock, 1,388 ps, from the SoC's clock unit and the same source, rising
                  with every second rising edge of ``clk``
``rst_n``         synchronous reset of the ``clk`` domain, active low
``lite_rst_n``    synchronous reset of the ``lite_clk`` domain, active low
``scan_en``       scan shift enable
``test_mode``     test enable of every clock gate
================  ==============================================================================

The modes are ``func`` (``clk`` at 694 ps, ``lite_clk`` at 1,388 ps) and ``shift`` (both clocks at 10 ns,
``scan_en`` and ``test_mode`` at 1). The slice has ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` only.

The engine and map stage of each slice sit behind one clock gate. It is enabled from the frame's first
column load until every slice reports its write-back queue and map stage empty, also while ``rst_n`` is
asserted, so that the synchronous reset reaches every gated register, and while ``test_mode`` is high.
The slice drops a load or write-back slot that arrives with the gate's enable low (section 4.2).

``rst_n`` is taken by a register beside its pin and then by one register in each region (the west end,
the centre, the east end and each slice), which resets that region's registers and drives the slices'
``rst_n`` pins. Every path from the pin has these two stages, so the top's registers and the slices'
port registers enter and leave reset on one edge, two edges after the pin (R0 + 2 and E + 2 in the
Lapis-DPU interface, section 5.1), and no wire from the pin has to cross the die in one cycle. Inside the
slice the engine and bank array take one more register, which no port shows. ``rst_n`` must be low for
at least two ``clk`` cycles, so that the reset includes a ``lite_clk`` edge. The register block samples
the east end's copy at ``lite_clk`` edges. ``lite_rst_n`` reaches the register block without a pipeline
and must be low for at least one ``lite_clk`` cycle, and the ``clk`` side of the chirp table handshake
takes it through one ``lite_clk`` register.

``rst_n`` alone abandons the frame and returns the state to HELD. Every ``clk``-domain pipeline and FIFO
is emptied, and FRAME_COUNT and STATUS.framing_error are cleared. While the ``clk`` domain is in reset
the register block accepts no AXI4-Lite access and completes an access already accepted with SLVERR. The
register block keeps its ``lite_clk``-domain registers, and the chirp table keeps its content.

``lite_rst_n`` alone returns the register block to its reset values, with no access pending. The
``clk`` domain keeps running the frame on its working registers. A table access that was handed to the
``clk`` domain but has not completed is dropped, and the ``clk`` side of that handshake is held clear
while ``lite_rst_n`` is low.

The outcome of each reset at the ports is specified in the Lapis-DPU interface, section 5.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle twice as wide as it is tall. The spine runs west to east through the middle,
with four slice pairs mirrored across it, numbered 1 to 4 from the west. Pair p holds slice 2p - 2 on the
north side and slice 2p - 1 on the south side. Four slices and three channels of 10 um span the width,
two slices and the spine span the height, and a margin of 2 um lies at the die edge. For a slice of
w x h um and a spine of S um,

    width = 4w + 34, height = 2h + S + 4,

and width = 2 x height gives w = h + S/2 - 6.5.

The slice holds 22,753 um2 of macros (table below) and was first estimated at about 4,300 um2 of cells
and taps, so at 63% utilization its area is A = 43,000 um2 (estimate). With S = 88 um this gives
h = 189.5 um and w = 227.0 um, and a die of about 942 x 471 um.

The floorplan scripts make the same derivation from the synthesized netlist. The slice's script takes the
cell area after the scan flops are swapped in, adds 10% for the scan enable tree, hold buffers and clock
tree still to come, and divides the sum with the macros by 0.63. It solves w - h = S/2 - 6.5 for S = 88 um,
rounds the height up to two rows (0.54 um) and the width to 0.432 um, and keeps at least 2 x 84 + 15 um of
height for the two bank rows and the band. The top's script then takes the slice from its abstract. It
rounds the column pitch w + 10 um up to the 0.192 um grid of M5 and M7, and the margins to the grid and
the rows, so the width is 4w + 3c + 2m. Half of it, rounded up to the 0.27 um rows, is the height, twice
the height is the width, and the spine takes what is left. The table compares the estimate with the
derivation's result as built (runs S13 and TF14).

===================================  =====================  ========================
Figure                               Estimate               Measured
===================================  =====================  ========================
Cells in the slice                   4,300 um2 with taps    4,996 um2 synthesized
Slice core area A                    43,000 um2             44,846 um2
Slice w x h                          227.0 x 189.5 um       233.28 x 196.56 um
w - h against S/2 - 6.5              37.5 um                36.72 um against 37.50
Channel c (at most 12 um)            10 um                  10.176 um
Margin m, x and y                    2 um                   2.112 um and 2.160 um
Width 4w + 3c + 2m                   942 um                 967.872 um
Height, half of that, to the rows    471 um                 484.110 um (1,793 rows)
Die, twice the height by the height  942 x 471 um           968.220 x 484.110 um
East margin, the rounding added      2 um                   2.112 + 0.348 = 2.460 um
Spine S = height - 2h - 2m           88 um                  86.670 um
Slice utilization, routed            63%                    63.1%
===================================  =====================  ========================

The routed slice holds 5,485 um2 of cells and 76 um2 of taps. The eight slices lie at x = 2.112,
245.568, 489.024 and 732.480 um, the north ones at y = 285.390 um and the south ones at y = 2.160 um.

The macro sizes are taken from the kit's LEF views, as given below.

=======================  ==================  ======  ================
Macro                    Size (um)           Count   Area (um2)
=======================  ==================  ======  ================
fakeram_256x128          16.72 x 84.0        16      22,472 per slice
fakeregfile_128x64       8.36 x 33.6         1       281 per slice
fakeram7_128x64          16.72 x 21.6        1       361 at the top
=======================  ==================  ======  ================

9.2 Spine
---------

About 1,550 signals cross the spine at its centre: four slices' bus sets of 295 bits (section 7), the
182-bit twiddle trunk, the writer's 146-bit request bus and the 33-bit map bus. At roughly 25 usable
horizontal tracks per um on M2, M4 and M6 together, they take 62 um, and the port registers and
repeaters of the spine need the rest of S = 88 um. The derived spine is 86.67 um.

The SoC's process and temperature monitor takes a keep-out of 30 x 30 um, centred on the spine's axis and
on the channel between pairs 1 and 2. It is closed to cells and to M1 through M7. About 950 signals pass
it (two slices' bus sets, the trunk, the writer's bus and the map bus), in the (86.67 - 30) = 56.7 um left
beside it, which holds about 1,400 tracks. Rows, rails and straps on M1 to M7 are cut round the keep-out,
and M8 and M9 pass over it. In the die's coordinates the keep-out spans (225.480, 227.055) to
(255.480, 257.055) um.

The correction unit and the cube writer lie at the west end, where the range-FFT stream enters. The hub,
twiddle generator, sequencer and chirp table lie at the centre. The map unit, read port and register
block lie at the east end with the map, read port and AXI4-Lite pins.

9.3 Slice
---------

The banks stand in two rows of eight on the side of the slice away from the spine. Each row is split four
and four around a central column of about 60 um, which holds the engine and the map stage. The banks
stand in mirrored pairs (FN and N) that face one shared pin channel of 9.2 um. The two rows stand
1.08 um apart, so that the router reaches the clock pins at the near row's top corners (run S10). The port
registers, the bank controller and the read mux lie in a band along the spine edge, with the read mux at
its centre.

Each bank has its pins on one 84 um edge, with ``rd_out`` nearest the spine and the address and enables at
the far end. The far row's ``rd_out`` pins are therefore 190 to 225 um from the read mux, and its address
and enables about 270 um from the bank request registers. Stages 6 to 8 are timed on these lengths, taken
from the LEF pin positions. Their timing rests on the SRAM's typical-only view and is an estimate.
Macros are placed N or FN.

All 526 signal pins of the slice lie on its spine edge, in groups: engine request and response, bank
request and response, twiddle and schedule, map words, with the clock in the middle. That is 2.25 pins per
um, well within the vertical layers' tracks. North slices are placed N and south slices MX, on the same
tracks. The slice index arrives on three pins that the top ties, since the eight copies are one netlist.

10 Power grid and bumps
=======================

The slice's grid has M1 rails, M5 straps across the banks' M4 supply pins, and M6 straps that are the
slice's supply pins. The top adds M7 straps, and M8 and M9 straps that stand for the SoC's power layers.
M7 carries no signal over the slices, so there its straps are dense and cross every M6 supply pin with
vias. Over the spine and the channels they are sparse and leave M7 to the signals, and they are cut round
the keep-out. The top's own rows have M1 and M2 rails joined straight to the M7 straps, so the spine's M2
to M6 are left to its signals. The strap sizes at the top are given below, with the pitch counted for one
rail.

=====  ==========  ==========  ============================================
Layer  Width (um)  Pitch (um)  Use
=====  ==========  ==========  ============================================
M7     0.288       1.08        straps over each slice
M7     0.544       8.64        straps over the spine and the channels
M8     2.0         6.4         straps standing for the SoC's power layer
M9     2.0         6.4         straps standing for the SoC's power layer
=====  ==========  ==========  ============================================

The first grid had the sparse M7 straps over the slices too, and M8 and M9 straps 1.6 um wide. On the
layout of run TF14 its static drop was 3.65% on VDD and 3.68% on VSS (run TS3), against the top's 2.4%,
most of it between the slices' M6 pins and the few M7 straps that crossed them.

The grid is fed at the SoC's bumps. Each rail has a bump every 50 um in both directions, and the two
rails' bump grids are offset by 25 um in x and y, as given below. Only bumps whose 16 um pad lies wholly
on the die are used. Each bump is modelled as feed points on the M9 straps of its rail under its pad, at
the pad's centre line and 6 um either side. The M9 strap pitch puts at least two straps of a rail under
each of that rail's pads.

=====  ===============================  ==============
Rail   Bump centres (um)                Pad
=====  ===============================  ==============
VDD    (25 + 50i, 25 + 50j)             16 x 16 um
VSS    (50 + 50i, 50 + 50j)             16 x 16 um
=====  ===============================  ==============

On the 968.220 x 484.110 um die this gives 190 VDD bumps (19 by 10) and 171 VSS bumps (19 by 9), fed at
1,392 and 1,296 points. The floorplan's grid script writes the points from the straps it has built, and
they are kept in signoff/lapis_dpu.bumps.toml, with the generator named in its first line, as the power
sources of the top's sign-off run.

The static drop is limited to 3% per rail and shared as 0.6% in the slice and 2.4% at the top, 4.2 mV and
16.8 mV at the typical corner's 0.70 V. The slice's current flows through the top's grid to the bumps, so
the two drops add. Every 256x128 bank counts 4 mW and every 128x64 memory 2 mW, all taken as active.
That is 66 mW of memories per slice, 1.44 W/mm2 over its 0.0459 mm2, and 530 mW of memories in all. The
top's IR run counts each slice instance with that slice's own power from its run (66 mW of memories plus
logic), so the top's figure includes the slices' current, as run TS3 confirmed.

11 Clock tree
=============

11.1 Structure
--------------

``clk`` enters at the middle of the north edge and runs down the channel between pairs 2 and 3 to the
root at the spine centre, through two repeaters, one at the pin and one halfway. From the root one tree
feeds the eight slice clock pins and every register of the top. Each slice has its own tree, built and
signed off with the slice, so a slice's registers are clocked at the arrival at its pin plus the slice's
insertion. The top's tree balances its registers against the slices' registers, so that both levels see
one clock.

The slice's insertion is measured on the extraction of the routed slice, as the mean arrival at its
registers for each slew at its clock pin (``build/dpu_slice/insertion.txt``). The layout stages of the
top read the slice's timing view with its clock tree paths set to that mean, and the tree builder
balances each slice pin against them. The builder meets this only to within its skew limit, so each slice
is then trimmed at SS: a slice that comes late has its pin driven from a higher level of the tree by a
root buffer beside the pin, a slice that comes early gets delay buffers in front of the pin, and the cell
that drives the pin is sized to the nearest arrival. The table below gives the slice's insertion at the
slews that its pins see in the top.

=======  ===========  ==================  ===================
Corner   Pin slew     Mean (ps)           Range (ps)
=======  ===========  ==================  ===================
SS       10 ps        248.6               191.6 to 264.4
SS       20 ps        251.5               194.5 to 267.3
FF       10 ps        148.9               132.4 to 159.4
FF       20 ps        151.1               134.6 to 161.6
=======  ===========  ==================  ===================

The SRAM clock pins are on the register tree, not on a separate macro tree, at both levels. They are taken
off their nets before the tree is built, so that the tree builder does not give them a tree of their
own, and joined afterwards. Each pin gets two buffers: a small tap beside the driver of the tree net that
it joins, which adds one input and no wire to that net, and a large drive buffer beside the nearest leaf
buffer, which drives the wire to the pin. The tap is on the lowest level of the tree at which the memory
is clocked no later than 10 ps after the registers' mean arrival at SS. In the routed slice the memories
are clocked at 248 to 280 ps against 277 to 283 ps for the registers (run S11). These arrivals are
estimates, since the memories' clock pin loads come from their typical-only views.

11.2 lite_clk
-------------

``lite_clk`` enters at the east edge on the spine's axis. Its tree is built like ``clk``'s, from the same
cells: an entry of repeaters (``BUFx12f``) along the axis from the pin to a root (``BUFx24``), and a tree
from the root back to its registers at the east end, built in the same call as ``clk``'s tree. The
register block exchanges data with 182 ``clk`` registers in every ``lite_clk`` cycle, so the mean arrival
at the ``lite_clk`` registers must meet theirs at both corners. ``clk``'s delay to those registers comes
from two kinds of stage, which scale differently between the corners: repeaters on long wires, as in the
entry and the trunk along the spine, and buffers on short wires, with which the tree builder delays the
top's registers to the slices' insertion. ``lite_clk`` gets both kinds: the root's distance from the pin
sets its long wire, and ``BUFx4`` buffers after the pin's repeater its short-wire stages. The clock tree
stage measures the rate of each at SS and FF on the built trees, solves for the count of buffers and the
distance that meet both corners, and then sets the distance again on the measured errors. Repair,
legalization and routing still move the balance (from +1.0 ps at SS to -42.1 ps after the tree's repair,
and -37.5 ps on the global routes, in run TF24), so the distance is set again after the tree's repair
and again at global route, each time with legalization inside the measurement (Lapis-DPU design review
results, K1).

11.3 Estimates
--------------

Every stage estimates wire delay from the kit's extraction rules, which the extraction after routing
uses. With clock wires estimated at M5's resistance and capacitance, the clock tree stage put the top's
registers about 90 ps later at SS than routing and extraction did (run TF21), and every balance that it
set rested on that. With the rules, the clock tree stage's estimate of each group of sinks lies within
12 ps of its global-route figure (run TF23).

11.4 Kept trees
---------------

Once the trees are built and balanced, every cell and net of both clock networks is kept from timing
repair (``set_dont_touch``). Repair works on the data paths only, so the balance holds through the later
stages, and the ECO stage measures it again on the extracted wires. It fails the layout if ``lite_clk``
lies more than 10 ps from its ``clk`` registers at SS or FF.

11.5 Insertion and OCV
----------------------

The insertion delay of ``clk`` follows from the slice. A far slice pin lies about 370 um along the spine
from the root and 240 um from the pin down the channel, and the slice adds its own 250 ps at SS, so the
top's registers are clocked at about 590 ps at SS and 380 ps at FF. As built (layout TF25) the slice pins
are reached at 348.7 ps (SS) and 233.2 ps (FF) on average, the top's registers at 593.9 ps and 380.0 ps,
and the slices' registers at 598.7 ps and 383.1 ps. Two registers in different pairs
share only the entry and the root (about 130 ps at SS), so the non-common part of a path between a far
pair and the east end is about 460 ps on each side. The 5% OCV derate then costs about 2 x 0.05 x 460 =
46 ps of setup at SS, which with the 20 ps setup uncertainty leaves 628 ps of the 694 ps cycle for logic
and wire. The tree's own skew comes on top: within one group of sinks the arrivals spread by up to
about 30 ps at SS (run TF23, clock tree stage), so a path between the latest and the earliest register
of two groups is left about 598 ps. At FF the non-common part is about 300 ps a side, and hold loses 2 x 0.05 x 300 = 30 ps to OCV
besides its 8 ps of uncertainty. The measured figures of the handed-off layout are given in the
Lapis-DPU integration notes, section 4.1.

12 Scan
=======

Every flip-flop is on a scan chain, and chains are formed by clock domain. The slice has four chains on
``clk``. The top has nine. Chain k (k = 0 to 7) enters at ``scan_in[k]``, runs through slice k's four
chains first, in order 0 to 3, then leaves slice k's ``scan_out[3]`` and runs through one eighth of the
top's ``clk`` flip-flops to ``scan_out[k]``. Chain 8 holds the ``lite_clk`` flip-flops. The RTL joins the
slice's chains as ``{scan_out[2:0], scan_in[k]}`` on its ``scan_in`` pins, so that the slice's pins stay
as the RTL gives them for the equivalence check, and leaves slice k's ``scan_out[3]``, which the layout
connects. In ``shift`` mode ``test_mode`` opens every clock gate. The RTL declares the scan ports and ties
``scan_out`` low, and the layout flow swaps in the scan flip-flops after the floorplan and stitches them
after placement.

Chains are stitched by location. The flip-flops are ordered in a serpentine over horizontal bands of ten
rows, by position along the band within it and then by band, so a chain never runs back and forth across
the whole block (run S9). At the top the ``clk`` flip-flops are cut into four groups by x, one for each
pair, and each group into a north and a south half for the pair's north and south chain. The lengths are
given below. A link may take a flip-flop's inverted output, so a chain's polarity is that of its
netlist.

=============  =================================================  ===========
Chain          Path                                               Flip-flops
=============  =================================================  ===========
slice 0 to 3   inside the slice                                   1,477, 1,477, 1,477, 1,476
top 0 to 7     slice k's four chains, then 2,236 or 2,237 top     8,143 or 8,144
               ``clk`` flip-flops
top 8          ``lite_clk`` flip-flops                            199
=============  =================================================  ===========

13 Verification and sign-off
============================

A bit-exact reference model written from sections 4 to 6 comes before the RTL. The top's self-checking
testbench is written from this specification and the Lapis-DPU interface, and compares the map stream,
the read port data and the registers with the model. The slice has its own bench for short runs, which
also asserts the four rules of section 4.2 and that no bank gets two accesses in one cycle. It plays the
top's sequencer and crossbar from the Lapis-DPU interface, in the runs below.

===================  ==========================================================================
Run                  Checks
===================  ==========================================================================
``+test=bank``       distinct data in every word of every bank read back, reads, plain writes and
                     read-modify-writes, no bank accessed twice in one cycle
``+test=engine``     column loads, MAC groups with idle cycles inside, write-backs against the
                     arithmetic of section 6.6, map words in their slots, ``slice_idle``
``+test=reset``      ``rst_n`` in mid-group and behind bank reads and write-back slots, access in
                     the first cycle after the reset
``+test=gate``       MAC steps and slots with the gate's enable low, bank traffic served meanwhile,
                     ``test_mode`` running the engine with the enable low
===================  ==========================================================================

The top bench's workload runs a frame of 32 chirps by 32 Doppler bins and prints the four lines below.

=========================  ==================================================================
Line                       Value
=========================  ==================================================================
``FIGURE frame_cycles N``  cycles from the edge that takes the frame's last range-FFT beat to
                           the edge that sends its last map word, with ``map_tready`` high
``FIGURE lanes L``         L
``FIGURE chirps N``        N_c
``FIGURE doppler_bins N``  N_d
=========================  ==================================================================

The throughput goal is the frame time of section 2, frame_cycles <= 1.01 x 128 x N_c x ceil(N_d / L).
It is measured at 32 x 32 and at 128 x 128, where L divides N_d, so the ratio frame_cycles x L /
(N_c x N_d x 128) that the figures give equals frame_cycles / (128 x N_c x ceil(N_d / L)) there. The
workload measures a ratio of 1.0036. A full-size frame of 128 by 128 takes longer than the bench's time,
so it runs as a test of its own (``make full-frame``) with the same figure, and measures 1.0004. The top
bench has the runs below.

===========================  ===================================================================
Run                          Checks
===========================  ===================================================================
``+test=workload``           32 x 32 frame against the model, throughput figures, activity
``+test=odd_counts``         counts that L does not divide, masked lanes, N_c and N_d of 32 and 128
``+test=config_lock``        table and configuration writes in every state, release ordering; from
                             release 1.5, writes outside the map and partial strobes in every
                             state, answered in the order of the interface's response table
``+test=core_reset``         ``rst_n`` alone mid-frame and mid-access, access in its first cycle after
``+test=lite_reset``         ``lite_rst_n`` alone mid-frame and mid-access, access in its first cycle
``+test=map_stall``          ``map_tready`` low for 1,000 cycles and at random
``+test=back_to_back``       two frames back to back, next frame offered in COMPUTE and HELD
``+test=backpressure``       gaps on ``rfft_tvalid``, ``det_rsp_ready`` low and at random
``+test=resync``             stray beats in IDLE before the frame's first beat, then the frame
``+test=held_reads``         detection reads offered in every state, credits and ordering
``+test=framing``            misplaced ``rfft_tlast`` and ``rfft_tuser`` set STATUS.framing_error only
``+test=magnitude``          from release 1.3: four frames whose results lie on an axis, at a = b,
                             where the rounding decides and at the largest values, against the
                             model and against figures typed from section 6.7
===========================  ===================================================================

The sign-off command runs, at each level, the testbench on RTL and netlists, coverage and mutants,
equivalence, timing in both modes at the slow and fast corners with 5% OCV, port budgets and skew,
electrical rules, placement, routing, the power grid, static IR drop, DRC and LVS. The project's own
checks cover the rest, as listed below. Results are recorded in runs/.

=============================  ===========================================================================
Check                          Target
=============================  ===========================================================================
``check-floorplan``            utilization, outline, channel widths, keep-out, pin sides, macro
                               orientation, routing layers, chains and scan enable on the placed level
``own-slvt``                   SLVT share of the cells, the slice counted in all eight placements
``own-scan-slice``             scan shift simulation of 256 random bits through every chain of the
                               routed slice
``own-reset-x``                four-state simulation, no control output unknown after reset, at both
                               levels
``own-latency``                12 stages from every engine request to its data, for every engine and
                               target slice, on the RTL and on the routed netlists
``own-flat-timing``            flat timing across both levels with both levels' parasitics, and the
                               slice's budgets in all eight placements
``own-handoff``                the hand-off views read back: abstracts against the routed DEFs, timing
                               views against the netlists, the slice's view against its routed netlist,
                               and the top's GDS
=============================  ===========================================================================

Each has a second target (``check-floorplan-fault``, ``own-slvt-fault`` and so on) that runs it on a bad
input, which it must fail.
