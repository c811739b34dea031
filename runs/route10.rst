Route-10: macro pins off the reset, stray clock sinks on leaves
==============================================================

Route-10 is the layout of RTL commit fac8c08, the first RTL change since 867d4cc, with the clock tree stage
also taking the registers that the tree builder leaves on branch nets. Two faults of the scripts came out of its
first build and were fixed on the way (skew stage at f0febd0, ECO patch builder at 03a55b9).

The RTL change
--------------

The plan says that no flip-flop that drives an SRAM pin has a reset, because a path through a clear arc is not
timed at sign-off. ``make check-sram-drivers`` (``tests/netlist/check_sram_drivers.tcl``) traces the fan-in of
every input pin of the 11 macros in functional mode and fails on a flip-flop whose ``RESET_B`` is not tied high.
On release 1.2's netlists (synthesis and both final netlists) it failed::

    SRAM DRIVERS FAIL: pop_valid_reg reaches u_fsp.u_aqm_st.u_macro/A_REN and has an asynchronous reset
    11 macros, 3280 input pins, 435 flip-flops in their fan-in
    SRAM DRIVERS FAIL: 11 flip-flops

The wheel's ``pop_valid`` and ``pop_flow[9:0]`` are reset, since the pipeline needs them cleared, and they reached
the read enables and addresses of nine macros through the read address multiplexer. On release 1.2's final
database the path from the reset synchronizer through ``pop_flow[0]_reg``'s clear arc to
``u_fsp.u_cfg_shp.u_macro/A_ADDR[0]`` reads "No paths found" with OpenSTA's defaults and 3.909 ns of slack at the
slow corner once preset and clear arcs are enabled, so it was met but not checked. The wheel now also keeps
copies without a reset (``pin_pop_valid``, ``pin_pop_flow``), loaded at the same edges, and the macros read those.
An assertion in ``shp_fsp`` checks that the copies equal the pop whenever the core is out of reset. On the new
synthesis the check passes (435 flip-flops, none reset), with 11 more flip-flops (5,147).

The unit tests, the bench (16 of 16), coverage, mutants (26 of 30, control 20 of 20, the same survivors), the ECO
revision's bench and mutants (27 of 30) and the four-state run passed on the new RTL before the layout was built.

Clock tree
----------

On route-9 one search-loop register, ``u_wheel.occ_q[20]``, arrived 0.166 ns early because the tree builder had
hung it on a level-4 net beside four leaf buffers. The same query on route-9's tree found 30 registers on such
branch nets, 26 nets in all. The tree stage now moves each register on a net that also drives leaf buffers to the
nearest of those leaves with room under the fanout limit of 8, or behind a buffer of the leaves' kind placed
beside it when none has room. A trial of this change alone on route-9's placement (global route, 7 threads):

====================================  ==================  ==================
figure (slow corner)                  route-9             trial
====================================  ==================  ==================
registers moved to a leaf             0                   30 (1 new buffer)
register skew, cts stage              0.391 ns            0.316 ns
hold buffers, cts stage               284                 276
register skew, global route           0.387 ns            0.315 ns
setup WNS, global route               -0.065 ns           -0.062 ns
====================================  ==================  ==================

On route-10's own placement it moved 23 registers and needed no buffer. A second change was tried on that
placement and dropped: registers more than 400 um from their leaf get a buffer under that leaf, one level late,
and a sibling leaf on the parent net would keep their depth, but every parent net of route-10's three stray
buffers already had 8 loads, so the cts stage came out the same.

Faults met in the build
-----------------------

The first build was a fresh clone of fac8c08 with an empty ``build/`` at 7 threads.

- The skew stage stopped on ``invalid command name "NULL"``: an endpoint under its setup margin was the ``SCE``
  pin of a clock gate, which has a clock pin and no ``D`` pin, and the stage asked for the net of that ``D`` pin.
  It now leaves such endpoints (commit f0febd0). The endpoints were scan enable pins, timed by the flow at the
  functional clock while ``scan_en`` is free, which sign-off holds by case analysis.
- The ECO's first anchor synthesis stopped in ABC ("ABC failed with status F"); the same command passed when it
  was run again two minutes later on the same inputs, so the failure was not traced further.
- The ECO patch builder then stopped: ``gate _38816_ (sg13g2_o21ai_1) is shared with the link write port and has
  no spare kind``. The new synthesis shares an OAI gate between the link write port and slot T's entry, and the
  builder could copy only gates of the spares' four functions. It now copies twelve more kinds as small trees of
  spare functions (the OAI as NOR2, inverter and NAND2), and its own check against the new synthesis passed on
  49,152 patterns with 45 spares (commit 03a55b9).

The base layout of that checkout was completed with f0febd0 pulled in before the skew stage; every stage before
it has the same inputs at both commits. The ECO was built in a copy of that base with a clean checkout of 03a55b9.

Base figures
------------

