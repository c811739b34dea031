Route-9: a clock gate for each group of its registers
=====================================================

Route-8 was signed off with 0.729 ns of register skew at the slow corner, against the 0.5 ns aimed at. Its
latest registers were the ten head registers of wheel slot 108, whose clock gate drove two groups 250 um apart
and took 0.555 ns where a gate beside its registers takes 0.2 ns. Route-9 is the same RTL and placement with the
clock tree stage copying such gates, and with two fixes that the first build of it needed.

Cause
-----

Before the trunk is built, the tree stage moves each clock gate to the centre of its registers. A gate whose
registers lie in two places then sits between them or with one of them, and the tree builder's first buffer under
it lands with the registers, so the gate drives a long wire. On route-8's placement, 12 of the 153 gates have
registers more than 150 um apart when registers within 100 um are grouped together (a script run on
``place.odb``)::

    u_wheel.g_head[108].u_icg.u_cell    10  groups (7 3)   box 132 x 242 um
    u_wheel.g_head[101].u_icg.u_cell    10  groups (6 4)   box 120 x 306 um
    u_fsp.u_icg_c4.u_cell              132  groups (75 31 16 5 2 2 1)  box 660 x 949 um
    u_fsp.u_icg_d_res.u_cell           107  groups (28 23 18 18 10 9 1)  box 930 x 1486 um

Fix
---

``flow/cts.tcl`` now groups the registers of every gate (two registers join one group when they lie within
100 um of each other on the same side of row M) and gives every group but the largest a copy of the gate, with
the same clock, enable and test enable, placed at the centre of its group. This replaces the copy across row M,
which the grouping covers. On route-8's placement it made 38 copies: 33 of 13 gates in ``shp_fsp`` and one each
for wheel slots 85, 100, 101, 106 and 108. ``eco/eco_diff.py`` reads a copy (``NAME_cloneN``) as the same state as
its gate, as it did the copies across row M.

Two more changes came out of the first build of that tree (a trial on route-8's ``place.odb``, stage by stage at
7 threads):

- The finish stage stopped in its first setup repair::

      0* | ... | -2.276 | -170.7 | -76.8 | 105 | u_fsp.u_icg_cap_cfg_aqm.u_cell/SCE
      [ERROR GRT-0013] Net net21239 is not present in FastRouteCore structures when trying to merge with net net22672

  The two nets are the scan enable tree of the clock gates (a fanout buffer between them), which the flow times at
  the functional clock while ``scan_en`` is free. Removing that buffer merges the two nets in the incremental
  global router, which fails. The finish, close and ECO setup repairs now run with ``-skip_buffer_removal``.
