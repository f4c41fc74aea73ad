# Lapis-DPU

Lapis-DPU is the Doppler processor of a corner-radar SoC. It takes 16+16-bit range-FFT samples from a
four-receiver front end that hops each chirp's start frequency and start time, removes the hop-induced
range-Doppler coupling, stores a 256 x 128 x 4 cube in 128 SRAM banks, and runs a nonuniform slow-time
DFT on eight slice engines in lockstep, four complex MAC lanes each. The results replace the samples in
the cube for the angle DSP's read port, and a log-magnitude map summed over the receivers leaves on a
32-bit stream. It is built in ASAP7 for 1.44 GHz at SS, 0.63 V, 100 C, as one hardened slice
(`dpu_slice`) placed eight times around the spine of the top (`lapis_dpu`).

![Routed lapis_dpu](doc/images/lapis_dpu.png)

Release 1.5's routed top (run W1, from the committed flow, by `make doc-pictures`): four slices north of the spine
and four mirrored south, the spine's logic and routing between them, the keep-out of the process and
temperature monitor (dark square) between the first and second pairs, and the chirp table at the centre.

## Status

Release 1.5 is signed off at commit ae7b9a2: release 1.4 with ECO 3, a scripted ECO on release 1.4's
routed top that answers a write outside the register map DECERR whatever its strobes, as the order of
the response table requires (interface, section 4.1; specification, section 6.7.3;
[eco/README.rst](eco/README.rst), section 6; record [runs/eco_3_response.rst](runs/eco_3_response.rst)).
The slice is release 1.3's, unchanged. The release run R10, one
`make signoff SIGNOFF_FLAGS=--release` from a fresh clone of ae7b9a2
([runs/release_1_5.rst](runs/release_1_5.rst)), rebuilt every level and the three ECOs from clean, byte
for byte the development build of runs W1 and WS1, gave SIGNOFF PASS for `dpu_slice`, `lapis_dpu`,
`dpu_slice_eco` and `lapis_dpu_eco3`, and passed every own check on release 1.2 and release 1.5, the
stages' gates and the hand-off steps: 44 steps, none failed or listed. Later commits change CI and
documents, and add a planted failing case of ECO 3's setup and hold gates (`make
eco3-gates-timing-fault`, a step of CI and of `make signoff` that R10 did not run); none changes a
source, constraint, layout script or ECO input.

Only bit 0 of the write response changes function, so the ECO stage (flow/lapis_dpu/eco_response.tcl)
replaced the fan-in cone of `u_regs.axil_bresp[0]` with the patched synthesis's: 48 cells added, 3
removed, none resized or moved, 92 nets rerouted by the sign-off command's count, and no router
violation. Every other cell, the clock tree, the ports, pins and outline are release 1.4's. The new
path into the register has +15.5 ps of setup at SS at the stage's extraction (+129.8 ps before). The
SoC takes again the top's GDS, netlist, SPEF, Liberty and constraints; the slice's views and the top's
abstract are unchanged ([doc/integration.rst](doc/integration.rst), section 2.3).

CI proves the netlists that are handed off: ECO 1's slice against the patched sources and ECO 3's
top against the top's patched sources, each beside a step that must find a planted wrong connection; it
times ECO 3's top with ECO 1's slice in its flat timing and slice budget steps, and simulates those
netlists' scan chains, reset and farthest-bank latency and counts their SLVT share. Its check of ECO 1's
slice adds sign-off's equivalence, RTL and gate-level simulation items. signoff/pending holds one row,
the placement stage's setup on ideal clocks.

`make signoff` builds release 1.5 and signs off the configurations that it is built on: both levels of
release 1.2 (`dpu_slice`, `lapis_dpu`), release 1.3's slice (`dpu_slice_eco`) and release 1.5's top
(`lapis_dpu_eco3`). It still builds release 1.4's top, on which ECO 3 starts, and runs ECO 2's gates, but
the top configurations of releases 1.3 and 1.4 (signoff/lapis_dpu_eco.toml, signoff/lapis_dpu_eco2.toml)
are not run again, since release 1.5's top replaces those layouts; they run at their releases' commits.
Each release is built at its own commit, from a fresh clone as for R10:

| Release | Commit | Build and sign-off | Hand-off | Record |
|---|---|---|---|---|
| 1.2 | 04f4d40 | `make signoff` | `make handoff` | [runs/release_1_2.rst](runs/release_1_2.rst) (R3) |
| 1.3 | e5253f1 | `make signoff` | `make handoff` | [runs/release_1_3.rst](runs/release_1_3.rst) (R5) |
| 1.4 | 076e33d | `make signoff` | `make handoff` | [runs/release_1_4.rst](runs/release_1_4.rst) (R8) |
| 1.5 | ae7b9a2 | `make signoff` | `make handoff` | [runs/release_1_5.rst](runs/release_1_5.rst) (R10) |

At this commit, release 1.2 alone is also built by `make slice slice-route top-route` and handed off by
`make handoff HANDOFF_ECO=`, release 1.3 by `make eco` and `make handoff HANDOFF_ECO2=`, and release 1.4
by `make eco2` and `make handoff HANDOFF_ECO3=`; their sources, constraints and layout scripts are
unchanged, and R10 rebuilt release 1.2's layouts and the layouts of ECO 1 and ECO 2 byte for byte.

The RTL of both levels is frozen at commit d2b416a, and the changes of releases 1.3 and 1.5 are held as
patches in eco/. Every open item stands in [signoff/pending](signoff/pending) with its figure and cause.

The figures below are release 1.5's where a run of release 1.5 gave them (the release run R10, whose
`eco3-` steps are the own checks on release 1.5, and W1, ECO 3's stage run, whose layout R10 rebuilt byte
for byte) and release 1.4's release run R8 otherwise; the run column names the record in
[runs/runs.rst](runs/runs.rst), and C2 is ECO 2's stage run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 694 ps, slack >= 0 | estimates (typical-only memory views): slice +10.7 ps (release 1.3); top +7.0 ps at sign-off, +8.2 ps at the ECO stage; flat +15.5 ps between registers (ECO 3's new path into `axil_bresp[0]`; release 1.4: +22.9); port paths +8.3 ps against the top reference and +6.1 ps against the both-levels reference | R10, W1 |
| Hold at FF | slack >= 0 | estimates, as for setup: slice +6.5 ps (release 1.3); top +4.5 ps at sign-off, +4.3 ps at the ECO stage; flat +8.9 ps between registers, port paths +4.4 ps (top reference) and +4.5 ps (both levels) | R10, W1 |
| Port references | every port path meets its budget against both references, at SS and FF (specification, section 6.7.2) | the both-levels reference lies 2.1 ps (SS) and 0.2 ps (FF) after the top's at its late arrival, within ECO 2's 8 ps guard; hand-off references in [doc/integration.rst](doc/integration.rst), section 5 | R10 |
| Clock balance between the levels | slices' and top's registers within 5 ps at SS and FF | +2.6 ps at SS, +0.1 ps at FF (flat); +3.0 and +1.7 ps at ECO 2's estimate (release 1.3: +4.9 and +1.9 flat) | R10, C2 |
| `lite_clk` against its `clk` registers | within 10 ps | +1.3 ps at SS, +8.8 ps at FF | R10 |
| Chirp table's clock | at most 10 ps after its registers (specification, section 6.7.2) | +2.5 ps at SS, -3.1 ps at FF against its 282 registers (release 1.3: +17.0 and +7.6) | R10 |
| Map stage's new path | 694 ps at SS, in one cycle | +39.7 ps through the new logic at sign-off's extraction, +29.1 ps at the ECO stage's | ES1, E1 |
| ECO bounds | ECO 1: added <= 450, removed <= 200, moved 0, rerouted <= 1,500 (section 6.7.1); ECO 2: added <= 40, removed 0, resized <= 60, moved 0, rerouted <= 400 (section 6.7.2); ECO 3: added <= 100, removed <= 65, resized 0, moved 0, rerouted <= 300 (section 6.7.3) | ECO 1: slice 367, 164, 0 and 625; ECO 2: top 24, 0, 33, 0 and 175 (R8); ECO 3: top 48, 3, 0, 0 and 92 | R10, R8 |
| Uncertainty, OCV | 20 ps setup, 8 ps hold, 5% | in every mode's constraints, accepted by the sdc check | R8 |
| Port budgets | rfft_ 280, map_ 310, det_ 380, axil_ 690 ps | in the top's constraints, met at sign-off and by flat timing against both references | R10 |
| Utilization in the slice | 63% | 63.2% after ECO 1 (63.1%) | ES1 |
| Outline | slice 45,860 um2, top 468,800 um2 at most | 45,854 um2 and 468,725 um2 (goals check) | R10 |
| Channels between slices | at most 12 um | 10.2 um | TF25 |
| Layers | slice M1-M6, top M1-M7 | as specified, M8 and M9 for supplies only | R8 |
| SLVT share | at most 32% of cells | slice 14.6%; 16.65% over the whole design, the slice counted in all eight placements | R10 |
| Static IR drop | 3% (0.6% slice, 2.4% top) | slice 0.39%; top 1.98% at worst (sign-off's ir check) | R8, R10 |
| DRC | no rule beyond a stock block's | none at either level | R8, R10 |
| Frame time | at most 1.01 x 128 x N_c x ceil(N_d / L) cycles | 1.0036 of that at 32 x 32, 1.0004 at 128 x 128 | R3 |
| Farthest-bank latency | 12 cycles, equal for all banks | 12 for every engine and slice, RTL and routed netlists, release 1.5's top included | R10 |
| Per-slice budgets, 8 placements | 416 ps outside share, 0 ps minimum | release 1.5: met in all eight, worst +4.0 ps setup at SS and +3.2 ps hold at FF (slice 7), as in release 1.4; release 1.2: worst +3.6 ps setup at SS (slice 7) | R10, R8, SB1 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of each level | release 1.4's written by `make handoff`, read back by `make own-handoff` (PASS) and compared with release 1.3's; release 1.5's written, read back (PASS, and failing on each of the six faulty views) and compared with release 1.4's | R8, R10 |
| Cells | about 310,000 | 333,092 synthesized at L = 4 (8 x 31,939 + 77,580, the patched top's synthesis); the top's layout holds release 1.2's 77,016 with ECO 3's 48 added and 3 removed | ES1, R10 |
| CI time | 30 minutes | 19.3 minutes (1,157 s, 53 passed, 1 listed, 0 failed; the listed step is the placement stage's ideal-clock row) for `.ci/run` from a fresh clone of commit da9a8ff with an empty environment, on a 15-core machine of the project's kind with nothing else running | CI |

Open items and weaknesses, in short: placement's setup on ideal clocks (-24.1 ps at SS), which the clock
tree stage (+1.8 ps) and the ECO stages (+6.0 ps, then +8.5 ps) repair, the one row of
[signoff/pending](signoff/pending); `lite_clk` at +8.8 ps at FF, 1.2 ps inside its 10 ps; the slices'
budgets at +4.0 ps (setup, slice 7) and +3.2 ps (hold, slice 7), and ECO 2's budget gate (6 ps setup,
2 ps hold) set from one layout's differences between the stage's figures and flat timing's; ECO 3's new
path into `axil_bresp[0]`, now the worst register path of flat timing at +15.5 ps, and ECO 3's gates, of
which the router's, setup's and hold's have a planted failing case and the moved, resized and clock-net
gates none; ECO 3's bounds, set from the cone sizes after a
first run (W0) had replaced both bits; the slice's hand-off
constraints, still written on its routed database without parasitics and not compared with sign-off's
reference (design review, P1); ECO 2's port guards, set from release 1.3's spreads between the
references, and a 2.0 ps difference between that stage's and sign-off's worst input setup that was not
traced; the slice's timing view, whose minimum period of 693.997 ps leaves 0.003 ps in sign-off's
`min_period` item, not traced; a GDS that carries its write time, so that a rebuilt level needs its
sign-off run again before the top's `levels` check passes, and an ECO input hash that takes in every
file under tests/, so that a change to a note there rebuilds every ECO; and mutant 22 of the top, which
only an assertion inside the slice could catch and which stays a survivor with its reason in
[tb/README.rst](tb/README.rst).

## Use

The project needs the installed `signoff` command (the sign-off tool), the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and can be a link to a
cache folder.

| Command | What it does |
|---|---|
| `make test` | the CI test: lock, design, benches and mutants at both levels, the flow at full size through routing with its stage gates, early sign-off, equivalence, floorplan, scan and the own checks, ECO 1's and ECO 3's sources, the patched slice's function and its ECO stage with its frozen figures, timing, equivalence and gate-level simulation, ECO 2's stage with its gates on release 1.4's top and on release 1.3's, ECO 3's stage with its gate faults, equivalence of the handed-off netlists of both levels with planted faults, their scan, reset, latency and SLVT share checks, and flat timing and the slices' budgets on the handed-off databases, in lanes side by side on about 15 threads; lists the steps in `build/ci/results.txt` and closes with `N passed, N listed, N failed`, where a listed step passed only on rows of signoff/pending, whose keys stand below it |
| `make slice`, `make top-route` | release 1.2's slice through routing and its views; its top through routing and GDS |
| `make eco` | ECO 1: the magnitude patches of eco/ applied to a copy, the patched slice synthesized, the ECO stage on release 1.2's routed slice, its GDS and views, and the top's GDS with the new slice, in `build/eco/` ([eco/README.rst](eco/README.rst)) |
| `make eco-own` | the own checks on release 1.3: the ECO'd slice and the patched sources |
| `make eco2-stage`, `make eco2` | ECO 2: the stage on release 1.3's routed top, with its gates; `eco2` also merges its GDS and writes its views, in `build/eco2/` |
| `make eco2-gates`, `make eco2-gates-fault` | the stage's gates on release 1.4's top, which must pass, and on release 1.3's top and planted faults, which must fail |
| `make eco2-own` | the own checks on release 1.4, flat timing against both port references and `own-flat-clocks` (balance, `lite_clk`, chirp table) included |
| `make eco3-stage`, `make eco3` | ECO 3: the response patches applied to a copy of ECO 1's sources, the patched top synthesized, and the stage on release 1.4's routed top, with its gates; `eco3` also merges its GDS and writes its views, in `build/eco3/` |
| `make eco3-gates-fault`, `make eco3-gates-timing-fault`, `make eco3-own` | the stage on a router report with one violation, and with the slice's `map_data` arcs made slow in the SS view and fast in the FF view, each of which must fail its gates; the own checks on release 1.5 |
| `make equiv-eco-slice`, `make equiv-eco3-top` | equivalence of the handed-off netlists against their patched sources; the `-fault` targets plant a wrong connection, which must be found |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff/`, release 1.5's; `HANDOFF_ECO3=` hands off release 1.4's, `HANDOFF_ECO2=` release 1.3's and `HANDOFF_ECO=` release 1.2's |
| `make handoff-changes` | release 1.4's views beside release 1.5's, and the files that differ |
| `make own-handoff` | the hand-off views read back as the SoC team reads them ([tests/own/README.rst](tests/own/README.rst), section 7) |
| `make signoff` | both levels of release 1.2 rebuilt from clean, ECO 1, ECO 2 and ECO 3 made on them, the sign-off command on `dpu_slice`, `lapis_dpu`, `dpu_slice_eco` and `lapis_dpu_eco3`, the own checks on release 1.2's netlists and on release 1.5, the stages' gates, and the hand-off views written, read back and compared with release 1.4's, with the step table in `build/signoff/results.txt`; `SIGNOFF_FLAGS=--release` applies the release bars, as in run R10 |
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
| eco/ | the ECOs' patches, their make rules and notes |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records and recorded sign-off figures |
| tools/ | tool-specific scripts, options and versions |
