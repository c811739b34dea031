Hand-off views
==============

The views of both revisions were written from their final databases: the base from ``build/shp5/final.odb``
(route-5, flow 9781b88) and the ECO from ``build/shp_eco/final.odb`` (the tail reinsertion ECO on route-5), each
with the close or ECO stage's own extraction beside it. ``make views`` and ``make eco-views`` ran with
``BUILD_DIR`` and ``ECO_DIR`` pointed at folders of links to ``final.odb``, ``final.def``, ``final.gds`` and the
two SPEF files, and with those files given to make's ``-o``, so no stage of the layout was rebuilt.

========================  ==========================================================================
file in ``views/``        contents
========================  ==========================================================================
``shp_top.gds``           layout, the stream of the final DEF (copied)
``shp_top.lef``           abstract: pins, supply straps, obstructions on Metal1 to TopMetal2 less the
                          PLL keep-out (``flow/views_layout.tcl``)
``shp_top_slow.lib``      timing model at 1.08 V and 125 C (``flow/views.tcl``, one session a corner)
``shp_top_fast.lib``      timing model at 1.32 V and -40 C, SRAMs at -55 C
``shp_top.v``             netlist, fill and tie cells included
``shp_top_slow.spef``     extraction at maximum RC (copied)
``shp_top_fast.spef``     extraction at minimum RC (copied)
``shp_top_func.sdc``      functional mode, stand-alone (``flow/views_sdc.tcl``)
``shp_top_shift.sdc``     scan shift, stand-alone
========================  ==========================================================================

Stand-alone SDC
---------------

The flow's SDCs take their port budgets from the sign-off command's ``at_mean_arrival``, which counts them from the
register nearest the mean clock arrival once ``::clock_tree_built`` is set. The SDC of each mode is therefore
written in a session that has both corners and both extractions loaded and the flag set, so ``at_mean_arrival``
picks one register for both corners, and ``write_sdc`` writes every port delay with ``-reference_pin`` on that
register's clock pin and every variable as its value. A plain STA session with the netlist and SPEF then times each
budget from that pin's own arrival at its corner. The header names the registers and the mean arrival (base,
func)::

    # clk port delays count from the clock at u_fsp.hist_2_flow[6]_reg/CLK.
    # Mean register clock arrival of clk: 2.804 ns slow, 1.184 ns fast
    # rclk port delays count from the clock at u_ring.frame[0][1]_reg/CLK.
    # Mean register clock arrival of rclk: 0.656 ns slow, 0.269 ns fast

In the ECO the rclk register is ``u_ring.frame[0][6]_reg`` and the mean clk arrival is 2.807 and 1.186 ns.

``make views`` then loads each SDC in ``sta`` at each corner (``flow/views_check.tcl``) with only the kit's Liberty,
``shp_top.v`` and the SPEF. The check fails on any error or warning while the SDC or SPEF is read, on clocks other
than clk and rclk, and reports ``check_setup``, the annotation and the worst paths. All eight runs passed, and
``check_setup`` printed nothing. The slacks equal those of the flow's own SDC read in OpenROAD on the same
database and extraction, one corner a session:

======  ======  ===============================  ===============================
mode    corner  base: sta on views / flow SDC    ECO: sta on views / flow SDC
======  ======  ===============================  ===============================
func    slow    -0.065 / -0.065 (TNS -0.082)     -0.409 / -0.409 (TNS -4.027)
func    fast    +2.764 / +2.765                  +2.764 / +2.764
shift   slow    +1.997 / +1.994                  +1.996 / +1.993
func    hold    +0.053 slow, +0.052 fast, same   +0.054 slow, +0.051 fast, same
shift   hold    +0.053 slow, +0.052 fast, same   +0.054 slow, +0.051 fast, same
======  ======  ===============================  ===============================

The 1 to 3 ps come from the reference register, which a single-corner session picks for its own corner and the
written SDC picks for both. Shift fast setup is +8.024 ns in all four. The unannotated drivers that the check
reports (646 in the base, 613 in the ECO) are the ones the flow reports too: SRAM outputs left open, unused
descriptor bits and unused spare cells.

