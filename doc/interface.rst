=====================
Lapis-DPU interface
=====================

1 Ports of lapis_dpu
====================

The top, ``lapis_dpu``, has the ports below. Every data and handshake port is registered at the top, with an
input flip-flop right after the pin and an output flip-flop right before it. An input flip-flop may have a
synchronous reset or a load enable. The inputs below are exceptions and drive logic ahead of their
registers.

* ``map_tready`` and ``det_rsp_ready`` each control the skid buffer behind their port. The head register
  that drives the port loads only while the ready input is high, and a skid register catches the word in
  flight.
* ``rfft_tvalid`` is registered after an AND with ``rfft_tready``.
* ``axil_awvalid``, ``axil_wvalid`` and ``axil_arvalid`` form the register block's channel-full terms, and
  ``axil_bready`` and ``axil_rready`` choose its next state. All five reach the D inputs of
  ``axil_awready``, ``axil_wready`` and ``axil_arready`` through several levels of logic.

The resets are sampled as section 5.1 states. The ``rfft_`` ports lie on the west edge, the ``map_``,
``det_``, ``axil_`` and scan ports, ``lite_clk`` and ``lite_rst_n`` on the east edge, and ``clk`` and
``rst_n`` at the middle of the north edge.

====================  ====  =====  ==========  ===================================================
Name                  Dir   Width  Clock       Meaning
====================  ====  =====  ==========  ===================================================
``clk``               in    1                  core clock, 694 ps
``rst_n``             in    1      clk         synchronous reset of the ``clk`` domain, active low
``lite_clk``          in    1                  AXI4-Lite clock, 1,388 ps, rising with every second rising edge of ``clk``
``lite_rst_n``        in    1      lite_clk    synchronous reset of the ``lite_clk`` domain, active low
``scan_en``           in    1      clk         scan shift enable, 0 in ``func`` mode
``test_mode``         in    1                  test enable of every clock gate, 0 in ``func`` mode
``scan_in``           in    9      clk         chain inputs, [7:0] ``clk`` chains, [8] ``lite_clk`` chain
``scan_out``          out   9      clk         chain outputs, as ``scan_in``
``rfft_tdata``        in    64     clk         two complex samples (section 2.2)
``rfft_tvalid``       in    1      clk         beat valid
``rfft_tlast``        in    1      clk         last beat of a chirp
``rfft_tuser``        in    1      clk         first beat of a frame
``rfft_tready``       out   1      clk         beat taken, high only in IDLE and INPUT
``map_tdata``         out   32     clk         map word (section 2.3)
``map_tvalid``        out   1      clk         word valid
``map_tlast``         out   1      clk         last word of a frame
``map_tready``        in    1      clk         word taken
``det_req_valid``     in    1      clk         read request valid
``det_req_addr``      in    16     clk         [15:8] range bin r, [7:1] chirp c or Doppler bin d, [0] half
``det_req_ready``     out   1      clk         read request taken, high only in HELD
``det_rsp_valid``     out   1      clk         read data valid
``det_rsp_data``      out   64     clk         the two lanes of the half, lower receiver in [31:0]
``det_rsp_ready``     in    1      clk         read data taken
``axil_awvalid``      in    1      lite_clk    write address valid
``axil_awready``      out   1      lite_clk    write address taken
``axil_awaddr``       in    12     lite_clk    write byte address
``axil_wvalid``       in    1      lite_clk    write data valid
``axil_wready``       out   1      lite_clk    write data taken
``axil_wdata``        in    32     lite_clk    write data
``axil_wstrb``        in    4      lite_clk    byte strobes, 4'hF required (section 4.1)
``axil_bvalid``       out   1      lite_clk    write response valid
``axil_bready``       in    1      lite_clk    write response taken
``axil_bresp``        out   2      lite_clk    write response (section 4.1)
``axil_arvalid``      in    1      lite_clk    read address valid
``axil_arready``      out   1      lite_clk    read address taken
``axil_araddr``       in    12     lite_clk    read byte address
``axil_rvalid``       out   1      lite_clk    read data valid
``axil_rready``       in    1      lite_clk    read data taken
``axil_rdata``        out   32     lite_clk    read data, 0 with an error response
``axil_rresp``        out   2      lite_clk    read response (section 4.1)
====================  ====  =====  ==========  ===================================================

