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

Release 1.3 is commit e5253f1: release 1.2 with ECO 1, the map's magnitude at alpha = 15/16 and
beta = 15/32 (specification, section 6.7), made on release 1.2's routed databases. One
`make signoff SIGNOFF_FLAGS=--release` from a fresh clone of that commit, in a folder where the sign-off
command finds the locked limits so that its lock check was judged (run R5,
[runs/release_1_3.rst](runs/release_1_3.rst)), rebuilt release 1.2's levels from clean, byte for byte
those of run R3, made the ECO on them, gave SIGNOFF PASS under the release bars for both levels of
release 1.2 and both ECO configurations, ran the own checks on release 1.2's netlists and again on the
ECO'd design, and wrote, read back and compared the hand-off views: 36 passed, 1 listed (the flat port miss below), 0 failed, in 2 hours 15 minutes.

The ECO ([eco/README.rst](eco/README.rst), record [runs/eco_1_magnitude.rst](runs/eco_1_magnitude.rst))
keeps the RTL, constraints and layout scripts of release 1.2 as they are and holds the change as two
patches. The ECO stage replaced the 164 cells of the map stage's old magnitude cones in the routed slice
with 367 new ones, moved no cell, rerouted 625 nets by the sign-off command's count, and left the
slice's ports, pins, outline, clock tree and every other cell's place unchanged. The top's layout is
release 1.2's on every layer; only its GDS is merged again with the new slice. The SoC takes again the
slice's GDS, netlist, SPEF and Liberty and the top's GDS; both abstracts, the constraints, the pins and
the budgets are unchanged ([doc/integration.rst](doc/integration.rst), section 2.1).

One item is open on the ECO'd design: flat timing on the top's input ports misses by -0.7 ps at SS
(release 1.2: +2.4 ps). The port delays count from the register nearest the mean clock arrival of both
levels, and the registers nearest it are the top's and the slices' alike, the slices' about 3 ps later at
the late edge. The ECO's wires load the slice's clock nets, its registers are clocked 0.38 ps later on
average, and the choice moves from a top register to a slice's. The top's layout is frozen; three
attempts in the slice's ECO either kept the miss or passed only by the choice. It is listed in
[signoff/pending](signoff/pending) with its cause, and the record gives the attempts and the remedy at
the top.

Release 1.2 alone is built by `make slice slice-route top-route` and handed off by
`make handoff HANDOFF_ECO=`; commit 04f4d40 is release 1.2 itself, and its record is
[runs/release_1_2.rst](runs/release_1_2.rst).

The RTL of both levels is frozen at commit d2b416a, and release 1.3's change is held as a patch in
eco/. Every open item stands in [signoff/pending](signoff/pending) with its figure and cause.

The figures below come from release run R5 at commit e5253f1 unless the run column names another; the
run column names the record in [runs/runs.rst](runs/runs.rst). Release 1.2's figures are those of run
R3, which R5 rebuilt byte for byte.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 694 ps, slack >= 0 | slice +10.7 ps after the ECO (+10.0 ps at release 1.2); top +6.8 ps (sign-off, with either slice), +6.0 ps (flow); flat +22.9 ps between registers; port paths +2.4 ps at release 1.2 and -0.7 ps with the ECO'd slice (listed) | R5, ES1, TF25, eco-own |
| Hold at FF | slack >= 0 | slice +6.5 ps after the ECO (+6.3 ps); top +4.7 ps (sign-off), +4.5 ps (flow); flat +8.9 ps between registers, +5.9 ps on port paths | R5, ES1, TF25 |
| Map stage's new path | 694 ps at SS, in one cycle | +39.7 ps through the new logic at sign-off's extraction, +29.1 ps at the ECO stage's | ES1, E1 |
| ECO bounds | added <= 450, removed <= 200, moved 0, rerouted <= 1,500 (specification, section 6.7.1) | slice 367, 164, 0 and 625; top 0 on every figure and no change on any layer | R5, ES1, ES2 |
| Clock balance between the levels | slices' and top's registers within 5 ps | +4.8 ps at SS, +3.1 ps at FF at release 1.2; the ECO'd slice's registers are clocked 0.38 ps later on average at SS | TF25, E1 |
| `lite_clk` against its `clk` registers | within 10 ps | +1.6 ps at SS, +9.1 ps at FF; the SoC may bring `lite_clk` to its pin up to 48.6 ps after `clk` and 66.6 ps before | TF25 |
| Uncertainty, OCV | 20 ps setup, 8 ps hold, 5% | in every mode's constraints, accepted by the sdc check | R5 |
| Port budgets | rfft_ 280, map_ 310, det_ 380, axil_ 690 ps | in the top's constraints, met by the top alone at sign-off; flat timing as above | R5 |
| Utilization in the slice | 63% | 63.2% after the ECO (63.1%) | ES1 |
| Outline | slice 45,860 um2, top 468,800 um2 at most | 45,854 um2 and 468,725 um2 (goals check) | R5 |
| Channels between slices | at most 12 um | 10.2 um | TF25 |
| Layers | slice M1-M6, top M1-M7 | as specified, M8 and M9 for supplies only | R5 |
| SLVT share | at most 32% of cells | slice 14.6%; 16.7% over the whole design, the slice counted in all eight placements, after the ECO | eco-own-slvt |
| Static IR drop | 3% (0.6% slice, 2.4% top) | slice 0.39%; top 1.80% on VDD, 1.98% on VSS | R5 |
| DRC | no rule beyond a stock block's | none at either level, before and after the ECO | R5 |
| Frame time ratio | at most 1.01 | 1.0036 at 32 x 32, 1.0004 at 128 x 128 | R3 |
| Farthest-bank latency | 12 cycles, equal for all banks | 12 for every engine and slice, RTL and routed netlists, before and after the ECO | own-latency |
| Per-slice budgets, 8 placements | 416 ps outside share, 0 ps minimum | met in all eight before and after the ECO | own-slice-budgets |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of each level | release 1.3's written by `make handoff`, read back by `make own-handoff` (PASS) and compared with release 1.2's | R5 |
| Cells | about 310,000 | 325,238 synthesized at L = 4 | S1, T1 |
| CI time | 30 minutes | 12.4 minutes (744 s) for the last landing's CI run, before the ECO's lane; 19.5 minutes (1,172 s, 45 passed, 1 listed, 0 failed) for `.ci/run` with the ECO's lane from a fresh clone of commit 90bea4b with an empty HOME, on a 15-core machine of the project's kind that was running release run R4 at the same time | CI |

Open items, in short: flat timing on the top's input ports with the ECO'd slice (-0.7 ps, above);
placement's setup on ideal clocks (-24.1 ps at SS), which the clock tree stage (+1.8 ps) and the ECO
stage (+6.0 ps) repair; the chirp table's clock arrival, which no stage of the flow checks (+17.0 ps at
SS against the registers that it exchanges data with, design review K5); the slices' trims after the
tree, which leave three slices 7.7 to 14.7 ps late at the tree's estimate and the balance 0.2 ps inside
its 5 ps; and mutant 22 of the top, which only an assertion inside the slice could catch and which stays
a survivor with its reason in [tb/README.rst](tb/README.rst). The hand-off constraints count the port
budgets from the top's registers alone ([doc/integration.rst](doc/integration.rst), section 5).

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