To see the check fail, the base func SDC was copied with ``enq_data[5]`` misspelt and checked through make::

    make BUILD_DIR=FOLDER FOLDER/reports/views_check_func_slow.txt -o FOLDER/views/shp_top_func.sdc ...
    Warning 366: shp_top_func.sdc line 108, port 'enq_dat[5]' not found.
    FAIL: read_sdc: Warning 366: shp_top_func.sdc line 108, port 'enq_dat[5]' not found.
    make: *** [flow/views.mk:57: FOLDER/reports/views_check_func_slow.txt] Error 1

Timing model
------------

The first models carried the block's port environment. ``set_drive 0`` does not remove a driving cell, so every
arc still held the SDC's ``sg13g2_buf_4`` (0.22 ns on the clock port alone), and the model writer kept the 15 fF
output load in the base of each clock-to-output table and counted it again at the chip's load. The model session
now skips ``set_driving_cell`` and ``set_load`` while it reads the SDC. Base, slow corner:

=========================================  ===========  =========  ========================
arc                                        first model  now        layout, model conditions
=========================================  ===========  =========  ========================
``enq_data[18]`` setup to clk              -1.193       -0.950     -0.950
``gnt_data[5]`` clock to output at 15 fF   4.790        4.438      4.452
``ring_out_data[0]`` clock to output       1.611        1.394      1.407
=========================================  ===========  =========  ========================

Model against layout
--------------------

``flow/views_compare.tcl``, which ``make views`` runs into ``reports/views_compare_CORNER.txt``, takes the worst
path of each port group from the full design with its SPEF at one corner and turns it into the model's quantity.
For a setup arc that is the data delay from the port plus the library setup, less the capture clock's arrival, and
for a clock to output it is the port's arrival. It does so twice, first under the model's conditions (no driving
cells, no derates) and then with the SDC's drivers and 5% derates, as sign-off times the block. The model's value
is read from the Liberty file, a delay table at the SDC's 15 fF. In ns:

=======================  =====  ==========  ==========  ==========  ==========  ==========  ==========
port and arc             clock  slow model  slow bare   slow SDC    fast model  fast bare   fast SDC
=======================  =====  ==========  ==========  ==========  ==========  ==========  ==========
enq_data[18] setup       clk    -0.950      -0.950      -0.976      -0.511      -0.511      -0.485
hl_data[3] setup         clk    -0.449      -0.449      -0.469      -0.450      -0.450      -0.427
ring_in_data[1] setup    rclk   2.506       2.506       2.547       0.863       0.863       0.890
enq_data[19] hold        clk    1.877       1.877       2.285       0.866       0.866       0.994
gnt_data[5] output       clk    4.438       4.452       4.955       1.722       1.726       1.884
ring_out_data[0] output  rclk   1.394       1.407       1.629       0.545       0.549       0.618
=======================  =====  ==========  ==========  ==========  ==========  ==========  ==========

The ECO's models differ from the base's by at most 4 ps on these arcs (slow: -0.953, -0.450, 2.502, 1.880, 4.439,
1.395). The setup and hold arcs equal the layout under the model's conditions. The clock-to-output tables read 4 to
14 ps low at 15 fF, because their load axis is the net load at the port and the block's own wire to the pin
(2.4 fF on ``gnt_data[5]``) is given as the pin's capacitance, which the chip's timer adds. The SDC column differs
by the derates and the 0.21 to 0.23 ns of ``sg13g2_buf_4`` on the clock port. The enqueue setup path from the slow
report, with the SDC's conditions::

    0.005    6.749 ^ enq_data[18] (in)
    0.584    7.333 ^ hold23706/X (sg13g2_dlygate4sd3_1)
    0.535    7.868 ^ input20958/X (sg13g2_buf_1)
    0.363    8.230 ^ _61546_/X (sg13g2_mux2_1)
    0.000    8.231 ^ desc_len[7]_reg/D (sg13g2_sdfrbpq_1)
    0.006   12.218 ^ desc_len[7]_reg/CLK (sg13g2_sdfrbpq_1)
   -0.326   11.612   library setup time

that is 8.231 - 6.749 + 0.326 - (12.218 - 9.430) = -0.98 ns.

Not checked
-----------

- No chip-level netlist read the models, so how a chip timer counts the output pin capacitance was not seen.
- The models are of the functional mode only. ``scan_out`` has no arcs (it is held low by ``scan_en``), nor have
  ``scan_en`` and ``scan_mode``. The shift mode is covered by the netlist, SPEF and shift SDC.
