route-4: sign-off on the repaired layout
========================================

Layout from flow commit 24a4929 (RTL 820f087), built with ``make gds`` and judged by
``signoff run signoff/shp.toml -D build=FOLDER --record`` on a copy of the build folder. Its figures are in
``signoff.csv``.

What changed from route-3
-------------------------

- Synthesis runs the memory step without opt_mem_widen, so the grant table's flops keep their RTL names. The rtl
  check, which had reported 217 registers as different, passes.
- Routing extracts the layout as sign-off does, and the finish stage repairs setup, hold and design rules on those
  parasitics, then reroutes the 775 nets whose pins changed. Setup went from -1.042 ns (routed, before repair) to
  -0.115 ns, with 58 more hold buffers and no router marker.
- Global-route repair no longer runs inside an outer incremental session, which had stopped the stage with
  ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (148, 223) usage=65520 limit=3400``.
- Clock-tree registers more than 400 um from their leaf buffer get a buffer of their own (7). A first try at
  150 um added 147 buffers and raised the register skew at global route from 1.56 to 2.65 ns, and a try with
  ``repair_clock_nets -max_wire_length 200`` added 145 gate delay cells and 2.06 ns of skew on placement
  parasitics; both were dropped before routing.

Results
-------

=============================  ==========================================================
check                          route-4
=============================  ==========================================================
setup, func, slow              -0.115 ns, 8 endpoints, TNS -0.324 ns (wheel search loop)
setup, func, typical / fast    +1.865 / +2.677 ns
hold, func, slow / typ / fast  +0.060 / +0.059 / +0.011 ns
shift mode                     setup +2.238 ns, hold +0.011 ns
clocks                         pass (port skew, clock-pin slew at typical)
electrical                     6 SRAM pin slews (worst 0.769 ns), 3 nets over 300 fF
gatesim, rtl, equiv            pass
DRC, LVS                       DRC 0 violations (2,589 s); LVS pass
IR drop                        0.09% (VDD 1.11 mV, VSS 1.08 mV)
=============================  ==========================================================

The worst path starts at ``u_wheel.t_q[5]`` (clock at 2.83 ns) and ends at ``u_wheel.slot_rd_addr_q[2]`` (clock
at 2.60 ns), so 0.23 ns of the miss is clock skew. All 8 failing endpoints are address and enable registers of the
slot and link memories, fed by the one-cycle find-first. Its global-route congestion is in ``route4_congestion.txt``.
