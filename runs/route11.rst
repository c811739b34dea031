Route-11: the layout of the mended RTL
======================================

Route-11 is the layout of RTL commit 6bfe14b, the RTL with the five port defects mended (``port_defects.rst``), built
with the flow of 0249c0e from synthesis at 7 threads in the working build folder. Its final stage missed setup at
the slow corner by 0.063 ns on two endpoints, and the skew stage of 020dfad, run again on its close database, met
setup with +0.059 ns (route-11s).

Two earlier starts
------------------

The first start (RTL e305f9d) was stopped in the grt stage. Its setup repair began at -0.267 ns with 71 violating
endpoints, the worst at ``u_fsp.u_drr.b_win_dc[10]_reg``. On the clock tree's placement estimate that path ran from
the ``u_dfc`` capture register through 45 gates (7.8 ns of logic) at +0.064 ns:

::

    u_fsp.cap_dfc[23]_reg/Q (sg13g2_sdfrbpq_1)   0.725   3.355
    ...                                          (negated debt, six-step divider, compare, winner's subtraction)
    u_fsp.u_drr.b_win_dc[10]_reg/D                       11.158
                                                 0.064   slack (MET), placement estimate; -0.267 at global route

The debt of each queue is now formed in units of 256 bytes without a negation, and the winner's and loser's
deficits are formed in stage B (b9f6060). A second start with a table lookup in place of the divider (standalone at
the slow corner 4.57 ns for stage A against 6.72 ns, about 1,100 more cells) was stopped in the route stage, because
the table made the pdr engine of the mutant 21 proof time out at 1,200 s. The divider came back in the new split
(6bfe14b), 6.79 ns to ``b_turn`` on the synthesized netlist with ideal wires.

Figures by stage
----------------

Func mode, slow corner, the flow's own views (``reports/*_slack.txt``):

==========  ===========  ===========  ==============  ===========================================
stage       WNS (ns)     TNS (ns)     hold (ns)       notes
==========  ===========  ===========  ==============  ===========================================
place       -0.016       -0.031       not timed       ideal clocks; utilization 52.0% at the start
cts         0.000        0.000        0.000           register skew 0.414 ns, SRAM lead 0.644 ns, 300 hold buffers
grt         -0.027       -0.085       0.000           no overflow; 47 more hold buffers
route       -0.440       -7.736       -0.079          router: 0 violations
finish      -0.120       n/a          0.000
final       -0.063       -0.099       0.000           skew stage: 7 delay cells; register skew 0.359 ns
==========  ===========  ===========  ==============  ===========================================

The worst final path starts at ``u_fsp.c3_new_hit_reg``, the forwarding select of the decision's merged occupancy,
and ends at ``u_fsp.c4_len[2]_reg`` through the backlog, the DRR turn and the head-length select. Its launch
flop is of size 1 and drives 0.222 pF, and the buffer after it another 0.236 pF, so the first three gates take
4.3 ns with slews of 1.2 to 1.5 ns:

::

     2    0.222    1.398    1.269    3.565 ^ u_fsp.c3_new_hit_reg/Q (sg13g2_sdfrbpq_1)
     8    0.236    1.489    1.411    4.976 ^ fanout22776/X (sg13g2_buf_1)
     8    0.082    1.239    1.587    6.563 v _50190_/Y (sg13g2_nand3_1)
    ...
                                     10.914   data arrival time
                                     -0.063   slack (VIOLATED)

The close stage's repair ended at +0.135 ns on its placement estimates of the nets that it changed, and its
extraction then read eight ``c4_len`` endpoints at -0.010 to -0.080 ns. The skew stage gave six of them a delay cell
on the clock pin. ``c4_len[0]`` and ``c4_len[2]`` took none, because the bucket paths that they launch kept only
-0.033 and +0.018 ns with the delay, under the 0.10 ns margin:

::

    u_fsp.c4_len[2]_reg: setup -0.067, hold 0.222, launch 0.222
      sg13g2_dlygate4sd1_1: setup 0.117, hold 0.140, launch 0.018
      no delay cell fits: left

Sizing in the skew stage
------------------------

A sizing-only repair (``repair_timing -setup`` without buffering, pin swaps or cloning) of route-11's final database
on its own extraction sized one cell up and read +0.059 ns, with hold at +0.039 ns. Sizing keeps every wire, so the
extraction still holds. The skew stage now runs that sizing on the close extraction for the misses that no delay
cell can take, and legalizes the resized cells with its delay cells (020dfad). From route-11's close database it
left every ``c4_len`` endpoint at +0.200 ns or more on the close extraction, and 8 cells changed:

::

    sizing on the close extraction
      u_fsp.c4_len[0]_reg: setup 0.226, hold 0.173, launch 0.180
      u_fsp.c4_len[2]_reg: setup 0.200, hold 0.227, launch 0.229

On the new final extraction (route-11s) setup and hold are met at both corners: the worst slow setup path is the
wheel's search loop, ``u_wheel.t_q[5]`` to ``u_wheel.n_slot_q[1]``, at +0.059 ns.

Sign-off in the working build
-----------------------------

At commit a359a14, in the working build folder (not a clean checkout), ``signoff run signoff/shp.toml --record`` and
``signoff run signoff/shp_eco.toml --record`` at 6 threads each, side by side:

===============================  ======================================  ======================================
figure                           route-11s                               eco-11s
===============================  ======================================  ======================================
verdict                          SIGNOFF OPEN, 28 passed, goals open     SIGNOFF OPEN, 29 passed, goals open
setup, func, slow/typ/fast       +0.059 / +1.827 / +2.697 ns             +0.090 / +1.827 / +2.697 ns
hold, func, slow/typ/fast        +0.210 / +0.113 / +0.043 ns             +0.210 / +0.114 / +0.048 ns
setup and hold, shift            +2.591 ns slow, +0.043 ns fast          +2.591 ns slow, +0.048 ns fast
clock skew, port skew            0.342 ns, 0.114 ns                      0.342 ns, 0.114 ns
IR drop, worst rail              0.066% (0.80 mV)                        0.066%
power, typical                   68.16 mW (goal 60.0: open)              68.15 mW (open)
DRC, LVS                         0, clean                                0, clean
ECO cells                                                                2 added, 6 moved, 0 resized
===============================  ======================================  ======================================

The goals check is open on ``power_mw`` alone, which ``signoff/pending`` lists. The own checks run on this build
passed: scan flush of both revisions, the four-state run, the floorplan check, the SRAM drivers on the base's views
netlist, the utilization (52.1% at the start, 54.9% routed) and ``check-eco``. Not run on it: ``make antenna``,
``make loop-clock``, the report excerpts and the layout picture, and no clean ``make signoff`` or ``--release``.

The same layouts were then built from empty by ``make signoff`` in a fresh clone and judged again, with the same
databases and figures, and the antenna reading, ``make loop-clock``, the excerpts (``route11_*.txt``) and the
layout picture were made on that build (``signoff11.rst``).
