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

Release 1.0 is commit ffd3fef. Both revisions are signed off: `make signoff` in a clean checkout with an empty
`build/` at the pinned 7 threads gave SIGNOFF PASS for `signoff/shp.toml` (29 checks) and `signoff/shp_eco.toml`
(30 checks) with every project check passing, and then `signoff run ... --release` on the same build at ffd3fef
gave SIGNOFF PASS for both (30 and 31 checks, record within 2%) (`runs/route8.rst`, layout route-8, its ECO eco-8).
The figures below come from that run's sign-off reports unless the run column names another command. The slow
corner is 1.08 V and 125 C with maximum RC, the fast one 1.32 V and -40 C with minimum RC, with 5% derates.

| target | specification | base (route-8) | ECO (eco-8) | run |
|---|---|---|---|---|
| core clock, setup, func | 9.43 ns, 280 ps uncertainty, every corner | +0.085 ns slow, +2.011 ns typical, +2.792 ns fast | +0.056 ns slow, +2.011 typical, +2.792 fast | sign-off, slack |
| hold, func | 50 ps uncertainty, every corner | +0.122 ns slow, +0.102 typical, +0.049 fast | +0.122, +0.097, +0.049 | sign-off, slack |
| scan shift, 25 MHz | setup and hold, every corner | setup +2.393 ns slow, hold +0.049 ns fast | +2.385, +0.049 | sign-off, slack |
| port budgets | enqueue 3.8 ns, grants 5.0 ns, head lengths 4.7 ns, ring 8 ns | met; port skew 0.159 ns | met; 0.159 ns | sign-off, sdc, slack, clocks |
| clock tree | fanout 8, clock-pin slew 150 ps typical, port registers near the mean | clock slew 120 ps, skew 0.694 ns, insertion 2.050 ns slow; register skew 0.729 ns on the flow's extraction (aimed at 0.5) | unchanged (frozen) | sign-off, clocks; `runs/route8_clock.txt` |
| SRAM clock lead (R11) | about 0.6 ns | 0.60 ns slow, 0.23 ns fast | unchanged | flow/clock_report.tcl |
| hold buffers | (half of route-5's 1,730) | 399 | | `make utilization` |
| slew, capacitance, fanout | Liberty's and the SDC's | met; worst SRAM input slew 0.146 ns against 0.595 | met | sign-off, electrical |
| decisions | 500 grants per 1,000 cycles, sustained | 500 on the fixed 10,000-cycle window | 500 | sign-off, bench and goals |
| static IR drop | 3% per rail | 0.06% (0.69 mV), worst rail | 0.06% | sign-off, ir |
| power | (none; on the workload window) | 68.1 mW typical, window 1,816.2 to 1,910.5 us | 68.1 mW | sign-off, power |
| DRC, LVS | kit decks, no waiver | 0 violations, clean | 0, clean | sign-off, drc and lvs |
| ECO size | at most 200 cells added, moved or resized; clock tree and macros kept | | 19 added, 62 moved, 12 resized (93), 1 removed; clock tree, ports, pins, outline unchanged; 11 macros in place | sign-off, frozen and goals; `make check-eco` |
| cells | about 30,000 (NS 128 to 512) | 37,915 at synthesis (31,865 logic, 5,136 flops), NS = 128 | 37,911 | sign-off, size |
| SRAM macros | 11 | 11 | 11 | `make synth` |
| outline | 1.2:1, keep-out NE 1/5 x 1/3, die at most 6,800,000 um2 | die 2,846.88 x 2,385.18 um (6,790,321 um2), core 2,806.56 x 2,339.82 um | same | sign-off, goals; `make check-floorplan` |
| utilization | 52% at the start, (cells + macros) / (core - keep-out) | 52.1% at the start, 54.8% routed | | `make check-floorplan`, `make utilization` (`runs/utilization.txt`) |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | same | sign-off, routing |
| scan | 9 chains, balanced within 10% | 632 to 633 flops on clk, 154 on rclk; every chain flushes | every chain flushes | `make scan-flush`, `make eco-scan-flush` |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | 98.8% lines, 98.0% branches; 26 of 30, 20 of 20 | 98.0%, 97.6%; 27 of 30, 20 of 20 | sign-off, coverage and mutants |
| antennas, stricter reading | ratio 220 at most | no gate marked | | `make antenna` |

The base's worst setup path runs inside the wheel's one-cycle search loop (`u_wheel.t_q[0]` to
`u_wheel.slot_rd_addr_q[1]`), and the ECO's from `ins_d_offset[2]` to `u_wheel.link_rd_addr_q[6]`.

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
| `make scan-flush`, `make eco-scan-flush` | shift through every scan chain of the routed netlist of each revision |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make check-floorplan` | floorplan and scan targets on the placed database (also in CI) |
| `make check-reset-fanout` | no SRAM pin and no register but the synchronizers and two handshake flops on a raw reset |
| `make eco`, `make eco-signoff` | the ECO revision on the routed base in `build/shp_eco/`, and its sign-off |
| `make check-eco` | the 11 macros of the ECO layout in the base's places, and added + moved + resized cells within 200 |
| `make antenna` | the kit's antenna deck read strictly (no credit for a diode that only a higher metal joins) on the final GDS; fails above a ratio of 220 |
| `make signoff` | the layout, views and ECO from a clean checkout, then both sign-off runs (recording their figures) and the project's own checks side by side; about 3.5 hours |

`build/` may be a link to a cache folder and is not tracked. Every result is rebuilt from the committed files. Builds
from empty at the pinned 7 threads gave byte-identical netlists and databases through the cts stage and the same
layout (DEF and routing guides) through the close stage; the skew stage and the ECO gave the same final DEF on a
copy and in the release run (`runs/repeat.rst`, `runs/route8.rst`).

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

On route-8 the patch has 46 gates on spares (MUX2, NAND2, NOR2 and inverters, the strong ones beside the registers
that it reaches). The first round missed setup by 0.183 ns on the flow's extraction and the second met it, with
93 cells added, moved or resized by sign-off's count (97 by the flow's). The patch builder runs with a fixed string hash seed, since it walks sets of names and
its patch otherwise changed from run to run (`runs/repeat.rst`).

## Status

The RTL was frozen at commit 820f087 (`rtl/` and `design.json`). Since then it changed once, at 867d4cc, with
its reason in the commit: the RTL's own checks now wait for the first reset, because the bench from a random start
state failed on them (`tests/unit/run_random_start.sh`). A later change to the RTL needs a reason from a report, a
review or a failing test, named in its commit. Coverage runs in CI.

Both revisions are signed off at release 1.0 (commit ffd3fef, `runs/route8.rst`), and `signoff/pending` is empty.
The release build's layout was built at commit ac5829a and the checkout moved to b3de0ca before the ECO step, which
fixed the ECO patch builder's hash seed; no input of a base layout stage differs between the two, and at ffd3fef
every stage's content stamp was computed again and none changed. Release 1.0 was first stated at commit 1ff146d
(route-7), whose `make signoff` had one project check fail on a parse fault (fixed at 0a1e7e6) and lacked the ECO
scan flush; that statement is replaced by this one.

Closed (`runs/route8.rst`, `runs/route7.rst`, `runs/repeat.rst`, `runs/workload.rst`, `runs/mutants.rst`,
`runs/eco.rst`):
- setup on the wheel's search loop, which five layouts missed, by delay gates on the clock pins of the loop's
  registers under 0.05 ns of slack after the last repair (the skew stage), where their hold and launched paths had
  room; the base's slow-corner margin rose from 0.6 ps (route-7) to 85 ps;
- the ECO on the current base: the builder's stop traced and fixed, timing met by a second repair round;
- the outline is held as fixed figures and meets the die-area goal;
- the sustained workload is fixed before it runs and gives 500 grants per 1,000 cycles, with power measured on its
  window;
- builds repeat at 7 threads through every stage that was built twice, and the ECO's patch now repeats too;
- the clock tree is built from the floorplan: 399 hold buffers against 1,730, SRAM lead 0.60 ns;
- every SRAM input is driven by a buffer beside its pin: worst slew 0.146 ns against 0.595;
- the stricter antenna run marks no gate;
- the two control mutants that survived (108 and, in the ECO revision, 92) are killed by new test phases.

Open:
- register skew after routing is 0.729 ns at the slow corner in release 1.0, against the 0.5 ns aimed at. The ten
  head registers of wheel slot 108 set the last 0.23 ns. They lie in two clusters 250 um apart, and their clock
  gate drives 0.10 pF to the group's buffer (`runs/route8.rst`). The flow now copies a clock gate for each group
  of its registers that lies over 100 um from the rest (38 copies), and its skew stage also mends hold endpoints
  that the close stage left under 0.02 ns. A trial of that flow on route-8's placement read 0.415 ns of register
  skew after routing; its `make signoff` build has not yet run, so the release figures above stay route-8's;
- mutants: three survivors are equivalent in functional mode and one is killed only in the ECO revision
  (`runs/mutants.rst`);
- route-7's record and this README gave the scan shift setup at the slow corner as +2.769 ns; its sign-off
  report read +2.393 ns, and the figure above is route-8's own.

No item is pending as a fault of the sign-off command, and no limit misstates the requirements.
