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

On route-6
----------

The base now carries six strong spare groups (two MUX2 and a NAND2, NOR2 and inverter at drive 2, a drive-4 buffer
and a scan flop) beside the registers that the patch reaches, found by name in ``flow/spares.tcl``, and the patch
puts a gate that drives three or more loads on a strong spare. ``flow/eco.tcl`` holds clock-tree cells and macros
FIXED around legalization, counts changed cells as added + moved + resized, and ``make check-eco`` holds the 11
macros to the base's places (seen to fail on a DEF with one macro moved).

The base netlist of route-6 differs from route-5's (37,926 cells against 38,115), and the patch builder met three
things it had not seen, two of which it now handles:

=============================================================  ==================================================
builder's stop                                                 change
=============================================================  ==================================================
anchor netlist apart from the database at 197 sinks, all       a gate cloned across row M as NAME_north counts as
register clocks behind the four clock gates cloned across      the same state as its gate
row M
``ins_zero`` found only inverted                               an inverter spare supplies it
a load of a shared gate reaches both sides of slot T's entry   copies go as many levels deep as needed
the patched netlist differs from the new synthesis at 23       open
sinks (``u_wheel.ent_t_q`` q0, q1 and their tags)
=============================================================  ==================================================

The last one is the builder's own check on 49,152 patterns, and it stops the ECO before any database edit. Those
fields are what the base's prepend (``pre_t``) writes. The patch ties every load of the one net that has
``pre_t``'s function low, so the new netlist evidently folds part of the prepend into gates that no single
anchor net feeds. This was not traced further. The ECO revision has no
layout on route-6, so its sign-off, views and checks did not run.

On route-6 with the skew stage
------------------------------

The builder's stop at 23 sinks was traced on the trial base (route-6's close database with the skew stage, in a
scratch folder). Every differing pattern had ``pre_t`` high: an offset-0 insertion into a valid slot T with the
search idle, which the new RTL appends at T's tail. The patched netlist kept slot T's head (``q0``, bits 24 to 33
of ``ent_t_q``) wrong in those cycles, so the read address and ownership that follow from it were wrong too. The
base synthesis had folded the head insertion into the selects of T's entry fields and into the entry's own
single-flow compare, through nets that no load of ``pre_t``'s net feeds, so tying that net low left part of the
prepend in place. A first fix, tying every net that is active only with ``pre_t``, made it worse (28 sinks,
among them ``gap`` registers outside the wheel) and was not kept.

The patch now lets slot T's entry side read ``ins_zero & ~ev`` in place of ``ins_zero`` (one MUX2 on a spare).
An offset-0 insertion into a valid slot T is then no head insertion there, and the lane E substitution supplies
the append. Only gates whose output changes with that substitution are touched: 477 nets change value, 13 gate
pins on the entry side alone are rewired, and 4 gates that also feed other registers are copied. A shared
buffer is not copied, since the entry side can read its input's substitute. The builder's own check then found
0 sinks apart on 49,152 patterns, and the bound plan has 46 spares.

The physical steps met two faults that had not run before. Holding the clock-tree cells with
``setPlacementStatus FIXED`` stopped with "Unknown placement status", because the database calls DEF's FIXED
``LOCKED``, and the macros are placed ``FIRM``. Both are now handled.

============================================  ======================  ======================
figure (flow extraction, slow corner)          first round             second round
============================================  ======================  ======================
setup WNS                                      -0.145 ns, 13 ends      met
hold WNS                                       +0.054 ns               met
cells added / moved / resized                  20 / 53 / 8             20 / 64 / 13
router markers                                 0                       0
============================================  ======================  ======================

The first round repairs on placement estimates for the nets it changes. After routing, a size-1 NAND2 spare
that drives a copy of the entry logic had 0.088 pF of wire (0.72 ns) between the lane E select and
``u_wheel.link_rd_addr_q``. The second round (``flow/eco_second.tcl``) repairs on the first round's own
extraction and routes the touched nets again, as the base's close stage does. It upsized 7 cells and swapped pins
on 3. The removed-cell count of that trial (141) included filler cells and is now taken without them. These are
trial figures; the ECO's sign-off figures come from the clean run.

In the release run on route-7 (``route7.rst``) the same patch of 46 gates was built. The first round missed setup
by 0.120 ns on the flow's extraction, and the second round met it with 48 more cells changed. Sign-off
(``signoff run signoff/shp_eco.toml``) passed all 30 checks: setup +0.048 ns and hold +0.122 ns at the slow corner,
hold +0.049 ns at the fast corner, frozen ports, pins, pin order, outline and clock tree unchanged, equivalence with
the patched RTL, and 20 added, 97 moved, 14 resized and 2 removed cells (131 against 200). The two rounds of the
trial and of the release run differ (15 and 48 cells in the second round) although their bases are byte-identical;
the trial's first round ran as the single-round script of commit 7681d1b and the release run's as
``flow/eco.tcl`` split from it, so the two first rounds were not the same build and were not compared.
