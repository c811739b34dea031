# Mutant 11 equivalence proof

Mutant 11 of sign-off's draw inverts the clock at pin CLK of `u_wheel.g_head[110].u_icg.u_cell`, the
`sg13g2_slgcp_1` gate in front of the head register of slot 110 in `shp_wheel`. In the mutated netlist
(`mutants/mutated.v` of a sign-off build) the pin is driven by `clk` XOR the mutant select, and every other
head gate keeps `clk`.

The mutant survives because the head register of a slot loads only while the slot is empty (`head_load` is
`kept & ins_onehot & ~occ_q`), and the find reads only heads of occupied slots other than T. The inverted gate
loads the same flow half a cycle early, in the cycle of the insertion, and nothing reads the slot in that cycle.

## Model of the inverted gate

The cell holds its enable in a latch that is transparent while CLK is low and drives GCLK = CLK & latch. With
CLK = ~clk the latch is transparent while `clk` is high, so it follows GATE | SCE from the rising edge, where
the enable of the cycle settles, and closes at the falling edge. GCLK = ~clk & latch then rises at the falling
edge if the enable of the cycle was high, and the register takes `ins_d_flow` of the same cycle. GCLK falls at
the next rising edge and stays low through the high phase, so there is no other edge and no glitch. All inputs
of the gate and of the register come from flops on the rising edge of `clk`, and `rst_n` of the wheel comes
from the reset synchronizer, so nothing changes between a rising edge and the following falling edge.

Every reader of the head samples it at a rising edge, through the find into `ent_n_q` and the link read
address. At that edge the mutant's register already holds the flow that the original loads at the same edge.
In one clock we therefore model the mutant as the original register (loaded at the rising edge as before) and
a bypass in front of the find that shows `ins_d_flow` while the enable of slot 110 (`head_load[110] | test_en`)
is high:

| phase of cycle n  | mutant's register           | model                                    |
|-------------------|-----------------------------|------------------------------------------|
| `clk` high        | value after rising edge n   | register after edge n                    |
| `clk` low         | enable ? flow of n : as above | bypass, enable ? flow of n : register  |

`head_gate.sv` proves this table for the gate cell of `tests/scan/clock_gate.v` on the inverted clock and a
flop on GCLK, against the register and bypass of the model. It runs with `multiclock on`, so both edges and the
latch are modelled explicitly. It assumes that the enable, `test_en` and the flow change only at rising edges
of `clk`, and it starts in the high phase with the two registers equal. The kit model in `sg13g2_stdcell.v`
has the same function (`ihp_latch` on the inverted CLK, then an AND with CLK).

## Proof

`run_mutant11.sh` builds the mutant from `rtl/shp_wheel.sv` with sed. The module is renamed
`shp_wheel_mutant`, and the find reads `head_bypass` in place of `head_q[110]`. The script stops if the lines
it edits are no longer in the RTL.

`mutant11.sby` reads both modules with read_slang as synthesis does, with `NS` = 128 as in `shp_top`. The
clock gates become enables through `formalff -declockgate`, and the macros `u_link` and `u_slot` are cut with
`expose -evert` as for mutant 0. Every register is then cut with `expose -evert-dff`. The head register of
slot 110 loads exactly as in the original in this model, so all registers are equal in the two copies and
the check is a single step: for every register state and every input, the outputs, the 64 input pins of the two macros
and the next values of all registers must agree. This holds because `head_load[110]` needs `occ_q[110]` low,
while every bit of the find's `member` vector is a bit of `occ_q & ~t_onehot`.

`check.sv` asserts that the miter's `trigger` stays low and assumes `test_en` low. Scan mode is not covered,
because with `test_en` high every gate is open and the find can see the flow of the current cycle in an
occupied slot 110, which the `-f scan` run shows.

## Running

    bash tests/formal/mutant11/run_mutant11.sh [-f occupied|scan|clock] [OUT]

The results go to `build/formal/mutant11` unless OUT is given. The script runs the cell check and the miters
for `REINSERT_TAIL` 0 and 1, prints `MUTANT11 PROOF PASS` and exits with 0 only when all three are proved by
k-induction. A base case that passes while the induction does not close is reported as a bounded result and
fails.

| option        | planted difference                                              | expected result                        |
|---------------|-----------------------------------------------------------------|----------------------------------------|
| none          | mutant 11 as sign-off applies it                                | pass by k-induction, three runs        |
| `-f occupied` | slot 110's gate also opens for an insertion into the occupied slot | counterexample, next value of the head of slot 110 |
| `-f scan`     | `test_en` free                                                  | counterexample, next `link_rd_addr_q`  |
| `-f clock`    | cell check with the gate on the true clock                      | counterexample in the cell check       |

## Results

All runs use sby's `smtbmc yices` engine, with an induction depth of 2 for the miters and 4 for the cell check.

| run           | result                                   | time per run |
|---------------|------------------------------------------|--------------|
| cell check    | pass, base case and induction            | 1 s          |
| `REINSERT_TAIL` 0 | pass, base case and induction        | 7 s          |
| `REINSERT_TAIL` 1 | pass, base case and induction        | 6 s          |
| `-f occupied` | fail in the base case, step 1, both miters | 7 s        |
| `-f scan`     | fail in the base case, step 1            | 6 s          |
| `-f clock`    | fail in the base case, step 1            | 1 s          |

## Limits

The other clock gates are modelled as ideal enables. The start state has equal registers in the two copies,
the heads included, as for mutant 0. Scan mode and scan shift are not covered. The mutant is rebuilt from the
RTL and matched to the netlist by reading `mutated.v`, so the correspondence between the two is not itself
proved. Only `NS` = 128 was run.
