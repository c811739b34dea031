Route-7: the release run
========================

Route-7 is route-6's layout with one more stage, built and judged by ``make signoff`` in a clean checkout with an
empty ``build/`` at 7 threads. The checkout was made at commit 7681d1b and moved to 8047bf3 while the layout was
built, before the ECO step began. The commits in between change the ECO scripts, the bench's cases and the pending
list, and no input of a base layout stage. At commit 1ff146d (the sign-off figures recorded) every stage's
content stamp of the build was computed again and none changed, so make rebuilt nothing there. The release runs
(``signoff run signoff/shp.toml --release`` and ``signoff run signoff/shp_eco.toml --release``, 7 cores each)
then ran on that build at 1ff146d, with the figures that ``make signoff`` had recorded in ``runs/signoff.csv``.

========================  ============  =======================================================
step                      time          result
========================  ============  =======================================================
layout, views             21:56-23:45   pass
ECO, ECO views            23:45-00:30   pass, 131 cells changed
sign-off, base            00:33-01:21   SIGNOFF PASS shp, 29 checks (5 not applicable)
sign-off, ECO             00:33-01:21   SIGNOFF PASS shp_eco, 30 checks (4 not applicable)
own checks                00:33-01:21   scan flush, four-state run, floorplan, reset fan-out,
                                        utilization, clock report, antenna: pass; ECO check:
                                        failed (below)
release, base (1ff146d)   01:35-01:53   SIGNOFF PASS shp, 30 checks, record within 2%
release, ECO (1ff146d)    01:35-01:54   SIGNOFF PASS shp_eco, 31 checks, record within 2%
========================  ============  =======================================================

The ECO check (``make check-eco``) stopped on a line that it could not read::

    File "tests/eco/check_eco.py", line 35, in figures
        values[fields[0]] = int(fields[1])

The ECO's figures now carry the first round's slack in ns, and the check read every pair as a count. It now skips
figures in ns (commit 1ff146d's parent), and on the same build it passed: the 11 macros in the base's places, 20
cells added, 97 moved and 14 resized (131 against 200), 2 removed. On a figures file with 250 moved cells it
fails. The scan flush through the ECO netlist's nine chains (``tests/scan/run_scan_flush.sh`` on
``build/shp_eco/final.odb``) was run on its own on the same build and passed; ``make signoff`` runs it from then on.

Skew stage
----------

The build is route-6's, byte for byte, through the close stage (``repeat.rst``), so the close stage left route-6's
one setup miss: ``u_wheel.link_rd_addr_q[3]`` at -0.151 ns on the flow's extraction. The skew stage
(``flow/skew.tcl``, Plan of the shaper, section Clock trees) read::

    u_wheel.link_rd_addr_q[3]_reg: setup -0.151, hold 0.191, launch 7.583
      sg13g2_dlygate4sd1_1: setup 0.036, hold 0.105, launch 7.379
      sg13g2_dlygate4sd2_1: setup 0.111, hold 0.066, launch 7.296

The smallest delay gate left 0.036 ns, under the 0.05 ns kept, so the next one went in. One cell changed and one
net was routed again, with no router marker. The stage gave the same database and DEF on a copy of route-6's close
database before the run.

========================================  ================  ================
figure (slow corner unless stated)        route-6           route-7
========================================  ================  ================
setup WNS, func, sign-off                 -0.150 ns (1)     +0.0006 ns
setup WNS, func, typical / fast           +2.012 / +2.792   +2.012 / +2.792
hold WNS, func, slow / typical / fast     +0.122 / +0.101   +0.122 / +0.102
                                          / +0.049          / +0.049
shift, setup slow / hold fast (sign-off)  +2.394 / +0.049   +2.393 / +0.049
clock skew, insertion (sign-off)          0.694, 2.050 ns   0.694, 2.050 ns
port skew, clock slew (sign-off)          0.158 ns, 120 ps  0.159 ns, 120 ps
register skew (flow, routed)              0.729 ns          0.729 ns
hold buffers                              399               399
worst SRAM input slew                     0.146 ns          0.146 ns
static IR drop, worst rail                0.06%, 0.69 mV    0.06%, 0.69 mV
power, sustained workload, typical        68.1 mW           68.1 mW
DRC, LVS                                  0, clean          0, clean
utilization (plan's definition)           54.8%             54.8%
die                                       6,790,321 um2     6,790,321 um2
========================================  ================  ================

The shift setup row first read +2.769 ns, a figure that no sign-off report of route-6 or route-7 holds; both
reports read +2.39 ns (2.394 and 2.393), and the row now gives each report's figure.

The base's new worst endpoint is ``u_wheel.en_a[3]`` in the same search loop (``u_wheel.t_q[2]`` to
``u_wheel.en_a[3]_reg/D``), which route-6 already had at +0.001 ns. Its margin is 0.6 ps: the layout passes, and
the loop has no slack to give. The skew stage only takes endpoints that fail, so it left it alone; a later layout
of this loop should start the stage at a small positive margin. The next endpoints lie at +0.043 ns and more
(route-7's hand-off excerpt, which later runs' excerpts replaced).

ECO
---

The ECO's own figures are in ``eco.rst``. On route-7 the first round missed setup by 0.120 ns on the flow's
extraction and the second round met it with 48 more cells changed. Sign-off read setup +0.048 ns at the slow
corner (``u_wheel.t_q[0]`` to ``u_wheel.en_a[3]``), hold +0.049 ns at the fast corner, the frozen ports, pins,
outline and clock tree unchanged, and 20 added, 97 moved, 14 resized and 2 removed cells.

Not checked here
----------------

The skew stage's hold margin is checked on the close stage's extraction with the two split nets unrouted, and
then by sign-off on the final extraction. The SRAM models are the kit's; their timing is not checked inside.
