Runs
====

Each row is one run of the flow that decided something. Timing is func mode at the slow corner with 5% derates and
0.28 ns setup uncertainty; before the clock tree the clocks are ideal. The records beside this file give the cause
and fix of each.

=========  =======================  ===========  =========  ===========  ============  ========  =====  ==============
run        RTL commit               stage        WNS (ns)   TNS (ns)     hold (ns)     overflow  DRC    cell area um2
=========  =======================  ===========  =========  ===========  ============  ========  =====  ==============
synth-256  3f988a3 (NS = 256)       synthesis    n/a        n/a          n/a           n/a       n/a    689,676
synth-128  82f698b (NS = 128)       synthesis    n/a        n/a          n/a           n/a       n/a    567,427
place-1    634de81                  placement    -4.016     -143.0       not run       0 (trial  n/a    570,778 + repair
                                                                                       global
                                                                                       route)
place-2    820f087                  placement    -0.029     -0.039       not run       n/a       n/a    52.5% util
cts-1      820f087                  clock tree   0.000      0.000        0.000         n/a       n/a    874 hold buf.
route-1    820f087 (flow 2589006)   routed       -0.225     -0.94        -0.150 fast   0         0      52% util
route-2    820f087 (flow cc3d1ab)   sign-off     -0.525     n/a          -0.0105       0         0      51.5% util
route-3    820f087 (flow ac93457)   sign-off     -0.523     n/a          +0.038        0         n/a    n/a
route-4    820f087 (flow 24a4929)   sign-off     -0.115     -0.324       +0.011        0         0      55.2% util
route-5    820f087 (flow 9781b88)   sign-off     -0.065     -0.082       +0.039        0         0      55.1% util
route-6a   867d4cc (flow ea40242)   close        0.000 (1)  0.000        -0.006 fast   0         n/a    20 um gaps
route-6    867d4cc (flow 1c0483b)   sign-off     -0.150     -0.150       +0.049        0         0      54.8% util
route-7    867d4cc (flow 7681d1b)   sign-off     +0.0006    0.000        +0.049        0         0      747,585
eco-7      ECO patch (8047bf3)      sign-off     +0.048     0.000        +0.049        0         0      747,858
route-8    867d4cc (flow ac5829a)   sign-off     +0.085     0.000        +0.049        0         0      747,614
eco-8      ECO patch (b3de0ca)      sign-off     +0.056     0.000        +0.049        0         0      747,888
route-9    867d4cc (flow f46a12a)   sign-off     +0.037     0.000        +0.046        0         0      749,647
eco-9      ECO patch (f46a12a)      sign-off     +0.059     0.000        +0.046        0         0      750,048
route-9r   867d4cc (flow 63e8ecf)   sign-off     +0.037     0.000        +0.046        0         0      749,647
eco-9r     ECO patch (63e8ecf)      sign-off     +0.059     0.000        +0.046        0         0      750,048
route-10   fac8c08 (flow f0febd0)   sign-off     +0.079     0.000        +0.049        0         0      749,427
eco-10     ECO patch (03a55b9)      sign-off     +0.080     0.000        +0.048        0         0      749,677
route-10r  fac8c08 (flow f0febd0)   sign-off     +0.079     0.000        +0.049        0         0      749,427
eco-10r    ECO patch (03a55b9)      sign-off     +0.080     0.000        +0.048        0         0      749,677
route-10c  fac8c08 (flow 0b20c1c)   sign-off     +0.079     0.000        +0.049        0         0      749,427
eco-10c    ECO patch (0b20c1c)      sign-off     +0.080     0.000        +0.048        0         0      749,677
metal-1    ECO patch (pre-3bf4673)  routed       -1.511     n/a          +0.046 fast   0         0      749,427
metal-2a   ECO patch (pre-3bf4673)  estimate     -0.771     n/a          +0.046 fast   n/a       n/a    749,427
metal-2b   ECO patch (pre-3bf4673)  estimate     -0.671     n/a          +0.046 fast   n/a       n/a    749,427
metal-3    ECO patch (3bf4673)      sign-off     +0.043     0.000        +0.048        0         0      749,427
metal-4    ECO patch (0f32012)      routed       +0.043     0.000        +0.046 fast   0         0      749,427
metal-5    ECO patch (b441e96)      routed       +0.027     0.000        +0.045 fast   0         0      749,427
route-10d  fac8c08 (flow 02e4ee1)   sign-off     +0.079     0.000        +0.049        0         0      749,427
eco-10d    ECO patch (02e4ee1)      sign-off     +0.080     0.000        +0.048        0         0      749,677
metal-3r   ECO patch (02e4ee1)      sign-off     +0.043     0.000        +0.048        0         0      749,427
route-11a  e305f9d (flow 0249c0e)   grt          -0.267     -164.6       not reached   n/a       n/a    stopped
route-11b  b9f6060 (flow 0249c0e)   route        +0.002     n/a          not reached   0         n/a    stopped
route-11   6bfe14b (flow 0249c0e)   final        -0.063     -0.099       0.000         0         0      52.0% util
route-11s  6bfe14b (flow 020dfad)   sign-off     +0.059     0.000        +0.043        0         0      749,552
eco-11s    ECO plan (a359a14)       sign-off     +0.090     0.000        +0.048        0         0      8 cells changed
route-11r  6bfe14b (flow f59acb5)   sign-off     +0.059     0.000        +0.043        0         0      749,552
eco-11r    ECO plan (f59acb5)       sign-off     +0.090     0.000        +0.048        0         0      8 cells changed
=========  =======================  ===========  =========  ===========  ============  ========  =====  ==============