- The rule that each corner's model needs a session of its own was kept as it stood and not tried again.
- Fast-corner hold reads +0.052 ns here and +0.039 ns in route-5's sign-off, which extracts afresh. The 13 ps were
  not traced.
- The GDS was copied, not streamed again or compared, and the abstract with its keep-out cut was not read by a
  chip tool.

Release build (route-9)
-----------------------

In the release run, ``make views`` and ``make eco-views`` wrote every view of both revisions from route-9's final
databases with no stage rebuilt, and every SDC passed its plain-STA check in both modes at both corners
(``route9_handoff_base_timing.txt``, ``route9_handoff_eco_timing.txt``; route-10's are
``route10_handoff_base_timing.txt`` and ``route10_handoff_eco_timing.txt``). The model arcs against the layout's own timing, from
``reports/views_compare_CORNER.txt`` of each build (ns; "bare" is the layout with ideal port edges, "sdc" with
the SDC's drivers and loads). The setup and hold arcs equal the bare layout's figures, and the output arcs
are 3 to 11 ps under them. Route-10's tables, at the end of its two hand-off excerpts, show the same pattern: setup and
hold arcs equal to the bare layout's and output arcs 3 to 12 ps under them.

::

    # slow corner, build/shp/final.odb with final_slow.spef against build/shp/views/shp_top_slow.lib
    port               arc    clock     model      bare       sdc  endpoint
    enq_data[3]        setup  clk      -0.180    -0.180    -0.035  desc_flow[3]_reg/D
    hl_data[14]        setup  clk       0.161     0.161     0.312  u_hl.in_entry[14]_reg/D
    ring_in_data[1]    setup  rclk      2.429     2.429     2.474  u_ring.frame[0][4]_reg/D
    enq_data[24]       hold   clk       1.454     1.454     1.628  desc_len[13]_reg/D
    gnt_data[6]        output clk       3.645     3.655     3.905  gnt_data[6]
    ring_out_data[4]   output rclk      1.184     1.195     1.392  ring_out_data[4]

::

    # fast corner, build/shp/final.odb with final_fast.spef against build/shp/views/shp_top_fast.lib
    port               arc    clock     model      bare       sdc  endpoint
    enq_data[3]        setup  clk      -0.238    -0.238    -0.185  desc_flow[3]_reg/D
    hl_data[14]        setup  clk      -0.177    -0.177    -0.121  u_hl.in_entry[14]_reg/D
    ring_in_data[0]    setup  rclk      0.855     0.855     0.899  u_ring.frame[0][4]_reg/D
    enq_data[24]       hold   clk       0.635     0.635     0.703  desc_len[13]_reg/D
    gnt_data[6]        output clk       1.413     1.416     1.509  gnt_data[6]
    ring_out_data[4]   output rclk      0.479     0.482     0.545  ring_out_data[4]

::

    # slow corner, build/shp_eco/final.odb with final_slow.spef against build/shp_eco/views/shp_top_slow.lib
    port               arc    clock     model      bare       sdc  endpoint
    enq_data[3]        setup  clk      -0.230    -0.230    -0.087  desc_flow[3]_reg/D
    hl_data[14]        setup  clk       0.161     0.161     0.312  u_hl.in_entry[14]_reg/D
    ring_in_data[1]    setup  rclk      2.429     2.429     2.474  u_ring.frame[0][4]_reg/D
    enq_data[24]       hold   clk       1.455     1.455     1.629  desc_len[13]_reg/D
    gnt_data[6]        output clk       3.645     3.655     3.905  gnt_data[6]
    ring_out_data[4]   output rclk      1.184     1.195     1.392  ring_out_data[4]

::

    # fast corner, build/shp_eco/final.odb with final_fast.spef against build/shp_eco/views/shp_top_fast.lib
    port               arc    clock     model      bare       sdc  endpoint
    enq_data[3]        setup  clk      -0.253    -0.253    -0.200  desc_flow[3]_reg/D
    hl_data[14]        setup  clk      -0.177    -0.177    -0.121  u_hl.in_entry[14]_reg/D
    ring_in_data[0]    setup  rclk      0.855     0.855     0.899  u_ring.frame[0][4]_reg/D
    enq_data[24]       hold   clk       0.635     0.635     0.704  desc_len[13]_reg/D
    gnt_data[6]        output clk       1.413     1.416     1.509  gnt_data[6]
    ring_out_data[4]   output rclk      0.479     0.482     0.545  ring_out_data[4]
