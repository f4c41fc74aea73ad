# Lapis-DPU

Lapis-DPU is the Doppler processor of a corner-radar SoC. It takes 16+16-bit range-FFT samples from a
four-receiver front end that hops each chirp's start frequency and start time, removes the hop-induced
range-Doppler coupling, stores a 256 x 128 x 4 cube in 128 SRAM banks, and runs a nonuniform slow-time
DFT on eight slice engines in lockstep, four complex MAC lanes each. The results replace the samples in
the cube for the angle DSP's read port, and a log-magnitude map summed over the receivers leaves on a
32-bit stream. It is built in ASAP7 for 1.44 GHz at SS, 0.63 V, 100 C, as one hardened slice
(`dpu_slice`) placed eight times around the spine of the top (`lapis_dpu`).

![Routed lapis_dpu](doc/images/lapis_dpu.png)

Release 1.4's routed top (run C2, from the committed flow, by `make doc-pictures`): four slices north of the spine
and four mirrored south, the spine's logic and routing between them, the keep-out of the process and
temperature monitor (dark square) between the first and second pairs, and the chirp table at the centre.

## Status

Release 1.4 is commit 076e33d: release 1.3 with ECO 2, a scripted ECO on release 1.3's routed top that
brings the slices' clock back within 5 ps of the top's while every slice keeps its port budgets, clocks
the chirp table from a tap within 10 ps of its registers, and repairs the top's ports against both port
references (specification, section 6.7.2; [eco/README.rst](eco/README.rst), section 5; record
[runs/eco_2_clocks.rst](runs/eco_2_clocks.rst)). The slice is release 1.3's, unchanged. One
`make signoff SIGNOFF_FLAGS=--release` from a fresh clone of that commit, in a folder where the sign-off
command finds the locked limits so that its lock check was judged (run R8,
[runs/release_1_4.rst](runs/release_1_4.rst)), rebuilt every level from clean, made both ECOs, gave SIGNOFF PASS under the release bars for `dpu_slice`, `lapis_dpu`, `dpu_slice_eco` and `lapis_dpu_eco2`, ran the own checks (the slices' budgets in all eight placements included) and the stage's gates, and wrote, read back and compared the hand-off views: 42 steps passed, 0 failed or listed, in 2 hours 31 minutes. A check step whose make target has nothing to do now fails, so a check whose rules are lost can no longer pass empty, as the budget steps did in the first release run of 1.4 (R7, commit 3394fbd), whose layout is replaced.

The ECO stage (flow/lapis_dpu/eco_clocks.tcl) sized the drivers of slice 2's and slice 3's clock pins
(`u_slice_2_clock_drive`, `BUFx8` to `BUFx4f`; `u_slice_3_clock_drive`, `BUFx4` to `BUFx3`), refusing
every trim that would take a slice's budgets near its gate, moved the chirp table's clock pin from its
leaf net to a tap two levels up (`chirp_table_clock_tap`, `BUFx4`, and `chirp_table_clock_drive`,
`BUFx6f`), and repaired the range-FFT input paths against an 8 ps guard: 24 cells added, 33 resized,
none removed or moved, 175 nets rerouted by the sign-off command's count, and no router violation. The
top's ports, pins, outline and every other cell's place are release 1.3's. The SoC takes again the top's
GDS, netlist, SPEF, Liberty and constraints; the slice's views and the top's abstract are unchanged
([doc/integration.rst](doc/integration.rst), section 2.2). The hand-off constraints are written on the
top's extracted wires and name the reference register of the port budgets at each corner
([doc/integration.rst](doc/integration.rst), section 5).

Release 1.4 closes the three items that release 1.3 left open: flat timing on the top's input ports
(-0.7 ps at SS against the both-levels reference, now +3.8 ps; +8.5 ps against the top's), the clock
balance, which no stage had measured on the ECO'd slice (+4.9 ps at SS, now +2.6 ps), and the chirp
table's clock (+17.0 ps at SS after its registers, now +2.5 ps), and every slice meets its budgets (worst
+4.0 ps setup at SS and +3.2 ps hold at FF, slice 7; slice 1, which R7's layout took to -1.8 ps, +8.9 ps).
signoff/pending holds one row, the placement stage's setup on ideal clocks.

`make signoff` builds release 1.4 and signs off the configurations that it is built on: both levels of
release 1.2 (`dpu_slice`, `lapis_dpu`), release 1.3's slice (`dpu_slice_eco`) and release 1.4's top
(`lapis_dpu_eco2`). Release 1.3's top configuration, signoff/lapis_dpu_eco.toml, is not run again:
release 1.4's top replaces that layout. Earlier releases are built at their own commits, from a fresh
clone as for R8:

| Release | Commit | Build and sign-off | Hand-off | Record |
|---|---|---|---|---|
| 1.2 | 04f4d40 | `make signoff` | `make handoff` | [runs/release_1_2.rst](runs/release_1_2.rst) (R3) |
| 1.3 | e5253f1 | `make signoff` | `make handoff` | [runs/release_1_3.rst](runs/release_1_3.rst) (R5) |
| 1.4 | 076e33d | `make signoff` | `make handoff` | [runs/release_1_4.rst](runs/release_1_4.rst) (R8) |

At this commit, release 1.2 alone is also built by `make slice slice-route top-route` and handed off by
`make handoff HANDOFF_ECO=`, and release 1.3 by `make eco` and
`make handoff HANDOFF_ECO2=`; their sources, constraints and layout scripts are unchanged, and R8 rebuilt
release 1.2's layouts and release 1.3's ECO byte for byte.

The RTL of both levels is frozen at commit d2b416a, and release 1.3's change is held as a patch in
eco/. Every open item stands in [signoff/pending](signoff/pending) with its figure and cause.

The figures below come from release run R8 at commit 076e33d unless the run column names another; the
run column names the record in [runs/runs.rst](runs/runs.rst). `eco2-own` is `make eco2-own` on
release 1.4 (run C2's layout), which R8 ran as its `eco2-` steps; C2 is the ECO stage's run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 694 ps, slack >= 0 | estimates (typical-only memory views): slice +10.7 ps (release 1.3); top +6.6 ps at sign-off, +8.5 ps at the ECO stage; flat +22.9 ps between registers; port paths +8.5 ps against the top reference and +3.8 ps against the both-levels reference (release 1.3: +6.3 and -0.7) | R8, C2, eco2-own |
| Hold at FF | slack >= 0 | estimates, as for setup: slice +6.5 ps (release 1.3); top +4.5 ps at sign-off, +4.1 ps at the ECO stage; flat +8.9 ps between registers, port paths +4.3 ps (top reference) and +4.5 ps (both levels) | R8, C2, eco2-own |
| Port references | every port path meets its budget against both references, at SS and FF (specification, section 6.7.2) | the both-levels reference lies 4.7 ps (SS) and 0.0 ps (FF) after the top's at its late arrival, within the stage's 8 ps guard; hand-off references in [doc/integration.rst](doc/integration.rst), section 5 | eco2-own, R8 |
| Clock balance between the levels | slices' and top's registers within 5 ps at SS and FF | +2.6 ps at SS, +0.2 ps at FF (flat); +3.0 and +1.7 ps at the ECO stage's estimate (release 1.3: +4.9 and +1.9 flat) | eco2-own, C2 |
| `lite_clk` against its `clk` registers | within 10 ps | +1.2 ps at SS, +8.7 ps at FF | eco2-own, C2 |
| Chirp table's clock | at most 10 ps after its registers (specification, section 6.7.2) | +2.5 ps at SS, -3.1 ps at FF against its 282 registers (release 1.3: +17.0 and +7.6) | eco2-own, C2 |
| Map stage's new path | 694 ps at SS, in one cycle | +39.7 ps through the new logic at sign-off's extraction, +29.1 ps at the ECO stage's | ES1, E1 |
| ECO bounds | ECO 1: added <= 450, removed <= 200, moved 0, rerouted <= 1,500 (section 6.7.1); ECO 2: added <= 40, removed 0, resized <= 60, moved 0, rerouted <= 400 (section 6.7.2) | ECO 1: slice 367, 164, 0 and 625; ECO 2: top 24, 0, 33, 0 and 175 | R8 |
| Uncertainty, OCV | 20 ps setup, 8 ps hold, 5% | in every mode's constraints, accepted by the sdc check | R8 |
| Port budgets | rfft_ 280, map_ 310, det_ 380, axil_ 690 ps | in the top's constraints, met at sign-off and by flat timing against both references | R8, eco2-own |
| Utilization in the slice | 63% | 63.2% after ECO 1 (63.1%) | ES1 |
| Outline | slice 45,860 um2, top 468,800 um2 at most | 45,854 um2 and 468,725 um2 (goals check) | R8 |
| Channels between slices | at most 12 um | 10.2 um | TF25 |
| Layers | slice M1-M6, top M1-M7 | as specified, M8 and M9 for supplies only | R8 |
| SLVT share | at most 32% of cells | slice 14.6%; 16.65% over the whole design, the slice counted in all eight placements | eco2-own |
| Static IR drop | 3% (0.6% slice, 2.4% top) | slice 0.39%; top 1.80% on VDD, 1.98% on VSS (sign-off's ir check) | R8 |
| DRC | no rule beyond a stock block's | none at either level | R8 |
| Frame time | at most 1.01 x 128 x N_c x ceil(N_d / L) cycles | 1.0036 of that at 32 x 32, 1.0004 at 128 x 128 | R3 |
| Farthest-bank latency | 12 cycles, equal for all banks | 12 for every engine and slice, RTL and routed netlists, release 1.4's top included | eco2-own |
| Per-slice budgets, 8 placements | 416 ps outside share, 0 ps minimum | release 1.4: met in all eight, worst +4.0 ps setup at SS and +3.2 ps hold at FF (slice 7); release 1.2: worst +3.6 ps setup at SS (slice 7) | eco2-own, R8, SB1 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of each level | release 1.4's written by `make handoff`, read back by `make own-handoff` (PASS) and compared with release 1.3's | R8 |
| Cells | about 310,000 | 332,528 synthesized at L = 4 (8 x 31,939 + 77,016) | ES1, CS4 |
| CI time | 30 minutes | 15.9 minutes (956 s, 48 passed, 1 listed, 0 failed; the listed step is the placement stage's ideal-clock row) for `.ci/run` from a fresh clone of commit 29f0cab with an empty environment, on a 15-core machine of the project's kind with nothing else running; the slices' budget steps now run (40 s and 20 s) | CI |

Open items and weaknesses, in short: placement's setup on ideal clocks (-24.1 ps at SS), which the clock
tree stage (+1.8 ps) and the ECO stages (+6.0 ps, then +8.5 ps) repair, the one row of
[signoff/pending](signoff/pending); `lite_clk` at +8.7 ps at FF, 1.3 ps inside its 10 ps; the slices'
budgets at +4.0 ps (setup, slice 7) and +3.2 ps (hold, slice 7), and the stage's budget gate (6 ps setup,
2 ps hold) set from one layout's differences between the stage's figures and flat timing's; the slice's
hand-off constraints, still written on its routed database without parasitics and not compared with
sign-off's reference (design review, P1); the ECO stage's port guards, set from release 1.3's spreads
between the references, which a later change must measure again, and a 2.0 ps difference between the
stage's and sign-off's worst input setup that was not traced; the slice's timing view, whose minimum
period of 693.997 ps leaves 0.003 ps in sign-off's `min_period` item, not traced; a GDS that carries its
write time, so that a rebuilt level needs its sign-off run again before the top's `levels` check passes;
and mutant 22 of the top, which only an assertion inside the slice could catch and which stays a survivor
with its reason in [tb/README.rst](tb/README.rst).

## Use

The project needs the installed `signoff` command (the sign-off tool), the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and can be a link to a
cache folder.

| Command | What it does |
|---|---|
| `make test` | the CI test: lock, design, benches and mutants at both levels, the flow at full size through routing with its stage gates, early sign-off, equivalence, floorplan, scan and the own checks, ECO 1's sources, the patched slice's function and its ECO stage with its frozen figures and timing, and ECO 2's stage with its gates on release 1.4's top and on release 1.3's, in lanes side by side on about 15 threads; lists the steps in `build/ci/results.txt` and closes with `N passed, N listed, N failed`, where a listed step passed only on rows of signoff/pending, whose keys stand below it |
| `make slice`, `make top-route` | release 1.2's slice through routing and its views; its top through routing and GDS |
| `make eco` | ECO 1: the patches of eco/ applied to a copy, the patched slice synthesized, the ECO stage on release 1.2's routed slice, its GDS and views, and the top's GDS with the new slice, in `build/eco/` ([eco/README.rst](eco/README.rst)) |
| `make eco-own` | the own checks on release 1.3: the ECO'd slice and the patched sources |
| `make eco2-stage`, `make eco2` | ECO 2: the stage on release 1.3's routed top, with its gates; `eco2` also merges its GDS and writes its views, in `build/eco2/` |
| `make eco2-gates`, `make eco2-gates-fault` | the stage's gates on release 1.4's top, which must pass, and on release 1.3's top and planted faults, which must fail |
| `make eco2-own` | the own checks on release 1.4, flat timing against both port references and `own-flat-clocks` (balance, `lite_clk`, chirp table) included |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff/`, release 1.4's; `HANDOFF_ECO2=` hands off release 1.3's and `HANDOFF_ECO=` release 1.2's |
| `make handoff-changes` | release 1.3's views beside release 1.4's, and the files that differ |
| `make own-handoff` | the hand-off views read back as the SoC team reads them ([tests/own/README.rst](tests/own/README.rst), section 7) |
| `make signoff` | both levels of release 1.2 rebuilt from clean, ECO 1 and ECO 2 made on them, the sign-off command on `dpu_slice`, `lapis_dpu`, `dpu_slice_eco` and `lapis_dpu_eco2`, the own checks on release 1.2's netlists and on release 1.4, the stage's gates, and the hand-off views written, read back and compared with release 1.3's, with the step table in `build/signoff/results.txt`; `SIGNOFF_FLAGS=--release` applies the release bars, as in run R8 |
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
