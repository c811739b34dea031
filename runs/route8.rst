Route-8: the skew stage on near misses, and the release run
===========================================================

Route-8 is route-7's layout with the skew stage taking every register under its setup margin, not only those that
fail. It was built and judged by one ``make signoff`` in a clean checkout of commit ac5829a with an empty
``build/`` at 7 threads, and the release runs followed on the same build.

Near misses
-----------

Route-7 passed sign-off with 0.6 ps of setup at the slow corner on ``u_wheel.en_a[3]``, in the wheel's search
loop, because the skew stage looked only at failing endpoints. It now takes every register whose slow-corner
slack on the close stage's extraction is under the 0.05 ns that it keeps. On route-7's close database (a trial
at 4 threads) it read::

    under margin u_wheel.link_rd_addr_q[3]_reg/D -0.151
    under margin u_wheel.en_a[3]_reg/D 0.000
    under margin u_wheel.en_a[27]_reg/D 0.043
    u_wheel.en_a[27]_reg: setup 0.043, hold 0.261, launch 2.812
      sg13g2_dlygate4sd1_1: setup 0.228, hold 0.177, launch 2.609
    u_wheel.en_a[3]_reg: setup 0.000, hold 0.235, launch 3.134
      sg13g2_dlygate4sd1_1: setup 0.185, hold 0.151, launch 2.928

Both enable registers took the smallest delay gate, and ``link_rd_addr_q[3]`` took the same gate as on route-7.
Three nets were routed again with no router marker. On the flow's final extraction the slow-corner setup WNS rose
from +0.001 to +0.085 ns (now ``u_wheel.slot_rd_addr_q[1]``), and hold stayed at +0.122 ns slow and +0.043 ns
fast. The register skew stayed at 0.729 ns, since the delayed registers lie inside the spread.

The ECO on that trial base met setup and hold on its own extraction after the second round, and sign-off's
``equiv`` and ``frozen`` checks passed on it. Its patch rewired 7 pins of the entry's ``ins_zero`` view where
eco-7 rewired 13, although the two base netlists differ only in the delay cells, their clock nets and fillers.
Run again on the same inputs with ``PYTHONHASHSEED`` set to 1 and to 2, the patch builder gave 7 and 16 rewired
pins (215 and 224 connections, one and two cells removed): it walks sets of net and cell names, whose order
follows Python's string hash, which is drawn afresh for every run. Every one of these patches passed the
builder's comparison with the new synthesis, but the ECO did not repeat. ``make eco`` now runs the builder with
the seed fixed at 0, and the seed is part of the ECO stage's stamp. With seed 0, two runs gave the same plan,
which holds the same connections as the trial's.

Register skew
-------------

The 0.729 ns of register skew at the slow corner, against the 0.5 ns aimed at, is set by the clock-gated head
group of wheel slot 108. Arrivals on route-8's trial base, from the flow's extraction::

    1.961  u_hl.entries[2][22]_reg           leaf of sub-root south_east (earliest)
    2.456  u_wheel.g_head[101].head[1]_reg
    2.458  u_wheel.link_rd_addr_q[3]_reg     behind its skew-stage delay gate
    2.606  u_wheel.g_head[108].head[1]_reg   (5 registers)
    2.690  u_wheel.g_head[108].head[0]_reg   (latest)

Each head group is a clock gate (``sg13g2_slgcp_1``) driving a buffer and two leaves. The
placer split the ten registers of slot 108 into two clusters 250 um apart (y = 540 um and y = 745 to 812 um), and
its gate sits with the northern one, so the gate drives 0.10 pF to the group's first buffer and takes 0.555 ns
where slot 101's gate takes 0.197 ns::

    10.771 ^ clkbuf_5_4__f_clk_tap_wheel_gates/X (sg13g2_buf_16)
    11.326 ^ u_wheel.g_head[108].u_icg.u_cell/GCLK (sg13g2_slgcp_1)
    11.651 ^ clkbuf_0_u_wheel.g_head[108].head_clk/X (sg13g2_buf_16)
    11.830 ^ clkbuf_1_1__f_u_wheel.g_head[108].head_clk/X (sg13g2_buf_16)

Without the ten registers of slot 108 the spread is 0.497 ns. The next attempt at the goal is a gate for each
cluster, cloned as the tree already clones gates across row M, or the group's registers kept together in
placement. Neither was tried in this run, since either changes the clock tree and every stage after it.