2 Streams
=========

2.1 Handshake
-------------

The range-FFT stream, the map stream and both channels of the detection read port use the AXI4-Stream
handshake. A transfer takes place at a rising edge of ``clk`` at which valid and ready are both high. Once
Lapis-DPU raises a valid output, it holds the valid and its data until the transfer, except when a
reset takes effect (section 5). A ready output can fall without a transfer.

2.2 Range-FFT stream
--------------------

A frame is N_c chirps (CHIRPS). Each chirp carries range bins 0 to 255 in order, and each range bin two
beats, so a chirp is 512 beats. The beats hold the samples as given below, each a complex sample with the
imaginary part in bits [31:16] and the real part in bits [15:0] (signed Q1.15).

=====================  ======================  ======================
Beat of a range bin    ``rfft_tdata[31:0]``    ``rfft_tdata[63:32]``
=====================  ======================  ======================
first                  receiver 0              receiver 1
second                 receiver 2              receiver 3
=====================  ======================  ======================

``rfft_tuser`` marks the frame's first beat and ``rfft_tlast`` the last beat of each chirp.
``rfft_tready`` is high only in IDLE and INPUT (Lapis-DPU specification, section 5). In IDLE,
``rfft_tready`` rises 11 ``clk`` edges after the edge of the move to IDLE, once the offsets of chirps 0
and 1 are fetched. The move to IDLE is at the edge at which the release's ``axil_bvalid`` rises, so a
STATUS read in those cycles returns IDLE while the stream is refused. In IDLE a beat without
``rfft_tuser`` is taken and discarded, and never sets STATUS.framing_error. A beat with ``rfft_tuser``
is taken as the first beat of chirp 0, range bin 0. In INPUT the beats are placed by counters. An
``rfft_tlast`` on any other beat, a missing ``rfft_tlast``, or a ``rfft_tuser`` inside the frame sets
STATUS.framing_error and is otherwise ignored.

The frame's last beat is beat 512 x N_c. From the cycle after the transfer of the beat before it until
the last beat is taken, ``rfft_tready`` is high only in every second cycle, starting high, because its
register cannot see a transfer at its own edge. A last beat offered in a low cycle is therefore taken one
cycle later, and no beat is lost or taken twice. ``rfft_tready`` is low in the cycle after the last
beat's transfer, so no further beat is taken until the next release.

2.3 Map stream
--------------

Each map word carries one map value (Lapis-DPU specification, section 6.7) with its indices, in the format
below.

=========  ==========================================
Bits       Field
=========  ==========================================
[15:0]     sum(r, d), zero-extended from 14 bits
[22:16]    Doppler bin d
[30:23]    range bin r
[31]       0
=========  ==========================================

A frame sends 256 x N_d words in this order: for j = 0 to 31, for each group g of the receiver-3 column of
range bins 8j to 8j + 7, for slice e = 0 to 7, for lane l = 0 to L - 1 with d = gL + l < N_d, the word of
(r = 8j + e, d). ``map_tlast`` is high on the frame's last word only. While ``map_tready`` is low the
engines pause between groups, so no word is lost or repeated and only the frame time grows.

3 Detection read port
=====================

The angle DSP reads the cube in HELD. A request names the cell (r, c) and one half of its word, and the
response carries that half's two lanes. ``det_rsp_data[31:0]`` holds receiver 2h and
``det_rsp_data[63:32]`` receiver 2h + 1, for half h = ``det_req_addr[0]``. After a frame, cell (r, d)
holds X(r, k, d) for d < N_d and the corrected sample x(r, k, c) for N_d <= c < N_c, and any other cell is
undefined. After ``rst_n`` the whole cube is undefined until a frame completes.

Responses come in request order, and each is held until ``det_rsp_ready``. The read port accepts a
request only in HELD and only while it has room for the response, counting every request from its
acceptance until its response is taken, so no response is ever dropped. With ``det_rsp_ready`` high the
port sustains one read a cycle at a constant latency. A testbench must not rely on the latency's value.