Records: ``synth_size.rst`` (synth-256, synth-128), ``place_first.rst`` (place-1, and place-2 with its fix),
``signoff_first.rst`` (route-2 and route-3), ``signoff_route4.rst`` (route-4), ``signoff_route5.rst``
(route-5), ``route6.rst`` (route-6a and route-6), ``route7.rst`` (route-7 and eco-7), ``route8.rst`` (the release 1.0 run, route-8 and eco-8), ``route9.rst``
(clock gate copies, the release 1.1 run, route-9 and eco-9), ``release12.rst`` (route-9r and eco-9r), ``route10.rst``
(route-10 and eco-10), ``release13.rst`` (route-10r and eco-10r), ``release14.rst`` (route-10d, eco-10d and metal-3r), ``repeat.rst`` (repeatable builds), ``workload.rst``,
``mutants.rst``, ``loop_sizing.rst`` (three trials of loop buffer sizing, dropped), ``metal.rst`` (the metal-only
respin, metal-1 to metal-5), ``antenna_route5.rst``, ``views.rst``, ``eco.rst`` (the ECO revision), ``scan_flush.rst``.
place-2 added ``repair_timing`` at both corners after detailed placement (commit a270d2a), which took the slow
corner from -1.00 to -0.03 ns. cts-1 (commit 7ad6785) built both trees with the SRAM clock pins 0.63 ns ahead of
the registers at the slow corner (0.21 ns at fast), and met setup and hold at both corners with 874 hold buffers;
its skew over the clk registers is 1.33 ns at the slow corner, and sign-off's clock check did not run on it.
route-1 (flow commit 2589006) is the first routed layout: no overflow, no router markers, no antenna violations,
about 1,840 hold buffers. Its timing is the flow's own extraction; the excerpts are in ``route1_timing.txt``,
``route1_place_timing.txt`` and ``route1_cts_clock.txt``. One clock buffer pushed to a macro edge makes a branch 1.1 ns late,
which drives most of the hold buffers, and slew and fanout limits are still broken on a few nets. Sign-off has not
run on it.