Release run
-----------

========================  ============  =======================================================
step                      time          result
========================  ============  =======================================================
layout, views             03:07-04:49   pass
ECO, ECO views            04:49-05:40   pass
sign-off, base            05:40-06:24   SIGNOFF PASS shp, 29 checks (5 not applicable)
sign-off, ECO             05:40-06:25   SIGNOFF PASS shp_eco, 30 checks (4 not applicable)
own checks                05:40-05:57   scan flush of both revisions, four-state run, floorplan,
                                        reset fan-out, utilization, clock report, antenna, ECO
                                        check: pass
release, base (ffd3fef)   06:33-06:48   SIGNOFF PASS shp, 30 checks, record within 2%
release, ECO (ffd3fef)    06:33-06:49   SIGNOFF PASS shp_eco, 31 checks, record within 2%
========================  ============  =======================================================

``make signoff`` ended with ``13 passed, 0 open, 0 failed``. Its figures were committed in ``runs/signoff.csv``
at ffd3fef, where every stage's content stamp of the build was computed again and none changed, and the release
runs (``signoff run signoff/shp.toml --release`` and ``signoff run signoff/shp_eco.toml --release``, 7 cores each)
then ran on the same build. Release 1.0 is commit ffd3fef. The checkout was moved from ac5829a to b3de0ca
while the base's views were written, before the ECO step began; the commits in between change the plan and the
ECO's make file, and no input of a base layout stage.

========================================  ================  ================
figure (slow corner unless stated)        route-7           route-8
========================================  ================  ================
setup WNS, func, sign-off                 +0.0006 ns        +0.085 ns
setup WNS, func, typical / fast           +2.012 / +2.792   +2.011 / +2.792
hold WNS, func, slow / typical / fast     +0.122 / +0.102   +0.122 / +0.102
                                          / +0.049          / +0.049
shift, setup slow / hold fast (sign-off)  +2.393 / +0.049   +2.393 / +0.049
clock skew, insertion (sign-off)          0.694, 2.050 ns   0.694, 2.050 ns
port skew, clock slew (sign-off)          0.159 ns, 120 ps  0.159 ns, 120 ps
register skew (flow, routed)              0.729 ns          0.729 ns
hold buffers                              399               399
worst SRAM input slew                     0.146 ns          0.146 ns
static IR drop, worst rail                0.06%, 0.69 mV    0.06%, 0.69 mV
power, sustained workload, typical        68.06 mW          68.07 mW
DRC, LVS                                  0, clean          0, clean
utilization (plan's definition)           54.8%             54.8%
die                                       6,790,321 um2     6,790,321 um2
========================================  ================  ================

The base's worst setup path is now ``u_wheel.t_q[0]`` to ``u_wheel.slot_rd_addr_q[1]`` at +0.085 ns. Route-7's
record gave its shift setup as +2.769 ns; its sign-off report reads +2.393 ns, as route-8's does.

The ECO (eco-8) has the 46 gates of eco-7's patch. Its first round missed setup by 0.183 ns on the flow's
extraction, and the second round met it with 19 more cells changed. Sign-off read:

========================================  ================  ================
ECO figure                                eco-7             eco-8
========================================  ================  ================
setup WNS, func, slow / typical / fast    +0.048 / +2.011   +0.056 / +2.011
                                          / +2.792          / +2.792
hold WNS, func, slow / typical / fast     +0.122 / +0.100   +0.122 / +0.097
                                          / +0.049          / +0.049
shift, setup slow / hold fast             +2.386 / +0.049   +2.385 / +0.049
cells added, moved, resized (sum)         20, 97, 14 (131)  19, 62, 12 (93)
cells removed                             2                 1
coverage, lines / branches                98.0% / 97.6%     98.0% / 97.6%
mutants, all / control                    27 of 30, 20/20   27 of 30, 20/20
========================================  ================  ================

The ECO's worst setup path runs from ``ins_d_offset[2]`` to ``u_wheel.link_rd_addr_q[6]``. The flow's own count
(``reports/eco.txt``, which ``make check-eco`` reads) is 23 added, 62 moved and 12 resized (97). Both are within
200.

Not checked here
----------------

The skew stage's hold margin is checked on the close stage's extraction with the split nets unrouted, and then by
sign-off on the final extraction. The flow counts 4 more added cells than sign-off does, and the difference was not traced. The SRAM models are the kit's; their timing is not checked inside.
