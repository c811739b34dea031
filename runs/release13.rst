Release 1.3: route-10 from a clean checkout
===========================================

Route-10's first build needed two script fixes while it ran (``route10.rst``). Release 1.3 is the run that repeats
it from a fresh clone: commit f0febd0, an empty ``build/``, 7 threads. The patch builder's fix (03a55b9, which
changes only ``eco/eco_patch.py``) was pulled into the checkout at 04:33, while the base was in detailed routing
and before the ECO step read it. Nothing else in the checkout changed until ``make signoff`` had ended.

Run
---

================================  ============  ==================================================================
step                              time (UTC)    result
================================  ============  ==================================================================
layout, views                     03:53-06:03   pass
ECO, ECO views                    06:03-07:07   pass
sign-off, base and ECO            07:07-08:01   SIGNOFF PASS shp (28 checks), shp_eco (29 checks)
own checks                        07:07-07:29   pass (scan flush of both revisions, four-state run, floorplan,
                                                reset fan-out, SRAM drivers of both revisions, utilization,
                                                clock and loop clock reports, antenna, ECO check)
``make signoff``                  03:53-08:01   ``16 passed, 0 open, 0 failed``
release, base and ECO             08:14-08:31   SIGNOFF PASS shp (29 checks), shp_eco (30), record within 2%
================================  ============  ==================================================================

Against route-10's first build
------------------------------

``synth.v`` and every database through ``final.odb`` of the base are byte-identical to the first build's, as are
the base's and the ECO's final DEF and ``final.odb`` and the ECO's plan and report (only the GDS files differ, by
their time stamps). Sign-off's report gives the same 93 figures for the base and 99 for the ECO, but for the RTL
simulation's run time, so the figures of route-10 and eco-10 (``route10.rst``, the README's targets table) stand
for this build. Slack in ns by mode and corner, from sign-off's reports of this build:

=====  =======  ===========  ==========  ==========  =========
mode   corner   setup, base  setup, ECO  hold, base  hold, ECO
=====  =======  ===========  ==========  ==========  =========
func   slow     +0.079       +0.080      +0.170      +0.174
func   typical  +1.963       +1.963      +0.105      +0.104
func   fast     +2.788       +2.788      +0.049      +0.048
shift  slow     +1.930       +1.956      +0.170      +0.174
shift  typical  +6.103       +6.117      +0.105      +0.104
shift  fast     +8.366       +8.374      +0.049      +0.048
=====  =======  ===========  ==========  ==========  =========

No endpoint has negative slack, so TNS is 0 in every mode and corner. The ``--record`` runs wrote
``runs/signoff.csv`` with route-10's figures. It was committed as 787165a, the checkout was brought to that commit
(which changes no input of a stage or of sign-off), and ``signoff run signoff/shp.toml --release`` and
``signoff run signoff/shp_eco.toml --release`` ran on the same build (7 cores each).

Report excerpts
---------------

``make excerpts`` (``flow/excerpts.py``) later wrote the committed excerpts from this build's folder, with no stage
or check run again: ``route10_flow.txt`` (slack by stage, clock arrival at the tree and after routing, the search
loop's clock at the close and final stages, congestion before repair, utilization), ``route10_signoff_paths.txt``
(the worst path of each group for every mode, corner and check of both sign-off runs, and the full worst setup and
hold paths) and ``route10_handoff_base_timing.txt`` and ``route10_handoff_eco_timing.txt`` (the hand-off views'
own checks).

A third clean build
-------------------

``make signoff`` ran once more in a fresh clone of commit 0b20c1c with an empty ``build/`` at 7 threads (10:20 to
13:53). Since 787165a that commit had added the report excerpts, two mutant proofs and records, and changed no
input of a stage or of sign-off. It gave ``16 passed, 0 open, 0 failed``, SIGNOFF PASS for ``signoff/shp.toml``
(28 checks) and ``signoff/shp_eco.toml`` (29 checks), and a ``runs/signoff.csv`` identical to the committed one.
The synthesis netlist and the databases through the clock tree stage are byte-identical to this release's build,
and so are the final DEFs of both revisions, the ECO patch and the final clock report. The GDS files differ only
in their header's time stamp. The ``--release`` runs were not repeated on this build.

Not checked here
----------------

The run repeats route-10 on the same machine. The items that the README lists as open are unchanged by this run.
