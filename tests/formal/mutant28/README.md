# Mutant 28 equivalence proof

The wheel writes the link word of an insertion two edges after the insertion, through `lu1_q` and then `lu2_q`
(type `link_write_t`, with fields `en`, `addr` and `data`). `lu2_q` has two readers in `shp_wheel`. The link write
port takes `lu2_q.addr` and `lu2_q.data` when `write_lu` (`lu2_q.en`) is set, and the forwarding of link read data
takes `lu2_q.data` when `lu2_q.en` is set and `lu2_q.addr` equals `link_rd_addr_b_q`.

Mutant 28 of sign-off's draw is listed as "`u_wheel.lu2_q` is never reset". In the mutated netlist
(`mutants/mutated.v` of a sign-off build) `lu2_q` is three flops, one per field, and the mutant ORs the mutant
select into the reset of the 10-bit flop of `lu2_q.data` only. The flops of `lu2_q.en` and `lu2_q.addr` keep their
reset. The data flop keeps its D input, so it loads `lu1_q.data` at every rising edge, also while the reset is
asserted. We read this from the base and ECO netlists of one sign-off build of the present RTL, where both draws
name line 518 of `shp_wheel.sv`.

## Why the mutant changes no output

Every reader of `lu2_q.data` also needs `lu2_q.en`, and the enable is still reset. While the reset is asserted the
original's data reads 0 and the mutant's keeps its old value, but both enables read 0, so nothing reads the data.
At the edge that ends the cycle the mutant's data loads `lu1_q.data`, which is reset too and reads 0, so from then
on the copies are equal. For example, an insertion two edges before the reset may leave `lu2_q` at enable 1,
address 37 and data 12. In the reset cycle the original reads 0, 0, 0 and the mutant 0, 0, 12, and after the next
edge both read 0, 0, 0.

## Reset model

The proof takes `rst_n` of the wheel as an input that is either asserted or not in each cycle. An asserted reset
forces the reset value at once and holds it through the edge that ends the cycle, which sby models with
`async2sync`. Inside `shp_top` this is exact in functional mode. There `rst_n_core` is the output of the flop
`sync` in `shp_rst_sync`, so it changes only just after a rising edge of `clk`, and it stays asserted for at least
one edge. The length of the reset is left free, and a single cycle of reset is included.

In scan mode (`scan_mode` high) the `rst_n` pin drives the core reset directly and can change between edges. That
case is not covered. We expect no difference there either, because a reset pulse that ends before the next edge
leaves the mutant's data stale with the enable at 0, and that edge reloads it, but this was not proved.

## Proof

`run_mutant28.sh` builds the mutant from `shp_wheel.sv` with sed. The module is renamed `shp_wheel_mutant`, the
reset and the load of `lu2_q` in the control registers keep only `en` and `addr`, and `lu2_q.data` loads
`lu1_q.data` in a block of its own without reset. The script stops if the lines it edits are not found exactly
once.

`mutant28.sby` reads both modules with read_slang as synthesis does, with `NS` = 128 as in `shp_top`. Task `base`
reads `rtl/` with `REINSERT_TAIL` = 0, and task `eco` reads the ECO sources in `build/eco/src/rtl` with
`REINSERT_TAIL` = 1. The script checks that each revision's `shp_top.sv` sets the parameter that way. The clock
gates become enables through `formalff -declockgate`, and the macros `u_link` and `u_slot` are cut with `expose
-evert` as for mutants 0 and 11. Their input pins are compared, and their read data is shared.

Every register except `lu2_q` is cut with `expose -evert-dff`. Its current value becomes an input shared by both
copies, and its next value, reset enable and reset value become compared outputs. A cut register's value is free
in every cycle, so the cut also covers its reset value while the reset is asserted. `lu2_q` must not be cut,
because its two copies really differ in a reset cycle, and a shared value would hide that. Both copies stay
registers, with their reset modelled, and are checked in `check.sv` rather than compared as outputs.

`check.sv` asserts that the miter's `trigger` stays low and that the `lu2_q` relation holds, and it assumes the
relation in the first cycle. All inputs of the wheel are free in every cycle, `test_en` included, since it opens
the clock gates of both copies alike.

| check                  | compared                                                        |
|------------------------|-----------------------------------------------------------------|
| `trigger`              | every output port, every input pin of `u_link` and `u_slot`, next values of every cut register |
| `lu2_q` relation       | enables equal, and while the enable is set, address and data equal |

The relation is inductive in one step. In a reset cycle both enables read 0 and both copies load 0 into `en` and
`addr`, while the mutant's data takes whatever `lu1_q.data` shows. In any other cycle both copies load the same
`lu1_q`. The relation therefore holds after every edge, whatever the state before it, and a trial run at depth 1
also closed.

## Running

    make eco-src
    bash tests/formal/mutant28/run_mutant28.sh [-r base|eco] [-f enable|hold] [OUT]

The results go to `build/formal/mutant28` unless OUT is given, with `_enable` or `_hold` appended for a planted
difference. Both revisions are run unless `-r` names one. The script prints `MUTANT28 PROOF PASS` and exits with 0
only when sby reports a successful proof by k-induction for every revision run. A base case that passes while the
induction does not close is reported as a bounded result and fails, and so does a time-out (120 s per sby run), a
missing tool or a run without a result. sby runs in a session of its own, and every process left in it is ended
when sby returns. `make prove-mutant28` runs the proof for both revisions and both planted differences on the ECO
revision.

The `-f` option plants a real difference on top of the mutant, to show that the check can fail.

| option      | planted difference                                         | expected result                        |
|-------------|------------------------------------------------------------|----------------------------------------|
| none        | mutant 28 as sign-off applies it                           | pass by k-induction                    |
| `-f enable` | `lu2_q.en` resets to 1                                     | counterexample, `lu2_q` relation fails |
| `-f hold`   | all of `lu2_q` keeps its value while the reset is asserted | counterexample, `lu2_q` relation fails |

Both planted differences make the mutant show `lu2_q.en` = 1 in a reset cycle where the original shows 0. After
the reset the mutant then writes a link word that the original does not write. On the ECO revision, a bounded
trial run that checked only the next value of the link write port (enable, and address and data while enabled)
found that write at step 2, one edge after the reset, for both.

## Results

All runs use sby's `smtbmc yices` engine with an induction depth of 2.

| run                | result                                  | failing check          | time |
|--------------------|-----------------------------------------|------------------------|------|
| base               | pass, base case and induction           | none                   | 5 s  |
| ECO                | pass, base case and induction           | none                   | 5 s  |
| `-f enable`, ECO   | fail in the base case, step 1           | `lu2_q` relation       | 6 s  |
| `-f hold`, ECO     | fail in the base case, step 1           | `lu2_q` relation       | 6 s  |

The whole make target takes about 25 s, of which `make eco-src` takes 4 s. The planted differences also fail in
the same way on the base revision.

## Limits

The mutant is rebuilt from the RTL and matched to the netlist by reading `mutated.v`, so the correspondence
between the two is not itself proved. A reading of the mutant as all of `lu2_q` without reset, enable and address
included, is a different mutant and is not proved here. A trial run of that reading with these cuts failed at step
1 on the next value of `ent_t_q`, which takes the stale `lu2_q.data` through the link forwarding while the reset
is asserted. The reset overrides that value, but a cut register compares its D input all the same, so this proof
cannot settle that reading. The clock gates are modelled as ideal enables. The start state has equal registers in
the two copies and the `lu2_q` relation, which a reset in the first cycle meets. Scan mode, with its direct reset,
and scan shift are not covered. Only `NS` = 128 was run.
