.. ============================================================================
.. top_rtl_timing.rst : top RTL changes for placement timing
.. ============================================================================

===========================================
Run P1 to P3: top RTL against placed timing
===========================================

The top's first placement at SS with estimated parasitics and no clock tree missed the period by
233 ps. The worst paths were the map unit's FIFO read mux, the sequencer's frame state, the twiddle
generator's lane multiply, the hub hop from pair 1, the read port's output enables and the reset
register, which drove all eight slices and every top register. These were addressed in the RTL, and
the top was synthesized and placed again with the same slice views and the same constraints, in
which ``rst_n`` has half a clock period (347 ps) outside the pin.

1 Causes and fixes
==================

The map unit read its 128-word FIFO through a 128:1 multiplexer from the read pointer straight into
the port register. Each word now lies in one of eight read banks (word index mod 8), and every bank
copies its oldest word into a head register each cycle, so the port register selects among eight
registers. A word is readable one cycle after its write, which adds one cycle to the frame.

The frame state took ``input_done`` from the frame input at the west end, where the beat counters
were compared with N_c - 1 from the spine centre. The comparisons now end in registers one beat
ahead (``last_beat``, ``next_to_last``), and ``frame_start`` and ``input_done`` come from port
registers alone. In the sequencer the group's last step and the column's last group are registered a
cycle ahead, and the end-of-frame guard is armed a cycle ahead, so only the idle flags of the slices
and the map unit remain in front of the state.

The twiddle generator formed f x t from eight 16 x 8 partial products in one stage and their sums in
the next. The start time is now requested a cycle earlier, from the sequencer's step counters, which
frees a third stage with the same latency. The stages hold 16 x 4 partial products, the four 16 x 16
half products, and two pair sums, and the phase is still bits 47 to 16 of the exact product.

The read port's and the map unit's ready inputs enabled every data register of the port's head
register. Each byte group now takes its enable from its own copy of the valid register, and the skid
register loads only while it is empty, so the ready pin drives one gate per byte group. The hub was
left as it is, because every spine stage already is a register of its own.

``rst_n`` is registered once for each slice and for each region (west, centre, east), eleven equal
registers in place of one. The port registers that the interface ties to the reset pin
(``rfft_tready``, ``map_tvalid``, ``det_req_ready``, ``det_rsp_valid`` and the AXI4-Lite readies)
take the pin itself, so that they are low from the first edge that samples ``rst_n`` low. The map
words of the two slices of a pair are merged beside their spine ports, so four return buses reach the
map unit instead of eight.

2 Results
=========

The figures below are at SS with estimated parasitics and no clock tree. Runs marked "cut" were
placed with the ``rst_n`` input paths excluded, to show the rest of the design apart from them. P0 is
the first placement, made with an earlier budget of 70 ps on ``rst_n``.

=====  ======  ===========  =========  ===========  ==============  =========
Run    RTL     ``rst_n``    WNS (ps)   TNS (ns)     Cells placed    SLVT
=====  ======  ===========  =========  ===========  ==============  =========
P0     before  70 ps        -233.5     -25.4        92,149          21.7%
P1     before  cut          -439.1     -330.8       99,722          22.4%
P2     after   347 ps       -435.2     -13.3        89,927          11.8%
P3     after   cut          -176.5     -107.1       99,875          18.8%
=====  ======  ===========  =========  ===========  ==============  =========

The worst slack of each unit follows, in ps, from P1 and P3 and from P2.

=================  ========  ========  ========
Unit               P1        P3        P2
=================  ========  ========  ========
map unit           -439.1    -110.4    -109.9
twiddle generator  -376.1    -145.1    -59.1
sequencer          -343.8    -76.3     +51.3
frame input        -302.0    -176.5    -435.2
hub                -280.3    -106.4    -43.5
correction         -234.4    -146.6    -82.9
read port          -213.1    -112.8    -207.7
spine ports        -173.7    > 0       > 0
=================  ========  ========  ========

Synthesis gives 76,085 cells with 17,958 registers after the changes, against 73,419 and 17,175
before. The frame takes 32,889 cycles at 32 x 32 chirps and bins (ratio 1.0037), one cycle more than
before, and the map, cube and read-back data equal the model's vectors. Every engine read takes 12
stages for every bank, and no control output is unknown after reset.

3 Open paths
============

The ``rst_n`` pin lies at the middle of the north edge, and the port registers that must see it lie
at the west and east ends. In P2 the path reaches ``u_map_unit.map_tvalid`` after 11 buffers::

    347.0  347.0 v input external delay
     27.9  388.7 v input149/Y (BUFx6f_ASAP7_75t_SL)
    ...
     36.7  847.1 v remap24959/Y (NOR2x2_ASAP7_75t_SL)
           -195.2   slack (VIOLATED)

