# Lapis-DPU

Lapis-DPU is the Doppler processor of a corner-radar SoC. It takes 16+16-bit range-FFT samples from a
four-receiver front end that hops each chirp's start frequency and start time, removes the hop-induced
range-Doppler coupling, stores a 256 x 128 x 4 cube in 128 SRAM banks, and runs a nonuniform slow-time
DFT on eight slice engines in lockstep, four complex MAC lanes each. The results replace the samples in
the cube for the angle DSP's read port, and a log-magnitude map summed over the receivers leaves on a
32-bit stream. It is built in ASAP7 for 1.44 GHz at SS, 0.63 V, 100 C, as one hardened slice
(`dpu_slice`) placed eight times around the spine of the top (`lapis_dpu`).

![Routed lapis_dpu](doc/images/lapis_dpu.png)

The routed top (run TF12): four slices north of the spine and four mirrored south, the spine's logic
and routing between them, the keep-out of the process and temperature monitor (dark square) between the
first and second pairs, and the chirp table at the centre.

## Status

The design is not signed off. The slice gives SIGNOFF PASS (run S13). The top is routed with positive
setup and hold slack in the flow's own extraction, and its first whole sign-off run is recorded in
[runs/top_signoff.rst](runs/top_signoff.rst). The RTL is frozen at commit d2b416a; a later RTL change needs a reason from a report, a review or a failing test. Every open item stands in
[signoff/pending](signoff/pending) with its figure.

The figures below come from commit `STATUS_COMMIT`; the run column names the record in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 694 ps, slack >= 0 | slice +10.0 ps (sign-off); top +1.4 ps (flow); flat -2.2 ps on det_ outputs | S13, TF12, own-flat-timing |
| Hold at FF | slack >= 0 | slice +6.3 ps (sign-off); top +6.8 ps (flow) | S13, TF12 |
| Uncertainty, OCV | 20 ps setup, 8 ps hold, 5% | in every mode's constraints | S13 |
| Port budgets | rfft_ 280, map_ 310, det_ 380, axil_ 690 ps | in the top's constraints | TOP |
| Utilization in the slice | 63% | 63.1% | S13 |
| Channels between slices | at most 12 um | 10.2 um | TF12 |
| Layers | slice M1-M6, top M1-M7 | as specified, M8 and M9 for supplies only | S13, TF12 |
| SLVT share | at most 32% of cells | slice 14.1%, top 27.1% | S12, TF12 |
| Static IR drop | 3% (0.6% slice, 2.4% top) | slice 0.39% | S13 |
| Frame time ratio | at most 1.01 | 1.0036 at 32 x 32, 1.0004 at 128 x 128 | bench workload, full-frame |
| Farthest-bank latency | 12 cycles, equal for all banks | 12 for every engine and slice (RTL) | own-latency |
| Per-slice budgets, 8 placements | 416 ps outside share, 0 ps minimum | hold at SS misses by 1.8 to 4.2 ps in four placements | own-slice-budgets |
| Cells | about 310,000 | 325,238 synthesized at L = 4 | S1, T1 |

Open items, in short: the top's whole sign-off run, flat timing on three det_ outputs (-2.2 ps), the
budget hold minimum in four slice placements, and what the top's sign-off run lists in
[signoff/pending](signoff/pending).

## Use

The project needs the installed `signoff` command (the sign-off tool), the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and can be a link to a
cache folder.

| Command | What it does |
|---|---|
| `make test` | the CI test: lock, design, benches and mutants at both levels, the flow at full size through routing with its stage gates, early sign-off, equivalence, floorplan, scan and the own checks; closes with `N passed, N failed` |
| `make slice`, `make top-route` | the slice through routing and its views; the top through routing and GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff/` |
| `make signoff` | both levels rebuilt from clean, the sign-off command on each, and the own checks |
| `make full-frame` | the 128 x 128 frame through the top bench |

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | the top and slice testbenches and the macro models |
| model/ | the bit-exact reference model and the vector generator |
| tests/ | vectors (`cases/`) and the project's own checks (`own/`) |
| flow/ | constraints by mode and the layout scripts of each level |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records and recorded sign-off figures |
| tools/ | tool-specific scripts, options and versions |
