Route-11: the layout of the mended RTL
======================================

Route-11 is the layout of RTL commit 6bfe14b, the RTL with the five port defects mended (``port_defects.rst``), built
with the flow of that commit from synthesis at 7 threads in the working build folder. Its base misses setup at the
slow corner by 0.063 ns on two endpoints, so it is not signed off.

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

Not done in this build: a repair of the final extraction that sizes the weak launch flop and its buffer, which the
path's slews leave plenty of room for; it would be a scripted stage after the skew stage.