A frame reaches HELD only after its last map word has been sent. A read offered in IDLE, INPUT or COMPUTE
waits with ``det_req_ready`` low until the next HELD, so the angle DSP must keep taking map words while a
read waits, or neither completes.

4 AXI4-Lite and registers
=========================

4.1 Accesses and responses
--------------------------

The register block is an AXI4-Lite slave on ``lite_clk`` with 32-bit data and a 12-bit byte address.
Address bits [1:0] are ignored. The block handles one access at a time, in the order accepted, and may
wait for both the address and the data of a write before it takes either. From the time an access is
taken until its response has been taken, no other access is taken, except that a write and a read
offered in the same cycle to an idle block are both taken at one edge, and the read is answered first.
An access is answered once its response valid has risen.

Every access gets exactly one response, as listed below. The first row that applies gives the response.
Read data is 0 with every error response. An access with an error response changes nothing, except one
answered with SLVERR because of ``rst_n`` (section 5).

============  ============================================================================
Response      Case
============  ============================================================================
SLVERR        access accepted and not yet answered when ``rst_n`` takes effect (section 5.1)
DECERR        address outside the register map (0x020 to 0x3FC, 0x800 to 0xFFC)
SLVERR        write with ``axil_wstrb`` other than 4'hF
SLVERR        write to ID, STATUS or FRAME_COUNT
SLVERR        write to a configuration register or the chirp table outside HELD
SLVERR        read of the chirp table outside HELD
SLVERR        write of CHIRPS or DOPPLER_BINS with a 32-bit value outside 32 to 128, or of
              RESULT_SHIFT with a value above 7
OKAY          every other access
============  ============================================================================

A write of CONTROL with bit 0 at 1 in HELD is a release. It moves the frame to IDLE, copies the
configuration registers into the frame's working registers and clears STATUS.framing_error. Because
accesses are handled one at a time, a release takes effect after every earlier write has landed. Its
response is sent only after it has taken effect, when ``det_req_ready`` is already low and STATUS reads
IDLE or a later state. A write of CONTROL in another state, or with bit 0 at 0, completes with OKAY and
does nothing. A read of CONTROL returns 0 with OKAY.

4.2 Register map
----------------

The registers are listed below. Bits outside the fields read as 0. The configuration registers are
CHIRPS, DOPPLER_BINS, DOPPLER_STEP and RESULT_SHIFT. Their reset values are set by ``lite_rst_n``, and a
frame uses the copies taken at its release (section 4.1).

=============  ================  ======  ===========  =================================================
Offset         Name              Access  Reset        Fields
=============  ================  ======  ===========  =================================================
0x000          ID                RO      0x4450_01LL  [7:0] LANES (0x04 at L = 4), [15:8] version 1, [31:16] 0x4450
0x004          CONTROL           WO      0            [0] release, acts only in HELD
0x008          STATUS            RO      0            [1:0] state (0 HELD, 1 IDLE, 2 INPUT, 3 COMPUTE), [8] framing_error, sticky, cleared by release
0x00C          CHIRPS            RW      128          [7:0] N_c, 32 to 128
0x010          DOPPLER_BINS      RW      128          [7:0] N_d, 32 to 128
0x014          DOPPLER_STEP      RW      0x0200_0000  [31:0] Doppler step, UQ0.32
0x018          RESULT_SHIFT      RW      5            [2:0] s, 0 to 7
0x01C          FRAME_COUNT       RO      0            [31:0] frames completed since ``rst_n``
0x400 + 8c     CHIRP_OFFSET(c)   RW      undefined    [31:0] frequency offset of chirp c, c = 0 to 127, HELD only
0x404 + 8c     CHIRP_TIME(c)     RW      undefined    [31:0] start time of chirp c, UQ16.16, HELD only
=============  ================  ======  ===========  =================================================

