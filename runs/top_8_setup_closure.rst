.. ============================================================================
.. top_8_setup_closure.rst : setup of the top at SS closed
.. ============================================================================

=====================================================
Runs TF15 to TF17: setup of the top at SS closed
=====================================================

1. Cause
========

Run TF14, the top as the committed flow rebuilt it, missed setup at SS by 21.2 ps (TNS -1.0 ns). The
paths fell into four groups, listed below with the worst slack of each at SS after routing.

======================================================  ========  ====================================
Group                                                   WNS (ps)  Cause
======================================================  ========  ====================================
``det_rsp_ready`` into the read port's skid registers   -21.2     five to six buffers on a port path,
                                                                  three of them hold buffers
Twiddle generator, partial-product sums                 -18.5     a 17-cell adder stage, FAx1 carries
Correction unit, complex multiplier partial sums        -13.7     the same adder structure
Spine port 0, last stage, into the hub's read register  -13.3     450 um from pair 1 to the hub
======================================================  ========  ====================================

A repair of TF14's routed database at high effort, with the routed repair's small gains allowed,
took the worst slack to -15.6 ps. Its report by register put the remaining misses down to clock
skew on the port paths (the capture register 96 ps earlier than the port's reference, 64 ps of it
the 5% derate on 640 ps of insertion delay on either side) and to buffers (88 to 101 ps on the
``det_rsp_ready`` paths). The hold slack at FF on those paths was 33.6 ps at ``valid_copy`` and
19.5 ps at ``det_rsp_data``, so part of the hold padding placed before routing was not needed once
the wires and the tree were real.

Run TF12 met +1.4 ps and TF14 missed by 21.2 ps with 5,800 more cells. Sign-off's RTL check on TF12
(run TS1) found that TF12 had been synthesised from the RTL of before the freeze, so the two runs
differ in the RTL (the two-stage reset pipeline and the path changes of the freeze commit) as well as
in the scripts that were being edited at the time. TF12's netlist and scripts were not kept, so the
share of each was not measured. Every layout since is rebuilt by make from a commit.

2. Fixes
========

- Every stage of the top runs at the layout tool's high effort, which adds setup repair and places
  again on new logic, and the route stage's repair on extracted parasitics also takes small gains.
  Both settings stand in the tool folder and are read by the top's setup; the slice keeps the
  settings of its signed-off run.
- The route stage writes route.odb, and a scripted ECO stage takes it to the final database. It
  finds the paths within 20 ps of missing setup at SS, takes off each hold buffer on them whose hold
  slack at FF, less its own FF delay and that of buffers already taken off the same path, stays at
  or above the flow's 5 ps hold margin, routes the touched nets again and repairs on the extracted
  wires. The 20 ps cover the later port reference of flat timing (section 3).
- The flow gate no longer judges hold before the clock tree, where clocks are ideal.

3. Results
==========

TF15 was a trial made while the route script was edited. TF16 is the committed flow at commit
abb8db8 (stages from TF15 reused where their inputs were unchanged), and TF17 is TF16's routed
database taken through the ECO stage of commit 4f3b323. Slack is from the flow's extraction;
flat figures come from ``make own-flat-timing`` and ``make own-slice-budgets``.

=======================================  ===================  ===========  ===========
Figure                                   TF14                 TF16         TF17
=======================================  ===================  ===========  ===========
Setup WNS / TNS at SS, top               -21.2 / -1,014 ps    +1.8 / 0     +0.8 / 0
Hold WNS at FF, top                      +6.1 ps              +5.3 ps      +5.1 ps
Cells (without taps)                     105,493              107,268      107,233
SLVT share                               19.4%                27.9%        27.9%
clk mean at the registers, SS            628 ps               673 ps       673 ps
Router violations                        0                    0            0
Flat setup WNS at SS, between registers  -18.5 ps             +3.4 ps      +22.2 ps
Flat setup WNS at SS, port paths         -12.0 ps             -13.8 ps     -14.8 ps
Flat hold WNS at FF                      -1.7 ps              +8.8 ps      +8.8 ps
Slice budgets, setup (worst)             -30.1 ps             +15.0 ps     +15.0 ps
Slice budgets, hold at SS (worst)        -12.1 ps             -23.6 ps     -23.6 ps
Top stage run time, floorplan to GDS     about 8 min          38 min       5 min (ECO)
=======================================  ===================  ===========  ===========

The high effort made the clock tree 45 ps later (the registers' mean), but the repairs more than
made up for it. The clock-tree stage is most of the 38 minutes.

4. What is still open
=====================

Flat port paths. The flat run counts the slices' registers into the mean clock arrival from which
the port budgets count, and its reference came 15.6 ps later than that of the top alone (707.2 ps
against 691.6 ps, late, at SS). The ``det_`` inputs sit between setup at SS under a 380 ps budget
and hold at FF under a 0 ps budget, with 5% derates on 673 ps (SS) and 418 ps (FF) of insertion
on both sides, and the hold buffers that the top's own hold check needs leave no room for the later
reference. The worst flat port path is ``det_req_addr[6]`` into ``u_read_port.req_addr_in[6]`` at
-14.8 ps, which the top alone meets at +0.8 ps.

Slice budgets, hold. The slices' own registers come 11 to 22 ps ahead of the top's at SS, so the
slices' outputs (``bank_rsp_data``, ``eng_req_data``, ``scan_out``) miss their 0 ps hold budget by
up to 23.6 ps at SS and 3.4 ps at FF, while flat hold through every slice pin is positive (25.7 ps
or more at FF). Moving every slice clock pin later was tried in the clock-tree stage (one delay
buffer, 22 to 23 ps at SS), but the slices' registers make up three quarters of the registers of
the flat design, so the flat port reference would move later by about as much, and it was not
taken. Delay at the top's capture pins of these outputs, measured per pin, is the fix that remains.
