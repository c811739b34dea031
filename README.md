# colombo-shp

colombo-shp is the downstream aggregate-flow shaper of a CMTS MAC, one hardened block (level `shp`, top module
`shp_top`) for IHP SG13G2. It serves 1,024 aggregate flows of one service group, each with a low-latency and a
classic queue. Every other cycle it pops the earliest due flow from a calendar wheel, picks one of its queues by
deficit round robin, marks the packet with a coupled AQM, debits the flow's sustained and peak token buckets and
puts the flow back on the wheel. Descriptors come in on a 48-bit valid/ready port, grants leave on a 32-bit
valid/ready port, the buffer manager returns head lengths, and an 8-bit daisy-chained ring carries configuration.
The block holds about 38,000 cells and 11 SRAM macros and runs at 106 MHz.

![Routed layout](runs/final.png)

The specification is in `doc/`: `doc/interface.rst` (ports, formats, protocols, registers, resets and the outcome
wherever requests meet), `doc/plan.rst` (pipeline, memories, wheel, lanes, ring, clocks and resets, floorplan,
power grid, clock trees, scan and spare cells) and `doc/design_review.rst` (the review findings, their fixes and
the tests that cover them). `doc/integration.rst` is for the chip team that places the block.

## Targets and results

The table describes the RTL of commit 6bfe14b, its layout route-11s and its ECO eco-11s (`runs/route11.rst`). The
figures are from the clean `make signoff` of commit f59acb5 in a fresh clone, which rebuilt every database of
route-11s and eco-11s byte for byte (`runs/signoff11.rst`). `signoff run signoff/shp.toml --record` gave SIGNOFF
OPEN (27 checks passed) and `signoff run signoff/shp_eco.toml --record` SIGNOFF OPEN (28 passed), each with the
goals open on `power_mw` alone and lock not applicable outside the project's folder (`signoff lock` passes here).
All 12 of the project's own checks passed. The power goal is missed, so the design is **not signed off** (section
Status).

The slow corner is 1.08 V and 125 C with maximum RC, the fast one 1.32 V and -40 C with minimum RC, with 5% derates.
Figures marked "flow" are the flow's own reports.

| target | specification | base (route-11s) | ECO (eco-11s) | run |
|---|---|---|---|---|
| core clock, setup, func | 9.43 ns, 280 ps uncertainty, every corner | +0.059 ns slow, +1.827 typical, +2.697 fast | +0.090 slow, +1.827 typical, +2.697 fast | sign-off, slack |
| hold, func | 50 ps uncertainty, every corner | +0.210 ns slow, +0.113 typical, +0.043 fast | +0.210, +0.114, +0.048 | sign-off, slack |
| scan shift, 25 MHz | setup and hold, every corner | setup +2.591 ns slow, hold +0.043 ns fast | +2.591, +0.048 | sign-off, slack |
| port budgets | enqueue 3.8 ns, grants 5.0 ns, head lengths 4.7 ns, ring 8 ns | met; port skew 0.114 ns | met; 0.114 ns | sign-off, sdc, slack, clocks |
| clock tree | fanout 8, clock-pin slew 150 ps typical | clock skew 0.342 ns, mean insertion 2.144 ns (sign-off); register skew 0.359 ns slow after routing, flow (aimed at 0.5) | skew 0.342 ns (tree frozen) | sign-off, clocks; flow, `final_clock.txt` |
| SRAM clock lead (R11) | about 0.6 ns | 0.58 ns slow, 0.22 ns fast | unchanged | flow, `final_clock.txt` |
| decisions | 500 grants per 1,000 cycles, sustained | 500 on the fixed 10,000-cycle window | 500 | sign-off, bench |
| static IR drop | 3% per rail | 0.066% (0.80 mV), worst rail | 0.066% | sign-off, ir |
| power | at most 60.0 mW, typical corner, workload window | 68.2 mW (SRAM macros 31.5, clock network 15.5), over the goal, pending | 68.2 mW | sign-off, power and goals |
| DRC, LVS | kit decks, no waiver | 0 violations; LVS clean | 0; clean | sign-off, drc and lvs |
| ECO size | at most 200 cells added, moved or resized; clock tree and macros kept | | 2 added, 6 moved, 0 resized (8), 0 removed, 42 nets rerouted; clock tree, ports, pins, outline unchanged; 11 macros in place | `make check-eco`; sign-off, frozen |
| cells | about 30,000 (NS 128 to 512) | 37,731 at synthesis (31,732 logic, 5,180 flops), NS = 128 | | `make synth` |
| SRAM macros | 11 | 11 | 11 | `make synth` |
| outline | 1.2:1, keep-out NE 1/5 x 1/3, die at most 6,800,000 um2 | die 2,846.88 x 2,385.18 um (6,790,321 um2), as before | same | `make check-floorplan` |
| utilization | 52% at the start | 52.1% at the start, 54.9% routed | | `make utilization` |
| congestion | no overflow | 0 overflow at global route, 0 router violations | | flow |
| scan | 9 chains, balanced within 10% | 638 flops on each clk chain, 154 on rclk; every chain flushes | every chain flushes | `make scan-flush`, `make eco-scan-flush` |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | 98.9% lines, 98.2% branches; 26 of 30 (survivors 0, 11, 21, 28), 20 of 20 | 97.7%, 97.6%; 26 of 30 (survivors 0, 11, 21, 31), 20 of 20 | sign-off, coverage and mutants |

