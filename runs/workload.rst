Sustained workload
==================

The old ``workload`` test measured its figure on the first 10,000-cycle stretch with a grant every second cycle,
picked from the result, so ``decisions_per_kcycle`` could not come out under 500, and only 32 flows were active,
so the power figure touched 32 words of each SRAM. The test is now fixed before it runs (Interface of the shaper,
section Throughput):

* all 1,024 flows are configured, with sustained rates of 200 to 500 bytes per time unit, the deepest buckets
  (65,280 and 32,768 bytes) and quanta of 1,536 to 2,304 bytes against packets of 40 to 1,500 bytes, so the
  scheduler and not the buckets limits the grants;
* from cycle 1,024 every queue of every flow is offered 10 packets while ``gnt_ready`` is low (the fill ends in
  cycle 47,833);
* ``gnt_ready`` rises in cycle 48,000 and stays high, and the buffer manager answers every grant in 4 to 20 cycles;
* the window is the 10,000 cycles from cycle 53,000 (clk lines 192,597 to 202,597, 1,816.194 to 1,910.494 us).

The generator checks the premises and fails when one breaks: every queue still holds a packet at the end of the
window (the fewest left is 2), no return comes later than 20 cycles, every flow was granted at least twice before
the window and the fill ended before the release. The bench reports a STIMULUS error if ``gnt_ready`` is low in the
window or a return there comes more than 20 cycles after its grant. Each check was seen to fail on a deliberately
wrong setting or trace line.

Result, from ``tests/cases/workload.meta`` and the bench on the RTL (``signoff run signoff/shp.toml --only
lock,design,bench,coverage,mutants``):

=====================================  ==========  ==========
figure                                 base        ECO
=====================================  ==========  ==========
grants in the window                   5,000       5,000
decisions_per_kcycle                   500         500
decision periods lost in the window    0           0
periods lost before the window         16          3
workload run, clk lines                204,560     204,560
=====================================  ==========  ==========

The periods lost before the window are settling after the release: one held search, and flows popped while their
stalled grants still await a return (15 in the base revision, 2 in the ECO revision), and, in the base revision, offset-0 reinsertions at the head of slot T popped again at once while
their grant is still awaited, until W next moves. No RTL change was needed. Power is measured on the same window
([power] in ``signoff/shp.toml`` reads ``workload_start_ns`` and ``workload_end_ns``).

The run now takes about 4 s in the RTL bench against 0.7 s before. The bench, coverage and mutant groups of
sign-off took 6 min 54 s on two cores after the change and 8 min 39 s before, on a busier machine.
