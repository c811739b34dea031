Tail reinsertion ECO
====================

The ECO turns on tail reinsertion in the wheel (``REINSERT_TAIL`` set to 1 on ``u_wheel`` in ``shp_top``) on the
routed base database, with the spare cells placed over the wheel. ``make eco`` builds it: a patched copy of the
sources (``eco/reinsert_tail.patch``, ``eco/eco_cases.patch``), a synthesis of the new RTL, a synthesis of the base
RTL with five control wires kept, the patch (``eco/eco_patch.py``), and ``flow/eco.tcl`` on the base database.

First attempt
-------------

The first attempt (``eco/eco_diff.py``) compared the routed netlist with the new synthesis register by register
and searched for a patch by simulation and with ABC's ``runeco``. The next-state functions of 80 registers differ
(``pop_flow``, ``ent_t_q``, ``link_rd_addr_q``, ``link_rd_en_q``, ``link_a_own_q``, ``link_b_own_q`` and
``lu1_q``). Greedy one-gate changes stopped with 20 to 73 registers still wrong, copying the new cones took 661
gates against 288 spare gates, and ``runeco`` failed at its 1,000-cube limit. No patch was found that way.

Patch from named control wires
------------------------------

Only a zero-offset insertion into a slot T that holds flows (X = ``ins_zero`` and T's valid bit) behaves
differently in the new revision. Base synthesis had folded the wheel's control, and the q1 datapath of T's entry
had lost its lane D input, because in the base a lane D append only ever reaches an empty entry. The patch
therefore works on signals that the base netlist still has:

- ``ins_zero``, ``pop_t``, ``pre_t``, ``app_t_d`` and ``search_en`` are found in the routed netlist by their
  functions. A second synthesis of the base RTL keeps them as wires (``setattr -set keep`` on the flattened
  design, otherwise the layout's own script), and both netlists are simulated from the same register, macro and
  port values. Each has exactly one root net (``search_en`` only inverted).
- ``pop_t`` takes ``search_en`` under X, ``pre_t``'s loads are tied low, and the loads of ``app_t_d`` that reach
  only the link update take ``app_t_d | X``.
- T's entry logic sees the insertion as a lane E append: the lane E valid becomes ``valid | X`` and the flow
  ``X & ~valid ? ins_d_flow : ins_e_flow``, on the load pins whose registers are T's entry and the link read
  ownership. Five gates that the entry logic shares with the link write port are copied for the entry's side.
  The ``~valid`` term keeps the function exact in states that the design never reaches, which equivalence
  checks too.
- The link update register takes enable 1 and T's tail as address under X, by a MUX2 at each D input (11).

That is 33 gates (24 MUX2, 5 inverters, 3 NAND2, 1 NOR2). ``eco/eco_patch.py`` simulates the patched routed
netlist against the new synthesis on 24,576 patterns grown around the differing cases and 24,576 fresh ones: 0 of
18,990 registers, macro pins and outputs differ, before and after binding to spares. Two gates left without
loads are removed. A first version of the lane E substitution, with the flow selected by X alone, left 51 sinks
wrong; the states with both lanes valid needed the ``~valid`` term.

Physical steps
--------------

``flow/eco.tcl`` applies the plan, repairs with the base's extracted parasitics for every net the ECO leaves
alone, routes the touched nets incrementally and fills. Trials on the route-4 database (4 threads):

=====================================================  ==========================================================
trial                                                  outcome
=====================================================  ==========================================================
plan only, no repair                                   setup -1.385 ns at the slow corner (flow extraction): the
                                                       X inverter drives 14 spares, the lane E valid mux 24, all
                                                       size 1 and spread over the wheel
plan then repair (design, setup, hold)                 repair stopped with ``EST-0104 inconsistent parasitics
                                                       state``: parasitics were read before the plan's edits
parasitics read after the edits                        setup -0.050 ns (flow extraction), 0 router markers;
                                                       31 cells added, 167 moved by legalization, 19 resized
=====================================================  ==========================================================

The figures also showed that the flow counted the 190,430 filler cells placed again as added; fillers are left out
of the counts now.
