Tail reinsertion ECO, first attempt
===================================

The ECO turns on tail reinsertion in the wheel (``REINSERT_TAIL`` set to 1 on ``u_wheel`` in
``shp_top``). It is meant to be taken on the routed base database with spare cells, and this
record covers the first attempt. The sources, the new synthesis and the physical steps work.
The patch computation found no patch that fits the spares, so no ECO database exists yet and
the layout checks of ``signoff/shp_eco.toml`` have not run.

Sources and new netlist
-----------------------

``make eco-src`` copies ``rtl/``, ``tb/``, ``design.json`` and ``tests/cases`` to
``build/eco/src`` and applies ``eco/reinsert_tail.patch`` (the parameter on the wheel instance)
and ``eco/eco_cases.patch`` (``+cases=tests/cases/eco`` on each of the 12 bench runs). The
copy's design file then names the copy's files. A patch that does not apply stops the build.
We applied ``eco/reinsert_tail.patch`` a second time to a patched copy, and ``patch`` stopped
with exit status 1 ("Reversed (or previously applied) patch detected", one hunk rejected).

``make eco-synth`` runs ``flow/synth.tcl`` on the patched RTL into ``build/shp_eco/synth.v``.
With the synthesis script of commit b2584bd, the new netlist differs from the base by more
than the change itself, because ABC restructures the wheel:

==============  ======  ======
Figure          Base    ECO
==============  ======  ======
cells           38,115  37,400
logic cells     32,078  31,474
flops            5,136   5,136
clock gates        153     153
macros              11      11
==============  ======  ======

Function
--------

``signoff run signoff/shp_eco.toml --only lock,design,bench -j 3`` passed lock, design and bench
(16 of 16 items) with ``bench_decisions_per_kcycle`` 500. To see that the traces tell the two
revisions apart, the same bench ran on the unpatched RTL with the ECO traces (a copy with only
``eco/eco_cases.patch``): 9 of the 12 runs failed with output mismatches (workload, reset_core,
reset_ring, reset_both, backpressure, ring, heavy, overload and races), and drr, idle_wrap and
review passed.

Difference
----------

``flow/eco_dump.tcl`` writes the routed database's netlist, places and spares, and
``eco/eco_diff.py`` simulates it against the new netlist register by register, with scan_en
and scan_mode held at 0. Random patterns alone hit the change 6 times in 16,384, since it needs
``ins_d_valid`` with a zero offset. Patterns are therefore grown around those hits: the 9
sources that each hit needs keep their values and all others are drawn again. Of 24,576 such
patterns, 16,388 showed a difference. On the database of 02:15 and on the one of 00:05, the
next-state functions of 80 of 18,990 sinks differ: ``pop_flow`` (8 bits), ``ent_t_q``,
``link_rd_addr_q``, ``link_rd_en_q``, ``link_a_own_q``, ``link_b_own_q`` and ``lu1_q``.

Patch
-----

No attempt produced a patch within the spares (72 each of NAND2, NOR2, MUX2 and inverters)
and the limit of 200 added or moved cells:

==================================================================  ==========================================
Method                                                              Outcome
==================================================================  ==========================================
Greedy one-gate changes on random patterns, then copied cones       00:05: 28 changes and 100 gates, wrong at
                                                                    58 registers on fresh patterns
Greedy changes checked on a second pattern set                      00:05: stops after 4 changes, 73 registers
                                                                    left; 02:15: 14 changes, 20 registers
                                                                    corrected
The same, then the new cones copied, cut at nets equal to            00:05: 661 gates after mapping to spare
database nets                                                       kinds
ABC ``runeco`` at the 80 next-state pins, database nets only        00:05: fails at the 1,000-cube limit
                                                                    (46 inputs)
``runeco`` with copies of the new netlist's nets as divisors        00:05 and 02:15: fails at the cube limit
                                                                    after 25 targets
Targets moved upstream one net at a time, ``runeco -c`` as judge    00:05: none kept; 02:15: one net, for
                                                                    2 registers
==================================================================  ==========================================

The times name the base databases (00:05 with the synthesis script before commit b2584bd, and
02:15 with it).

The change reaches the registers by many paths. Synthesis of the base merged ``bypass_zero``
with ``ins_zero``, and the wheel's entry, link and pop logic uses it bit by bit, so no few nets
of the database carry it. The next step is a target search that moves several points upstream
together (on the 00:05 database, the candidates with the largest gains are ``net10992``, ``_02644_``, ``_02540_``,
``_02545_`` and ``_05377_``), or a patch at the RTL's own uses of ``bypass_zero``.

Physical steps
--------------

``flow/eco.tcl`` was run with a one-line plan (``spare_0_nand2/A`` reconnected to its tie) on the
database of 02:15, at 4 threads: incremental global route, the wire of the touched net removed,
detailed route, antenna check, fill and the final database, then the GDS by the ``eco.mk`` rule.
It took 12 minutes:

::

    cells_added 0
    cells_removed 0
    cells_moved 0
    nets_rerouted 1
    router_markers 0
    antenna_rounds 0

``check_antennas`` found 0 net and 0 pin violations. That run changes no function and is not an ECO.

Sign-off configuration
----------------------

``signoff/shp_eco.toml`` has the base limits, modes, macros, scan entry and crossings, and a
``[frozen]`` table against ``build/shp/final.odb``. Its keep list is ports, pins, pin_order,
outline and clock_tree. ``macros`` is not a kind that signoff knows (a trial failed with "needs
layers, or keep with some of ports, logic, netlist, clock_tree, placement, base_layers, pins,
pin_order, outline"). Placement is left out because the swept gates are removed. The
goal ``eco_cells_added_or_moved`` (``cells_added + cells_moved``, at most 200) was computed in a
trial on a copy of the routed database (0 of 200).

Not run: the ECO database, and with it frozen, equiv, structure, routing, antenna, DRC, LVS and
timing of ``signoff/shp_eco.toml``.