## Using it

The tools are the ones installed on the machine: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus,
KLayout, Python 3 and the sign-off command `signoff`, which is the project's sign-off and is needed to run the
checks. The PDK is IHP SG13G2 in `$PDK_ROOT`; the flow also reads the OpenROAD platform files of
`$FLOW_HOME/platforms/ihp-sg13g2`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks that the committed traces equal the reference model's, runs the unit testbenches, runs
`signoff run signoff/shp.toml --only lock,design,bench,coverage,mutants` (the top-level testbench on the RTL
against the model's traces, line and branch coverage, and mutants), runs the five mutant proofs (two of them conditional), runs the flow
through global placement with `signoff run --early` and the floorplan and scan check (`flow/check_floorplan.tcl`),
and checks the SRAM inputs' drivers on the synthesis. It ends with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerate the traces in `tests/cases/` from `model/gen_cases.py` |
| `make synth floorplan scan pdn gpl place cts grt route finish close skew gds` | the flow stages, each saving a database in `build/shp/`; a stage reruns when the content of its inputs changes |
| `make views`, `make eco-views` | hand-off views of each revision in its build folder's `views/`: GDS, abstract LEF, Liberty at the slow and fast corners (a session each), netlist, SPEF per corner, a stand-alone SDC per mode, each SDC checked in plain OpenSTA (`runs/views.rst`, `doc/integration.rst`) |
| `make utilization` | utilization as the plan defines it, on the final layout |
| `make excerpts` | report excerpts of a judged build for `runs/` (`flow/excerpts.py`) |
| `make loop-clock` | clock arrival at the wheel's search-loop registers by group, before and after the skew stage |
| `make scan-flush`, `make eco-scan-flush` | shift through every scan chain of the routed netlist of each revision |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make check-floorplan` | floorplan and scan targets on the placed database (also in CI) |
| `make check-reset-fanout` | no SRAM pin and no register but the synchronizers and two handshake flops on a raw reset |
| `make check-sram-drivers` | no flip-flop with an asynchronous reset in the fan-in of any SRAM input (`SRAM_NETLIST` names another netlist; also in CI) |
| `make prove-mutant0`, `make prove-mutant11`, `make prove-mutant21`, `make prove-mutant28`, `make prove-mutant31` | equivalence proofs of surviving mutants (21 only on the side of `shp_fsp`, under an open assumption on the wheel; 31 in functional mode only), each with planted differences that must fail (also in CI) |
| `make eco`, `make eco-signoff` | the ECO revision on the routed base in `build/shp_eco/`, and its sign-off |
| `make check-eco` | the 11 macros of the ECO layout in the base's places, and added + moved + resized cells within 200 |
| `make antenna` | the kit's antenna deck read strictly (no credit for a diode that only a higher metal joins) on the final GDS; fails above a ratio of 220 |
| `make signoff` | the layout and views from a clean checkout, the ECO and its views, then both sign-off runs (recording their figures) and the project's own checks side by side; hours |

`build/` may be a link to a cache folder and is not tracked. Every result is rebuilt from the committed files. Builds
from empty at the pinned 7 threads gave byte-identical netlists and databases through the cts stage and the same
layout (DEF and routing guides) through the close stage; the skew stage and the ECO gave the same final DEF on a
copy and in the release run (`runs/repeat.rst`, `runs/route8.rst`). Route-9's release build gave the same final
DEF as its trial, stage by stage from the same placement, release 1.2's build from empty gave route-9's
databases through cts, final DEFs and sign-off figures again, and route-8's scripts on a second machine gave
route-8's figures to the digit (`runs/route9.rst`, `runs/release12.rst`, `runs/repeat.rst`). The clean build of
route-11s gave the working build's databases byte for byte, from synthesis to the ECO (`runs/signoff11.rst`).

## The functional change

The one functional change (a flow reinserted into the slot being served joins its tail, not its head) is taken as
an ECO on the routed base database. The RTL and test change are patches in `eco/`, applied to a copy of the
sources by `make eco-src`: the wheel's `REINSERT_TAIL` parameter is set, and the ECO revision's traces are used.
The base already joins slot T's tail for a flow put back with nothing granted (`ins_d_tail`), and `REINSERT_TAIL`
takes that path for every insertion at offset 0, so on the routed netlist the change is `ins_d_tail` held at 1.
`flow/eco_tail_plan.tcl` moves every functional reader of `ins_d_tail_reg` to the tie-high of the nearest spare
group, and the register keeps its clock, data and scan link. `flow/eco.tcl` applies the plan with the clock tree
and macros held, repairs and routes the touched nets, and `flow/eco_second.tcl` repairs once more on that round's
extraction and routes again. `make eco-signoff` judges it with `signoff/shp_eco.toml`, whose `[frozen]` table holds
the ports, pins, outline and clock tree and whose goal bounds added, moved and resized cells at 200.

On route-11 `ins_d_tail_reg` has two functional readers, so the plan has two connections and adds no cell; the
repair rounds that follow count toward the 200-cell bound like any other change.

Earlier forms of the change are kept in the tree but are outside `make` and CI, since the present base does not
need them: the spare-cell patch builder of releases 1.0 to 1.4 (`eco/eco_patch.py`, `eco/eco_diff.py`,
`flow/eco_dump.tcl`) and the metal-only form of release 1.4 (`eco/metal.mk`, `flow/metal.tcl`, `flow/metal_close.tcl`,
`flow/metal_timing.tcl`, `flow/metal_layers.py`, `flow/spef_mix.py`, `flow/spare_reach.tcl`,
`signoff/shp_metal.toml`). They run at commit fe5e791, the tree of release 1.4, whose `make eco` and `make metal`
use them (`runs/eco.rst`, `runs/metal.rst`).

## Status

The RTL was frozen at commit 820f087 (`rtl/` and `design.json`). Since then it changed four times, each time with its
reason in the commit. At 867d4cc the RTL's own checks began to wait for the first reset, because the bench from a
random start state failed on them (`tests/unit/run_random_start.sh`). At fac8c08 the macros' read enables and
addresses began to come from copies of the wheel's pop without a reset, because `make check-sram-drivers` failed on
release 1.2's netlists (`runs/route10.rst`). At e305f9d five defects at the ports were mended, with the plan,
interface, model and traces (`runs/port_defects.rst`), and at 6bfe14b the deficit round robin's stages were split
again after the first layout of e305f9d missed setup in it (`runs/route11.rst`). A later change to the RTL needs a
reason from a report, a review or a failing test, named in its commit. Coverage runs in CI.

Release 1.4 (commit 950f1ec, `runs/release14.rst`) is the last signed-off release, of the RTL before the mends.
Releases 1.3 (787165a), 1.2 (63e8ecf), 1.1 (bd92ad9) and 1.0 (ffd3fef) stay as they were stated.

Closed:
- the five port defects: each has a test that fails on the RTL of fe5e791 and passes now, four as phases of the
  `drr`, `races` and `idle_wrap` traces and one as the unit bench `tests/unit/run_cdc_reset.sh`
  (`runs/port_defects.rst`), and the design review lists them as S6 to S10;
- the bench passes all 12 runs on both revisions, with 500 grants per 1,000 cycles, and the unit benches check the
  new DRR rule, the tail join of slot T and the visit meetings;
- the `races` trace checks a visit that refreshes from a decision's buckets and, at each of the three spacings, a
  decision that meets a visit with nothing to grant and writes the buckets; hand-mutated copies without either
  fail it (`runs/mutants.rst`);
- mutants 0, 11, 21 and 28 of sign-off's draw survive on the present RTL as before, and `make prove-mutant0`,
  `make prove-mutant11`, `make prove-mutant21` (conditional, as before) and `make prove-mutant28` pass on it;
  `make prove-mutant31` proves the ECO draw's mutant 31 equivalent in functional mode;
- the crossing reasons in the sign-off configurations say what the RTL does;
- the ECO is a rewiring of `ins_d_tail_reg`'s two readers to a spare tie-high (`flow/eco_tail_plan.tcl`), with 8
  cells changed on route-11s;
- setup on route-11: the skew stage sizes the misses that no delay cell can take, and route-11s meets setup and hold;
- a clean `make signoff` of both revisions: `14 passed, 2 open, 0 failed`, the open ones being the two sign-off
  runs on `power_mw` (`runs/signoff11.rst`), with the stricter antenna reading, `make loop-clock`, the report
  excerpts (`runs/route11_*.txt`) and the layout picture made on that build;
- the locked limits were copied again, with the new power goal.

Open:
- power: the locked goal is 60.0 mW, and route-11s draws 68.2 mW (`signoff/pending`); no power work has been done,
  so neither revision is signed off and no `--release` run was made;
- mutants: 21 survives, with its proof closed on the side of `shp_fsp` (`make prove-mutant21`) under the wheel's
  guarantee that a flow popped in one cycle is not popped four cycles later, which is checked only to 14 cycles
  from reset and over the bench's pops; in the ECO revision's draw mutant 31 (`u_fsp.e3_fwd_elapsed_s[1]` inverted)
  survives in place of 28, proved equivalent only while `test_en` is low: in scan capture it reaches stage C's
  registers, and no bench runs capture cycles (`runs/mutants.rst`);
- the search loop: one register, `u_wheel.slot_rd_addr_q[1]_reg`, arrives 208 ps after the loop's mean behind the
  skew stage's delay cell, and the rest are within 50 ps (`runs/route11_flow.txt`); the north-band registers that
  set the register skew were not looked at again (`runs/route10.rst`, `runs/loop_sizing.rst`);
- why the resizer's route of a net misses a load (RSZ-0074, met again in route-11's ECO as one design-repair stop)
  was not traced.

No item is pending as a fault of the sign-off command, and no limit misstates the requirements.
