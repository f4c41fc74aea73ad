# Lapis-DPU

Lapis-DPU is the Doppler processor of a corner-radar SoC. It takes 16+16-bit range-FFT samples from a
four-receiver front end that hops each chirp's start frequency and start time, removes the hop-induced
range-Doppler coupling, stores a 256 x 128 x 4 cube in 128 SRAM banks, and runs a nonuniform slow-time
DFT on eight slice engines in lockstep, four complex MAC lanes each. The results replace the samples in
the cube for the angle DSP's read port, and a log-magnitude map summed over the receivers leaves on a
32-bit stream. It is built in ASAP7 for 1.44 GHz at SS, 0.63 V, 100 C, as one hardened slice
(`dpu_slice`) placed eight times around the spine of the top (`lapis_dpu`).

![Routed lapis_dpu](doc/images/lapis_dpu.png)

The routed top (layout TF22, from the committed flow, by `make doc-pictures`): four slices north of the spine
and four mirrored south, the spine's logic and routing between them, the keep-out of the process and
temperature monitor (dark square) between the first and second pairs, and the chirp table at the centre.

## Status

**Work since release 1.1 (not yet released).** The top's flow balances its clock tree against the
slices' measured register insertion, estimates wires from the extraction rules, builds `lite_clk`'s
entry in the same tree call as `clk`'s and fails the ECO stage when `lite_clk` lies more than 10 ps from
its `clk` registers; the ECO stage repairs against the slices' port budgets and against the port
reference that flat timing takes; the top's abstract leaves the keep-out open on M1 to M7 and shows the
supply straps as pins. On layout TF25 (commit 3186fde,
[runs/top_11_flat_reference.rst](runs/top_11_flat_reference.rst)) the slices' and the top's registers
lie +4.8 ps (SS) and +3.1 ps (FF) apart, `lite_clk` +1.6 and +9.1 ps from its `clk` registers, `make
own-flat-timing` passes with no listed row (ports +2.4 ps setup at SS), `make own-slice-budgets` passes
in all eight placements, the hand-off check passes on the new abstract, and the sign-off command's
slack, electrical and clocks checks pass on the top (setup +6.8 ps, hold +4.7 ps). The full sign-off
and release run of this layout is not recorded here yet; the figures below are those of release 1.1.

Both levels give SIGNOFF PASS. The slice's layout is that of S14, and the top, rebuilt by `make
top-route` from the committed flow, is layout TF22: TF19's routed database through the ECO stage, which
draws the supply grid's V6 arrays at a legal pitch, takes `lite_clk`'s delay buffers down to the routed
`clk` arrival, and takes needless hold buffers off late paths. The recorded figures in
[runs/signoff.csv](runs/signoff.csv) are those of the sign-off runs S15 and TS6 (on TF21); the release
run's lie within the record check's 2% of them (the top's cell area 14,805 against 14,806.8 um2, every
other printed figure equal).

Release 1.1 is commit 5d29e14. One `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of that
commit (run R2, [runs/release_1_1.rst](runs/release_1_1.rst)) rebuilt both levels from clean, gave
SIGNOFF PASS under the release bars at both levels, passed every own check on the routed netlists and
wrote and read back the hand-off views: 24 passed, 0 failed. Release 1.0 (commit e7837a9, run R1,
[runs/release_1_0.rst](runs/release_1_0.rst)) differs from it only in the ECO stage's step that
balances `lite_clk`, after which that stage takes 62 hold buffers off late paths instead of 46; every
figure of the table below is the same in both runs.

The RTL is frozen at commit d2b416a; a later RTL change needs a reason from a report, a review or a
failing test. Every open item stands in [signoff/pending](signoff/pending) with its figure and cause.

