Search loop clock: buffer sizing, dropped
=========================================

Route-10's search loop registers arrive within 71 ps of each other at the close stage, against about 50 ps aimed
at. Almost all of the spread lies between leaves, not within them: on route-10's close database the registers of
one leaf are within 4 ps, and the leaves follow their level-4 parents (``clkbuf_4_12`` to ``clkbuf_4_15`` of the
wheel's tree about 30 ps early, ``clkbuf_4_1``, ``clkbuf_4_3`` and ``clkbuf_4_8`` 15 to 20 ps late). Per leaf, the
clock tree stage's estimate and the close stage's extraction agree with a correlation of 0.81, so we tried
balancing at the tree stage.

The trial added a step to ``flow/cts.tcl`` after the sub-root balance. The parents of the loop's leaves, then the
leaves, took the buffer size (``sg13g2_buf_2`` to ``sg13g2_buf_16``) that brought their loop registers nearest the
loop's mean. A size change drops the parasitics of the nets that it touches, so each round timed every buffer at
every size on a fresh placement estimate. It ran on route-10's release build's placement at 7 threads, and the
global route stage followed at 5 threads, next to a rebuild of route-10's own tree stage and global route at 5
threads (which gave route-10's figures again: -0.032 ns, 50 hold buffers, register skew 0.445 ns).

==================================================  ============  ============
loop registers, slow corner                         route-10      trial
==================================================  ============  ============
spread in the tree stage's own timing               n/a           0.063 ns
spread on the saved tree database, placement RC     0.075 ns      0.084 ns
spread after global route, its parasitics           0.059 ns      0.076 ns
setup WNS / TNS, global route                       -0.032 /      -0.032 /
                                                    -0.047 ns     -0.080 ns
==================================================  ============  ============

The stage's own timing saw the spread fall to 63 ps, but the same database read back in a fresh session reads
84 ps, and its loop registers 0.35 ns later on average than the stage had timed them. The sizes were therefore
chosen on a timing that the later stages do not see, and global routing made the loop worse than route-10's.
Why the in-session estimate after the tree builder differs from a fresh one was not traced.

A second trial moved the same step into the global route stage, after the first global route, timed on
global-route parasitics inside an incremental routing session, on the rebuilt route-10 tree. There the spread
went from 57 ps before the step to 70 ps after it, and the stage then stopped with ``[ERROR EST-0104]
inconsistent parasitics state``. Timing every buffer at one shared size changes every parent's load at once, so
the arrival that a buffer shows at a size is not the one that it has once its siblings take other sizes. Timing
each size of each buffer on its own needs a fresh estimate of the whole design each time (about 7 s here, or
about 45 minutes for 64 leaves, three sizes and two rounds), which was not run.

A third trial did that at global route, within the time of one stage: each buffer more than 10 ps from the
loop's mean tried the next smaller size if early, or the next larger if late, each on a fresh estimate, two rounds
for the parents and two for the leaves (93 sizes timed, about 20 minutes at 4 threads). It resized 31 buffers, and
after the moved cells were routed again the spread was 50 ps against 57 ps before. The parents' worst deviation
from the mean stayed at 25 ps, since no size of a level-4 buffer moves its group by the 30 ps that separates the
early and late groups. The stage's repair then stopped on EST-0104 again.

==================================================  ============  ============
loop registers, slow corner, global route           before step   after step
==================================================  ============  ============
spread                                              0.057 ns      0.050 ns
mean arrival                                        2.272 ns      2.291 ns
==================================================  ============  ============

The gain of 7 ps at global route is small against the 21 ps between route-10's close stage and the aim, and the
step breaks the stage's repair, so none of the three steps was kept and the flow is unchanged. The spread comes
from the tree's level-4 groups, so a next attempt would act on the builder's topology for the wheel's sub-root
rather than on buffer sizes.
