Release 1.2: route-9 rebuilt from a clean checkout
===================================================

Release 1.1 was judged on a build whose checkout was moved forward from 597eb0f to f46a12a while it ran, with
commits that touched the skew stage's comments and the ECO's scripts. Its stage stamps were checked again at the
release commit, but the build was not one ``make signoff`` of one commit. Release 1.2 is that run: a fresh clone
of commit 63e8ecf, an empty ``build/``, 7 threads, and nothing in the checkout changed until the release runs had
ended. The scripts and RTL are route-9's, so the layout is route-9 and its ECO is eco-9.

Run
---

================================  ============  ==================================================================
step                              time (UTC)    result
================================  ============  ==================================================================
layout, views                     21:25-23:12   pass
ECO, ECO views                    23:12-00:02   pass
sign-off, base and ECO            00:02-00:50   SIGNOFF PASS shp (28 checks), shp_eco (29 checks)
own checks                        00:02-00:20   pass (scan flush of both revisions, four-state run, floorplan,
                                                reset fan-out, utilization, clock report, antenna, ECO check)
``make signoff``                  21:25-00:50   ``13 passed, 0 open, 0 failed``
release, base and ECO             00:55-01:15   SIGNOFF PASS shp (29 checks), shp_eco (30), record within 2%
================================  ============  ==================================================================

The ``--record`` runs wrote ``runs/signoff.csv`` with the same content as the committed file, so the checkout was
still clean at 63e8ecf when ``signoff run signoff/shp.toml --release`` and ``signoff run signoff/shp_eco.toml
--release`` ran on the same build (7 cores each). Release 1.2 is commit 63e8ecf.

Against route-9's first build
-----------------------------

The two builds agree stage by stage:

- ``synth.v`` and the databases through ``cts.odb`` are byte-identical, and from global route on the flow's
  reports (slack and figures of grt, route and finish, final clock table and final slack) are identical;
- the final DEF of the base and of the ECO revision are identical, and so is the ECO's report (30 added, 2
  removed, 101 moved, 22 resized by the flow's count);
- sign-off's report gives the same 93 figures for the base and 99 for the ECO, but for the RTL simulation's run
  time;
- the stricter antenna run marks the same two gate shapes at a ratio of 200.1;
- the hand-off views' checks and Liberty comparisons (``views_check_*`` and ``views_compare_*`` of both
  revisions) and the utilization report are identical, so the committed excerpts (``route9_handoff_base_timing.txt``,
  ``route9_handoff_eco_timing.txt``, ``route9_utilization.txt``, ``route9_clock.txt``) and the layout picture stand as made
  from the first build.

The figures of route-9 and eco-9 (``route9.rst``, the README's targets table) therefore stand for release 1.2
unchanged. Slack in ns by mode and corner, from sign-off's reports of this build:

=====  =======  ===========  ==========  ==========  =========
mode   corner   setup, base  setup, ECO  hold, base  hold, ECO
=====  =======  ===========  ==========  ==========  =========
func   slow     +0.037       +0.059      +0.170      +0.170
func   typical  +1.990       +1.990      +0.088      +0.088
func   fast     +2.789       +2.789      +0.046      +0.046
shift  slow     +1.633       +1.626      +0.170      +0.170
shift  typical  +5.768       +5.765      +0.088      +0.088
shift  fast     +8.142       +8.140      +0.046      +0.046
=====  =======  ===========  ==========  ==========  =========

No endpoint has negative slack, so TNS is 0 in every mode and corner.

Not checked here
----------------

The run repeats route-9 on the same machine; a second machine was used for route-8's scripts only
(``repeat.rst``). The items that the README lists as open are unchanged by this run.