STATUS and FRAME_COUNT are ``clk``-domain values, read across the synchronous boundary, and are reset by
``rst_n``. A read of either returns the value that it holds just before the ``lite_clk`` edge at which
``axil_rvalid`` rises. The chirp table is one 64-bit word per chirp, with the offset in bits [31:0] and
the start time in bits [63:32]. Neither reset changes it. A 32-bit table write is a read-modify-write of
the 64-bit word in the ``clk`` domain, and leaves the other half unchanged.

5 Resets
========

5.1 Reset timing
----------------

Both resets are synchronous and active low, and each is sampled at the rising edges of its own clock. For
either reset, R0 is the first edge that samples it low and E the first edge that samples it high again.

``rst_n`` is sampled by a register beside its pin and reaches the ``clk`` domain through a second register
in each region of the die (the west end, the centre, the east end and each slice), so the reset pipeline
has a depth of D = 2 on every path. The ``clk`` domain is in reset from edge R0 + 2 to edge E + 2: the
top's registers and the slices' port registers take their reset values at the edges R0 + 2 to E + 1 and
work normally from E + 2 on. Before R0 + 2 the domain works normally. Inside the slice the engine and bank
array take one more register of their own, which no port shows. ``rst_n`` must be low for at least two
``clk`` cycles (E >= R0 + 2), so that the reset includes a ``lite_clk`` edge.

``lite_rst_n`` is taken by the register block without a pipeline (D = 0), and must be low for at least one
``lite_clk`` cycle. The register block samples the reset state of the ``clk`` domain at ``lite_clk``
edges, so at the AXI4-Lite port a reset of the ``clk`` domain takes effect and ends at ``lite_clk`` edges.
The table below gives, for each reset and port, the edge S at which the reset takes effect and the edge F
at which it ends.

==================  =====================  ===========================================  ===========================================
Reset               Ports                  S                                            F
==================  =====================  ===========================================  ===========================================
``rst_n``           ``rfft_``, ``map_``,   R0 + 2                                       E + 2
                    ``det_``
``rst_n``           ``axil_``              first ``lite_clk`` edge at or after R0 + 2   first ``lite_clk`` edge at or after E + 2
``lite_rst_n``      ``axil_``              R0                                           E
==================  =====================  ===========================================  ===========================================

A transfer at S or before counts as made before the reset. From S until F the port takes and offers no
transfer, because its ready and valid outputs are low in every cycle between edge S and edge F. This is
the only case in which a valid is withdrawn before its transfer. Under ``rst_n`` the AXI4-Lite port is an
exception. Its readies are low from S to F, but a response offered before S stays valid until it is
taken, and the SLVERR responses of section 5.2 become valid no later than F. From F on the port follows
its normal rules, so an access offered in the first cycle after the reset ends, between F and the next
edge, is accepted at that edge whenever the state allows it.

5.2 Outcome of each reset
-------------------------

The outcome of ``rst_n`` alone, asserted at any point of a frame or an access, is given below.

==================  ==========================================================================================
Part                Outcome of ``rst_n`` alone
==================  ==========================================================================================
Frame               The frame is abandoned and the state is HELD. FRAME_COUNT and STATUS.framing_error are 0 and the cube is undefined.
Range-FFT stream    ``rfft_tready`` is low after R0 + 2. Beats already taken are discarded with the frame. From E + 2 the state is HELD, so beats wait for a release.
Map stream          ``map_tvalid`` is low after R0 + 2. Words not yet sent are lost, and the abandoned frame gets no ``map_tlast``.
Read port           ``det_req_ready`` and ``det_rsp_valid`` are low after R0 + 2, and accepted reads and waiting responses are dropped. ``det_req_ready`` is high after E + 2, so a read offered in the first cycle after E + 2 is accepted at the next edge.
AXI4-Lite           No access is accepted after S. An access accepted at S or before and not yet answered completes with SLVERR without waiting for the reset to end, and a release so answered has no effect. A write counts as accepted once both its address and its data are taken. From F accesses are accepted as in HELD, so an access offered in the first ``lite_clk`` cycle after F is accepted at the next edge, unless the response of an access taken at S is still waiting to be taken. A write of which only one half was taken at S or before is kept, and the write is taken with its other half from F on, so a read offered meanwhile waits until that write's response has been taken.
Registers           The configuration registers keep their values. A configuration or table write answered with SLVERR leaves its register or table word at the old or the new value.
==================  ==========================================================================================

