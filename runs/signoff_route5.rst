route-5: closing round after routing
====================================

Layout from flow commit 9781b88 (RTL 820f087),
built in a fresh build folder with ``make close gds`` at 8 threads and judged by
``signoff run signoff/shp.toml -D build=FOLDER --record``. Its figures are in ``signoff.csv``.

What changed from route-4
-------------------------

The stages up to routing are route-4's scripts. Rebuilt from them, the clock-tree database came out different
(``DPL-0020 Mirrored 21316 instances`` against 21317, with the same reports) and global route differed from
there on: -0.057 ns against -0.129 ns after its repair, 901 hold buffers against 1,038. Runs at 8 threads
therefore do not repeat exactly.

A close stage now follows the finish stage. It repairs once more on the finish stage's own extraction, with 15%
slew and capacitance margins and a 0.08 ns setup margin, and routes the changed nets again. Four trials decided
its form:

=====================================================  ==========================================================
trial                                                  outcome
=====================================================  ==========================================================
estimates from global routing, as in the finish stage  ``[ERROR RSZ-0074] Failed to build tree from global routes
                                                       for pin 'place11052/X' ... found route to 4 pins,
                                                       expected 5``: the finish stage's guides miss moved pins
estimates from placement                               -0.696 ns (flow extraction): repair_design split four
                                                       nets whose fanout of 9 to 12 counts antenna diodes, with
                                                       a sg13g2_buf_1 on 0.22 pF in the search loop
diode-only fanout nets held dont_touch during          flow +0.014 ns, no slew violation; sign-off found 15 nets
repair_design                                          of repair buffers open (routing, LVS, parasitics) and
                                                       ``u_link`` A_DOUT[0] at 65.8 fF against 64
repair inside one incremental global route, SRAM       see below
outputs with nets over 150 um buffered
=====================================================  ==========================================================

Sign-off itself counts antenna diodes as capacitance and not as fanout, so the held nets are within its limits.

Results
-------

=============================  ==========================================================
check                          route-5
=============================  ==========================================================
setup, func, slow              -0.065 ns, 3 endpoints, TNS -0.082 ns (wheel search loop)
setup, func, typical / fast    +1.928 / +2.716 ns
hold, func, slow / typ / fast  +0.053 / +0.055 / +0.039 ns
shift mode                     setup +1.994 ns slow, hold +0.039 ns fast
electrical                     one SRAM pin slew, u_hlen A_ADDR[4] 0.604 ns (limit 0.595)
routing, parasitics, LVS       pass (15 open nets in the trial before)
DRC                            0 violations (2,693 s)
IR drop                        0.11% VDD (1.36 mV), 0.10% VSS (1.24 mV)
power                          81.5 mW over the workload window
=============================  ==========================================================

Sign-off passed 27 checks; slack and electrical stay open. The worst path runs from ``u_wheel.t_q[2]`` (clock at
2.86 ns) to ``u_wheel.slot_rd_addr_q[2]`` (clock at 2.61 ns). The per-corner worst paths are in
``route5_signoff_paths.txt``, and the clock arrival in ``route5_clock.txt``. Scan flush, utilization (55.1%), floorplan check and reset fan-out check pass on this
layout; the SRAM clock lead came out 0.52 ns at the slow corner.
