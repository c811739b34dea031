Repeatable builds
=================

A rebuild of route-4's scripts at 8 threads gave a clock-tree database that differed from the first build by one
mirrored cell (21,316 against 21,317), and global route and timing differed from there on. A release is judged by
one build from a clean checkout, so the flow must give the same databases every time at its pinned thread count,
which is now 7 (``THREADS`` in ``flow/flow.mk`` and ``tests/signoff_steps.sh``).

First difference
----------------

Two builds from empty of commit 3d36589 at 7 threads, one after the other on the same seven cores, gave
byte-identical ``synth.v`` and databases for floorplan, scan, pdn, gpl and place. The cts databases differed in
the orientation of five cells. The two logs agree up to ``optimize_mirroring``::

    a: [INFO DPL-0020] Mirrored 21317 instances    HPWL after 2553511.0 u
    b: [INFO DPL-0020] Mirrored 21316 instances    HPWL after 2553511.2 u

and the DEF of each shows the same cell in two orientations::

    a:  - _42880_ sg13g2_a22oi_1 + PLACED ( 1145280 718200 ) N ;
    b:  - _42880_ sg13g2_a22oi_1 + PLACED ( 1145280 718200 ) FN ;

Every command of the cts stage before the mirroring gave identical databases when run twice from the same
placement. ``optimize_mirroring`` alone on the saved database gave the same result 24 times, at 1 and at 7
threads, but a different one once the heap had been disturbed before ``read_db`` (500 Tcl strings allocated and
freed): the installed version keeps its nets in a map keyed by address and sorts them by length with an unstable
sort, so nets of equal length are taken in heap order, and the greedy pass then flips different cells. The heap
layout depends on what the stage allocated before, the multi-threaded repairs among it. Running the command at
one thread would not have fixed it.

Fix
---

``mirror_cells`` in ``flow/setup.tcl`` makes the same greedy pass (supply, special and nets of over 100 pins
skipped, candidates are movable core cells with a pin on the edge of a net's box, a flip is kept unless wire length
grows) with nets of equal length in net id order, and replaces ``optimize_mirroring`` in the place and cts stages.
On the saved database it mirrored 21,316 cells at both thread counts and under three heap disturbances, and two
builds from empty at 7 threads with it gave byte-identical ``synth.v`` and databases through cts. ``flow/synth.tcl``
also reads the SRAM libraries in sorted order now, which did not change its netlist.

Builds of route-6a
------------------

Three builds from empty of the scripts of route-6a (commits 7985412 and ea40242, whose flow files are the same) at
7 threads, two in the working tree and one in a clean checkout, each on its own seven cores:

=============================  ===============================================================
stage                          result
=============================  ===============================================================
synth.v, floorplan, scan,      byte-identical in all three
pdn, gpl, place, cts
grt                            same reports and log in all three (setup -1.252 ns, TNS -20.416);
                               the DEF and the routing guides written from two of the databases
                               are byte-identical, though the database files differ in bytes
route, finish, close           not built twice
=============================  ===============================================================

Route-6 built again
-------------------

The clean checkout of commit 7681d1b (the release run's layout, whose layout scripts equal route-6's at 1c0483b up
to the close stage, which now writes ``close.odb`` where it wrote ``final.odb``) was built from empty at 7 threads
and compared with route-6's build, file by file:

=============================  ===============================================================
stage                          result
=============================  ===============================================================
synth.v, floorplan, scan,      byte-identical
pdn, gpl, place, cts, grt
route, finish                  byte-identical databases; SPEF identical but for its date line
close                          ``close.odb`` byte-identical to route-6's ``final.odb``; the
                               same close figures (397 cells changed, 21 hold buffers, 541
                               nets rerouted, 0 router markers)
=============================  ===============================================================

So every stage of the flow through close has now been built twice with the same result at the pinned count.

Route-8 against route-7
-----------------------

Route-8's release build (commit ac5829a, from empty at 7 threads) has route-7's scripts up to the skew stage.
Against route-7's release build, ``synth.v`` and the databases through cts are byte-identical. From grt on the
database files differ in bytes, but every stage's figures and reports are the same, and the DEF and routing guides
written from the two close databases are byte-identical, as with route-6a's grt. The skew stage, run once on
route-7's close database at 4 threads and once in the build at 7, gave byte-identical final DEF and SPEF (less
the date line).

The ECO's patch builder
-----------------------

The ECO did not repeat. Its patch builder (``eco/eco_patch.py``) walks sets of net and cell names, whose order
follows Python's string hash, and Python draws a new hash seed for every run. On one base it gave 7 rewired pins
of the entry's ``ins_zero`` view with one seed and 16 with another (215 and 224 connections), each passing its
comparison with the new synthesis. ``make eco`` now runs it with ``PYTHONHASHSEED=0``, which is part of the ECO
stage's stamp. Two runs of the builder then gave the same plan, and the ECO built on route-7's close database
with route-8's skew stage (at 4 threads) and the ECO of route-8's release build gave the same plan and
byte-identical final DEF (``route8.rst``).

Route-8 on a second machine
---------------------------

The machine that built route-8 was replaced. Route-8's scripts (commit 618ce87) built from empty at 7 threads on
the new one gave the same skew stage decisions (the same three registers and delay cells) and a final clock table,
setup and hold slack (+0.085 ns, +0.043 ns fast), worst SRAM input slew (0.146 ns) and SRAM lead equal to every
digit of ``route8_clock.txt`` and ``route8.rst``. The old machine's databases were gone, so no file was compared
byte for byte.

Not checked here
----------------

The later stages were read for the same kinds of hazard (arrays, time-outs, seeds, unsorted lists); that reading
missed the patch builder's hash order. ``pin_access``, ``global_route``, ``repair_design``, ``repair_timing``,
``repair_antennas`` and ``detailed_route`` run multi-threaded.
