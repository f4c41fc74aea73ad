=================================
Lapis-DPU design review results
=================================

The plan was reviewed against the requirements by working concrete cases through it step by step and
recomputing its budgets. Every fault found is listed below with its failing case, its severity, the fix made
to the plan, and the testbench run or check that covers it. Rows R1 to R13 come from the review of
the plan. Rows C1 to C6 come from a second review of the revised plan, with the decision taken for each.
Rows F1 to F7 are faults that the project's own runs found later in the design and its flow, each with
the fix taken. Rows K1 to K5 come from a review of the top's clock plan (plan, section 11, and the clock
tree, global route and ECO stages as built), made by working a far pair against the east end, ``lite_clk``
against ``clk`` and the keep-out detour through it at SS and FF; release 1.4 closes K5. Rows P1 to P7 come
from a review of the plan of release 1.4's clock and port ECO (plan, section 6.7.2). Runs named ``+test=NAME`` are runs of the top testbench unless the slice bench is named,
runs with numbers (S5, P4, TF12) have records in runs/, and sign-off checks are named as the sign-off
command names them.

+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| ID  | Failing case                               | Severity | Fix or decision                        | Covered by                   |
+=====+============================================+==========+========================================+==============================+
| R1  | The twiddle generator reads the chirp      | high     | Table and configuration writes are     | ``+test=config_lock``        |
|     | table in every compute cycle. A table      |          | accepted only in HELD. In any other    |                              |
|     | write over AXI4-Lite at compute cycle      |          | state they complete with SLVERR and    |                              |
|     | 200,000 of a 128 x 128 frame either waits  |          | change nothing.                        |                              |
|     | about 225 us or corrupts one twiddle for   |          |                                        |                              |
|     | every engine, and the frame mixes two      |          |                                        |                              |
|     | tables.                                    |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| R2  | With ``rst_n`` low the sequencer drops the | high     | The slice's clock gate is also enabled | ``own-reset-x``, slice bench |
|     | engine clock enable, so the gated engine   |          | while ``rst_n`` is asserted.           | ``+test=reset``,             |
|     | and map registers see no edge and keep     |          |                                        | ``+test=core_reset``         |
|     | their power-up values. A stray write-back  |          |                                        |                              |
|     | valid can then write into the next frame's |          |                                        |                              |
|     | cube.                                      |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| R3  | A 2% IR share at the top fails. The        | high     | Each bump feeds points along the M9    | Sign-off ``ir`` check at     |
|     | slice's SRAMs alone draw 66 mW on 0.043    |          | straps under its 16 um pad, and the 3% | both levels, fed from        |
|     | mm2 (1.53 W/mm2), and with one feed point  |          | is shared as 0.6% in the slice and     | signoff/lapis_dpu.bumps.toml |
|     | per bump at 50 um the drop scales to about |          | 2.4% at the top.                       | (specification, section 10)  |
|     | 2.6% before logic.                         |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| R4  | At N_c = 32 and L = 4 the slices make one  | high     | The sequencer starts a group only when | ``+test=map_stall``          |
|     | map word a cycle during a receiver-3       |          | the map FIFO has room for its 8L       |                              |
|     | column. A ``map_tready`` stall of 100      |          | words, and otherwise idles every       |                              |
|     | cycles overflows any small FIFO, and the   |          | engine between groups (refined by C2). |                              |
|     | schedule could not hold inside a column.   |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| R5  | With bank = c / 8 the L results of a group | medium   | Bank = c mod 16 and word = (c / 16) x  | Slice bench ``+test=bank``   |
|     | go to one bank in every slice, and four    |          | 32 + r / 8. The two slots after a      | and ``+test=engine`` with    |
|     | read-modify-writes in four cycles need a   |          | write-back carry no load (rule 2).     | the assertion that no bank   |
|     | read and a write in one cycle on a         |          |                                        | gets two accesses in one     |
|     | single-port bank.                          |          |                                        | cycle, ``+test=workload``    |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| R6  | L = 3 or L = 5 misses the frame time, with | medium   | L is 4, with 2 allowed. The frame time | Sign-off ``goals`` check on  |
|     | ratios of 1.031 and 1.094 at 32 x 32 and   |          | is 128 x N_c x ceil(N_d / L).          | the figures of               |
|     | 1.016 at 128 x 128 with L = 5.             |          |                                        | ``+test=workload``, ``make   |
|     |                                            |          |                                        | full-frame`` (128 x 128)     |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| R7  | The clock gate shuts out the first column  | medium   | The gate opens at the first column     | ``+test=back_to_back``,      |
|     | load and the last drain, so the last       |          | load and closes only when every slice  | slice bench ``+test=engine`` |
|     | write-backs and map words freeze and land  |          | shows ``slice_idle``.                  |                              |
|     | in the next frame.                         |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| R8  | The cube is reused across frames without   | medium   | Frame states HELD, IDLE, INPUT and     | ``+test=back_to_back``       |
|     | an interlock, so the next frame's writer   |          | COMPUTE. ``rfft_tready`` is high only  |                              |
|     | overwrites results that the angle DSP has  |          | in IDLE and INPUT, and software        |                              |
|     | not read.                                  |          | releases a held frame.                 |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| R9  | The map summed the magnitudes before the   | low      | Magnitude, then its log2, then the sum | Model self-tests             |
|     | log2, against the order of the             |          | of the four receivers' log2 values.    | (model/test_model.py), map   |
|     | requirements.                              |          |                                        | compared word by word in     |
|     |                                            |          |                                        | every top bench run          |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| R10 | The far row's bank pins lie 190 to 270 um  | low      | Stages 6 to 8 are timed on the LEF pin | Sign-off ``slack`` check of  |
|     | from the band, not 190 um, because the     |          | positions.                             | the routed slice at SS (run  |
|     | address and enables sit at the far end of  |          |                                        | S12)                         |
|     | the 84 um pin edge.                        |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| R11 | The outline arithmetic did not close,      | low      | A 2 um margin, w = h + S/2 - 6.5, and  | ``check-floorplan`` outline  |
|     | because the margin at the die edge was not |          | the slice rounded to the grid before   | and channels on the placed   |
|     | stated.                                    |          | the die is derived.                    | top                          |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| R12 | The top's M7 straps, rows and rails        | low      | Rows, rails and straps on M1 to M7 are | ``check-floorplan`` keep-out |
|     | crossed the keep-out, which is closed to   |          | cut round the keep-out, and M8 and M9  | cells, shapes and blockages, |
|     | M1 to M7.                                  |          | pass over it.                          | sign-off ``grid`` check at   |
|     |                                            |          |                                        | the top                      |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| R13 | The plan took ``fakeregfile_128x64`` to    | low      | The kit's view is used, and the        | Sign-off ``macros`` check at |
|     | lack a timing view, but the kit ships a    |          | project writes only the simulation     | the slice                    |
|     | typical Liberty view with its two clocks   |          | models.                                |                              |
|     | and write mask.                            |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| C1  | The top's IR run counts the top's own      | high     | The top's run counts each slice        | Sign-off ``ir`` check at the |
|     | cells and memories, but the slices'        |          | instance at its own run's power        | top (runs TS3 and TS5)       |
|     | current also flows through the top's M7 to |          | (142.6 mW). On TF14 that read 3.65% on |                              |
|     | M9 grid. Left out, it hides most of the    |          | VDD and 3.68% on VSS at the slices'    |                              |
|     | top's drop.                                |          | centres (TS3), so the case held. The   |                              |
|     |                                            |          | slices got an M7 grid of their own     |                              |
|     |                                            |          | every 1.08 um per rail, and M8 and M9  |                              |
|     |                                            |          | straps 2.0 um wide: TS5 read 1.80% on  |                              |
|     |                                            |          | VDD and 1.98% on VSS on TF19, inside   |                              |
|     |                                            |          | the 2.4% share. Closed.                |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| C2  | The check for room in the map FIFO counts  | high     | 8L words are reserved when a           | ``+test=map_stall``,         |
|     | only the words in it. Words of groups      |          | receiver-3 group starts, and one is    | ``+test=odd_counts``         |
|     | already started are still in the slices    |          | freed when a word is sent. The FIFO    |                              |
|     | and on the spine, and overflow the FIFO    |          | holds 32L words.                       |                              |
|     | during a ``map_tready`` stall.             |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| C3  | A detection read accepted during COMPUTE   | high     | Detection reads are accepted only in   | ``+test=held_reads``         |
|     | reaches a bank in the write cycle of a     |          | HELD.                                  |                              |
|     | read-modify-write, outside the slots that  |          |                                        |                              |
|     | rule 2 controls.                           |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| C4  | A frame starts while software is still     | medium   | Reset leaves the frame in HELD, table  | ``+test=config_lock``        |
|     | loading the chirp table, or a release      |          | and configuration writes are accepted  |                              |
|     | overtakes an earlier table write, and the  |          | only in HELD, and a release takes      |                              |
|     | frame mixes two tables.                    |          | effect after every earlier write.      |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| C5  | After ``rst_n`` in mid-frame the source    | medium   | In IDLE beats are discarded until one  | ``+test=resync``             |
|     | sends the rest of the cut frame, which is  |          | with ``rfft_tuser`` arrives.           |                              |
|     | taken as a new frame, so every later frame |          |                                        |                              |
|     | is misaligned.                             |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| C6  | The effect of each reset alone is          | medium   | The configuration is copied into       | ``+test=core_reset``,        |
|     | undecided. ``lite_rst_n`` in mid-frame     |          | ``clk``-domain registers at the        | ``+test=lite_reset``         |
|     | could change the running frame's           |          | release. While ``rst_n`` is low no     |                              |
|     | configuration, and an access during        |          | AXI4-Lite access is accepted, and      |                              |
|     | ``rst_n`` could be lost without a          |          | pending ones complete with SLVERR.     |                              |
|     | response.                                  |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| F1  | ``rst_n`` went from its pin straight to    | high     | A reset pipeline of depth 2: a         | ``+test=core_reset``,        |
|     | port registers at both ends of the 968 um  |          | register beside the pin, then one      | ``own-reset-x``, sign-off    |
|     | die, which had to fall at the first edge   |          | register for the west end, the centre, | ``slack`` check at the top,  |
|     | that sampled it low. What the pin's 347 ps |          | the east end and each slice. The       | run TF12                     |
|     | budget leaves of the cycle cannot cross    |          | domain enters and leaves reset at R0 + |                              |
|     | about 700 um of wire, and the placed top   |          | 2 and E + 2, ``rst_n`` must be low for |                              |
|     | missed setup by up to 215 ps               |          | at least two cycles, and the           |                              |
|     | (``det_req_ready`` -214.8 ps,              |          | interface, section 5.1, states the     |                              |
|     | ``map_tvalid`` -210.9 ps, ``axil_arready`` |          | timing at each port.                   |                              |
|     | -196.8 ps, run P4).                        |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| F2  | A write-back slot sent while               | medium   | The slice drops a load or write-back   | Slice bench ``+test=gate``   |
|     | ``sched_engine_on`` was low made the slice |          | slot that arrives with                 |                              |
|     | write the last group of the previous frame |          | ``sched_engine_on`` low (interface,    |                              |
|     | into the cube a second time (slice bench   |          | section 7.3). The sequencer never      |                              |
|     | ``+test=gate``, seed 1: write of lane 3 to |          | sends one, so only a sequencer fault   |                              |
|     | slice 3, bank 1, word 92 at cycle 4512),   |          | could reach it.                        |                              |
|     | and a load slot gave a load request. The   |          |                                        |                              |
|     | slot's registers are on the ungated clock, |          |                                        |                              |
|     | while the group's results are gated state  |          |                                        |                              |
|     | that keeps the last group.                 |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| F3  | The scan stitching sorted the flip-flops   | high     | The flow sorts by position along the   | Global-route wire length and |
|     | by band and then by x, and the last sort   |          | band first and by band last, a         | overflow in the slice's and  |
|     | decided, so every chain ran in order of x  |          | serpentine over bands of ten rows. The | the top's global route       |
|     | across all bands and jumped up and down    |          | slice's global-route wire fell to      | stage, ``own-scan-slice``    |
|     | the slice. Global routing of the slice did |          | 617,000 um and its overflow to 1,561   |                              |
|     | not converge: about 950,000 um of wire,    |          | tracks (run S9). The top uses the same |                              |
|     | 41,935 tracks of overflow and 20% of the   |          | ordering.                              |                              |
|     | die above capacity (run S8).               |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| F4  | The tree builder gives the memories' clock | high     | The pins are taken off their nets      | Flow gate of the slice's     |
|     | pins a macro tree of their own, against    |          | before the tree is built and hung on   | clock tree stage, sign-off   |
|     | the plan's register tree. Joined instead   |          | the register tree, each through a      | ``clocks`` and ``slack``     |
|     | to the nearest register's leaf net, the    |          | small tap beside the driver of the     | checks of the routed slice   |
|     | far banks were clocked 539 ps after their  |          | chosen tree net and a large buffer     | (run S12)                    |
|     | registers and setup missed by 418 ps at SS |          | beside the nearest leaf. The memories  |                              |
|     | (run S5), and with one buffer a pin by     |          | arrive at 248 to 280 ps against 282 ps |                              |
|     | 50.7 ps (run S6).                          |          | for the registers (run S11).           |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| F5  | Release 1.4's first layout (runs C1 and    | high     | The stage measures each slice's input  | ECO stage gates (eco2-gates, |
|     | R7) passed every gate of the ECO stage,    |          | setup margins and output hold shares   | eco2-gates-fault             |
|     | and flat timing then missed slice 1's      |          | on the slices' views and fails under 6 | ``budgets``),                |
|     | budgets: input setup -1.8 ps at SS on      |          | ps or 2 ps (its largest excess over    | own-slice-budgets, the step  |
|     | ``twid_data[75]``, output hold 0.0 ps at   |          | flat timing on R7's top); a trim that  | table's fault test           |
|     | FF. The trim of ``u_slice_1_clock_drive``  |          | would take a slice within 2 ps of that | (step-fault)                 |
|     | clocked slice 1's registers 10.7 ps        |          | gate is refused. A check step fails    |                              |
|     | earlier, as P3 foresaw, and P3's cover,    |          | when make has nothing to do for its    |                              |
|     | own-slice-budgets, was a make target       |          | target. Release 1.4 is made again (run |                              |
|     | without rules in R7, which make passed.    |          | C2).                                   |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| F6  | A write outside the register map with a    | low      | ECO 3 (release 1.5) tests the address  | ``+test=config_lock`` from   |
|     | strobe other than 4'hF was answered        |          | class after rst_n and before the       | release 1.5, sign-off's      |
|     | SLVERR. The interface's response table     |          | strobes, on release 1.4's routed top.  | equiv on lapis_dpu_eco3,     |
|     | puts DECERR first, but the write decode    |          | Only the cone of axil_bresp[0] is      | top-equiv                    |
|     | tested the strobes before the address      |          | replaced (runs W1, WS1).               |                              |
|     | class (release 1.4 and earlier).           |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| F7  | CI proved and timed release 1.2's          | medium   | CI proves ECO 1's slice and ECO 3's    | slice-equiv-fault and        |
|     | netlists, not those handed off. A wrong    |          | top against their patched sources,     | top-equiv-fault, each on a   |
|     | connection in the ECO'd slice's            |          | times them in flat timing and the      | planted wrong connection;    |
|     | u_map.m2_mag cone, legal and in timing,    |          | slices' budgets, runs sign-off's       | slice-scan-fault and         |
|     | passed every CI step.                      |          | equiv, rtl and gatesim on the ECO'd    | top-scan-fault               |
|     |                                            |          | slice, and simulates both netlists'    |                              |
|     |                                            |          | scan chains, reset and latency and     |                              |
|     |                                            |          | counts their SLVT share.               |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| K1  | ``lite_clk``'s entry was solved for SS and | high     | The root's reach is set again, with    | ECO stage's balance gate,    |
|     | FF on the tree builder's places and        |          | legalization inside each measurement,  | runs TF23 and TF24 (+1.6 ps  |
|     | estimates, and repair and routing then     |          | after the tree's repair and again on   | SS, +9.1 ps FF)              |
|     | moved it: solved to +1.0 ps (SS) and +3.4  |          | the global routes, and the ECO stage   |                              |
|     | ps (FF) from its ``clk`` registers, it     |          | measures the balance on the extracted  |                              |
|     | read -42.1 and -29.2 ps after the tree's   |          | routes and fails beyond 10 ps (seen    |                              |
|     | repair, and -37.5 and -24.4 ps again on    |          | failing on layout TF22 at +77.9 ps).   |                              |
|     | the global routes (run TF24). The plan     |          |                                        |                              |
|     | allows 10 ps.                              |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| K2  | The late stages read the constraints       | medium   | Parasitics are read before the         | Sign-off ``slack`` check of  |
|     | before the parasitics, so the port delays  |          | constraints in every stage after       | the top;                     |
|     | counted from the register nearest the mean |          | global route (``det_rsp_ready`` +1.4   | ``own-flat-timing``, run     |
|     | arrival on estimated clock wires, not on   |          | ps at the ECO stage).                  | TF23                         |
|     | the extracted ones that sign-off reads.    |          |                                        |                              |
|     | ``det_rsp_ready`` read -14 ps of setup at  |          |                                        |                              |
|     | the ECO stage against the reference that   |          |                                        |                              |
|     | sign-off takes.                            |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| K3  | The top's tree balanced each slice pin to  | high     | The slice's register insertion is      | ECO stage's balance report,  |
|     | the clock tree paths of the slice's view,  |          | measured on its extracted layout at    | runs TF23 and TF24 (+4.8 ps  |
|     | an estimate, so the slices' registers lay  |          | each corner and pin slew, the top's    | SS, +3.1 ps FF)              |
|     | wherever that estimate put them: about 20  |          | stages read a slice view built from    |                              |
|     | ps after the top's in layout TF22, and 11  |          | it, and each slice is trimmed after    |                              |
|     | to 22 ps ahead of them in TF17. Flat port  |          | the tree against it (a tap on a higher |                              |
|     | paths and the slices' budgets moved with   |          | level when late, delay buffers when    |                              |
|     | it.                                        |          | early).                                |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| K4  | The plan derived the cycle left for logic  | low      | The plan, section 11.5, counts the     | Plan, section 11.5           |
|     | from the OCV derate on the non-common tree |          | tree's own spread: about 598 ps are    |                              |
|     | alone (628 ps at SS), without the spread   |          | left for logic and wire on such a path |                              |
|     | of arrivals inside a group of sinks. A     |          | at SS.                                 |                              |
|     | path from the latest register of one group |          |                                        |                              |
|     | to the earliest of another has about 30 ps |          |                                        |                              |
|     | less.                                      |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| K5  | The chirp table's clock pin takes the leaf | low      | No change. Its paths are timed at      | Sign-off ``slack`` check of  |
|     | net of the nearest ``clk`` register, and   |          | every stage after the tree and at      | the top                      |
|     | no step checks its arrival against the     |          | sign-off. No gate of the flow checks   |                              |
|     | registers that it exchanges data with. On  |          | its arrival, which stays a weakness.   |                              |
|     | layout TF25 it is clocked 17.0 ps (SS) and |          |                                        |                              |
|     | 7.6 ps (FF) after the mean of the 283      |          |                                        |                              |
|     | registers that it exchanges data with.     |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| P1  | The hand-off SDC of release 1.3's top was  | high     | Release 1.4 writes the top's hand-off  | Hand-off step of the release |
|     | written on the routed database without its |          | SDC with its SPEF read at SS and FF (f | run                          |
|     | parasitics, so its reference,              |          | low/common/handoff/sdc_extracted.tcl), |                              |
|     | u_hub.rd_rsp_data[34], lies 9.0 ps (SS)    |          | which logs the reference and its       |                              |
|     | and 10.3 ps (FF) before the mean clock     |          | arrivals. Release 1.3's views are not  |                              |
|     | arrival. Timed with the shipped SPEF,      |          | changed.                               |                              |
|     | input hold at FF into                      |          |                                        |                              |
|     | u_read_port.det_rsp_data[15] reads -4.8 ps |          |                                        |                              |
|     | against +4.4 ps with the constraints.      |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| P2  | Output hold counts from the later          | medium   | Guards by the arrival that a check     | ECO stage gates              |
|     | reference's late arrival, but the plan's 3 |          | counts from: 8 ps for input setup and  | (eco2-gates), own-flat-      |
|     | ps hold guard came from the early spreads  |          | output hold (late spread 7.0 ps), 3 ps | timing keys ports_* and      |
|     | (0.1 and 0.4 ps). An output with hold      |          | for input hold and output setup (early | ports_top_*                  |
|     | between +3 and +7 ps against the top       |          | spread 0.4 ps).                        |                              |
|     | reference at SS passes the stage and       |          |                                        |                              |
|     | misses against the both-levels reference   |          |                                        |                              |
|     | by up to 4 ps.                             |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| P3  | The stage gated only clocks, ports and the | medium   | The stage also fails on any register   | ECO stage gates, own-flat-   |
|     | router, while the ECO moves register       |          | path with negative slack at SS or FF.  | timing, own-slice-budgets    |
|     | clocks: the table's pin takes 25 fF off    |          | The release's own checks time the flat |                              |
|     | its leaf net, whose 24 registers come      |          | design and the slices' budgets in all  |                              |
|     | about 17 ps earlier at SS, and slice 1's   |          | eight placements.                      |                              |
|     | registers come 10 ps earlier on all its    |          |                                        |                              |
|     | crossbar hops.                             |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| P4  | The plan bounded the chirp table 10 ps     | medium   | The table is held no later than 10 ps  | ECO stage gate, own-flat-    |
|     | either way at SS and FF, against section   |          | after its registers at SS and FF, as   | clocks key chirp_table       |
|     | 11.1's one-sided rule at SS, which the     |          | section 11.1 holds memories; its early |                              |
|     | slice's memories (up to 35 ps early, run   |          | side is left to sign-off's timing of   |                              |
|     | S11) would break. A BUFx3 tap chosen at    |          | its paths. The first choice of tap is  |                              |
|     | +0.3 and -1.4 ps on the tree's wires read  |          | an estimate, and the tap is sized      |                              |
|     | -6.2 and -10.0 ps on its routed wires.     |          | again on its routed wires, with an     |                              |
|     |                                            |          | optional drive buffer.                 |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| P5  | The plan tabled a reference register for   | low      | The plan names both choices and the    | Plan, section 6.7.2          |
|     | each corner, while the ECO stage loads     |          | spreads against the stage's register   |                              |
|     | both corners and takes one register for    |          | (6.8 and 0.3 ps at SS, 2.2 and 0.6 ps  |                              |
|     | both (u_map_unit.fifo_data[933] on release |          | at FF), within the guards.             |                              |
|     | 1.3).                                      |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| P6  | Two balance figures disagree across the    | low      | Flat timing is the figure held to the  | own-flat-clocks key balance  |
|     | limit on release 1.3: the stage's estimate |          | limit, and the stage holds its         |                              |
|     | reads +5.2 ps at SS and flat timing +4.9   |          | estimate, which reads higher, to the   |                              |
|     | ps.                                        |          | same limit.                            |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
| P7  | The bounds said that nothing moves while   | low      | No cell of release 1.3 moves and       | Sign-off frozen and goals of |
|     | the legalizer may move resized cells, the  |          | resized cells stay in place, fill is   | lapis_dpu_eco2               |
|     | stage takes out and places fill again, and |          | not counted, and the frozen list names |                              |
|     | the frozen list named one slice driver     |          | the drivers that the run sized.        |                              |
|     | while the trims may size any.              |          |                                        |                              |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------------+
