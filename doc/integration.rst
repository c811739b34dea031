Integration of the shaper
=========================

The shaper ``shp_top`` is a hard block of 2,846.88 x 2,385.18 um in IHP SG13G2, with 11 SRAM macros and about
38,000 cells. It runs on two clocks, ``clk`` at 9.43 ns and the configuration ring's ``rclk`` at 20 ns, which are
asynchronous to each other. Its signal pins are on the west, east and south edges, its supply pins are TopMetal2
straps across the whole block, and its north-east corner is left empty for the chip's PLL. This page gives what the
chip needs to place, connect and time it. The ports' function is in Interface of the shaper, and the inside in Plan
of the shaper.

Views
-----

``make views`` writes the views of the base revision into the build folder's ``views/``, and ``make eco-views``
those of the ECO revision. Each Liberty model is written in a session of its own, and each SDC is read back in
plain OpenSTA with nothing but the kit's Liberty, the netlist and the SPEF before the target completes.

=====================  ======================================================================================
file                   contents
=====================  ======================================================================================
``shp_top.gds``        layout
``shp_top.lef``        abstract: pins, supply straps, obstructions on Metal1 to TopMetal2 except the keep-out
``shp_top_slow.lib``   timing model, 1.08 V and 125 C, maximum RC
``shp_top_fast.lib``   timing model, 1.32 V and -40 C (SRAMs characterised at -55 C), minimum RC
``shp_top.v``          flat netlist, without supply ports
``shp_top_slow.spef``  parasitics at maximum RC
``shp_top_fast.spef``  parasitics at minimum RC
``shp_top_func.sdc``   functional mode
``shp_top_shift.sdc``  scan shift
=====================  ======================================================================================

The SDCs stand alone. They hold no variables and source nothing, and every port delay is written against the clock
pin of one register of the block (``-reference_pin``), the one nearest the mean register arrival at both corners.
Read an SDC after ``link_design`` and before ``read_spef``, as the check does.

Pins
----

Every signal pin is a 0.2 um wide shape, 0.72 um deep from the edge, on Metal3 on the west and east edges and on
Metal2 on the south edge. Bit 0 of a bus is at the low end of its span, and the bits follow at 2.1 um on the west
and east edges and at 2.4 um on the south edge. The north edge has no pins. Positions are the extent of each
group's shapes along the edge, from the block's origin.

=====  ==========================================  ======  ======================
edge   pins, in order                              layer   position (um)
=====  ==========================================  ======  ======================
west   ``enq_valid``, ``enq_ready``                Metal3  y 994.88 to 997.18
west   ``enq_data[47:0]``                          Metal3  y 999.08 to 1,097.98
east   ``hl_valid``, ``hl_data[31:0]``             Metal3  y 637.88 to 705.28
east   ``gnt_valid``, ``gnt_ready``                Metal3  y 978.08 to 980.38
east   ``gnt_data[31:0]``                          Metal3  y 982.28 to 1,047.58
south  ``ring_in_valid``, ``ring_in_data[7:0]``    Metal2  x 1,530.62 to 1,550.02
south  ``ring_out_valid``, ``ring_out_data[7:0]``  Metal2  x 1,552.22 to 1,571.62
south  ``rclk``, ``rrst_n``, ``clk``, ``rst_n``    Metal2  x 1,593.02 to 1,600.42
south  ``scan_en``, ``scan_mode``                  Metal2  x 1,624.22 to 1,626.82
south  ``scan_in[8:0]``, ``scan_out[8:0]``         Metal2  x 1,629.02 to 1,670.02
=====  ==========================================  ======  ======================

The south pins sit in the 154 um channel between the two halves of the south macro row (x = 1,530 to 1,685 um), so
wires to them enter the block there.

Clocks
------

Both clocks are created on their ports and have their own trees inside the block, and there is no generated clock.
The chip drives both in functional mode, and in shift the tester drives both at 25 MHz.

========  =======  =====  ===============  ==========================  ========================
clock     period   shift  pin capacitance  mean register arrival       model's tree, min to max
========  =======  =====  ===============  ==========================  ========================
``clk``   9.43 ns  40 ns  26 fF slow       2.14 ns slow, 0.91 ns fast  1.48 to 2.39 ns slow
``rclk``  20 ns    40 ns  59 fF slow       0.57 ns slow, 0.24 ns fast  0.44 to 0.46 ns slow
========  =======  =====  ===============  ==========================  ========================

The mean arrival is counted from the clock pin, with the SDC's ``sg13g2_buf_4`` driving it and 5% derates, and is
written in each SDC's header. The model's tree is its clock-tree path from the pin with an ideal edge and no
derates (0.63 to 1.02 ns and 0.20 to 0.21 ns at the fast corner). The figures are route-11s's base views, and
eco-11s's views give the same. Paths between the clocks are synchronized inside and bounded to one core period, so
the chip has no relation to keep between ``clk`` and ``rclk``.

Resets
------

