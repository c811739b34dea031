# Mutant 31 equivalence proof

A background visit refills both buckets of its flow in e3 through stage A of `u_bucket_s` and `u_bucket_p`. When
the decision that read three edges before the visit granted the same flow, the visit takes that decision's
bucket word from `d_res_bkt_s` instead of the capture register. The elapsed time for that word is formed a cycle
early, in e2, as `e3_fwd_elapsed_s <= visit_now - d_res_bkt_s[31:18]`, and reaches stage A at `a_forward_elapsed`.
A visit never writes a refilled word unless 4,096 time units passed. Stage A loads `b_keep` when bits 13:12 of the
elapsed time are zero, and stage B then returns the word unchanged as `b_word`.

Mutant 31 of sign-off's draw inverts bit 1 of `e3_fwd_elapsed_s` (Yosys's `$dff`, pin Q, bit 1 of 14). In the
mutated netlist (`mutants/mutated.v` of a sign-off build) the flop keeps its D logic, and the only reader, the
elapsed-time multiplexer of `u_bucket_s`, sees bit 1 through an XOR with the mutant select. The ECO patch changes
only `shp_top.sv`, so both revisions have this `shp_fsp.sv`.

## Why the mutant changes no output

A visit is selected in cycle 2p+1, the odd cycle of a service period, at `cyc[3:0]` = 15, and keeps the time unit
of that cycle in `visit_now`. It reads at the edge 2p+2 and can forward only from the decision searched in cycle
2p-2, which reads at edge 2p-1. Cycles 2p-2 and 2p are 12 and 14 of the same 16-cycle unit, and a decision refills
at the time of its search (`now_2` in c3), so the decision and the visit use the same time. If the decision added
tokens, its word carries that time as the last refill, and the forwarded elapsed time is 0. If it added nothing,
its own elapsed time e gave `(128 + m) * e < 2^14`, where m is `a_rate[6:0]`, so e < 128. The forwarded elapsed
time is therefore below 128.

Bit 1 cannot reach bits 13:12, so `b_keep` loads 1 in both copies and `b_word` is the forwarded word in both,
whatever refill stage A computed. The refill itself does differ. For example, a forwarded elapsed time of 0 reads
as 2 in the mutant, which adds `2 * (128 + m) << k >> 14` tokens with the shift k in `a_rate[10:7]`, 512 for
m = 0 and k = 15. That sum stays in `b_added` of `u_bucket_s` until stage A loads again. It is read only by
`b_eligible`, by `b_word` while `b_keep` is low and by the deficit that stage C loads, and none of these is used
while `c4_valid` is low. Stage A loads for a decision in c3 only in odd cycles, so `c4_valid` stays low until the
next load replaces `b_added`.

## Proof

`run_mutant31.sh` builds the mutant from `rtl/shp_fsp.sv` with sed. The module is renamed `shp_fsp_mutant` and
the port connection becomes `.a_forward_elapsed (e3_fwd_elapsed_s ^ 14'h0002)`. The script stops if
`e3_fwd_elapsed_s` is named other than at its declaration, its load and that port, or if the ECO copy of
`shp_fsp.sv`, `shp_bucket.sv` or `shp_wheel.sv` in `build/eco/src/rtl` differs from `rtl/`.

`mutant31.sby` reads both modules with read_slang as synthesis does, with `NS` = 128. The clock gates become
enables through `formalff -declockgate`, and the nine macros are cut as for mutant 0: their input pins are compared
and their read data is shared. Every register is cut with `expose -evert-dff` except these, which keep their
enables:

| group | kept registers |
|-------|----------------|
| time and phase | `run`, `now_1`, `now_2`, `visit_now`, `c2_valid`, `c3_valid`, `c4_valid`, `e1_valid` to `e3_valid`, `e1_kind` to `e3_kind` |
| forwarding | `d_res_grant`, `d_res_bkt_s`, `e3_fwd_bkt_hit`, `e3_fwd_elapsed_s` |
| stage B of `u_bucket_s` | `b_keep`, `b_now`, `b_last`, `b_added` |

Kept registers with equal inputs merge after the miter. Those left in two copies are compared in `trigger` like
the outputs, except `b_added`, whose copies are allowed to differ and which `check.sv` checks instead. `cyc` feeds
itself and is cut, and `check.sv` closes its loop with the original's next value, as for mutant 21.

Three more cuts keep the logic that exists twice small. Each is exact, so none of them weakens the result.

| cut | readers in the mutant see | why it is exact |
|-----|---------------------------|-----------------|
| `c4_grant`, both copies | the original's grant | both grants are compared in `trigger` |
| `u_bucket_s.a_scaled`, the refill | the original's refill while both elapsed times are equal, otherwise its own | the other operand, the rate, is one shared net |
| stage B outputs of `u_bucket_s` (`eligible_s`, `bucket_s_word`, `b_deficit`, `b_deficit_over`, `b_save_sum`, `b_save_carry`) | the original's outputs while `b_added` and `b_keep` are equal, otherwise its own | the other registers and inputs of stage B are shared or merged |