The outcome of ``lite_rst_n`` alone, asserted at any point of a frame or an access, is given below.

==================  ==========================================================================================
Part                Outcome of ``lite_rst_n`` alone
==================  ==========================================================================================
Frame               The frame runs on with its working registers. STATUS and FRAME_COUNT are not reset.
Streams, read port  No change.
AXI4-Lite           Every ready and valid output of the AXI4-Lite port is low, and every pending access is dropped without a response. A release in progress either takes effect or not, which STATUS shows, and one that takes effect copies the configuration written before it.
Registers           The configuration registers return to their reset values, which the next release copies. A table write in progress leaves the word at its old or its new value.
==================  ==========================================================================================

When both resets are asserted together, both sets of outcomes apply, and the order in which they end is
free. An AXI4-Lite access is accepted once both have ended.

6 Requests that meet
====================

The cases below are every place where two requests can meet on one address or resource, with the outcome.

6.1 Chirp table
---------------

The chirp table has one user in each frame state, as given below, so AXI4-Lite never meets the correction
or the twiddle generator on it.

=========  =======================================  ================================================
State      Internal user                            AXI4-Lite table access
=========  =======================================  ================================================
HELD       none                                     performed, one at a time
IDLE       correction, from the beat with tuser     SLVERR, nothing changed, read data 0
INPUT      correction, one word a chirp             SLVERR, nothing changed, read data 0
COMPUTE    twiddle generator, one word a cycle      SLVERR, nothing changed, read data 0
=========  =======================================  ================================================

A table write and a table read of one chirp are handled one at a time, so a read accepted after a
write's response returns the new value. CHIRP_OFFSET(c) and CHIRP_TIME(c) share one word, and each write's
read-modify-write keeps the other half.

6.2 Configuration and release
-----------------------------

The frame works on the copies taken at its release, and configuration writes are accepted only in HELD,
so no write changes a frame in progress. The block takes one access at a time, so a release and another
write are never handled together. A release always follows every write accepted before it, and the frame
starts with the table and configuration written before the release. A write accepted after the
release's response meets IDLE or a later state and completes with SLVERR.

A read of STATUS or FRAME_COUNT while the ``clk`` domain changes it returns the value that section 4.2
gives. A read and a write of one register offered together follow the order of section 4.1.

6.3 Cube banks
--------------

The cube has one class of requester in each state: the cube writer in INPUT, the engines in COMPUTE and
the read port in HELD. The writer sends one plain 128-bit write every two beats. In COMPUTE the eight
engines' requests of one cycle go to eight different slices (rule 1 of the schedule in the Lapis-DPU
specification, section 4.2).

A write-back is a read-modify-write. Its bank request is in the slice's stage-6 register in cycle t, the
bank is read at the edge that ends cycle t, and the merged word is written at the edge that ends cycle
t + 2. Only a request in stage 6 in cycle t + 2 could reach that bank at the same edge, and rule 2 allows
only a write-back or an idle slot there. Write-backs of two groups are at least W_LAT slots apart
(rule 4 and section 7.5), which is more than two, so that write-back belongs to the same group. A group's L
bins d0 to d0 + L - 1 lie in L different banks (bank d mod 16), so the request meets another bank. A load
of the word being merged, or any second access to that bank in one cycle, therefore cannot occur.

A read accepted by the read port before a release returns the held frame's data, even if its response
leaves after the release. The cube writer's first write follows the move to IDLE, two taken beats and
the correction pipeline, which take longer than the read needs to reach its bank.

6.4 Streams and states
----------------------

A frame offered during COMPUTE or HELD waits with ``rfft_tready`` low and loses no beat. Beats without
``rfft_tuser`` that arrive in IDLE, such as the rest of a frame cut by ``rst_n``, are discarded until a
beat with ``rfft_tuser`` starts the next frame. A detection read offered outside HELD waits as in
section 3.

7 Slice dpu_slice
=================

