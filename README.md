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
the tests that cover them).

## Targets and results

Release 1.2 is commit 63e8ecf. Both revisions are signed off: one `make signoff` in a fresh clone of that commit
with an empty `build/` at the pinned 7 threads, with nothing in the checkout changed while it ran, gave SIGNOFF PASS
for `signoff/shp.toml` (28 checks) and `signoff/shp_eco.toml` (29 checks) with every project check passing, and
then `signoff run ... --release` on the same build at 63e8ecf gave SIGNOFF PASS for both (29 and 30 checks, record
within 2%) (`runs/release12.rst`; layout route-9, its ECO eco-9, `runs/route9.rst`). That build's databases, final
DEFs and sign-off figures equal those of route-9's first build, which was release 1.1 (commit bd92ad9). The figures
below come from the release 1.2 run's sign-off reports unless the run column names another command. The slow
corner is 1.08 V and 125 C with maximum RC, the fast one 1.32 V and -40 C with minimum RC, with 5% derates.
Release 1.0 (commit ffd3fef, route-8) had 0.729 ns of register skew; the other targets were met there too
(`runs/route8.rst`).

| target | specification | base (route-9) | ECO (eco-9) | run |
|---|---|---|---|---|
| core clock, setup, func | 9.43 ns, 280 ps uncertainty, every corner | +0.037 ns slow, +1.990 ns typical, +2.789 ns fast | +0.059 ns slow, +1.990 typical, +2.789 fast | sign-off, slack |
| hold, func | 50 ps uncertainty, every corner | +0.170 ns slow, +0.088 typical, +0.046 fast | +0.170, +0.088, +0.046 | sign-off, slack |
| scan shift, 25 MHz | setup and hold, every corner | setup +1.633 ns slow, hold +0.046 ns fast | +1.626, +0.046 | sign-off, slack |
| port budgets | enqueue 3.8 ns, grants 5.0 ns, head lengths 4.7 ns, ring 8 ns | met; port skew 0.169 ns | met; 0.170 ns | sign-off, sdc, slack, clocks |
| clock tree | fanout 8, clock-pin slew 150 ps typical, port registers near the mean | clock slew 109 ps, skew 0.396 ns, mean insertion 2.061 ns slow; register skew 0.415 ns on the flow's extraction (aimed at 0.5) | unchanged (frozen) | sign-off, clocks; `runs/route9_clock.txt` |
| SRAM clock lead (R11) | about 0.6 ns | 0.61 ns slow, 0.24 ns fast | unchanged | flow/clock_report.tcl |
| hold buffers | (half of route-5's 1,730) | 425 | | `make utilization` |
| slew, capacitance, fanout | Liberty's and the SDC's | met; worst SRAM input slew 0.140 ns against 0.595 | met | sign-off, electrical |
| decisions | 500 grants per 1,000 cycles, sustained | 500 on the fixed 10,000-cycle window | 500 | sign-off, bench and goals |
| static IR drop | 3% per rail | 0.07% (0.82 mV), worst rail | 0.07% | sign-off, ir |
| power | (none; on the workload window) | 68.1 mW typical, window 1,816.2 to 1,910.5 us | 68.1 mW | sign-off, power |
| DRC, LVS | kit decks, no waiver | 0 violations, clean | 0, clean | sign-off, drc and lvs |
| ECO size | at most 200 cells added, moved or resized; clock tree and macros kept | | 25 added, 101 moved, 22 resized (148), 2 removed; clock tree, ports, pins, outline unchanged; 11 macros in place | sign-off, frozen and goals; `make check-eco` |
| cells | about 30,000 (NS 128 to 512) | 37,915 at synthesis (31,865 logic, 5,136 flops), NS = 128 | 37,911 | sign-off, size |
| SRAM macros | 11 | 11 | 11 | `make synth` |
| outline | 1.2:1, keep-out NE 1/5 x 1/3, die at most 6,800,000 um2 | die 2,846.88 x 2,385.18 um (6,790,321 um2), core 2,806.56 x 2,339.82 um | same | sign-off, goals; `make check-floorplan` |
| utilization | 52% at the start, (cells + macros) / (core - keep-out) | 52.1% at the start, 54.9% routed | | `make check-floorplan`, `make utilization` (`runs/utilization.txt`) |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | same | sign-off, routing |
| scan | 9 chains, balanced within 10% | 632 to 633 flops on clk, 154 on rclk; every chain flushes | every chain flushes | `make scan-flush`, `make eco-scan-flush` |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | 98.8% lines, 98.0% branches; 26 of 30, 20 of 20 | 98.0%, 97.6%; 27 of 30, 20 of 20 | sign-off, coverage and mutants |
| antennas, stricter reading | ratio 220 at most | 2 gate shapes over 200, worst 200.1 | | `make antenna` |

The base's worst setup path runs inside the wheel's one-cycle search loop (`u_wheel.t_q[0]` to
`u_wheel.n_slot_q[0]`), and the ECO's from `ins_d_offset[1]` to `u_wheel.link_rd_addr_q[6]`.

## Using it

The tools are the ones installed on the machine: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus,
KLayout, Python 3 and the sign-off command `signoff`, which is the project's sign-off and is needed to run the
checks. The PDK is IHP SG13G2 in `$PDK_ROOT`; the flow also reads the OpenROAD platform files of
`$FLOW_HOME/platforms/ihp-sg13g2`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks that the committed traces equal the reference model's, runs the unit testbenches, runs
`signoff run signoff/shp.toml --only lock,design,bench,coverage,mutants` (the top-level testbench on the RTL
against the model's traces, line and branch coverage, and mutants), and runs the flow through global placement
with `signoff run --early` and the floorplan and scan check (`flow/check_floorplan.tcl`). It ends with a line
`N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerate the traces in `tests/cases/` from `model/gen_cases.py` |
| `make synth floorplan scan pdn gpl place cts grt route finish close skew gds` | the flow stages, each saving a database in `build/shp/`; a stage reruns when the content of its inputs changes |
| `make views`, `make eco-views` | hand-off views of each revision in its build folder's `views/`: GDS, abstract LEF, Liberty at the slow and fast corners (a session each), netlist, SPEF per corner, a stand-alone SDC per mode, each SDC checked in plain OpenSTA (`runs/views.rst`, `doc/integration.rst`) |
| `make utilization` | utilization as the plan defines it, on the final layout |
| `make loop-clock` | clock arrival at the wheel's search-loop registers by group, before and after the skew stage |
| `make scan-flush`, `make eco-scan-flush` | shift through every scan chain of the routed netlist of each revision |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make check-floorplan` | floorplan and scan targets on the placed database (also in CI) |
| `make check-reset-fanout` | no SRAM pin and no register but the synchronizers and two handshake flops on a raw reset |
| `make eco`, `make eco-signoff` | the ECO revision on the routed base in `build/shp_eco/`, and its sign-off |
| `make check-eco` | the 11 macros of the ECO layout in the base's places, and added + moved + resized cells within 200 |
| `make antenna` | the kit's antenna deck read strictly (no credit for a diode that only a higher metal joins) on the final GDS; fails above a ratio of 220 |
| `make signoff` | the layout, views and ECO from a clean checkout, then both sign-off runs (recording their figures) and the project's own checks side by side; 3.5 to 4 hours |

`build/` may be a link to a cache folder and is not tracked. Every result is rebuilt from the committed files. Builds
from empty at the pinned 7 threads gave byte-identical netlists and databases through the cts stage and the same
layout (DEF and routing guides) through the close stage; the skew stage and the ECO gave the same final DEF on a
copy and in the release run (`runs/repeat.rst`, `runs/route8.rst`). Route-9's release build gave the same final
DEF as its trial, stage by stage from the same placement, release 1.2's build from empty gave route-9's
databases through cts, final DEFs and sign-off figures again, and route-8's scripts on a second machine gave
route-8's figures to the digit (`runs/route9.rst`, `runs/release12.rst`, `runs/repeat.rst`).

## The functional change

The one functional change (a flow reinserted into the slot being served joins its tail, not its head) is taken as
an ECO on the routed base database. The RTL and test change are patches in `eco/`, applied to a copy of the
sources by `make eco-src`. `make eco` synthesizes the new RTL and the base RTL with five of the wheel's control
wires kept, finds those wires in the routed netlist by their functions, and builds a patch on the spare cells that
`eco/eco_patch.py` checks against the new synthesis at every register, macro and output (0 differ on 49,152
patterns). Slot T's entry logic reads `ins_zero & ~ev`, because the base synthesis folds the head insertion into
that logic's selects. `flow/eco.tcl` applies the patch with the clock tree and macros held, repairs and routes the
touched nets, and `flow/eco_second.tcl` repairs once more on that round's extraction and routes again (`runs/eco.rst`,
`doc/plan.rst`). `make eco-signoff` judges it with `signoff/shp_eco.toml`, whose `[frozen]` table holds the ports,
pins, outline and clock tree and whose goal bounds added, moved and resized cells at 200.

On route-9 the patch has 46 gates on spares (MUX2, NAND2, NOR2 and inverters, the strong ones beside the registers
that it reaches), and it reads an inverted control net from its strongest buffered copy, because on this base the
search enable's inverter would otherwise hang 600 um of wire on an `sg13g2_o21ai_1`. The first round missed setup
by 0.117 ns on the flow's extraction and the second met it, with 148 cells added, moved or resized by sign-off's
count (153 by the flow's). Where the resizer stops with RSZ-0074 on a net whose global route it cannot follow, the
ECO's setup repair runs again without rebuffering. The patch builder runs with a fixed string hash seed, since it
walks sets of names and its patch otherwise changed from run to run (`runs/repeat.rst`).

## Status

The RTL was frozen at commit 820f087 (`rtl/` and `design.json`). Since then it changed once, at 867d4cc, with
its reason in the commit: the RTL's own checks now wait for the first reset, because the bench from a random start
state failed on them (`tests/unit/run_random_start.sh`). A later change to the RTL needs a reason from a report, a
review or a failing test, named in its commit. Coverage runs in CI.

Both revisions are signed off at release 1.2 (commit 63e8ecf, `runs/release12.rst`), and `signoff/pending` is
empty. Release 1.1 (commit bd92ad9) was judged on a build whose checkout was moved forward from 597eb0f to f46a12a
while it ran; release 1.2 repeats that layout from one clean checkout of one commit, with the same results.
Release 1.0 (commit ffd3fef, route-8, with 0.729 ns of register skew) stays as it was stated. Later commits add
the loop clock report and records; no layout stage's input has changed since 63e8ecf, and `make loop-clock`
in the release build's checkout at the later commits rebuilt no stage.

Closed (`runs/release12.rst`, `runs/route9.rst`, `runs/route8.rst`, `runs/route7.rst`, `runs/repeat.rst`, `runs/workload.rst`,
`runs/mutants.rst`, `runs/eco.rst`):
- register skew: 0.415 ns at the slow corner after routing (0.729 ns in release 1.0), by a copy of a clock gate
  for each distant group of its registers; the late head registers of slot 108 now arrive with the rest;
- setup on the wheel's search loop, which five layouts missed, by delay gates on the clock pins of the loop's
  registers under 0.05 ns of slack after the last repair (the skew stage), where their hold and launched paths had
  room; hold endpoints that the close stage leaves under 0.02 ns take a delay cell in the same stage;
- the ECO on the current base: the builder reads buffered copies of control nets, and timing is met by a second
  repair round;
- the outline is held as fixed figures and meets the die-area goal;
- the sustained workload is fixed before it runs and gives 500 grants per 1,000 cycles, with power measured on its
  window;
- builds repeat at 7 threads through every stage that was built twice, and the ECO's patch now repeats too;
- the clock tree is built from the floorplan: 425 hold buffers against 1,730, SRAM lead 0.61 ns;
- every SRAM input is driven by a buffer beside its pin: worst slew 0.140 ns against 0.595;
- the stricter antenna run marks two gate shapes at a ratio of 200.1, under the 220 that may stand;
- the two control mutants that survived (108 and, in the ECO revision, 92) are killed by new test phases;
- the search loop's clock: before the skew stage 327 of its 328 registers arrive within 68 ps at the slow corner
  (`make loop-clock`, `runs/route9_loop_clock.txt`);
- the shift mode's worst path (+1.633 ns) is the raw reset's recovery through the scan bypass, and it lost 0.76 ns
  against route-8 to one fanout buffer in series; the flow's ECO count exceeds sign-off's by the 5 antenna diodes
  that sign-off leaves out (`runs/route9.rst`).

Open:
- mutants: three survivors are equivalent in functional mode and one is killed only in the ECO revision
  (`runs/mutants.rst`);
- the finish, close and ECO setup repairs run without buffer removal, and the ECO's may run a second time without
  rebuffering, because the resizer stopped on incremental global routes (GRT-0013, RSZ-0074); why its route of
  one ECO net misses a load was not traced;
- one loop register, `u_wheel.occ_q[20]`, arrives 0.166 ns early, because the tree builder hung it on a level-4
  clock net beside four leaf buffers; the flow leaves such sinks where the tree builder puts them;
- why the close stage's hold repair reported an SRAM input mended that the next extraction missed was not traced;
  the skew stage's hold step covers it.

No item is pending as a fault of the sign-off command, and no limit misstates the requirements.
