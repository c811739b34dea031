Route-6: clock tree from the floorplan, SRAM input buffers, row M gaps
======================================================================

Route-6 is the layout of commit 1c0483b, built by ``make gds views`` in a clean checkout with an empty ``build/``
at 7 threads. It is the first layout of the RTL that waits for reset in its checks (commit 867d4cc), whose
netlist has 37,926 cells against route-5's 38,115: signals read only by the checks are gone from synthesis.

Clock tree
----------

Route-5's tree left 1.56 ns of register skew at the slow corner after routing, 2.07 ns at global route, and its
worst path had its launch clocked 0.25 ns after its capture. The arrivals showed why: the median registers sat
within 0.3 ns, and the tails were gated branches (up to 0.75 ns late, the head registers of the wheel among them)
and leaves whose branches crossed a macro row. The tree is now built from the floorplan (Plan of the shaper,
section Clock trees): a trunk to seven sub-roots that each serve one region, clock gates moved to their registers
and cloned across row M, three balancing steps by delay cells, and clock nets on Metal4 and Metal5.

=====================================  ============  ============  ===========
clk at the slow corner                 route-5       route-6       goal
=====================================  ============  ============  ===========
register skew after the tree (ns)      0.973         0.397
register skew at global route (ns)     2.074         0.558
register skew after routing (ns)       1.560         0.729         under 0.5
mean register insertion, routed (ns)   2.944         2.153
SRAM spread after routing (ns)         0.855         0.114
SRAM lead, slow / fast (ns)            0.52 / 0.22   0.60 / 0.23   about 0.6
hold buffers in the final layout       1,730         399           half
=====================================  ============  ============  ===========

Figures from ``runs/route6_clock.txt`` (flow/clock_report.tcl) and ``make utilization``. The skew after routing
misses its goal: the median registers lie within 0.2 ns, and the tail (up to 2.69 ns against a mean of 2.15) is a
few branches that routing made longer than the placement estimate that balanced them. The wheel's search loop
hangs off one sub-root: on its worst path launch and capture differ by 0.24 ns with the derates, of which
0.16 ns comes back as reconvergence credit, so 0.08 ns of clock is against it (0.25 ns on route-5), and the rest of
its miss is logic depth. Half the hold buffers went, and more than three
quarters.

SRAM inputs
-----------

Every SRAM input with a logic driver (607 pins) is driven by a buffer beside its pin, placed in the place stage,
with a dont_touch net to the pin. The worst SRAM input slew of route-6 at the slow corner is 0.146 ns
(``u_fsp.u_occ_l.u_macro/A_ADDR[6]``, close stage's report) against the macros' 0.595 ns; route-5 had one pin at
0.604 ns after its close stage and route-4 six (worst 0.769 ns).

Row M
-----

The first build of these scripts (commit ea40242, row M's macros 20 um apart) met setup at global route after
repair, then read -1.25 ns once the repaired cells were legalized and rerouted, and -1.33 ns after detailed
routing. Its worst path ran through an inverter driving 0.46 pF::

    6    0.457    2.866    1.972    4.435 ^ _43737_/Y (sg13g2_inv_1)

That net joins a driver below row M to two gates above it. Metal5, the only signal layer over a macro, runs
east-west, so a net between bands S and N must pass between row M's macros or round the row's ends; the router
took this one round the east end. Of the 159 nets that cross row M, 156 had routes whose extent exceeded their
pins' by more than 300 um, up to 3.4 mm. The gaps are now 100 um with soft placement blockages (commit 2643742).
The same netlist then met setup at global route after repair (0.000 ns, against -1.25) and the crossing nets use
the gaps (see the layout picture).

=====================================  ==============  ==============
stage, setup at the slow corner (ns)   20 um gaps      100 um gaps
=====================================  ==============  ==============
placement                              -0.248          -0.060
global route, first                    -1.858          -0.977
global route, after repair             -1.252          0.000
detailed route                         -1.334          -0.502
finish                                 -0.129          -0.185
close (flow's extraction)              0.000 (1)       -0.150
=====================================  ==============  ==============

(1) Its close stage read a SPEF that had dropped the nine sub-root nets, which the tree stage named like their
buffers; the close stage now renames such nets (commit 1c0483b), and route-6's figures come from that version.
The 20 um build was not judged by sign-off.

Sign-off
--------

``signoff run signoff/shp.toml --record`` on the clean checkout's build (12 jobs, 70 minutes, DRC the longest at
50 minutes) passed 27 checks. Slack is open on one endpoint, and electrical failed only because the pending row
for route-5's SRAM slew no longer had anything under it; that row is removed.

::

    OPEN  slack  fail setup/func/slow_1p08V_125C: -0.15042 ns (at least 0),
                 u_wheel.t_q[2]_reg/Q to u_wheel.link_rd_addr_q[3]_reg/D; 1 of 11117 endpoints miss
    FAIL  electrical  fail pending/slew/*: nothing fails under the pending row shp:electrical:slew/*

========================================  ========================  ========================
sign-off figure                           route-5                   route-6
========================================  ========================  ========================
setup, func, slow (ns)                    -0.065 (3 endpoints)      -0.150 (1 endpoint)
setup, func, typical, fast (ns)           +1.928, +2.716            +2.012, +2.792
hold, func, slow, typical, fast (ns)      +0.053, +0.055, +0.039    +0.122, +0.101, +0.049
setup shift slow, hold shift fast (ns)    +1.994, +0.039            +2.394, +0.049
clock skew, insertion, slow (ns)          1.486, 2.804              0.694, 2.050
clock slew (ps)                           147.9                     120
port skew (ns)                            0.332                     0.158
IR drop, worst rail                       0.11%                     0.06%
power, workload window (mW)               81.5 (old window)         68.1 (sustained)
DRC, LVS                                  0, clean                  0, clean
========================================  ========================  ========================

The project's own checks on the same build all pass: scan flush of the nine chains, the four-state run, the
floorplan and scan check (52.1% at the start), the raw-reset fan-out, utilization (54.8%), the clock report and the
stricter antenna run (no gate marked).

Not checked
-----------

The ECO revision could not be built on route-6 (``runs/eco.rst``). The skew goal of 0.5 ns and the wheel loop's
setup were missed on this one layout, and no region for the wheel's cells was tried. The failing endpoint
(``u_wheel.link_rd_addr_q[3]``) has 0.45 ns of hold slack and its output 7.58 ns of setup slack on the sign-off
extraction, so a delay cell on its clock pin would cover it. A useful-skew step inside the close stage was tried on
a copy of this build: on the close stage's own estimates the endpoint was not under its margin, so it changed
nothing, and it was not kept. A step on the final extraction after the close stage is the next attempt.