The last two rest on equal inputs giving equal values, which the solver does not check. We listed the fan-in of
each cut net once and found only the inputs named in the table. Without these cuts the induction had the same
multiplier and stage B in both copies and gave no result in 300 s. With them it closes in a few seconds.

`check.sv` asserts `!trigger` and the following invariants, all in the original's terms:

| group | invariant |
|-------|-----------|
| time | `cyc` is below 1,024 until `run`, and `now_1` and `now_2` hold `cyc[17:4]` of two and four cycles back (one and three in odd cycles) |
| phase | a search means `run` and an odd cycle next, c2 and c4 are valid only in even cycles and c3 in odd ones, e1 and e3 only in even cycles and e2 in odd ones |
| visits | e1, e2 and e3 of a visit are at `cyc[3:0]` = 0, 1 and 2, and in e1 and e2 `visit_now` is the unit of the selection cycle |
| decision in c4 | `b_keep` low, `b_now` is the unit of the search, and `b_added` = 0 means `b_now - b_last` < 128 |
| forwarding | in e2 of a visit with `d_res_grant`, `visit_now - d_res_bkt_s[31:18]` < 128. Outside reset `e3_fwd_bkt_hit` means e3 of a visit, and then `e3_fwd_elapsed_s` < 128 |
| difference | `b_added` is equal in the two copies, or `b_keep` is high and `c4_valid` low |

They are proved together by k-induction of depth 2 with `smtbmc yices`. `abc pdr` did not converge within 300 s
on the same model and is not run.

## Assumptions

Every input of `shp_fsp` is free in every cycle except the following.

| assumption | status |
|------------|--------|
| `test_en` low, so `scan_en` and `scan_mode` low | not proved, and false in scan mode (see `-s` below) |
| `pop_valid` only while `rst_n` is high and in the cycle after `search_en` | proved on `shp_wheel` by `wheel.sby` for `REINSERT_TAIL` 0 (base) and 1 (ECO), with `test_en` free |
| `rst_n` asserted in the first cycle, equal registers in the two copies | start condition |

`rst_n` is taken as asserted or not in each cycle, as for mutant 28, which is exact for the synchronized core
reset of functional mode. `pin_pop_valid` and `pin_pop_flow` are free and need not match the pop. The script
prints `MUTANT31 CONDITIONAL PROOF PASS` and names the first assumption, because the proof does not cover scan
mode.

## Running

    bash tests/formal/mutant31/run_mutant31.sh [-f bit12|unit] [-s] [OUT]

The results go to `build/formal/mutant31` unless OUT is given, with `_bit12`, `_unit` or `_scan` appended for the
options. Without options the script runs the proof and both wheel tasks, each under a time limit, and exits with 0
only when all three close by k-induction. A base case that passes while the induction does not close is reported
as a bounded result and fails. `make prove-mutant31` runs the proof and both planted differences in about 15 s.

The `-f` option plants a real difference and checks only `trigger`, by a bounded run of 12 steps from a running
start state (reset released, `run` high, `now_1` and `now_2` consistent with `cyc`, empty pipelines).

| option | planted difference | expected result |
|--------|--------------------|-----------------|
| none | mutant 31 as sign-off applies it | conditional pass |
| `-f bit12` | the mutant inverts bit 12 of the forwarded elapsed time instead of bit 1 | counterexample, `trigger` |
| `-f unit` | in both copies a visit takes the unit before its own, so it forwards from a decision one unit later | counterexample, `trigger` |
| `-s` | none, but `test_en` is high | counterexample, `trigger` |

## Results

| run | result | failing check | time |
|-----|--------|---------------|------|
| `proof` | pass, base case and induction at depth 2 | none | 3 s |
| `pop_0`, `pop_1` | pass, base case and induction at depth 2 | none | 3 s each, beside `proof` |
| `-f bit12` | fail in step 7 | `trigger`, `b_keep` is 1 in the original and 0 in the mutant | 5 s |
| `-f unit` | fail in step 7 | `trigger`, the next value of `pin_bkt_s_data`, the word that the visit writes | 5 s |
| `-s` | fail in step 7 | `trigger`, the next value of `c_deficit` and `c_save_sum` | 5 s |

In the `-f bit12` trace the forwarded elapsed time is 16, which the mutant reads as 4,112, so only the original
keeps the word. In the `-f unit` trace the decision of unit 0x19c0 added tokens, and the visit of unit 0x19bf
forwards an elapsed time of 16,383. Neither copy keeps the word, and the two refills differ (0xe8fc and 0xe8f5
tokens).

With `test_en` high every clock gate is open. In the `-s` trace a reset clears e3 while `e3_fwd_bkt_hit` is still
set, so stage A loads the forwarded word with `b_keep` low, and at the next edge stage C captures the two different
deficits. The stage C flops then differ, and a scan unload can show them, so the mutant is not equivalent in scan
mode.

## Limits

The proof holds in functional mode only. The clock gates are modelled as ideal enables and the macros as cut
boxes. The mutant is rebuilt from the RTL and matched to the netlist by reading `mutated.v`, so the correspondence
between the two is not itself proved. The planted differences start from a running state with the other registers
free, so their traces show that the check can fail, not that the designs reach them from reset. Only `NS` = 128
was run.
