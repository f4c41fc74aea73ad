.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

====================
Lapis-DPU run table
====================

Every run that decided something is listed below, with a record of its own where the record column
names one. Slack is at the SS corner in ps (hold at FF), TNS in ps, overflow is the global router's in
tracks, and area is the standard-cell area in um2. Figures are those of the last stage reached: for a
run that failed at global routing, slack is that of the clock tree stage before it. A dash marks a
figure that the stage does not produce.

======  =========  ==============  ========  =========  =========  ========  =====  ========  ==========================
Run     Level      Stage           WNS       TNS        Hold WNS   Overflow  DRC    Area      Record
======  =========  ==============  ========  =========  =========  ========  =====  ========  ==========================
S1      dpu_slice  synthesis       --        --         --         --        --     --        synth_lanes.rst (L = 4)
S2      dpu_slice  synthesis       --        --         --         --        --     --        synth_lanes.rst (L = 2)
T1      lapis_dpu  synthesis       --        --         --         --        --     --        synth_lanes.rst (L = 4)
T2      lapis_dpu  synthesis       --        --         --         --        --     --        synth_lanes.rst (L = 2)
S3      dpu_slice  placement       +10.6     0          -9.1       --        --     5,421     slice_1_synth_margin.rst
S4      dpu_slice  placement       +24.1     0          -8.2       --        --     5,421     slice_1_synth_margin.rst
S5      dpu_slice  clock tree      -418.0    -324,025   +0.1       --        --     6,160     slice_2_memory_clocks.rst
S6      dpu_slice  clock tree      -50.7     -1,910     +4.3       --        --     5,712     slice_2_memory_clocks.rst
S7      dpu_slice  global route    +5.3      0          +4.9       39,328    --     5,676     slice_3_scan_order.rst
S8      dpu_slice  global route    +1.3      0          +9.2       41,935    --     5,805     slice_3_scan_order.rst
S9      dpu_slice  global route    -4.2      -7         +9.8       1,561     --     5,662     slice_3_scan_order.rst
S10     dpu_slice  detailed route  --        --         --         1,514     12     5,662     slice_4_bank_gap.rst
S11     dpu_slice  detailed route  +21.7     0          +4.3       960       0      5,569     slice_5_routed.rst
S12     dpu_slice  detailed route  +20.6     0          +9.6       630       0      5,485     slice_5_routed.rst
TF1     lapis_dpu  clock tree      -259.3    -228,177   +2.1       --        --     14,264    top_1_clock_tree.rst
TF2     lapis_dpu  clock tree      -218.0    -112,229   +1.7       --        --     --        top_1_clock_tree.rst
TF3     lapis_dpu  global route    -218.0    -112,229   +1.7       411,632   --     --        top_2_spine_congestion.rst
TF4     lapis_dpu  clock tree      -301.2    -330,763   +1.3       696,149   --     14,898    top_2_spine_congestion.rst
TF5     lapis_dpu  placement       -118.6    -37,214    +5.4       47,647    --     --        top_2_spine_congestion.rst
TF6     lapis_dpu  placement       -100.4    -29,748    -5.5       7,443     --     13,037    top_2_spine_congestion.rst
TF7     lapis_dpu  placement       -214.8    -17,396    -4.6       --        --     13,505    top_3_port_registers.rst
TF8     lapis_dpu  clock tree      -292.3    -13,848    +0.8       --        --     13,932    top_3_port_registers.rst
TF9     lapis_dpu  clock tree      -102.8    -14,935    +1.0       --        --     13,937    top_3_port_registers.rst
TF10    lapis_dpu  global route    -13.2     -127       +3.4       1,308     --     14,547    top_4_routed.rst
TF11    lapis_dpu  detailed route  -15.8     -22        +6.8       1,308     0      14,547    top_4_routed.rst
TF12    lapis_dpu  detailed route  +1.4      0          +6.8       1,308     0      14,816    top_4_routed.rst
TF13    lapis_dpu  ECO             +1.4      0          +6.8       --        0      14,818    top_5_eco.rst
S13     dpu_slice  sign-off        +10.0     0          +6.3       --        0      5,485     slice_signoff.rst
TF14    lapis_dpu  detailed route  -21.2     -1,014     +6.1       --        0      --        top_6_rebuild.rst
TS1     lapis_dpu  sign-off        +5.2      0          +5.5       --        0      14,816    top_signoff.rst (TF12)
TS2     lapis_dpu  sign-off        --        --         --         --        --     --        top_signoff.rst (TF14, three checks)
S14     dpu_slice  sign-off        +10.0     0          +6.3       --        0      5,485     slice_signoff.rst
TC1     lapis_dpu  clock tree      --        --         --         --        --     --        top_7_clock_trunk.rst
TF15    lapis_dpu  detailed route  +1.8      0          +5.3       --        0      15,616    top_8_setup_closure.rst
TF16    lapis_dpu  detailed route  +1.8      0          +5.3       --        0      15,616    top_8_setup_closure.rst
TF17    lapis_dpu  ECO             +0.8      0          +5.1       --        0      --        top_8_setup_closure.rst
TS3     lapis_dpu  sign-off (ir)   --        --         --         --        --     --        top_9_power_grid.rst (TF14)
TI1-4   lapis_dpu  floorplan (ir)  --        --         --         --        --     --        top_9_power_grid.rst
TF18    lapis_dpu  ECO             +2.5      0          +5.4       --        0      14,806    top_9_power_grid.rst
TS4     lapis_dpu  sign-off        +5.7      0          -1.1       --        --     14,806    top_signoff.rst (TF18, stopped)
TF19    lapis_dpu  ECO             +2.5      0          +5.8       --        0      14,807    top_signoff.rst (TS4)
TS5     lapis_dpu  sign-off        +3.5      0          +1.9       --        --     14,807    top_signoff.rst (TF19, DRC running)
TF20    lapis_dpu  ECO             +2.0      0          +5.7       --        0      --        top_signoff.rst (trial, V6 cut pitch)
TF21    lapis_dpu  ECO             +2.5      0          +5.8       --        0      14,807    top_signoff.rst (TF19 route, V6 arrays)
TP1     lapis_dpu  placement       -52.8     -4,365     --         --        --     13,712    top_signoff.rst (trial, V6 at floorplan)
S15     dpu_slice  sign-off        +10.0     0          +6.3       --        0      5,485     slice_signoff.rst (S14 layout rebuilt)
TS6     lapis_dpu  sign-off        +3.5      0          +1.9       --        0      14,807    top_signoff.rst (TF21, SIGNOFF PASS)
R1      both       release         +3.5      0          +1.9       --        0      14,807    release_1_0.rst (e7837a9, 24 of 24)
TF22    lapis_dpu  ECO             +2.5      0          +5.8       --        0      14,805    top_7_clock_trunk.rst (lite_clk chain)
R2      both       release         +3.5      0          +1.9       --        0      14,805    release_1_1.rst (5d29e14, 24 of 24)
TF23    lapis_dpu  ECO             +1.2      0          +5.1       --        0      14,859    top_10_clock_balance.rst (a09876d)
TB1     lapis_dpu  detailed route  +2.5      0          +5.8       --        0      14,811    top_10_clock_balance.rst (ed4b58a, clock groups)
TF24    lapis_dpu  ECO             +0.5      0          +5.1       --        0      14,860    top_11_flat_reference.rst (86298b0)
TF25    lapis_dpu  ECO             +6.0      0          +4.5       --        0      14,859    top_11_flat_reference.rst (3186fde)
TQ1     lapis_dpu  sign-off        +6.8      0          +4.7       --        --     --        top_11_flat_reference.rst (TF25, three checks)
R3      both       release         +6.8      0          +4.7       --        0      14,859    release_1_2.rst (04f4d40, 24 of 24)
TS7     lapis_dpu  sign-off        +6.8      0          +4.7       --        0      14,859    release_1_2.rst (R3's build, --record, SIGNOFF PASS)
E0      dpu_slice  ECO             +10.0     0          +9.5       --        0      --        eco_1_magnitude.rst (313 cells, 28 registers resized)
E1      dpu_slice  ECO             +12.6     0          +9.5       --        0      5,509     eco_1_magnitude.rst (52bd7c6, 367 cells, none resized)
ES1     dpu_slice  sign-off        +10.7     0          +6.5       --        0      5,509     eco_1_magnitude.rst (E1, --record, SIGNOFF PASS)
ES2     lapis_dpu  sign-off        +6.8      0          +4.7       --        0      14,859    eco_1_magnitude.rst (E1's slice, --record, SIGNOFF PASS)
A1      dpu_slice  ECO             +11.5     0          +9.5       --        0      --        eco_1_magnitude.rst (flat port -0.1, not kept)
A2      dpu_slice  ECO             +11.5     0          +9.5       --        0      --        eco_1_magnitude.rst (flat port +3.2, not kept)
A3      dpu_slice  ECO             +9.6      0          +9.5       --        0      --        eco_1_magnitude.rst (flat port +2.5, not kept)
R4      both       release         --        --         --         --        --     --        release_1_3.rst (b22d987, stopped: memory)
R5      both       release         +6.8      0          +4.7       --        0      14,859    release_1_3.rst (e5253f1, 36 of 37, 1 listed)
C0      lapis_dpu  measurement     +6.0      0          +4.4       --        --     14,859    eco_2_clocks.rst (release 1.3 as built, gates fail)
CT1     lapis_dpu  ECO             +8.5      0          +4.1       --        0      --        eco_2_clocks.rst (73 hold buffers, not kept)
CT2     lapis_dpu  ECO             +8.5      0          +4.1       --        0      --        eco_2_clocks.rst (table -10.8 at FF, gate failed)
CT3     lapis_dpu  ECO             --        --         --         --        --     --        eco_2_clocks.rst (legalization stopped)
CT4     lapis_dpu  ECO             --        --         --         --        --     --        eco_2_clocks.rst (legalization stopped)
CT5     lapis_dpu  ECO             +8.5      0          +4.1       --        0      14,861    eco_2_clocks.rst (every gate passed)
C1      lapis_dpu  ECO             +8.5      0          +4.1       --        0      14,861    eco_2_clocks.rst (64d981a, 32 added, 31 resized)
CS1     lapis_dpu  sign-off        --        --         --         --        --     --        eco_2_clocks.rst (C1, ended with its machine)
R6      both       release         --        --         --         --        --     --        release_1_4.rst (35410e1, stopped: no record row)
CS2     lapis_dpu  sign-off        +6.5      0          +4.5       --        0      14,861    eco_2_clocks.rst (C1 rebuilt, --record, levels failed)
CS3     lapis_dpu  sign-off        --        --         --         --        --     --        eco_2_clocks.rst (power only, --record, 1,205.7 mW)
R7      both       release         +6.5      0          +4.5       --        0      14,861    release_1_4.rst (3394fbd, 42 of 42, budget steps empty)
SB1     lapis_dpu  own check       -1.8      --         0.0        --        --     --        release_1_4.rst (slices' budgets on R7's layouts, slice 1 listed)
C2      lapis_dpu  ECO             +8.5      0          +4.1       --        0      14,861    eco_2_clocks.rst (f5fdc90, budgets kept, 24 added, 33 resized)
CS4     lapis_dpu  sign-off        +6.6      0          +4.5       --        0      14,861    eco_2_clocks.rst (C2, --record, levels failed: slice GDS rewritten)
CS5     lapis_dpu  sign-off        --        --         --         --        --     --        eco_2_clocks.rst (dpu_slice_eco PASS, then power only, --record, 1,205.7 mW)
R8      both       release         +6.6      0          +4.5       --        0      14,861    release_1_4.rst (076e33d, 42 of 42)
W0      lapis_dpu  ECO             +8.2      0          +4.3       --        0      --        eco_3_response.rst (both bits, 87 added, not kept)
W1      lapis_dpu  ECO             +8.2      0          +4.3       --        0      14,864    eco_3_response.rst (111b523, bit 0, 48 added, 3 removed)
WS1     lapis_dpu  sign-off        +7.0      0          +4.5       --        0      14,864    eco_3_response.rst (W1, record had no row)
WS2     lapis_dpu  sign-off        +7.0      0          +4.5       --        --     14,864    eco_3_response.rst (--record, levels failed: slice GDS rewritten)
WS3     lapis_dpu  sign-off        --        --         --         --        --     --        eco_3_response.rst (dpu_slice_eco PASS, then levels and power, --record, 1,205.7 mW)
R9      both       release         --        --         --         --        --     --        release_1_5.rst (bdaec91, stopped during lapis_dpu_eco3's sign-off)
R10     both       release         +7.0      0          +4.5       --        0      14,864    release_1_5.rst (ae7b9a2, 44 of 44)
======  =========  ==============  ========  =========  =========  ========  =====  ========  ==========================
