# Lapis-DPU

Lapis-DPU is the Doppler processor of a corner-radar SoC. It takes 16+16-bit range-FFT samples from a
four-receiver front end that hops each chirp's start frequency and start time, removes the hop-induced
range-Doppler coupling, stores a 256 x 128 x 4 cube in 128 SRAM banks, and runs a nonuniform slow-time
DFT on eight slice engines in lockstep, four complex MAC lanes each. The results replace the samples in
the cube for the angle DSP's read port, and a log-magnitude map summed over the receivers leaves on a
32-bit stream. It is built in ASAP7 for 1.44 GHz at SS, 0.63 V, 100 C, as one hardened slice
(`dpu_slice`) placed eight times around the spine of the top (`lapis_dpu`).

![Routed lapis_dpu](doc/images/lapis_dpu.png)

The routed top (run TF14, from the committed flow, by `make doc-pictures`): four slices north of the spine and four mirrored south, the spine's logic
and routing between them, the keep-out of the process and temperature monitor (dark square) between the
first and second pairs, and the chirp table at the centre.

## Status

The design is not signed off. The slice gives SIGNOFF PASS (run S13). The top is routed; its first whole
sign-off run (TS1, on the layout of run TF12) is recorded in [runs/top_signoff.rst](runs/top_signoff.rst),
and the committed flow rebuilds the top at -21.2 ps setup at SS (run TF14), which is open. The RTL is
frozen at commit d2b416a; a later RTL change needs a reason from a report, a review or a failing test.
Every open item stands in [signoff/pending](signoff/pending) with its figure.

The figures below come from commit 0a39993; the run column names the record in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 694 ps, slack >= 0 | slice +10.0 ps (sign-off); top -21.2 ps (flow), flat -18.5 ps | S13, TF14, own-flat-timing |
| Hold at FF | slack >= 0 | slice +6.3 ps (sign-off); top +6.1 ps (flow) | S13, TF14 |
| Uncertainty, OCV | 20 ps setup, 8 ps hold, 5% | in every mode's constraints, accepted by the sdc check | S13, TS1 |
| Port budgets | rfft_ 280, map_ 310, det_ 380, axil_ 690 ps | in the top's constraints; det_rsp_ready misses by 21 ps | TF14 |
| Utilization in the slice | 63% | 63.1% | S13 |
| Channels between slices | at most 12 um | 10.2 um | TF14 |
| Layers | slice M1-M6, top M1-M7 | as specified, M8 and M9 for supplies only | S13, TF14 |
| SLVT share | at most 32% of cells | slice 14.1%, top 19.4% | S13, TF14 |
| Static IR drop | 3% (0.6% slice, 2.4% top) | slice 0.39%; top 3.68% on VSS | S13, TS1 |
| Frame time ratio | at most 1.01 | 1.0036 at 32 x 32, 1.0004 at 128 x 128 | bench workload, full-frame |
| Farthest-bank latency | 12 cycles, equal for all banks | 12 for every engine and slice, RTL and routed netlists | own-latency |
| Per-slice budgets, 8 placements | 416 ps outside share, 0 ps minimum | misses in u_slice_1, 2 and 7 (up to 30 ps) | own-slice-budgets |
| Cells | about 310,000 | 325,238 synthesized at L = 4 | S1, T1 |

Open items, in short: the routed top's setup slack at SS (-21.2 ps), the top's static IR drop on VSS
(3.68% against its 2.4% share), flat timing and the slice budgets that follow from the top's slack,
and the remaining items of the top's sign-off run in [signoff/pending](signoff/pending). The scripted
ECO stage (`make top-eco`, run TF13) cleared the flat misses of the earlier layout TF12 and is not yet
adapted to TF14.

## Use

The project needs the installed `signoff` command (the sign-off tool), the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and can be a link to a
cache folder.

| Command | What it does |
|---|---|
| `make test` | the CI test: lock, design, benches and mutants at both levels, the flow at full size through routing with its stage gates, early sign-off, equivalence, floorplan, scan and the own checks, in lanes side by side on about 15 threads; lists the steps in `build/ci/results.txt` and closes with `N passed, N failed` |
| `make slice`, `make top-route` | the slice through routing and its views; the top through routing and GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff/` |
| `make own-handoff` | the hand-off views read back as the SoC team reads them ([tests/own/README.rst](tests/own/README.rst), section 6) |
| `make signoff` | both levels rebuilt from clean, the sign-off command on each, and the own checks |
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
