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

Measured on the layout route-5 (`runs/runs.rst`, `runs/signoff_route5.rst`): flow and scripts at commit 9781b88,
RTL at 820f087, judged by `signoff run signoff/shp.toml` on that build (`-D build=FOLDER`, recorded in
`runs/signoff.csv`). The slow corner is 1.08 V and 125 C with maximum RC, the fast one 1.32 V and -40 C with
minimum RC, with 5% derates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup, func | 9.43 ns, 280 ps uncertainty, slow corner | -0.065 ns on 3 endpoints (TNS -0.082 ns), in the wheel's search loop; +1.928 ns typical, +2.716 ns fast | sign-off, slack |
| hold, func | 50 ps uncertainty, every corner | +0.053 ns slow, +0.055 ns typical, +0.039 ns fast | sign-off, slack |
| scan shift, 25 MHz | setup and hold, every corner | setup +1.994 ns slow, hold +0.039 ns fast | sign-off, slack |
| port budgets | enqueue 3.8 ns, grants 5.0 ns, head lengths 4.7 ns, ring 8 ns | met (sdc, slack and port skew checks pass) | sign-off |
| clock tree | fanout 8, clock-pin slew 150 ps typical, port registers near the mean | passes; register skew 1.56 ns slow, mean insertion 2.94 ns slow | sign-off, clocks; `runs/final_clock.txt` |
| SRAM clock lead (R11) | about 0.6 ns | 0.52 ns slow, 0.22 ns fast | `make close` (flow/clock_report.tcl) |
| slew, capacitance, fanout | Liberty's and the SDC's | one SRAM address pin at 0.604 ns against 0.595; capacitance and fanout met | sign-off, electrical |
| decisions | 500 grants per 1,000 cycles | 500 | sign-off, bench and goals |
| static IR drop | 3% per rail | 0.11% on VDD (1.36 mV), 0.10% on VSS (1.24 mV), fed at the 83 TopMetal2 supply pins of each rail | sign-off, ir |
| power | (none; on the workload's measured window) | 81.5 mW at the typical corner over the workload window (91.1 to 185.4 us) | sign-off, power |
| DRC, LVS | kit decks, no waiver | DRC: 0 violations; LVS: clean | sign-off, drc and lvs |
| cells | about 30,000 (NS 128 to 512) | 38,115 cells at synthesis, 32,078 logic cells, 5,136 flops, NS = 128 | `make synth` |
| SRAM macros | 11 | 11 | `make synth` |
| outline | 1.2:1, keep-out NE 1/5 x 1/3 | die 2,846.88 x 2,385.18 um, core 2,806.56 x 2,339.82 um | `make floorplan` |
| utilization | 52% at the start, (cells + macros) / (core - keep-out) | 52.1% at global placement, 55.1% routed (with 1,812 clock-tree and 1,730 hold cells) | `make check-floorplan`, `make utilization` (`runs/utilization.txt`) |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | sign-off, routing |
| scan | 9 chains, balanced within 10% | 631 to 632 flops on clk, 154 on rclk; every chain flushes | `make scan-flush` |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 in control | 98.8% lines, 97.9% branches; 26 of 30, 19 of 20 | sign-off, coverage and mutants |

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
| `make views` | hand-off views in `build/shp/views/`: GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF per corner, SDC |
| `make utilization` | utilization as the plan defines it, on the final layout |
| `make scan-flush` | shift through every scan chain of the routed netlist |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make check-floorplan` | floorplan and scan targets on the placed database (also in CI) |
| `make check-reset-fanout` | no SRAM pin and no register but the synchronizers and two handshake flops on a raw reset |
| `make eco`, `make eco-signoff` | the ECO revision on the routed base in `build/shp_eco/`, and its sign-off |
| `make signoff` | everything above from a clean checkout, then `signoff` and the project's own checks; hours |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

## The functional change

The one functional change (a flow reinserted into the slot being served joins its tail, not its head) is taken as
an ECO on the routed base database. The RTL and test change are patches in `eco/`, applied to a copy of the
sources by `make eco-src`. `make eco` synthesizes the new RTL and the base RTL with five of the wheel's control
wires kept, finds those wires in the routed netlist by their functions, and builds a 33-gate patch on the spare
cells that `eco/eco_patch.py` checks against the new synthesis at every register, macro and output (0 of 18,990
differ on 49,152 patterns). `flow/eco.tcl` applies it, repairs timing and routes the touched nets again
(`runs/eco.rst`, `doc/plan.rst`). `make eco-signoff` judges it with `signoff/shp_eco.toml`.

On route-5 the ECO added 10 cells, moved 47 and resized 8 (57 of the 200 allowed), with no router marker.
Its sign-off (`signoff run signoff/shp_eco.toml -D base=FOLDER`) passed 24 checks, equivalence, gatesim, routing,
DRC, LVS and goals among them, and, after two configuration fixes (reserved-bit allowances and the ECO bench's run
name for power) run again alone, structure, power and IR. It misses setup by 0.409 ns on 13 endpoints through the
patch's size-1 spares, the base's one slew, and frozen clock tree (one leaf buffer moved 0.48 um by legalization);
each has a row in `signoff/pending`.

## Status

The RTL is frozen at commit 820f087 (`rtl/` and `design.json`). A later change to the RTL needs a reason from a
report, a review or a failing test, named in its commit. Coverage runs in CI.

The design is not signed off. The last complete sign-off run (route-5, above) passed every check but slack and
electrical (27 passed), which stay open with their rows in `signoff/pending`; the ECO's misses are listed there
too:

- setup at the slow corner: -0.065 ns on 3 endpoints, from the wheel's service pointer T through the find-first to
  the slot read address. Four layouts have missed it (-0.525, -0.523, -0.115 and -0.065 ns). The path has 0.25 ns
  of clock skew against it;
- slew at one SRAM address pin (u_hlen A_ADDR[4], 0.604 ns against 0.595), which the close stage's rerouting left.

The project's own checks pass on route-5: the scan flush of all nine chains, the four-state Icarus run, the
floorplan and scan check, the raw-reset fan-out check, utilization and the clock report. No item is pending as a
fault of the sign-off command, and no limit misstates the requirements.

Known weaknesses:
- The workload window is chosen by the trace generator as the first stretch with a grant every two cycles, so the
  figure of 500 shows that such stretches exist, not how often.
- A bucket refill truncates to whole bytes, so a decision loses less than one byte of credit per grant.
- Two RTL assertions ("u_slot port A asked twice" in `shp_wheel`, "grant pushed into a full FIFO" in `shp_gnt`)
  fire from a random start state before any reset has acted; sign-off simulates the RTL from zeros, where they
  hold. They should wait for reset.
- The flow's register skew at the slow corner is 1.56 ns after routing: tree branches that cross macro rows are
  routed round them.
- Runs at 8 threads do not repeat exactly: a rebuild of route-4's scripts gave a clock-tree database that differs
  by one mirrored cell, and global route differed from there on (`runs/signoff_route5.rst`).
- The capture test checks only that the outputs leave the functional trace with `scan_mode` high, not what they
  become; four mutants survive (`post_queue` in `shp_fsp`, two clock pins inverted, and lane E's append flag,
  which shows only in the ECO revision).
- The ECO patch is checked by simulation in `eco/eco_patch.py` and proved only by sign-off's equivalence check.