7.1 Ports
---------

The slice, ``dpu_slice``, has the ports below. All are in the ``clk`` domain, and every port is registered
inside the slice. The stage numbers are those of the crossbar (Lapis-DPU specification, section 7).

=====================  ====  =========  ==================================================================
Name                   Dir   Width      Meaning
=====================  ====  =========  ==================================================================
``clk``                in    1          core clock
``rst_n``              in    1          synchronous reset, active low
``scan_en``            in    1          scan shift enable
``test_mode``          in    1          clock gate test enable
``scan_in``            in    4          chain inputs
``scan_out``           out   4          chain outputs, tied low in the RTL
``slice_index``        in    3          slice index e, tied at the top
``eng_req_valid``      out   1          engine request valid, stage 1
``eng_req_write``      out   1          1 for a write-back, 0 for a load
``eng_req_lane``       out   2          receiver k
``eng_req_slice``      out   3          target slice
``eng_req_bank``       out   4          target bank
``eng_req_word``       out   8          target word
``eng_req_data``       out   32         result X for a write-back
``eng_rsp_valid``      in    1          engine response valid, stage 12
``eng_rsp_data``       in    32         the lane that was read
``bank_req_valid``     in    1          bank request valid, stage 6
``bank_req_write``     in    1          1 for a write
``bank_req_mask``      in    4          lane mask (section 7.4)
``bank_req_bank``      in    4          bank
``bank_req_word``      in    8          word
``bank_req_data``      in    128        write data, lane-aligned
``bank_rsp_valid``     out   1          bank response valid, stage 8, reads only
``bank_rsp_data``      out   64         the half chosen by the read's mask
``twid_data``          in    32L        twiddles, lane l in [32l+31:32l]
``sched_engine_on``    in    1          engine clock gate enable
``sched_mac_valid``    in    1          a MAC step
``sched_mac_first``    in    1          first step of a group
``sched_mac_last``     in    1          last step of a group
``sched_mac_c``        in    7          sample index c of the step
``sched_mac_half``     in    1          buffer half of the step
``sched_mac_d0``       in    7          first Doppler bin of the group
``sched_mac_nd``       in    8          N_d
``sched_mac_j``        in    5          range group j of the column
``sched_mac_k``        in    2          receiver k of the column
``sched_op``           in    2          crossbar slot, 0 idle, 1 load, 2 write-back
``sched_op_index``     in    7          load: sample c, write-back: lane l
``sched_op_j``         in    5          load: range group j
``sched_op_k``         in    2          load: receiver k
``sched_op_half``      in    1          load: buffer half to fill
``sched_shift``        in    3          RESULT_SHIFT s of the frame
``map_valid``          out   1          map word valid
``map_data``           out   32         map word (section 2.3)
``slice_idle``         out   1          write-back queue empty, no result in the rounding or map pipeline
=====================  ====  =========  ==================================================================

7.2 Cycle reference
-------------------

Times at the slice count the cycles in which a value is held in the slice's port register. An input is
in its input register one cycle after it was on the pin, and an output register drives its pin directly.
All ``sched_*`` and ``twid_data`` fields reach the eight slices in the same cycle, because the top's trunk
has the same number of stages to every slice. The top registers the other end of every slice port too,
and the timing budget of each such hop (278 ps inside the slice, 416 ps outside) is derived in the
Lapis-DPU specification, section 7.2.

7.3 Schedule interface
----------------------

A cycle with ``sched_mac_valid`` high is a MAC step of the group (``sched_mac_j``, ``sched_mac_k``,
``sched_mac_d0``). It reads sample ``sched_mac_c`` from buffer half ``sched_mac_half``, and lane l adds
that sample times ``twid_data`` lane l, which is W(d0 + l, c) packed as a complex sample. With
``sched_mac_first`` the lane's accumulator starts from this product. With ``sched_mac_last`` the group's
results are complete after this step, and are rounded with ``sched_shift``. Lanes with d0 + l >=
``sched_mac_nd`` are masked and give no write-back and no map word.

