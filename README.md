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

Measured on the layout route-4 (`runs/runs.rst`): flow and scripts at commit 24a4929, RTL at 820f087, judged by
`signoff run signoff/shp.toml` on a copy of that build (`-D build=FOLDER`, recorded in `runs/signoff.csv`). The
slow corner is 1.08 V and 125 C with maximum RC, the fast one 1.32 V and -40 C with minimum RC, with 5% derates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup, func | 9.43 ns, 280 ps uncertainty, slow corner | -0.115 ns on 8 endpoints (TNS -0.324 ns), all in the wheel's search loop; +1.865 ns typical, +2.677 ns fast | sign-off, slack |
| hold, func | 50 ps uncertainty, every corner | +0.060 ns slow, +0.059 ns typical, +0.011 ns fast | sign-off, slack |
| scan shift, 25 MHz | setup and hold, every corner | setup +2.238 ns slow, hold +0.011 ns fast | sign-off, slack |
| port budgets | enqueue 3.8 ns, grants 5.0 ns, head lengths 4.7 ns, ring 8 ns | met (sdc, slack and port skew checks pass) | sign-off |
| clock tree | fanout 8, clock-pin slew 150 ps typical, port registers near the mean | passes; register skew 1.41 ns slow, mean insertion 2.94 ns slow | sign-off, clocks; `runs/final_clock.txt` |
| SRAM clock lead (R11) | about 0.6 ns | 0.62 ns slow, 0.29 ns fast | `make finish` (flow/clock_report.tcl) |
| slew, capacitance, fanout | Liberty's and the SDC's | 6 SRAM address and data pins over 0.595 ns (worst 0.769 ns), 3 nets over 300 fF (worst 346 fF) | sign-off, electrical |
| decisions | 500 grants per 1,000 cycles | 500 | sign-off, bench and goals |
| static IR drop | 3% per rail | 0.09% on VDD (1.11 mV) and on VSS (1.08 mV), fed at the 83 TopMetal2 supply pins of each rail | sign-off, ir |
| power | (none; on the sustained workload) | 54.4 mW at the typical corner (clock 15.8 mW, macros 19.4 mW) | sign-off, power |
| DRC, LVS | kit decks, no waiver | DRC: 0 violations; LVS: clean | sign-off, drc and lvs |
| cells | about 30,000 (NS 128 to 512) | 38,115 cells at synthesis, 32,078 logic cells, 5,136 flops, NS = 128 | `make synth` |
| SRAM macros | 11 | 11 | `make synth` |
| outline | 1.2:1, keep-out NE 1/5 x 1/3 | die 2,846.88 x 2,385.18 um, core 2,806.56 x 2,339.82 um | `make floorplan` |
| utilization | 52% at the start, (cells + macros) / (core - keep-out) | 52.1% at global placement, 55.2% routed (with 1,812 clock-tree and 1,835 hold cells) | `make check-floorplan`, `make utilization` (`runs/utilization.txt`) |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | sign-off, routing |
| scan | 9 chains, balanced within 10% | 631 to 632 flops on clk, 154 on rclk; every chain flushes | `make scan-flush` |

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
| `make synth floorplan scan pdn gpl place cts grt route finish gds` | the flow stages, each saving a database in `build/shp/`; a stage reruns when the content of its inputs changes |
| `make views` | hand-off views in `build/shp/views/`: GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF per corner, SDC |
| `make utilization` | utilization as the plan defines it, on the final layout |
| `make scan-flush` | shift through every scan chain of the routed netlist |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make check-floorplan` | floorplan and scan targets on the placed database (also in CI) |
| `make check-reset-fanout` | no SRAM pin and no register but the synchronizers and two handshake flops on a raw reset |
| `make signoff` | everything above from a clean checkout, then `signoff` and the project's own checks; hours |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

## The functional change

The one functional change (a flow reinserted into the slot being served joins its tail, not its head) is to be
taken as an ECO on the routed base database: the RTL and test change as patches in `eco/`, applied to a copy of
the sources, and a script that implements the difference with the spare cells placed over the wheel. The reference
model, the traces in `tests/cases/eco/` and the wheel's unit test cover that revision already (`REINSERT_TAIL` in
`shp_wheel`). A first attempt is in `eco/` (patches, `eco/eco.mk` with the targets `eco-src`, `eco-synth`,
`eco` and `eco-signoff`, run as `make -f Makefile -f eco/eco.mk TARGET`), `flow/eco.tcl` and
`signoff/shp_eco.toml`. The patched copy passes lock, design and bench, but no patch was found that fits the spare
cells and the 200-cell limit, so `make eco` stops and no ECO database exists (`runs/eco.rst`). The main Makefile
does not include the ECO yet, so `make signoff` reports its ECO steps as failed.

## Status

The RTL is frozen at commit 820f087 (`rtl/` and `design.json`). A later change to the RTL needs a reason from a
report, a review or a failing test, named in its commit. Coverage runs in CI.

The design is not signed off. The last complete sign-off run (route-4, above) passed lock, design, size,
structure, bench, coverage, gatesim, crossings, equiv, rtl, placement, macros, grid, routing, antenna, power, ir,
lvs, corners, parasitics, clocks, sdc, constrained and exceptions. It failed slack and electrical, and mutants is
open. Each miss has its row in `signoff/pending`:

- setup at the slow corner: -0.115 ns on 8 endpoints, all from the wheel's service pointer T through the
  find-first to the slot and link read addresses. Three layouts have missed it (-0.525, -0.523 and -0.115 ns).
  The path has about 0.23 ns of clock skew against it;
- slew at six SRAM address and data pins (worst 0.769 ns against 0.595) and capacitance on three nets (worst
  346 fF against 300), which the finish stage's design repair left;
- mutants: 25 of 30 over all modules (26 needed), 19 of 20 in control logic. The five survivors change nothing
  at the ports of the base revision; `signoff/pending` gives the case for each.

The functional change is not taken yet (above), so neither its ECO database nor its sign-off exists.

The project's own checks pass on route-4: the scan flush of all nine chains (`runs/scan_flush.rst`), the
four-state Icarus run, the floorplan and scan check, the raw-reset fan-out check, utilization and the clock report.
No item is pending as a fault of the sign-off command, and no limit misstates the requirements.

Known weaknesses:
- The workload window is chosen by the trace generator as the first stretch with a grant every two cycles, so the
  figure of 500 shows that such stretches exist, not how often.
- A bucket refill truncates to whole bytes, so a decision loses less than one byte of credit per grant.
- Two RTL assertions ("u_slot port A asked twice" in `shp_wheel`, "grant pushed into a full FIFO" in `shp_gnt`)
  fire from a random start state before any reset has acted; sign-off simulates the RTL from zeros, where they
  hold. They should wait for reset.
- The flow's register skew at the slow corner is 1.41 ns after routing, against 0.66 ns on placement
  parasitics: tree branches that cross macro rows are routed round them.