From route-2 on, the timing columns are sign-off's (``signoff run signoff/shp.toml`` on a copy of the build folder,
extracted parasitics at the slow corner with maximum RC; hold is the worst over all corners), and the DRC column is
the kit's deck as sign-off runs it. route-2 used the flow's first finish stage, whose own extraction read
-0.011 ns where sign-off read -0.525; its rules and via resistances now match sign-off's. route-3 placed the SRAM
read capture beside the pins and rebuilt the clock tree (0.484 ns of register skew at the slow corner on placement
parasitics instead of 0.97), which passed port skew and hold. route-4 also repairs on the sign-off extraction after
routing, synthesizes register arrays word by word and buffers far clock-tree registers: -0.115 ns on 8 endpoints,
all in the wheel's search loop.
route-5 adds a close stage, a second repair round on the finish stage's own extraction, which cleared the
slew and capacitance misses but one pin and took setup to -0.065 ns on 3 endpoints.

route-6a and route-6 are the first layouts of the RTL whose checks wait for reset, with the clock tree built from the
floorplan, buffers beside every SRAM input, strong spares and mirroring in a fixed order. route-6a kept row M's
20 um gaps and is judged by the flow's own extraction only; (1) that extraction had dropped the nine clock sub-root
nets (``route6.rst``). route-6 has 100 um gaps and was built in a clean checkout; its sign-off run left one setup
endpoint at -0.150 ns.

route-7 is route-6's layout, byte-identical through the close stage, with the skew stage after it (a delay gate on
the clock pin of the one register that still missed setup), built and judged by ``make signoff`` in a clean
checkout. Both revisions gave SIGNOFF PASS; eco-7 is the tail reinsertion ECO on it, with 131 cells changed.

route-8 is route-7's layout with the skew stage also taking the loop's registers that passed by under 0.05 ns,
built and judged by ``make signoff`` in a clean checkout with every project check passing; it is release 1.0.
eco-8 is the ECO on it, with the patch builder's hash seed fixed, and 93 cells changed by sign-off's count.

route-9r and eco-9r are route-9's scripts built and judged again by one ``make signoff`` in a fresh clone of commit
63e8ecf; both revisions gave SIGNOFF PASS with the same final DEFs and figures as route-9, and this is release 1.2.

route-10 is the layout of RTL commit fac8c08, whose macro read pins come from copies of the pop without a reset,
with registers on clock branch nets moved to leaves. It was built from a fresh clone with the skew stage's fix
pulled in before that stage, and eco-10 in a copy of it with the patch builder's fix; both passed sign-off, and a
second fresh clone gave the same databases through the final stage.
route-10r and eco-10r are that second clean build, judged by ``make signoff`` and both ``--release`` runs at commit
787165a; this is release 1.3.
route-10c and eco-10c are a third clean build by ``make signoff``, at commit 0b20c1c, which changed no input of a
stage or of sign-off; its final DEFs and sign-off record equal release 1.3's (``release13.rst``).
route-10d, eco-10d and metal-3r are the release 1.4 build (``release14.rst``): a fresh clone's ``make signoff``,
started at 3bf4673 and run again at 02e4ee1, whose base and ECO records equal release 1.3's; metal-3r is attempt 3's
binding with the released antenna stage, open on one antenna violation.
route-11a, route-11b and route-11 are the layouts of the mended RTL (``route11.rst``): the first two were stopped
when the deficit round robin's stage A missed at global route and when its division table stalled a proof, and
route-11 ends 0.063 ns short at two ``c4_len`` endpoints. route-11s is route-11's close database through the skew
stage of 020dfad, which sizes the misses that no delay cell can take; route-11s and eco-11s were judged by
sign-off in the working build folder at a359a14 (SIGNOFF OPEN on power alone).
route-11r and eco-11r are the same layouts built from empty by ``make signoff`` in a fresh clone, started at
f593259 and run again at f59acb5 after the ECO's sign-off found no patched sources; every database equals
route-11s's and eco-11s's, and both revisions gave SIGNOFF OPEN on power alone (``signoff11.rst``).
