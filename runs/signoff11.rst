Clean build of route-11s and eco-11s
====================================

Route-11s and eco-11s were first judged in the working build folder (``route11.rst``). This record is their build
from empty by ``make signoff`` in a fresh clone, which is what the design's sign-off rests on. The runs table
lists it as route-11r and eco-11r.

The build
---------

A fresh clone of f593259 with an empty ``build/`` ran ``make signoff`` at the pinned 7 threads from 19:35 UTC.
While it ran, two commits that change only the traces' generator, the ``races`` traces, a mutant proof and the
documents were pulled into the checkout (305d663 at 20:00 and 0ffd5a0 at 21:01), both before the ECO step, which
reads the traces. No input of a base stage changed.

Every base stage gave the same database as the working build's, byte for byte, from synthesis through the skew
stage (``final.odb``), and the ECO gave eco-11s's ``final.odb`` and ``reports/eco.txt`` again (2 added, 6 moved,
0 resized). The ECO's sign-off run then failed at once on every check:

::

    ERROR design       0 of 1 items passed, 0 s
            error run: design: there is no file build/eco/src/design.json

The ``eco`` target builds the routed ECO from the base database and the plan alone, so nothing in a clean
checkout had made the patched sources (``make eco-src``) or the ECO's synthesis (``make eco-synth``) that the
ECO's sign-off configuration reads. The working build still held both from earlier runs, which hid this. f59acb5
adds both targets to the ECO step of ``tests/signoff_steps.sh``. The base's sign-off and the own checks, which do
not read them, were stopped at 22:43, and ``make signoff`` ran again in the same checkout at f59acb5 from 22:44.
Its layout and ECO steps found every stage up to date and redid none of them, and built the patched sources and
the ECO's synthesis (37,505 cells) in about a minute.

=========================  =============  ================================================================
step                       time (UTC)     result
=========================  =============  ================================================================
layout, views              19:35-21:52    pass; every database equal to the working build's
ECO, views                 21:52-22:35    pass; ``final.odb`` equal to eco-11s's
sign-off, ECO (first)      22:35          failed to start: no patched sources (fixed in f59acb5)
layout, ECO (again)        22:44-22:47    pass; nothing rebuilt but the ECO's sources and synthesis
sign-off, two revisions    22:47-23:42    SIGNOFF OPEN shp (27 passed) and shp_eco (28), power open
own checks                 22:47-23:19    12 pass
``make signoff``           22:44-23:42    ``14 passed, 2 open, 0 failed``
=========================  =============  ================================================================

Lock reads "not applicable" in both runs, because the clone lies outside the project's own folder, so each run
counts one check fewer than in the working build. ``signoff lock`` in the project's folder passes on the same
commit.

Figures
-------

``signoff run signoff/shp.toml --record`` and ``signoff run signoff/shp_eco.toml --record`` at 6 threads each,
side by side, from 22:47 (``build/signoff/NAME/report.json``):

===============================  ======================================  ======================================
figure                           route-11s                               eco-11s
===============================  ======================================  ======================================
verdict                          SIGNOFF OPEN, 27 passed, goals open     SIGNOFF OPEN, 28 passed, goals open
setup, func, slow/typ/fast       +0.059 / +1.827 / +2.697 ns             +0.090 / +1.827 / +2.697 ns
hold, func, slow/typ/fast        +0.210 / +0.113 / +0.043 ns             +0.210 / +0.114 / +0.048 ns
setup and hold, shift            +2.591 ns slow, +0.043 ns fast          +2.591 ns slow, +0.048 ns fast
clock skew, port skew            0.342 ns, 0.114 ns                      0.342 ns, 0.114 ns
IR drop, worst rail              0.066% (0.80 mV)                        0.066%
power, typical                   68.16 mW (goal 60.0: open)              68.15 mW (open)
DRC, LVS                         0, clean                                0, clean
coverage, lines and branches     98.9%, 98.2%                            97.7%, 97.6%
mutants, all and control         26 of 30, 20 of 20                      26 of 30, 20 of 20
ECO cells                                                                2 added, 6 moved, 0 resized
===============================  ======================================  ======================================

The figures equal those of the working build's runs at a359a14, and ``runs/signoff.csv`` is this build's record.
Power splits into 31.5 mW in the SRAM macros, 15.5 mW in the clock network, 15.7 mW in the registers and 5.5 mW in
the other logic. The survivors are the same as in the working build: 0, 11, 21 and 28 in the base's draw, and 0, 11,
21 and 31 in the ECO's. Mutant 31 is proved equivalent in functional mode only (``mutants.rst``).

The own checks all passed: scan flush of both revisions (638 flip-flops on each ``clk`` chain, 154 on ``rclk``),
the four-state run, the floorplan check, the reset fan-out, the SRAM drivers on both revisions' views netlists,
the utilization (54.9% routed), the clock report, ``make loop-clock``, the stricter antenna reading (no gate
shape marked) and ``check-eco``. The search loop's registers arrive within 50 ps of their mean (2.243 ns slow)
except one, ``u_wheel.slot_rd_addr_q[1]_reg`` at 2.451 ns, which sits behind the skew stage's delay cell.

Not run: the ``--release`` runs. The release bars leave nothing open, and ``power_mw`` is open in both revisions,
so the design is not released.