Both resets are active low and asynchronous, and each passes a two-stage synchronizer in its own clock for
assertion and release. ``enq_ready`` and ``gnt_valid`` fall at once when ``rst_n`` falls.

==========  ========  =======================================  ====================================
reset       domain    minimum low time                         timing at the port
==========  ========  =======================================  ====================================
``rst_n``   ``clk``   64 ``clk`` cycles and 4 ``rclk`` cycles  9.43 ns to the synchronizer, no hold
``rrst_n``  ``rclk``  64 ``rclk`` cycles                       9.43 ns to the synchronizer, no hold
==========  ========  =======================================  ====================================

In shift the bound is 20 ns. Software brings the block up in the order given in Interface of the shaper, section
Registers: release both resets, wait for cycle 1,024, write the configuration, then apply a core reset.

Port budgets
------------

Each budget is the time the chip may take outside the block, counted from the clock edge at the block's reference
register. The block uses the rest of the period less 0.28 ns of setup uncertainty. Every minimum delay is 0, so an
input must be held until the edge at that register, and the block changes no output before that edge. The SDC
drives every input with ``sg13g2_buf_4`` and loads every output with 15 fF, with 5% derates.

============================================  =====  ===  =======  =============  ===================
ports                                         clock  dir  outside  block, func    shift, outside
============================================  =====  ===  =======  =============  ===================
``enq_valid``, ``enq_data``                   clk    in   3.8 ns   5.63 ns        8.0 ns of 40
``enq_ready``                                 clk    out  3.8 ns   5.63 ns        8.0 ns of 40
``gnt_ready``                                 clk    in   5.0 ns   4.43 ns        8.0 ns of 40
``gnt_valid``, ``gnt_data``                   clk    out  5.0 ns   4.43 ns        8.0 ns of 40
``hl_valid``, ``hl_data``                     clk    in   4.7 ns   4.73 ns        8.0 ns of 40
``ring_in_valid``, ``ring_in_data``           rclk   in   8.0 ns   12.0 ns        8.0 ns of 40
``ring_out_valid``, ``ring_out_data``         rclk   out  8.0 ns   12.0 ns        8.0 ns of 40
``scan_en``, ``scan_mode``, ``scan_in[7:0]``  clk    in   3.8 ns   5.63 ns        8.0 ns of 40
``scan_in[8]``                                rclk   in   3.8 ns   16.2 ns        8.0 ns of 40
``scan_out[7:0]``                             clk    out  3.8 ns   5.63 ns        8.0 ns of 40
``scan_out[8]``                               rclk   out  3.8 ns   16.2 ns        8.0 ns of 40
``rst_n``, ``rrst_n``                         own    in   3.8 ns   bound 9.43 ns  8.0 ns, bound 20 ns
============================================  =====  ===  =======  =============  ===================

For example, at the slow corner the ``clk`` reference register sees the edge about 2.14 ns after the ``clk`` pin,
so ``enq_data`` must be at its pin about 5.9 ns after the edge at the ``clk`` pin. In route-11s's models the worst
enqueue setup arc is -0.998 ns slow and -0.503 ns fast, and the worst grant clock-to-output is 4.32 ns slow and
1.61 ns fast (``make views``, ``reports/views_compare_CORNER.txt``). The ECO's models read the same. The grant
output registers are placed 0.9 to 1.1 mm from the east edge, and the two buffers that drive the wire from
``gnt_data[3]_reg`` to its pin take about 2 ns of the slow arc.

PLL keep-out
------------

The north-east corner from x = 2,265.60 um and y = 1,583.82 um to the die's corner (581.28 x 801.36 um) holds
nothing of the block. It has no cells, rows, pins or supply straps, and the block's routing is obstructed there on
every layer, so no wire passes between it and the outline. The abstract leaves the corner out of every
obstruction, so the chip can route over it and bring the PLL's wires in. The block's outline still covers it.

Supply
------

The supply pins are the block's TopMetal2 straps, 4 um wide at a 75.6 um pitch, 31 for each rail. Each strap is a
pin along its whole length and also has a 2 um pin at every edge it reaches, 83 pin shapes a rail.

====  ========  =================  ==============================================
rail  straps k  lower edge y (um)  extent x (um)
====  ========  =================  ==============================================
VSS   0 to 20   34.28 + 75.6 k     0 to 2,846.88, pins at the west and east edges
VSS   21 to 30  34.28 + 75.6 k     0 to 2,263.60, pin at the west edge only
VDD   0 to 20   42.28 + 75.6 k     0 to 2,846.88, pins at the west and east edges
VDD   21 to 30  42.28 + 75.6 k     0 to 2,263.60, pin at the west edge only
====  ========  =================  ==============================================