- After the skew stage one SRAM data input missed hold at the fast corner on the flow's extraction
  (``u_fsp.u_dfc.u_macro/B_DIN[22]``, -0.016 ns). It was the worst hold endpoint when the close stage's hold
  repair began (-0.018 ns on the finish stage's extraction), and the repair ended at +0.051 ns with four buffers,
  none of them on that path; why its own timing saw the endpoint mended was not traced. The skew stage now also
  takes every hold endpoint under 0.02 ns on the close stage's extraction and puts the smallest delay cell that
  brings it to 0.05 ns in front of it (here ``sg13g2_dlygate4sd2_1`` before the macro pin's input buffer,
  +0.076 ns on that extraction).

The trial
---------

Figures of the flow's own reports, slow corner unless stated. The first column is route-8's scripts (commit 618ce87)
built on this machine, which gave the same final clock table as route-8's release build.

=====================================  =============================  =============================
figure                                 route-8 scripts                trial
=====================================  =============================  =============================
clock gate copies                      4 (across row M)               38
gate delay cells, balance cells        341, 19                        132, 21
hold buffers after the tree            302                            284
register skew, tree (placement RC)     0.397 ns                       0.391 ns
register skew, global route            0.558 ns                       0.387 ns
setup WNS, global route                0.000                          -0.065 ns
setup WNS, route / finish              -0.502 / -0.185 ns             -2.022 / -0.491 ns
skew stage                             3 delay cells                  1 delay cell, 1 hold cell
setup WNS, final                       +0.085 ns                      +0.037 ns
hold WNS, final, slow / fast           +0.122 / +0.043 ns             +0.808 / +0.050 ns
register skew, final                   0.729 ns (1.961 to 2.690)      0.415 ns (1.963 to 2.378)
SRAM lead, slow / fast                 0.601 / 0.233 ns               0.611 / 0.235 ns
worst SRAM input slew                  0.146 ns                       0.140 ns
=====================================  =============================  =============================

Slot 108's head registers now arrive at 2.244 to 2.338 ns. The latest registers are the head groups of slots
97, 103 and 104 (2.361 to 2.378 ns), whose gates are not copied, and the earliest are leaves of the band S
sub-roots (``u_hl.wr_ptr[2]``, 1.963 ns). The worst setup path after the skew stage runs from ``u_wheel.t_q[0]``
to ``u_wheel.n_slot_q[0]`` (+0.037 ns), which took no delay cell, since its launched paths had 0.073 ns left
with one. At route the trial's worst path had one net of 0.175 pF on an ``sg13g2_a221oi_1`` (200 um between
``_42103_`` and ``_42115_``, which route-8's repair had buffered); the finish stage's worst came from a weak
fanout buffer on ``u_fsp.c4_len[9]`` into the bucket's carry-save adder. Both were repaired by the close stage.

The ECO on the new base
-----------------------

The ECO's scripts were tried on the trial's final database (4 threads, as in ``make eco``) before the sign-off
build reached them, and needed two changes:

- The second round's setup repair stopped on the lane E valid path::

      [WARNING RSZ-0075] makeBufferedNet failed for driver _38232_/Y
      [ERROR RSZ-0074] Failed to build tree from global routes for pin '_38716_/Y' and net '_02586_' at grid (860400, 1018800): found route to 1 pins, expected 2

  Holding the named net made the next run stop on a pin swap on it (ODB-0372), and a fresh global route of every
  net first gave the same RSZ-0074. The ECO's setup repairs now run again without rebuffering when this
  happens, keeping what the first run did (``flow/eco_hold.tcl``). That run ended at -0.225 ns after routing.
- The cause of that miss was the patch itself. The patch's inverter of the search enable read the inverted net
  at its driver, ``_38232_`` (``sg13g2_o21ai_1``), whose only load is a buffer 450 um away. The spare inverter
  150 um beyond it made that net 0.123 pF, with 1.85 ns of slew and 1.51 ns of delay. ``eco/eco_patch.py`` now
  reads an inverted control net from its strongest buffered copy (here ``net12183``, after ``place12183``,
  ``sg13g2_buf_2``). The builder's comparison with the new synthesis still found no sink that differs.

With both, the first round ended at -0.117 ns (was -0.225 ns) and the second repaired without a stop, to
+0.059 ns on the flow's extraction (``ins_d_offset[1]`` to ``u_wheel.link_rd_addr_q[6]``), hold +0.053 ns at the
fast corner, with 30 cells added, 101 moved and 22 resized by the flow's count (153 against 200).

Release run
-----------

Route-9 was built and judged by one ``make signoff`` in a clean checkout of commit 597eb0f with an empty
``build/`` at 7 threads. Its checkout was moved forward to f46a12a while it ran, before the skew stage and before
the ECO step began; the commits in between change the skew stage's comments, the ECO's scripts and records. Its
final DEF equals the trial's but for the header lines. ``make signoff`` ended with ``13 passed, 0 open, 0
failed``: SIGNOFF PASS for ``shp`` (28 checks) and ``shp_eco`` (29 checks), and every own check passed (scan flush
of both revisions, four-state run, floorplan, reset fan-out, utilization, clock report, antenna, ECO check).
Its figures were committed in ``runs/signoff.csv`` at bd92ad9, where every stage's content stamp of the build was
computed again and none changed. ``signoff run signoff/shp.toml --release`` and ``signoff run signoff/shp_eco.toml
--release`` (7 cores each) then ran on the same build at bd92ad9 and gave SIGNOFF PASS (29 and 30 checks, the
16 and 17 recorded figures within 2%). Release 1.1 is commit bd92ad9.

============================  ============  ==================================================
step                          time (UTC)    result
============================  ============  ==================================================
layout, views                 16:15-18:30   pass
ECO, ECO views                18:30-19:22   pass
sign-off, base and ECO        19:22-20:14   SIGNOFF PASS shp (28 checks), shp_eco (29 checks)
own checks                    19:22-19:44   pass
release, base and ECO         20:28-20:46   SIGNOFF PASS shp (29 checks), shp_eco (30 checks)
============================  ============  ==================================================

========================================  ================  ================
figure (sign-off, slow corner unless      route-8           route-9
stated)
========================================  ================  ================
setup WNS, func, slow / typical / fast    +0.085 / +2.011   +0.037 / +1.990
                                          / +2.792          / +2.789
hold WNS, func, slow / typical / fast     +0.122 / +0.102   +0.170 / +0.088
                                          / +0.049          / +0.046
shift, setup slow / hold fast             +2.393 / +0.049   +1.633 / +0.046
clock skew, mean insertion                0.694, 2.050 ns   0.396, 2.061 ns
port skew, clock slew                     0.159 ns, 120 ps  0.169 ns, 109 ps
register skew (flow, routed)              0.729 ns          0.415 ns
hold buffers (make utilization)           399               425
worst SRAM input slew (flow)              0.146 ns          0.140 ns
SRAM lead, slow / fast (flow)             0.601 / 0.233     0.611 / 0.235
static IR drop, worst rail                0.06%, 0.69 mV    0.07%, 0.82 mV
power, sustained workload, typical        68.07 mW          68.08 mW
DRC, LVS                                  0, clean          0, clean
utilization (plan's definition)           54.8%             54.9%
stricter antenna run, worst ratio         none marked       200.1 (2 shapes)
========================================  ================  ================

The base's worst setup path is ``u_wheel.t_q[0]`` to ``u_wheel.n_slot_q[0]`` (+0.037 ns). The shift setup figure
fell from +2.393 ns. Its path, read in the sign-off report of the shift mode at the slow corner, is no clocked
path: it is the recovery check of ``rst_n``, which scan mode passes around the synchronizer to every register's
reset pin, bounded by the shift SDC's 20 ns maximum delay after 8 ns of input delay. The pin's input buffer
(``sg13g2_buf_1``) drives 244 fF with 1.54 ns of slew, and the reset reaches ``u_regs.grants[26]`` through the
bypass gate and nine further ``sg13g2_buf_1`` fanout buffers::

     4  243.8799    1.5369    1.1235   11.2932 ^ input21129/X (sg13g2_buf_1)
    11  155.6312    0.9847    1.0035   15.0288 ^ fanout22832/X (sg13g2_buf_1)
                    0.2871    0.0030   18.0637 ^ u_regs.grants[26]_reg/RESET_B (sg13g2_sdfrbpq_1)
                             -0.3037   19.6963   library recovery time
                                        1.6325   slack (MET)

The flow repairs this tree for slew and capacitance only, since its SDC leaves ``scan_mode`` free and times the
functional mode, where the synchronizer stands in front of the registers. OpenSTA on each layout's final database with
the flow's slow extraction and the shift SDC gives the same path at +2.392 ns for route-8 (built on this machine
from its scripts) and +1.631 ns for route-9. The difference is one buffer: in route-9 a fanout repair put
``fanout22846`` (``sg13g2_buf_1``, 0.721 ns) in series between the input buffer and the bypass gate. The path keeps
1.6 ns, and the flow was not changed for it.

========================================  ================  ================
ECO figure (sign-off)                     eco-8             eco-9
========================================  ================  ================
setup WNS, func, slow / typical / fast    +0.056 / +2.011   +0.059 / +1.990
                                          / +2.792          / +2.789
hold WNS, func, slow / typical / fast     +0.122 / +0.097   +0.170 / +0.088
                                          / +0.049          / +0.046
shift, setup slow / hold fast             +2.385 / +0.049   +1.626 / +0.046
cells added, moved, resized (sum)         19, 62, 12 (93)   25, 101, 22 (148)
cells removed                             1                 2
coverage, lines / branches                98.0% / 97.6%     98.0% / 97.6%
mutants, all / control                    27 of 30, 20/20   27 of 30, 20/20
========================================  ================  ================

The ECO's worst setup path runs from ``ins_d_offset[1]`` to ``u_wheel.link_rd_addr_q[6]``. The flow's own count
is 30 added, 101 moved and 22 resized (153). The 5 cells between the two counts are the antenna diodes
(``sg13g2_antennanp``) that the ECO's antenna repair added. The flow counts every cell but fill, and sign-off's
frozen check leaves the diodes out with the fill: its start and final instance lists (``frozen/start.txt`` and
``final.txt`` of the ECO's sign-off folder) differ by 191 added names, of which 161 are fill cells, 5 diodes and
25 buffers and delay cells.

Search-loop clock arrival
-------------------------

The clock tree was built so that the registers of the wheel's search loop hang off one sub-root, and the aim was
that launch and capture in the loop arrive within about 50 ps. ``make loop-clock`` (``flow/loop_clock.tcl``,
written after this build) gives the late arrival at every loop register by group, on the close stage's database
and extraction and on the final one. It was run on this build and on the release 1.2 build, with identical
reports (``runs/route9_loop_clock.txt``). Before the skew stage, at the slow corner:

==================  =====  ==============  =====  ==============
group               count  min to max, ns  mean   5% to 95%, ns
==================  =====  ==============  =====  ==============
service slot T      7      2.165 - 2.186   2.183  2.165 - 2.186
next slot           10     2.124 - 2.187   2.164  2.124 - 2.187
slot T entry        35     2.119 - 2.146   2.137  2.120 - 2.145
occupancy, single   256    1.992 - 2.187   2.161  2.125 - 2.181
read addresses      20     2.124 - 2.187   2.150  2.124 - 2.187
loop, all of these  328    1.992 - 2.187   2.158  2.124 - 2.184
slot heads (gated)  1280   2.159 - 2.378   2.211  2.166 - 2.336
==================  =====  ==============  =====  ==============

327 of the 328 loop registers arrive within 68 ps (2.119 to 2.187 ns), and at the fast corner the same registers lie within 35 ps. The
one stray is ``u_wheel.occ_q[20]``, at 1.992 ns: the tree builder hung its clock pin on the level-4 net
``clknet_4_15__leaf_clk_tap_wheel`` beside four leaf buffers instead of on a leaf, so it skips one buffer and
arrives 0.166 ns early. That costs setup only on paths into slot 20's occupancy bit, which are not among the
worst. After the skew stage the loop spans 1.992 to 2.351 ns, because ``u_wheel.link_rd_addr_q[3]`` took a delay
cell as useful skew (+0.19 ns), as the skew stage intends.

Not checked here
----------------

The trial's later stages were run from a copy of the flow, once (finish ran twice, the first stopping on
GRT-0013). Why the resizer cannot follow the global route of ``_02586_`` to both of its loads was not traced.
