.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

====================
Lapis-DPU run table
====================

Every run that decided something is listed below, with a record of its own where the record column
names one. Slack is at the SS corner in ps (hold at FF), overflow is the global router's, and area is
the standard-cell area in um2. A dash marks a figure that the stage does not produce.

======  =========  ===========  ========  =========  =========  ========  =====  ========  ==========================
Run     Level      Stage        WNS       TNS        Hold WNS   Overflow  DRC    Area      Record
======  =========  ===========  ========  =========  =========  ========  =====  ========  ==========================
S1      dpu_slice  synthesis    --        --         --         --        --     --        synth_lanes.rst (L = 4)
S2      dpu_slice  synthesis    --        --         --         --        --     --        synth_lanes.rst (L = 2)
T1      lapis_dpu  synthesis    --        --         --         --        --     --        synth_lanes.rst (L = 4)
T2      lapis_dpu  synthesis    --        --         --         --        --     --        synth_lanes.rst (L = 2)
======  =========  ===========  ========  =========  =========  ========  =====  ========  ==========================