Under them the block has its own TopMetal1 straps, Metal1 rails and Metal5 stripes over the SRAMs, and the abstract
obstructs TopMetal2 around these pins. The chip's grid must meet every strap on TopMetal2, with straps of the same
width at the same pitch and offset continued across the west edge and, below the keep-out, the east edge, or laid
on the block's straps. The block must therefore be placed so that its straps fall on the chip's TopMetal2 pitch.
The block's IR figure was taken with every pin shape fed, so a chip that feeds the straps only at their ends must
run its own IR analysis of the block.

=========================  ==========================  ===========================================================
figure                     specification               route-11s (sign-off)
=========================  ==========================  ===========================================================
static IR drop             3% of 1.2 V (36 mV) a rail  0.07% (0.80 mV), worst rail
power, sustained workload  none                        68.2 mW, typical corner, window 1,852.9 to 1,947.2 us
=========================  ==========================  ===========================================================

The figures are sign-off's on route-11s and eco-11s in the ``make signoff`` run named under Revisions, and the ECO
revision reads the same 0.80 mV and 68.15 mW.

Test
----

Every flip-flop is a scan flip-flop on one of nine chains, and a chain never crosses a clock. The lengths are those
of the scan flush on route-11s and eco-11s (``make scan-flush``, ``make eco-scan-flush``), which have the same
chains.

======  ========  ===============  ===============================
chain   clock     flip-flops       ports
======  ========  ===============  ===============================
0 to 7  ``clk``   638 each         ``scan_in[i]``, ``scan_out[i]``
8       ``rclk``  154              ``scan_in[8]``, ``scan_out[8]``
======  ========  ===============  ===============================

=============  =============  ===========  ==============================================
mode           ``scan_mode``  ``scan_en``  behaviour
=============  =============  ===========  ==============================================
functional     0              0            ``scan_out`` held low
shift, 25 MHz  1              1            every scan flip-flop takes its scan input
capture        1              0            clock gates open, reset synchronizers bypassed
=============  =============  ===========  ==============================================

The chip must hold ``scan_en`` and ``scan_mode`` low in functional mode. After a test, a core reset with
``scan_mode`` low restores functional operation.

SRAMs
-----

The 11 macros are driven by the block only. Their test and timing-control pins are tied inside their wrappers, so
the chip has no access to them and no memory BIST reaches the chip's pins.

=============================  ====================================================================
macro pins                     tied
=============================  ====================================================================
``A_BIST_*``, ``B_BIST_*``     low (BIST off, with its clock, enables, address, data and mask at 0)
``A_DLY``, ``B_DLY``           high
port A of the two-port macros  read only (``A_WEN``, ``A_DIN`` and ``A_BM`` low)
port B of the two-port macros  write only (``B_REN`` low, ``B_DOUT`` open)
=============================  ====================================================================

Revisions
---------

The revisions have the same outline, pins and supply straps, and their abstracts are identical. The ECO makes a
flow reinserted into the slot being served join its tail instead of its head (Interface of the shaper, section
Requests that meet). The base already takes that path for a flow that is put back with nothing granted, so on the
routed base the change is one control register, ``ins_d_tail_reg``, whose readers are moved to a spare tie-high.
The register, the clock tree and the scan chains stay as they are, and the repair that follows may size or move a
few cells, within the 200 that the ECO may change.

========  ======================================  ==========================  =========================
revision  rebuild                                 views                       setup at the slow corner
========  ======================================  ==========================  =========================
base      ``make gds``, ``make views``            ``build/shp/views/``        +0.059 ns (flow)
ECO       ``make eco``, ``make eco-views``        ``build/shp_eco/views/``    +0.090 ns (flow)
========  ======================================  ==========================  =========================

``make eco`` takes the base's final database of the same build folder, and ``make eco-signoff`` judges it.
The present layouts (route-11s and its ECO eco-11s) are not released yet (README, Status). The figures on this
page are theirs, from one ``make signoff`` in an empty build at commit f59acb5.

Every spare cell lies over the wheel, so a later change in another unit needs a placement ECO, or a base with spares
spread over that unit.

Estimates
---------

- The Liberty models are extracted from the layout in functional mode. Setup and hold arcs are single values taken
  with ideal edges at the ports, clock-to-output arcs are tables against the load, and none holds derates, the
  SDC's drivers or its 15 fF, so the chip applies its own. ``scan_out`` has no arcs, and shift is timed with the
  netlist, SPEF and shift SDC. The models also list ``VDD`` and ``VSS`` as input pins without arcs.
- The clock-to-output tables leave the block's own wire to the pin (1.9 to 2.7 fF at the slow corner) as the
  pin's capacitance, so they read 3 to 16 ps low unless the chip's timer adds it.
- The IR drop and power are route-11s's sign-off figures. Power is at the typical corner over the sustained
  workload's fixed window, with every flow backlogged.
- The hand-off timing figures are from the views in plain OpenSTA with the block's own extraction. Sign-off,
  which extracts afresh, read fast-corner hold on route-11s 4 ps higher (+0.043 ns against +0.039 ns) and on
  eco-11s 9 ps higher (+0.048 ns against +0.039 ns).