About 700 um of wire cannot be crossed in the 300 ps left, and the placer pulls the port registers
towards the pin, which stretches their other paths: in P2 the path from the frame state to
``rfft_tready`` crosses the west half three times (-435 ps). The reset copies are placed beside the
logic that they reset, so they miss as well (slice 7's copy by 164 ps). The interface states that the
ports' ready and valid outputs are low in the cycles after the first edge that samples ``rst_n`` low,
and that a transfer offered in the first cycle after the reset is taken, so a register near the pin,
which would close these paths, needs that wording changed first.

The other misses vary by up to 100 ps between placements of one netlist (P2 and P3). The scan flops
that replace the synthesized flops (SDFHx1) take about 100 ps from clock to output and 40 to 50 ps of
setup, against about 50 ps and 20 ps for the flops that synthesis timed, and the top's layout may not
size them. The correction's multiplier stage and the twiddle generator's stages are within that
difference.

The clock tree, routing and the FF corner after the tree were not run. The hold figures above are
before the tree.

=======================================
Run P4 to P10: reset pipeline and ports
=======================================

The runs below use the routed slice's views (abstract and Liberty at SS, TT and FF) and the same
constraints as P2, with ``rst_n`` at half a clock period outside the pin. P4 places the RTL of P2 with
these views, so it is the reference for the changes that follow.

4 Causes and fixes
==================

In P4 the four worst endpoints were the port registers that took ``rst_n`` from the pin, at both ends
of the die (``det_req_ready`` -214.8 ps, ``map_tvalid`` -210.9 ps, ``axil_arready`` -196.8 ps,
``beat_taken`` -192.7 ps). The interface required them to fall at the first edge that samples the pin
low. It now specifies a reset pipeline of depth 2 instead (Lapis-DPU interface, section 5.1): a
register beside the pin, then one register each for the west end, the centre, the east end and every
slice. Every top register and every slice's ``rst_n`` pin take their region's copy, so the ``clk``
domain enters and leaves reset at edges R0 + 2 and E + 2. ``lite_rst_n`` goes to the register block
unregistered, since its pin lies beside the AXI4-Lite port, and the ``clk`` side of the table handshake
takes it through one ``lite_clk`` register. The register block samples the east copy at ``lite_clk``
edges, and an access taken at the first of those edges in a reset also ends with SLVERR.

The frame input's ready logic then led (-74.5 ps in P5). ``beat_user`` reached ``rfft_tready`` and the
sequencer's state at the centre through the same gates, which the placer put between the two. The
frame input now keeps its own IDLE and INPUT flags, sends ``frame_start`` and ``input_done`` to the
sequencer through registers, and registers the ready decision for each count of the events it waits for
(beat taken, ``rfft_tready`` high), so the port register selects among three registers. The read
port's response FIFO is read with a one-hot pointer instead of a decoded one (-50.3 ps in P7). The map
unit's last-word compare is made one word ahead into a register. The chirp table gives each twiddle
lane its own copy of the start time register, which drove all four lanes' multipliers.

5 Results
=========

The figures below are at SS with estimated parasitics and no clock tree, from the placement stage's
figures and from a report with the scan enable cut, as in P1 to P3.

=====  ===========================================  =========  ==========  =============  =======
Run    RTL                                          WNS (ps)   TNS (ns)    Cells placed   SLVT
=====  ===========================================  =========  ==========  =============  =======
P4     as P2, routed slice views                    -214.8     -8.92       89,619         10.2%
P5     reset pipeline                               -80.1      -7.29       90,931         9.1%
P6     P5 and local frame flags                     -114.3     -6.17       90,723         9.3%
P7     P6 and registered frame events               -50.3      -0.42       91,301         11.6%
P8     P7, read port, ready register, time copies   -69.4      -2.05       91,387         11.0%
P9     P8 and map last flag                         -91.6      -7.74       90,282         9.3%
P10    P9 and ready decision by event count         -58.3      -5.85       91,325         13.0%
=====  ===========================================  =========  ==========  =============  =======

The worst slack of each unit in P4 and P10 follows, in ps.

=================  ========  ========
Unit               P4        P10
=================  ========  ========
read port          -214.8    -10.8
map unit           -210.9    -1.7
register block     -196.8    +109.8
frame input        -192.7    -24.1
correction         -94.2     -58.3
twiddle generator  -90.9     -57.1
hub                -74.6     -21.4
sequencer          -70.9     +64.7
=================  ========  ========

The ``rst_n`` input now has 235 ps of slack to the pin register, and the farthest slice copies
(pairs 0 and 3) 60 ps. Synthesis gives 77,025 cells with 18,091 registers, against 76,295 and 17,958
in P4. The frame takes 32,889 cycles at 32 x 32 (ratio 1.0037) as before, and frames of 32 x 32
(two data sets), 48 x 40 and the resync case equal the model's map and cube. Every engine read takes
12 stages, no control output is unknown after reset, and a testbench of the reset timing checks the
port outputs at R0 + 1, R0 + 2, E + 1 and E + 2, reads taken at the first ``lite_clk`` edge of a
reset, and accesses in the first cycle after each reset.

6 Open paths
============

The misses left vary by 30 to 50 ps between placements of nearly equal netlists (P8 to P10). The
correction's multipliers (``dpu_cmul`` stage 2) and the twiddle generator's half products miss by
35 to 110 ps in every run. Their paths start at scan flops left at SDFHx1 (clock to output 80 to
120 ps, setup 40 to 53 ps), which the top's layout does not size, while synthesis timed them with
plain flops. The frame input's ready path is three gates long, but the placer puts them between the
west port strip and the frame input's other registers, about 300 um from the pins. The hub's
requester select from the far pairs misses by up to 21 ps.

The clock tree, routing and the FF corner after the tree were not run.
