# Lapis-DPU

Lapis-DPU is the Doppler processor of a corner-radar SoC. It takes 16+16-bit range-FFT samples from a
four-receiver front end that hops each chirp's start frequency and start time, removes the hop-induced
range-Doppler coupling, stores a 256 x 128 x 4 cube in 128 SRAM banks, and runs a nonuniform slow-time
DFT on eight slice engines in lockstep, four complex MAC lanes each. The results replace the samples in
the cube for the angle DSP's read port, and a log-magnitude map summed over the receivers leaves on a
32-bit stream. It is built in ASAP7 for 1.44 GHz at SS, 0.63 V, 100 C, as one hardened slice
(`dpu_slice`) placed eight times around the spine of the top (`lapis_dpu`).

![Routed lapis_dpu](doc/images/lapis_dpu.png)

The routed top (layout TF25, from the committed flow, by `make doc-pictures`): four slices north of the spine
and four mirrored south, the spine's logic and routing between them, the keep-out of the process and
temperature monitor (dark square) between the first and second pairs, and the chirp table at the centre.

## Status

Release 1.2 is commit 04f4d40. One `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of that
commit (run R3, [runs/release_1_2.rst](runs/release_1_2.rst)) rebuilt both levels from clean, gave
SIGNOFF PASS under the release bars at both levels, passed every own check on the routed netlists,
flat timing across both levels and the slices' budgets in all eight placements included, and wrote and
read back the hand-off views: 24 passed, 0 listed, 0 failed, in 1 hour 16 minutes. The slice's layout
is that of S15; the top's is TF25, byte for byte. The recorded figures in [runs/signoff.csv](runs/signoff.csv)
are those of S15 and of TS7, a sign-off run of the top with `--record` on R3's build (SIGNOFF PASS).

Since release 1.1 (commit 5d29e14, run R2) the top's clock is one clock with the slices': its tree
balances the top's registers against the slices' registers at their insertion measured on the slice's
extraction, every stage estimates wires from the extraction rules (each sink group's estimate within
8.6 ps of its extracted arrival, against 67 to 107 ps before), `lite_clk`'s entry is built in the same
tree call as `clk`'s and the ECO stage fails when it lies more than 10 ps from its `clk` registers, and
the ECO stage repairs the top against the slices' port budgets and against the port reference that
flat timing takes. The top's abstract leaves the keep-out open on M1 to M7 and shows the supply straps
as pins. The records are [runs/top_10_clock_balance.rst](runs/top_10_clock_balance.rst) and
[runs/top_11_flat_reference.rst](runs/top_11_flat_reference.rst); the clock plan's review findings are
rows K1 to K5 of [doc/design_review.rst](doc/design_review.rst).

The RTL is frozen at commit d2b416a; a later RTL change needs a reason from a report, a review or a
failing test. Every open item stands in [signoff/pending](signoff/pending) with its figure and cause.

The figures below come from commit 04f4d40 (release run R3 on layouts S15 and TF25) unless the run
column names another; the run column names the record in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 694 ps, slack >= 0 | slice +10.0 ps (sign-off); top +6.0 ps (flow), +6.8 ps (sign-off); flat +22.9 ps between registers, +2.4 ps on port paths | R3, TF25 |
| Hold at FF | slack >= 0 | slice +6.3 ps (sign-off); top +4.5 ps (flow), +4.7 ps (sign-off); flat +8.9 ps between registers, +5.9 ps on port paths | R3, TF25 |
| Clock balance between the levels | slices' and top's registers within 5 ps | +4.8 ps at SS, +3.1 ps at FF (598.7 against 593.9 ps, 383.1 against 380.0 ps) | TF25 |
| `lite_clk` against its `clk` registers | within 10 ps | +1.6 ps at SS, +9.1 ps at FF; the SoC may bring `lite_clk` to its pin up to 48.6 ps after `clk` and 66.6 ps before | TF25 |
| Uncertainty, OCV | 20 ps setup, 8 ps hold, 5% | in every mode's constraints, accepted by the sdc check | R3 |
| Port budgets | rfft_ 280, map_ 310, det_ 380, axil_ 690 ps | in the top's constraints, met by the top alone at sign-off and by flat timing | R3 |
| Utilization in the slice | 63% | 63.1% | R3 |
| Outline | slice 45,860 um2, top 468,800 um2 at most | 45,854 um2 and 468,725 um2 (goals check) | R3 |
| Channels between slices | at most 12 um | 10.2 um | TF25 |
| Layers | slice M1-M6, top M1-M7 | as specified, M8 and M9 for supplies only | R3 |
| SLVT share | at most 32% of cells | slice 14.1%; 16.2% over the whole design, the slice counted in all eight placements | own-slvt (R3) |
| Static IR drop | 3% (0.6% slice, 2.4% top) | slice 0.39%; top 1.80% on VDD, 1.98% on VSS | R3 |
| DRC | no rule beyond a stock block's | none at either level | R3 |
| Frame time ratio | at most 1.01 | 1.0036 at 32 x 32, 1.0004 at 128 x 128 | R3 |
| Farthest-bank latency | 12 cycles, equal for all banks | 12 for every engine and slice, RTL and routed netlists | own-latency (R3) |
| Per-slice budgets, 8 placements | 416 ps outside share, 0 ps minimum | met in all eight, worst setup +3.6 ps (u_slice_7), hold +3.0 ps (u_slice_7, FF) | own-slice-budgets (R3) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of each level | written by `make handoff` and read back by `make own-handoff` (PASS), keep-out open in the abstract | R3 |
| Cells | about 310,000 | 325,238 synthesized at L = 4 | S1, T1 |
| CI time | 30 minutes | 12.4 minutes (744 s) for the last landing's CI run, before the ECO's lane; 19.5 minutes (1,172 s, 45 passed, 1 listed, 0 failed) for `.ci/run` with the ECO's lane from a fresh clone of commit 90bea4b with an empty HOME, on a 15-core machine of the project's kind that was running release run R4 at the same time | CI |

Open items, in short: placement's setup on ideal clocks (-24.1 ps at SS, listed in signoff/pending),
which the clock tree stage (+1.8 ps) and the ECO stage (+6.0 ps) repair; the chirp table's clock arrival,
which no stage of the flow checks (+17.0 ps at SS against the registers that it exchanges data with,
design review K5); the slices' trims after the tree, which leave three slices 7.7 to 14.7 ps late at the
tree's estimate and the balance 0.2 ps inside its 5 ps; and mutant 22 of the top, which only an
assertion inside the slice could catch and which stays a survivor with its reason in
[tb/README.rst](tb/README.rst). The hand-off constraints count the port budgets from the top's
registers alone ([doc/integration.rst](doc/integration.rst), section 5).

## Use

The project needs the installed `signoff` command (the sign-off tool), the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and can be a link to a
cache folder.

| Command | What it does |
|---|---|
| `make test` | the CI test: lock, design, benches and mutants at both levels, the flow at full size through routing with its stage gates, early sign-off, equivalence, floorplan, scan and the own checks, and the ECO's sources, the patched slice's function and the ECO stage with its frozen figures and timing, in lanes side by side on about 15 threads; lists the steps in `build/ci/results.txt` and closes with `N passed, N listed, N failed`, where a listed step passed only on rows of signoff/pending, whose keys stand below it |
| `make slice`, `make top-route` | release 1.2's slice through routing and its views; its top through routing and GDS |
| `make eco` | the patches of eco/ applied to a copy, the patched slice synthesized, the ECO stage on release 1.2's routed slice, its GDS and views, and the top's GDS with the new slice, in `build/eco/` ([eco/README.rst](eco/README.rst)) |
| `make eco-own` | the own checks on the ECO'd slice and the patched sources |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff/`, release 1.3's; `HANDOFF_ECO=` hands off release 1.2's |
| `make handoff-changes` | release 1.2's views beside release 1.3's, and the files that differ |
| `make own-handoff` | the hand-off views read back as the SoC team reads them ([tests/own/README.rst](tests/own/README.rst), section 7) |
| `make signoff` | both levels rebuilt from clean, the ECO made on them, the sign-off command on each level and on each ECO configuration, the own checks on release 1.2's netlists and on the ECO'd design, and the hand-off views written, read back and compared with release 1.2's, with the same step table in `build/signoff/results.txt`; `SIGNOFF_FLAGS=--release` applies the release bars, as in run R4 |
| `make full-frame` | the 128 x 128 frame through the top bench |

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | the top and slice testbenches, their notes and the macro models |
| model/ | the bit-exact reference model and the vector generator |
| tests/ | vectors (`cases/`) and the project's own checks (`own/`) |
| flow/ | constraints by mode and the layout scripts of each level |
| signoff/ | sign-off configurations of both levels and of their ECOs, the specification's limits and the pending list |
| eco/ | the ECO's patches, its make rules and notes |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records and recorded sign-off figures |
| tools/ | tool-specific scripts, options and versions |
