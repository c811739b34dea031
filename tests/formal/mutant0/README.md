# Mutant 0 equivalence proof

Mutant 0 of sign-off's draw inverts the output of `post_queue` in `shp_fsp` for every reader. In the mutated
netlist (`mutants/mutated.v` of a sign-off build) the flop `_2593_` keeps its D logic, and its output passes
through an XOR with the mutant select before it reaches both readers, the hold multiplexer in front of the flop
and the gate that feeds `op_queue`. The flop therefore stores q, every reader sees ~q, and while `postpone` is
low the flop reloads ~q, so it toggles every cycle while it holds.

The mutant survives because `postpone` and `pick_post` both need `odd` (`cyc[0]`). The flop is loaded at the
end of an odd cycle and is read only in odd cycles while `post_valid` is set, so the reader always sees the
value that was stored. We prove this with the following inductive invariant. Every register is equal in the two
copies except `post_queue`, and while `post_valid` is set the mutant's stored bit equals the original
`post_queue` XOR `cyc[0]`.

## Proof

`run_mutant0.sh` builds the mutant from `rtl/shp_fsp.sv` with sed. The module is renamed `shp_fsp_mutant`,
`post_queue` becomes `~post_queue_stored`, and `post_queue_stored` loads `op_queue` when `postpone` is high and
`post_queue` (the inverted value) otherwise. The script stops if the lines it edits are no longer in the RTL.

`mutant0.sby` reads both modules with read_slang as synthesis does, with `SYNTHESIS` defined, assertions ignored
and `NS` = 128 as in `shp_top`. Each clock gate is read from the behavioural model of the kit cell in
`tests/scan/clock_gate.v` and turned into a clock enable by `formalff -declockgate`. The design is then cut in two places.

The nine SRAM macros are removed with `expose -evert`. Their input pins become outputs of each copy and are
compared, and their read data becomes an input shared by both copies. This is sound because a memory's read
data depends only on its pins. If both copies present identical pins in every cycle, identical real memories
return identical data, which is what the shared input gives them.

Every register except `post_queue` (`post_queue_stored` in the mutant), `post_valid` and `cyc` is cut with
`expose -evert-dff`. Its current value becomes an input shared by both copies and its next value an output of
each, which is compared. Because the current value is free in every cycle, the proof covers any value the real
register could hold. If the next values agree for every current value, the registers of the two copies stay
equal from an equal start, so the real pair of designs is one of the cases proved. The cut also leaves the
solver a single copy of the bucket and marking arithmetic. `post_valid` and `cyc` stay registers in both copies
because the `post_queue` check needs their real sequence.

`check.sv` asserts that the miter's `trigger` stays low and that the `post_queue` relation holds, and assumes
both in the first cycle. `trigger` is high when any of the following differs between the copies:

| compared               | count                          |
|------------------------|--------------------------------|
| outputs of `shp_fsp`   | every port                     |
| macro input pins       | 9 macros, 256 pins             |
| next register values   | every register except the three kept |
| kept registers         | `post_valid`, `cyc`            |

The start condition asks for equal registers in the two copies, with `post_queue` free unless `post_valid` is
set. A reset in the first cycle meets it for any power-up value of `post_queue`, because `post_valid` reads 0
while the reset is asserted. Every input of `shp_fsp` is free in every cycle, `test_en`, `rst_n` and `rst_n_pin`
included, so the result holds for `shp_fsp` in any environment and not only inside `shp_top`.

## Running

    bash tests/formal/mutant0/run_mutant0.sh [-f reader|length] [OUT]

The results go to `build/formal/mutant0` unless OUT is given. `make prove-mutant0` runs the proof and both
planted differences. The script prints
`MUTANT0 PROOF PASS` and exits with 0 only when sby reports a successful proof by k-induction. A base case that
passes while the induction does not close is reported as a bounded result and fails.

The `-f` option plants a real difference on top of the mutant, to show that the check can fail.

| option      | planted difference                                       | expected result                                  |
|-------------|----------------------------------------------------------|--------------------------------------------------|
| none        | mutant 0 as sign-off applies it                          | pass by k-induction                              |
| `-f reader` | the hold path keeps the stored value, readers see it inverted | counterexample, `post_queue` relation fails |
| `-f length` | `post_len[0]` also inverted where lane E reads it        | counterexample, `trigger` goes high              |

## Results

The runs use sby's `smtbmc yices` engine with an induction depth of 2.

| run         | result                          | failing check                                  | time |
|-------------|---------------------------------|------------------------------------------------|------|
| mutant 0    | pass, base case and induction   | none                                           | 5 s  |
| `-f reader` | fail in the base case, step 1   | `post_queue_tracked`, the stored bit did not toggle | 5 s |
| `-f length` | fail in the base case, step 1   | `trigger`, next values of `e1_len` and `post_len` | 5 s |

## Limits

The clock gates are modelled as ideal enables, with the enable sampled at the rising edge of `clk`. Scan
chains are inserted after synthesis and are not part of the RTL, so scan shift is not covered. The mutant is
rebuilt from the RTL and matched to the netlist by reading `mutated.v`, so the correspondence between the two is
not itself proved. Only `NS` = 128 was run.