Flow figures are the flow's reports at the slow corner; sign-off figures are ``signoff run signoff/shp.toml`` on
that build (SIGNOFF PASS, 28 checks, with every project check of ``make signoff`` for the base passing: scan
flush, four-state run, floorplan and scan check, reset fan-out, SRAM drivers, utilization, clock and loop clock
reports, strict antenna run with no gate marked).

======================================  ===================  ===================
figure                                  route-9              route-10
======================================  ===================  ===================
cells at synthesis (sign-off)           37,915               37,749
setup WNS, global route                 -0.065 ns            -0.032 ns
setup WNS, routed before repair         -2.022 ns            -0.453 ns
setup WNS, finish stage                 -0.491 ns            -0.234 ns
close stage cells changed               262                  127
register skew, final (flow)             0.415 ns             0.479 ns
hold buffers                            425                  394
SRAM lead, final                        0.611 ns             0.608 ns
worst SRAM input slew                   0.140 ns             0.124 ns
setup, func, slow / typ / fast          +0.037 / +1.990 /    +0.079 / +1.963 /
                                        +2.789 ns            +2.788 ns
hold, func, slow / typ / fast           +0.170 / +0.088 /    +0.170 / +0.105 /
                                        +0.046 ns            +0.049 ns
setup, shift, slow                      +1.633 ns            +1.930 ns
clock skew, sign-off                    0.396 ns             0.456 ns
port skew                               0.169 ns             0.075 ns
clock slew                              109 ps               73 ps
IR drop, worst rail                     0.82 mV (0.07%)      0.77 mV (0.06%)
power, workload window                  68.08 mW             67.56 mW
DRC, LVS                                0, clean             0, clean
======================================  ===================  ===================

The search loop's registers arrive within 71 ps of each other at the close stage (2.275 to 2.346 ns), every one
within 50 ps of their mean, where route-9 had 68 ps and ``occ_q[20]`` 0.166 ns early. After the skew stage one
loop register, ``u_wheel.link_rd_addr_q[7]``, is 0.209 ns late on purpose behind its delay gate. Register skew
over the whole tree rose to 0.479 ns: the latest registers are three north-band registers behind stray buffers
(``u_fsp.pin_occ_c_en``, ``u_fsp.e3_fwd_occ_c_hit``, ``u_fsp.c3_old_occ_l_hit``), each more than 400 um from its
leaf on this placement.

The close stage's hold repair
-----------------------------

Route-9's record left open why the close stage's hold repair counted ``u_fsp.u_dfc.u_macro/B_DIN[22]`` as mended
although no buffer went on its path. The close stage was run again on route-9's finish database in a scratch
session, with reports between its steps. Before the hold repair the path reads -0.018 ns at the fast corner and
after it +0.077 ns, with the same cells. The register's output net changed its parasitics::

    before repair_timing -hold   Net u_fsp.pin_dfc_data[22]  Wire capacitance: 0.0673-0.0673
    after  repair_timing -hold   Net u_fsp.pin_dfc_data[22]  Wire capacitance: 0.1336

The repair tried a buffer on that net and took it out again, and the net's extracted parasitics were replaced
by a placement estimate twice as large, which slowed the path by 0.11 ns in its own view. The next extraction
restores the real wire and the miss. The skew stage's hold step covers such endpoints, and on route-10 it mended
one more of the same kind (``u_fsp.u_dfc.u_macro/B_DIN[21]``, +0.001 ns before, ``sg13g2_dlygate4sd2_1``).

The ECO
-------

The patch of 45 gates (the shared ``sg13g2_o21ai_1`` as a NOR2, an inverter and a NAND2) matched the new
synthesis on 49,152 patterns. Its first round missed setup by 0.188 ns on the flow's extraction and the second
round met it. ``signoff run signoff/shp_eco.toml`` gave SIGNOFF PASS (29 checks), and the ECO's own checks passed
(scan flush through the nine chains, the 11 macros in place, 174 changed cells by the flow's count, SRAM drivers
on the final netlist).

=====================================  ===================  ===================
figure                                 eco-9                eco-10
=====================================  ===================  ===================
setup, func, slow                      +0.059 ns            +0.080 ns
hold, func, fast                       +0.046 ns            +0.048 ns
setup, shift, slow                     +1.626 ns            +1.956 ns
cells added / moved / resized          25 / 101 / 22 (148)  14 / 135 / 17 (166)
cells removed                          2                    1
mutants, all                           27 of 30             26 of 30
=====================================  ===================  ===================

The ECO's worst setup path runs from ``ins_d_offset[0]`` to ``u_wheel.link_rd_addr_q[5]``.

Not checked
-----------

The release build from a clean checkout is recorded in ``release13.rst`` (release 1.3).
The loop's spread of 71 ps is above the 50 ps aimed at, and the stray buffers' depth was not changed. In eco-10's
run mutant 28 stayed a survivor where every other run proved it equivalent (``mutants.rst``).
