Runs
====

Each row is one run of the flow that decided something. Timing is func mode at the slow corner with 5% derates and
0.28 ns setup uncertainty; before the clock tree the clocks are ideal. The records beside this file give the cause
and fix of each.

=========  =======================  ===========  =========  ===========  ==========  ========  =====  ==============
run        RTL commit               stage        WNS (ns)   TNS (ns)     hold (ns)   overflow  DRC    cell area um2
=========  =======================  ===========  =========  ===========  ==========  ========  =====  ==============
synth-256  3f988a3 (NS = 256)       synthesis    n/a        n/a          n/a         n/a       n/a    689,676
synth-128  82f698b (NS = 128)       synthesis    n/a        n/a          n/a         n/a       n/a    567,427
place-1    634de81                  placement    -4.016     -143.0       not run     0 (trial  n/a    570,778 + repair
                                                                                     global
                                                                                     route)
=========  =======================  ===========  =========  ===========  ==========  ========  =====  ==============

Records: ``synth_size.rst`` (synth-256, synth-128), ``place_first.rst`` (place-1).