The figures below come from commit 5d29e14 (release run R2 on layout TF22); the run column names the
record in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 694 ps, slack >= 0 | slice +10.0 ps (sign-off); top +2.5 ps (flow), +3.5 ps (sign-off); flat +4.4 ps between registers, -5.6 ps on port paths (listed) | R2, TF22 |
| Hold at FF | slack >= 0 | slice +6.3 ps (sign-off); top +5.8 ps (flow), +1.9 ps (sign-off); flat +8.7 ps | R2, TF22 |
| Uncertainty, OCV | 20 ps setup, 8 ps hold, 5% | in every mode's constraints, accepted by the sdc check | R2 |
| Port budgets | rfft_ 280, map_ 310, det_ 380, axil_ 690 ps | in the top's constraints, met by the top alone at sign-off; flat timing misses the det_ inputs by 5.6 ps | R2 |
| Utilization in the slice | 63% | 63.1% | R2 |
| Outline | slice 45,860 um2, top 468,800 um2 at most | 45,854 um2 and 468,725 um2 (goals check) | R2 |
| Channels between slices | at most 12 um | 10.2 um | TF22 |
| Layers | slice M1-M6, top M1-M7 | as specified, M8 and M9 for supplies only | R2 |
| SLVT share | at most 32% of cells | slice 14.1%, top 16.1% (14.6% over the whole design) | own-slvt (R2), TF22 |
| Static IR drop | 3% (0.6% slice, 2.4% top) | slice 0.39%; top 1.80% on VDD, 1.98% on VSS | R2 |
| DRC | no rule beyond a stock block's | none at either level (top: 951 windows of 10 um) | R2 |
| Frame time ratio | at most 1.01 | 1.0036 at 32 x 32, 1.0004 at 128 x 128 | R2 |
| Farthest-bank latency | 12 cycles, equal for all banks | 12 for every engine and slice, RTL and routed netlists | own-latency (R2) |
| Per-slice budgets, 8 placements | 416 ps outside share, 0 ps minimum | met in all eight, worst setup +9.0 ps, hold +9.1 ps | own-slice-budgets (R2) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of each level | written by `make handoff` and read back by `make own-handoff` (PASS) | R2 |
| Cells | about 310,000 | 325,238 synthesized at L = 4 | S1, T1 |
| CI time | 30 minutes | 24.8 minutes (1,488 s) for the last landing's CI run | CI |

Open items, in short: flat timing on the `det_` input ports (-5.6 ps at SS), where the flat run's port
reference, which counts the slices' registers, lies later than the top's own (listed after three
attempts); and the flow gates of the placement and clock-tree stages, which later stages repair.
`lite_clk` now reaches its registers 9.7 ps after `clk` at SS and 13.4 ps before it at FF; the ECO
stage sets its delay chain on the routed wires, and no count of buffers meets both corners closer
([runs/top_7_clock_trunk.rst](runs/top_7_clock_trunk.rst)). The records of this work are [runs/top_signoff.rst](runs/top_signoff.rst),
[runs/top_8_setup_closure.rst](runs/top_8_setup_closure.rst) and
[runs/top_9_power_grid.rst](runs/top_9_power_grid.rst).

## Use

The project needs the installed `signoff` command (the sign-off tool), the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and can be a link to a
cache folder.

| Command | What it does |
|---|---|
| `make test` | the CI test: lock, design, benches and mutants at both levels, the flow at full size through routing with its stage gates, early sign-off, equivalence, floorplan, scan and the own checks, in lanes side by side on about 15 threads; lists the steps in `build/ci/results.txt` and closes with `N passed, N listed, N failed`, where a listed step passed only on rows of signoff/pending, whose keys stand below it |
| `make slice`, `make top-route` | the slice through routing and its views; the top through routing and GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff/` |
| `make own-handoff` | the hand-off views read back as the SoC team reads them ([tests/own/README.rst](tests/own/README.rst), section 7) |
| `make signoff` | both levels rebuilt from clean, the sign-off command on each, the own checks, and the hand-off views written and read back, with the same step table in `build/signoff/results.txt`; `SIGNOFF_FLAGS=--release` applies the release bars, as in run R1 |
| `make full-frame` | the 128 x 128 frame through the top bench |

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | the top and slice testbenches, their notes and the macro models |
| model/ | the bit-exact reference model and the vector generator |
| tests/ | vectors (`cases/`) and the project's own checks (`own/`) |
| flow/ | constraints by mode and the layout scripts of each level |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records and recorded sign-off figures |
| tools/ | tool-specific scripts, options and versions |
