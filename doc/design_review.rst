=================================
Lapis-DPU design review results
=================================

The plan was reviewed against the requirements by working concrete cases through it step by step and
recomputing its budgets. Every fault found is listed below with its failing case, its severity, the fix made
to the plan, and the testbench run or sign-off check that covers it. Rows R1 to R13 come from the review of
the plan. Rows C1 to C6 come from a second review of the revised plan, with the decision taken for each.
Runs named ``+test=NAME`` are runs of the top testbench.

+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| ID  | Failing case                               | Severity | Fix or decision                        | Covered by             |
+=====+============================================+==========+========================================+========================+
| R1  | The twiddle generator reads the chirp      | high     | Table and configuration writes are     | ``+test=config_lock``  |
|     | table in every compute cycle. A table      |          | accepted only in HELD. In any other    |                        |
|     | write over AXI4-Lite at compute cycle      |          | state they complete with SLVERR and    |                        |
|     | 200,000 of a 128 x 128 frame either waits  |          | change nothing.                        |                        |
|     | about 225 us or corrupts one twiddle for   |          |                                        |                        |
|     | every engine, and the frame mixes two      |          |                                        |                        |
|     | tables.                                    |          |                                        |                        |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| R2  | With ``rst_n`` low the sequencer drops the | high     | The slice's clock gate is also enabled | Four-state reset       |
|     | engine clock enable, so the gated engine   |          | while ``rst_n`` is asserted.           | simulation,            |
|     | and map registers see no edge and keep     |          |                                        | ``+test=core_reset``   |
|     | their power-up values. A stray write-back  |          |                                        |                        |
|     | valid can then write into the next frame's |          |                                        |                        |
|     | cube.                                      |          |                                        |                        |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| R3  | A 2% IR share at the top fails. The        | high     | Each bump feeds points along the M9    | Sign-off IR check at   |
|     | slice's SRAMs alone draw 66 mW on 0.043    |          | straps under its 16 um pad, and the 3% | both levels, fed from  |
|     | mm2 (1.53 W/mm2), and with one feed point  |          | is shared as 0.6% in the slice and     | the bump map           |
|     | per bump at 50 um the drop scales to about |          | 2.4% at the top.                       | (specification,        |
|     | 2.6% before logic.                         |          |                                        | section 10)            |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| R4  | At N_c = 32 and L = 4 the slices make one  | high     | The sequencer starts a group only when | ``+test=map_stall``    |
|     | map word a cycle during a receiver-3       |          | the map FIFO has room for its 8L       |                        |
|     | column. A ``map_tready`` stall of 100      |          | words, and otherwise idles every       |                        |
|     | cycles overflows any small FIFO, and the   |          | engine between groups (refined by C2). |                        |
|     | schedule could not hold inside a column.   |          |                                        |                        |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| R5  | With bank = c / 8 the L results of a group | medium   | Bank = c mod 16 and word = (c / 16) x  | Slice bench assertion  |
|     | go to one bank in every slice, and four    |          | 32 + r / 8. The two slots after a      | that no bank gets two  |
|     | read-modify-writes in four cycles need a   |          | write-back carry no load (rule 2).     | accesses in one cycle, |
|     | read and a write in one cycle on a         |          |                                        | top bench frames       |
|     | single-port bank.                          |          |                                        | against the model      |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| R6  | L = 3 or L = 5 misses the frame time, with | medium   | L is 4, with 2 allowed. The frame time | Throughput goal from   |
|     | ratios of 1.031 and 1.094 at 32 x 32 and   |          | is 128 x N_c x ceil(N_d / L).          | ``+test=workload``,    |
|     | 1.016 at 128 x 128 with L = 5.             |          |                                        | full-size frame run in |
|     |                                            |          |                                        | ``make signoff``       |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| R7  | The clock gate shuts out the first column  | medium   | The gate opens at the first column     | ``+test=back_to_back`` |
|     | load and the last drain, so the last       |          | load and closes only when every slice  |                        |
|     | write-backs and map words freeze and land  |          | shows ``slice_idle``.                  |                        |
|     | in the next frame.                         |          |                                        |                        |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| R8  | The cube is reused across frames without   | medium   | Frame states HELD, IDLE, INPUT and     | ``+test=back_to_back`` |
|     | an interlock, so the next frame's writer   |          | COMPUTE. ``rfft_tready`` is high only  |                        |
|     | overwrites results that the angle DSP has  |          | in IDLE and INPUT, and software        |                        |
|     | not read.                                  |          | releases a held frame.                 |                        |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| R9  | The map summed the magnitudes before the   | low      | Magnitude, then its log2, then the sum | Model, and the map     |
|     | log2, against the order of the             |          | of the four receivers' log2 values.    | compared word by word  |
|     | requirements.                              |          |                                        | in every top bench run |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| R10 | The far row's bank pins lie 190 to 270 um  | low      | Stages 6 to 8 are timed on the LEF pin | Sign-off timing of the |
|     | from the band, not 190 um, because the     |          | positions.                             | routed slice at SS     |
|     | address and enables sit at the far end of  |          |                                        |                        |
|     | the 84 um pin edge.                        |          |                                        |                        |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| R11 | The outline arithmetic did not close,      | low      | A 2 um margin, w = h + S/2 - 6.5, and  | Floorplan check script |
|     | because the margin at the die edge was not |          | the slice rounded to the grid before   | on the placed top      |
|     | stated.                                    |          | the die is derived.                    |                        |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| R12 | The top's M7 straps, rows and rails        | low      | Rows, rails and straps on M1 to M7 are | Floorplan check of the |
|     | crossed the keep-out, which is closed to   |          | cut round the keep-out, and M8 and M9  | keep-out, sign-off     |
|     | M1 to M7.                                  |          | pass over it.                          | grid check at the top  |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| R13 | The plan took ``fakeregfile_128x64`` to    | low      | The kit's view is used, and the        | Sign-off macro check   |
|     | lack a timing view, but the kit ships a    |          | project writes only the simulation     | at the slice           |
|     | typical Liberty view with its two clocks   |          | models.                                |                        |
|     | and write mask.                            |          |                                        |                        |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| C1  | The top's IR run counts the top's own      | high     | Open. The top's run counts each slice  | Sign-off IR check at   |
|     | cells and memories, but the slices'        |          | instance with its own power (66 mW of  | the top                |
|     | current also flows through the top's M7 to |          | memories plus logic). The sign-off IR  |                        |
|     | M9 grid. Left out, it hides most of the    |          | check adds a hardened block's own run  |                        |
|     | top's drop.                                |          | power to each instance by default, so  |                        |
|     |                                            |          | the top's figure includes the slices'  |                        |
|     |                                            |          | power. To be confirmed on the first    |                        |
|     |                                            |          | top IR run.                            |                        |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| C2  | The check for room in the map FIFO counts  | high     | 8L words are reserved when a           | ``+test=map_stall``    |
|     | only the words in it. Words of groups      |          | receiver-3 group starts, and one is    |                        |
|     | already started are still in the slices    |          | freed when a word is sent. The FIFO    |                        |
|     | and on the spine, and overflow the FIFO    |          | holds 32L words.                       |                        |
|     | during a ``map_tready`` stall.             |          |                                        |                        |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| C3  | A detection read accepted during COMPUTE   | high     | Detection reads are accepted only in   | ``+test=held_reads``   |
|     | reaches a bank in the write cycle of a     |          | HELD.                                  |                        |
|     | read-modify-write, outside the slots that  |          |                                        |                        |
|     | rule 2 controls.                           |          |                                        |                        |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| C4  | A frame starts while software is still     | medium   | Reset leaves the frame in HELD, table  | ``+test=config_lock``  |
|     | loading the chirp table, or a release      |          | and configuration writes are accepted  |                        |
|     | overtakes an earlier table write, and the  |          | only in HELD, and a release takes      |                        |
|     | frame mixes two tables.                    |          | effect after every earlier write.      |                        |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| C5  | After ``rst_n`` in mid-frame the source    | medium   | In IDLE beats are discarded until one  | ``+test=resync``       |
|     | sends the rest of the cut frame, which is  |          | with ``rfft_tuser`` arrives.           |                        |
|     | taken as a new frame, so every later frame |          |                                        |                        |
|     | is misaligned.                             |          |                                        |                        |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
| C6  | The effect of each reset alone is          | medium   | The configuration is copied into       | ``+test=core_reset``,  |
|     | undecided. ``lite_rst_n`` in mid-frame     |          | ``clk``-domain registers at the        | ``+test=lite_reset``   |
|     | could change the running frame's           |          | release. While ``rst_n`` is low no     |                        |
|     | configuration, and an access during        |          | AXI4-Lite access is accepted, and      |                        |
|     | ``rst_n`` could be lost without a          |          | pending ones complete with SLVERR.     |                        |
|     | response.                                  |          |                                        |                        |
+-----+--------------------------------------------+----------+----------------------------------------+------------------------+
