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

Measured on the layout route-6, built by `make gds views` in a clean checkout of commit 1c0483b with an empty
`build/` at the pinned 7 threads (`runs/route6.rst`), and judged by `signoff run signoff/shp.toml` on it (recorded
in `runs/signoff.csv`). The slow corner is 1.08 V and 125 C with maximum RC, the fast one 1.32 V and -40 C with
minimum RC, with 5% derates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup, func | 9.43 ns, 280 ps uncertainty, slow corner | -0.150 ns on 1 endpoint, in the wheel's search loop; +2.012 ns typical, +2.792 ns fast | sign-off, slack (open) |
| hold, func | 50 ps uncertainty, every corner | +0.122 ns slow, +0.101 ns typical, +0.049 ns fast | sign-off, slack |
| scan shift, 25 MHz | setup and hold, every corner | setup +2.394 ns slow, hold +0.049 ns fast | sign-off, slack |
| port budgets | enqueue 3.8 ns, grants 5.0 ns, head lengths 4.7 ns, ring 8 ns | met; port skew 0.158 ns | sign-off, sdc, slack, clocks |
| clock tree | fanout 8, clock-pin slew 150 ps typical, port registers near the mean | passes; clock slew 120 ps, skew 0.694 ns and insertion 2.050 ns slow (sign-off); register skew 0.729 ns slow on the flow's extraction (aimed at 0.5) | sign-off, clocks; `runs/route6_clock.txt` |
| SRAM clock lead (R11) | about 0.6 ns | 0.60 ns slow, 0.23 ns fast | `make close` (flow/clock_report.tcl) |
| hold buffers | (half of route-5's 1,730) | 399 | `make utilization` |
| slew, capacitance, fanout | Liberty's and the SDC's | met; worst SRAM input slew 0.146 ns against 0.595 | sign-off, electrical; close stage |
| decisions | 500 grants per 1,000 cycles, sustained | 500 on the fixed 10,000-cycle window of the sustained workload | sign-off, bench and goals |
| static IR drop | 3% per rail | 0.06% (0.69 mV), worst rail, fed at the 83 TopMetal2 supply pins of each rail | sign-off, ir |
| power | (none; on the workload window) | 68.1 mW at the typical corner over the workload window (1,816.2 to 1,910.5 us) | sign-off, power |
| DRC, LVS | kit decks, no waiver | DRC: 0 violations; LVS: clean | sign-off, drc and lvs |
| cells | about 30,000 (NS 128 to 512) | 37,915 cells at synthesis, 31,865 logic cells, 5,136 flops, NS = 128 | sign-off, size |
| SRAM macros | 11 | 11 | `make synth` |
| outline | 1.2:1, keep-out NE 1/5 x 1/3, die at most 6,800,000 um2 | die 2,846.88 x 2,385.18 um (6,790,321 um2), core 2,806.56 x 2,339.82 um | sign-off, goals; `make check-floorplan` |
| utilization | 52% at the start, (cells + macros) / (core - keep-out) | 52.1% at the start, 54.8% routed (1,987 clock-tree and 399 hold cells) | `make check-floorplan`, `make utilization` (`runs/utilization.txt`) |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | sign-off, routing |
| scan | 9 chains, balanced within 10% | 632 to 633 flops on clk, 154 on rclk; every chain flushes | `make scan-flush` |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 in control | 98.8% lines, 98.0% branches; mutants 26 of 30 (87%), control 19 of 20 (95%) | sign-off, coverage and mutants |
| antennas, stricter reading | ratio 220 at most | no gate marked | `make antenna` |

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
| `make synth floorplan scan pdn gpl place cts grt route finish close gds` | the flow stages, each saving a database in `build/shp/`; a stage reruns when the content of its inputs changes |
| `make views`, `make eco-views` | hand-off views of each revision in its build folder's `views/`: GDS, abstract LEF, Liberty at the slow and fast corners (a session each), netlist, SPEF per corner, a stand-alone SDC per mode, each SDC checked in plain OpenSTA (`runs/views.rst`, `doc/integration.rst`) |
| `make utilization` | utilization as the plan defines it, on the final layout |
| `make scan-flush` | shift through every scan chain of the routed netlist |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make check-floorplan` | floorplan and scan targets on the placed database (also in CI) |
| `make check-reset-fanout` | no SRAM pin and no register but the synchronizers and two handshake flops on a raw reset |
| `make eco`, `make eco-signoff` | the ECO revision on the routed base in `build/shp_eco/`, and its sign-off |
| `make check-eco` | the 11 macros of the ECO layout in the base's places, and added + moved + resized cells within 200 |
| `make antenna` | the kit's antenna deck read strictly (no credit for a diode that only a higher metal joins) on the final GDS; fails above a ratio of 220 |
| `make signoff` | the layout, views and ECO from a clean checkout, then both sign-off runs and the project's own checks side by side; hours |

`build/` may be a link to a cache folder and is not tracked. Every result is rebuilt from the committed files. Builds from empty at the pinned 7 threads gave identical
netlists and databases through the clock tree and identical global routes; later stages were not built twice
(`runs/repeat.rst`).

## The functional change

The one functional change (a flow reinserted into the slot being served joins its tail, not its head) is taken as
an ECO on the routed base database. The RTL and test change are patches in `eco/`, applied to a copy of the
sources by `make eco-src`. `make eco` synthesizes the new RTL and the base RTL with five of the wheel's control
wires kept, finds those wires in the routed netlist by their functions, and builds a 33-gate patch on the spare
cells that `eco/eco_patch.py` checks against the new synthesis at every register, macro and output (0 of 18,990
differ on 49,152 patterns). `flow/eco.tcl` applies it, repairs timing and routes the touched nets again
(`runs/eco.rst`, `doc/plan.rst`). `make eco-signoff` judges it with `signoff/shp_eco.toml`.

On route-5 the ECO added 10 cells, moved 47 and resized 8, and its sign-off passed 24 checks but missed setup by
0.409 ns through size-1 spares (`runs/eco.rst`). The base now carries strong spare groups (MUX2 and NAND2 at drive
2, a drive-4 buffer) beside the registers that the patch reaches, the patch puts gates that drive three or more
loads on them, and `flow/eco.tcl` holds the clock tree and macros in place. On route-6 the patch builder stops at
its own check: the patched netlist differs from the new synthesis at 23 sinks (slot T's head, second flow and
tags), the fields that the base's prepend writes; the cause in the new base netlist was not traced. The ECO
revision is therefore not built on route-6 and is open (`signoff/pending`).

## Status

The RTL was frozen at commit 820f087 (`rtl/` and `design.json`). Since then it changed once, at 867d4cc, with
its reason in the commit: the RTL's own checks now wait for the first reset, because the bench from a random start
state failed on them (`tests/unit/run_random_start.sh`). A later change to the RTL needs a reason from a report, a
review or a failing test, named in its commit. Coverage runs in CI.

The design is not signed off. The base's sign-off run on route-6 passed every check but slack, where one endpoint
of the wheel's search loop misses setup at the slow corner by 0.150 ns; five layouts have missed that path
(-0.525, -0.523, -0.115, -0.065 and -0.150 ns), and it stands in `signoff/pending` with its cause. The ECO
revision was not built on route-6 (see above), so its sign-off, views and checks did not run; their rows are in
`signoff/pending` too. The release run, `make signoff` in one clean checkout, has not been made: route-6's layout
and views were built in a clean checkout and judged by the same commands that `make signoff` runs, one at a time
(`runs/route6.rst`).

Closed on route-6 (`runs/route6.rst`, `runs/repeat.rst`, `runs/workload.rst`, `runs/mutants.rst`,
`runs/antenna_route5.rst`):
- the outline is held as fixed figures and meets the die-area goal;
- the sustained workload is fixed before it runs and gives 500 grants per 1,000 cycles, with power measured on its
  window;
- builds repeat at 7 threads through the clock tree, and global route gave the same DEF and guides;
- the clock tree is built from the floorplan: 399 hold buffers against 1,730, SRAM lead 0.60 ns;
- every SRAM input is driven by a buffer beside its pin: worst slew 0.146 ns against 0.595;
- row M's gaps carry the nets between bands S and N;
- the stricter antenna run marks no gate on route-6 (3 over 200, none over 220, on route-5), and it and the ECO
  checks run in `make signoff`.

Open:
- setup on the wheel's search loop, above;
- register skew after routing is 0.73 ns at the slow corner against the 0.5 ns aimed at;
- the ECO revision: its patch builder's own check fails on route-6's netlist at 23 sinks of slot T's entry
  (`runs/eco.rst`);
- mutants: three survivors are equivalent in functional mode and one is killed only in the ECO revision
  (`runs/mutants.rst`); the control draws now catch 20 of 20 in both revisions;
- detailed routing, finish and close were each built once per scripts' version, so their repeatability is not
  shown;

No item is pending as a fault of the sign-off command, and no limit misstates the requirements.