``sched_op`` gives the engine's crossbar slot, which the engine turns into a request for stage 1 a fixed
number of cycles later, the same in every slice. Engine e (``slice_index``) forms the requests below.

==========  =========================================================================================
Slot        Request
==========  =========================================================================================
load        read of sample c = ``sched_op_index`` of column (j, k) from slice (c + e) mod 8, bank c mod 16, word (c / 16) x 32 + j, lane k
write-back  write of X(8j + e, k, d) of the last completed group, with d = d0 + ``sched_op_index``, to slice (d + e) mod 8, bank d mod 16, word (d / 16) x 32 + j, lane k. A masked lane gives no request.
==========  =========================================================================================

The response to a load is in the stage-12 register exactly ``XBAR_LATENCY`` - 1 = 11 cycles after its
request was in the stage-1 register, and is written to address c of the chosen buffer half. The engine
keeps its own tag pipeline for this and nothing else identifies a response.

``sched_engine_on`` enables the engine and map stage clock gate. The gate is open in exactly the cycles
in which ``sched_engine_on`` is high, the engine's own reset register holds the reset (section 5.1), or
``test_mode`` is high, and closed in every other cycle. ``slice_idle`` is high when no write-back waits and
no result is in the rounding or map pipeline. The top raises ``sched_engine_on`` on entering COMPUTE, no
later than the frame's first column load, keeps it high until every slice shows ``slice_idle``, and lowers
it at the move to HELD. It sends slots and MAC steps only while ``sched_engine_on`` is high.

``sched_engine_on`` is sampled with ``sched_op`` in the same cycle. A load or write-back slot that arrives
with ``sched_engine_on`` low is dropped and gives no engine request, whatever ``test_mode`` is, because
the gated engine still holds its last group and would send that group's write-backs again. A MAC step
that arrives with ``sched_engine_on`` low reaches the engine only while ``test_mode`` or ``rst_n`` holds
the gate open, and is otherwise lost.

The sequencer keeps the four rules of the Lapis-DPU specification, section 4.2, and never sends a
write-back slot for a group before W_LAT has passed (section 7.5). The slice bench asserts these rules.

7.4 Bank interface
------------------

A bank request is in the stage-6 register in cycle t. A read is answered in the stage-8 register in
cycle t + 2 with the 64-bit half chosen by the mask: half 1 (lanes 2 and 3) when ``bank_req_mask[2]`` or
``bank_req_mask[3]`` is set, else half 0. A write with mask 4'hF is a plain write of the whole word at the
edge that ends cycle t. A write with any other nonzero mask is a read-modify-write of the masked lanes,
and a write with mask 0 does nothing. The word is read at the edge that ends cycle t and the merged word is
written at the edge that ends cycle t + 2. Rule 2 keeps every other request off that bank at that edge
(section 6.3), and the slice bench asserts that no bank gets two accesses in one cycle. Plain writes come
only from the cube writer in INPUT and read-modify-writes only from the engines in COMPUTE, so the two never
meet in one cycle, and the bank controller shares one write data bus between them.

7.5 Map words and latency constants
-----------------------------------

After a group of receiver 3 completes, slice e presents the words of its unmasked lanes on ``map_valid``
and ``map_data``, lane 0 first, one a cycle in consecutive cycles. The first is in the output register
exactly M_LAT + e x L cycles after the cycle in which ``sched_mac_last`` of that group was in the input
register. The eight slices therefore never present words in the same cycle, and the top merges them with
an OR.

The slice fixes the latency constants below in its package ``dpu_slice_pkg``. The top's sequencer and
map unit use them.

============  =====  ===================================================================================
Constant      Value  Definition
============  =====  ===================================================================================
W_LAT         7      from the cycle in which ``sched_mac_last`` is in the input register to the first cycle in which a write-back slot of that group may be in the input register. W_LAT + L must not exceed 32, the shortest group.
M_LAT         12     from the cycle in which ``sched_mac_last`` is in the input register to the cycle in which slice 0's first map word of that group is in its output register
LOAD_LAT      13     from the cycle in which a load slot is in the input register to the first cycle in which a MAC step on that sample may be in the input register
============  =====  ===================================================================================
