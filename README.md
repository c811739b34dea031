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
wherever requests meet), `doc/plan.rst` (pipeline, memories, wheel, lanes, ring, clocks and resets) and
`doc/design_review.rst` (the review findings, their fixes and the tests that cover them).

## Targets and results

Figures are from the runs named in the last column, on the commit given under Status.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow 1.08 V 125 C | 9.43 ns, 280 ps setup uncertainty, 5% derates | WNS -0.029 ns placed, 0.000 after the clock tree (flow's own timing, no extracted parasitics) | `make place`, `make cts` (runs/runs.rst) |
| hold, fast and slow | 50 ps uncertainty | met after the clock tree, 874 hold buffers (flow's own timing) | `make cts` |
| SRAM clock lead (R11) | about 0.6 ns | 0.62 ns slow, 0.21 ns fast | `make cts` (flow/clock_report.tcl) |
| decisions | 500 grants per 1,000 cycles | 500 | `make signoff-function` (bench, `test=workload`) |
| cells | about 30,000 (NS 128 to 512) | 37,913 cells, 31,846 logic cells, NS = 128 | `make synth`, runs/synth_size.rst |
| SRAM macros | 11 | 11 | `make synth` |
| starting utilization | 52% of core less keep-out | 52.0% | `make floorplan` |
| outline | 1.2:1, keep-out NE 1/5 x 1/3 | 2806 x 2340 um core | `make floorplan` |
| static IR drop | 3% per rail | not yet measured by sign-off | |
| sign-off timing with extracted parasitics, DRC, LVS | sign-off | not yet run | |

## Using it

The tools are the ones installed on the machine: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus,
KLayout, Python 3 and the project's sign-off command `signoff`. The PDK is IHP SG13G2 in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks that the committed traces equal the reference model's, runs the unit testbenches, runs
`signoff run signoff/shp.toml --only lock,design,bench,coverage,mutants` (the top-level testbench on the RTL
against the model's traces, line and branch coverage, and mutants), and runs the flow through global placement with `signoff run --early` and the floorplan and scan check
(`flow/check_floorplan.tcl`). It ends with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerate the traces in `tests/cases/` from `model/gen_cases.py` |
| `make synth floorplan scan pdn gpl place` | the flow stages, each saving a database in `build/shp/` |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make check-reset-fanout` | no SRAM pin and no register but the synchronizers and two handshake flops on a raw reset |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

## Status

Figures above come from commit 7ad6785 (RTL, flow and traces); later commits change only documents.

Closed:
- Specification, reference model (both revisions), RTL of every unit, top-level testbench. All 12 testbench runs pass
  against the model's traces, and signoff's design, bench and coverage checks pass.
- Synthesis at full size, floorplan, scan replacement and stitching (9 chains), power grid, global and detailed
  placement with timing repair, the early sign-off of the constraints in both modes, the floorplan check, spare
  cells for the ECO, and the clock trees.

Open:
- Mutants: the bench catches 25 of 30 drawn mutants over all modules (26 needed) and 18 of 20 in control logic.
  The five survivors are not visible at the ports in the base revision; `signoff/pending` gives the reason for each.
- The first routed layout and GDS exist (`make gds`, flow commit 2589006): no overflow and no router markers, but
  slow setup -0.225 ns and hold -0.15 ns (fast) on the flow's own extraction, a late clock branch, and a few slew
  and fanout misses (runs/runs.rst, route-1). The complete sign-off run has not been made.
- The functional change (reinsertion at the tail of slot T) as an ECO.

Known weaknesses:
- The workload window is chosen by the trace generator as the first stretch with a grant every two cycles, so the
  figure of 500 shows that such stretches exist, not how often.
- A bucket refill truncates to whole bytes, so a decision loses less than one byte of credit per grant.

The design is not signed off.
