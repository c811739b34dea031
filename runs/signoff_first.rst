First full sign-off runs
========================

The complete ``signoff run signoff/shp.toml`` ran first on the layout route-2 and, for the timing, structure and
crossing checks only, on route-3 (both in ``runs.rst``). Each was a copy of the flow's build folder judged with
``-D build=FOLDER``. This record gives what failed, why, and what changed in the flow.

route-2: every check
--------------------

Layout from flow commit cc3d1ab (RTL 820f087), judged at commit cc3d1ab plus the crossing entries not yet written.
Verdict ``SIGNOFF FAIL``, 21 checks passed: lock, design, size, bench, placement, equiv, antenna, coverage (98.8%
of lines, 97.7% of branches), grid, parasitics, corners, constrained, sdc, exceptions, power (55.7 mW), macros,
ir (0.117%, 1.41 mV), routing (0 router markers), lvs, drc (0 violations, 2,467 s) and goals (500 decisions per
1,000 cycles).

Failures, with the tool's lines, the cause and the fix:

- structure: 5 constant outputs (``gnt_data[31:27]``) and 25 unread inputs (``enq_data[47:27]``,
  ``hl_data[31:28]``). These are the reserved bits of the port formats, now listed under ``[[allow]]`` with the
  interface's reason.
- crossings: "224 crossings with no [[crossing]] entry". Entries were written for the handshake synchronizers, the
  held frame and read data, and both resets.
- gatesim: "MISMATCH at 20.000 ns: rclk line 0: ring_out_valid expected 0 got 1" from seed2, seed3 and all ones.
  The bench judged outputs before the reset had acted. It now waits for the synchronized reset of each domain.
- rtl: "217 of 5165 registers' next states differ from the RTL", for example ``u_gnt.entry_flow[1][0]``. Yosys's
  opt_mem_widen had merged the grant table's words, so flops carried the names of other RTL bits. Synthesis now
  runs the memory step without it.
- slack: setup -0.525 ns (``u_wheel.t_q[2]`` to ``link_rd_addr_q[6]``, 37 endpoints) and hold -0.0105 ns at
  ``u_bkt_p`` pin ``B_DIN[16]``, both at the slow corner. The flow had extracted with the platform's rules and with
  via resistances ten times too low, and saw -0.011 and -0.065 ns. Its extraction now matches sign-off's
  (flow/extract.tcl).
- clocks: port skew 0.763 ns (at most 0.5) at ``u_gnt.skid[2][25]``, and clock slew of 610 ps at the typical
  corner (at most 150). Register skew was 1.38 ns, from gated branches and tree buffers 100 um apart; see route-3.
- electrical: SRAM output pins up to 111 fF (at most 64) and ``u_hlen`` address slew 0.79 ns (at most 0.595).
  Capture registers stood up to 480 um from their SRAM pin; they are now placed beside it.
- record: no row for shp in runs/signoff.csv, which a run with ``--record`` writes.

The sign-off extraction and the flow's new one agree: on route-2, flow/extract.tcl gave -0.5247 ns setup and
-0.0105 ns hold at the slow corner, against the tool's -0.52465 and -0.010506.

route-3: timing, clocks, structure and crossings
------------------------------------------------

Layout from flow commit ac93457 (read capture beside the SRAM pins, tree buffers 250 um apart, 22 delay cells in
front of early clock gates). Structure and crossings pass. Port skew passes, and hold passes at every corner
(+0.038 ns at the slow corner). Still failing:

- setup -0.523 ns at the slow corner, all in the wheel's search loop (``u_wheel.t_q[5]`` to
  ``slot_rd_addr_q[0]``, 38 endpoints). The path has 0.27 ns of clock skew against it and several weak gates
  driving 40 to 50 fF (``a221oi_1``, 0.94 ns). The flow had repaired it on its own extraction, which read
  -0.009 ns;
- clock slew of 518 ps at the typical corner on five registers of one leaf of ``u_fsp.gclk_d_res``, whose
  cluster took ``u_fsp.d_res_flow[4]`` 600 um from the other six registers, so that the net runs round row M
  (0.41 pF of wire);
- slew at ``u_hlen`` data and address pins up to 0.70 ns (at most 0.595) and 362 fF on
  ``cfg_req_wdata[30]_reg/Q`` (at most 300), both under-estimated by the flow's extraction too.

The next layout repairs on the sign-off extraction and buffers clock-tree registers far from their leaf.
