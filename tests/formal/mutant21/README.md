# Mutant 21 equivalence proof

Mutant 21 of sign-off's draw inverts the clock at pin B_CLK of `u_fsp.u_occ_l.u_macro`, the write port of the
two-port macro that holds the queue L occupancy in `shp_fsp`. In the mutated netlist (`mutants/mutated.v` of a
sign-off build) B_CLK is driven by `clk` XOR the mutant select, while A_CLK keeps `clk`.

## Model of the early write

In the kit model (`RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v`, used through the `FUNCTIONAL` branch of
`RM_IHPSG13_2P_1024x32_c2_bm_bist.v`) a rising A_CLK with A_MEN and A_REN loads `mem_arr[A_ADDR]` into the output
register, and a rising B_CLK with B_MEN and B_WEN writes the word under the mask. Both are non-blocking, so in the
original a read and a write of the same word at one edge return the old word. A_DOUT holds until the next read.

Every port B pin of `u_occ_l` comes from a flop on the rising edge (`pin_occ_l_en`, and `pin_occ_l_addr` and
`pin_occ_l_data` behind their clock gate), so the pins are stable from one rising edge to the next. With B_CLK
inverted, the write meant for rising edge e is done at the falling edge before e, with the same pins, and the
writes keep their order. At every rising edge the mutant's array is the original's with the pending write already
done. A read at edge e therefore differs only when port B writes the same word at edge e, and the mutant then
reads the new word.

`run_mutant21.sh` builds this into `shp_sram_tp1024x32_late`, the mutant's wrapper for `u_occ_l` only. The
macro's A_DOUT becomes `rd_word`, and at each read the wrapper stores `late` (port B writes the read address at
this edge), the write data and the mask. Its `rd_data` is the merged word while `late` is set and `rd_word`
otherwise. When the macros are cut, `rd_word` is an input shared by both copies and stands for the original's
A_DOUT, so in every cycle, hold cycles included, the mutant sees what its own A_DOUT would show.

## Why the early write is never seen

The Memory access table of the plan (Plan of the shaper) puts every D read and D write of `u_occ_l` at odd edges
and every lane E read and write at even edges. Clear writes happen only before `run` rises, when nothing reads.
So a read can meet a write at its own edge in two ways only.

A decision reads the flow popped in cycle q at edge q and writes it at edge q + 4 (Decision pipeline). Its read
meets the write of the decision four cycles earlier, and that write has the read's address only if the wheel
popped the same flow in cycles q - 4 and q. We assume that the wheel never does.

A lane E enqueue reads at edge 2p+2 and meets the write of the operation that read at edge 2p-2. If that write
has the same address, it is a valid enqueue to queue L of the same flow, which is `hist_2` when the reader is in
e2. The forwarding of e2 then hits and e3 takes `e3_fwd_occ_l` instead of `cap_occ_l` (Update lanes,
Forwarding). The wrong word stays in `cap_occ_l` until the next capture, and nothing reads it before then.

## Proof

`mutant21.sby` reads both copies with read_slang as synthesis does, with `NS` = 128. The clock gates become
enables, and the nine macros are cut as for mutant 0. Every register is then cut with `expose -evert-dff`,
except the words that the late read can reach, which stay real in both copies and are not compared, and the
control that tells when a word is used.

| kept in both copies | registers |
|---------------------|-----------|
| words | `cap_occ_l`, `hist_1_occ`, `hist_1_head_write`, `hist_2_occ`, `c3_old_occ_l`, `c3_old_occ_c`, `e3_fwd_occ_l`, `e3_fwd_occ_c`, and `late`, `late_data`, `late_mask` of the mutant |
| decision | `run`, `c2_valid`, `c2_flow`, `c3_valid`, `c3_flow`, `c4_valid`, `c4_flow`, `cap_en_occ_l`, `pin_occ_l_en`, `pin_occ_l_addr` |
| lane E | `e_read_occ_l`, `e_read_flow`, `e1_valid`, `e1_kind`, `e1_flow`, `e2_*` of the same fields, `e3_valid`, `e3_kind`, `e3_flow`, `hist_1_flow`, `hist_1_queue`, `hist_2_valid`, `hist_2_flow`, `hist_2_queue` |
| hit flags | `e3_fwd_occ_l_hit`, `e3_fwd_occ_c_hit`, `c3_old_occ_l_hit`, `c3_old_occ_c_hit`, `c3_new_hit` |

The control keeps its clock enables, so after the miter the two copies of each control register have the same
inputs and `opt_merge` folds them into one. Three registers feed themselves and cannot merge that way: `cyc`,
`pin_odd` and `hist_1_valid`. They are cut as well, and `check.sv` closes each loop with a flop that takes the
original's next value. The mutant's next value is compared in `trigger`, and the reset of `cyc` and
`hist_1_valid` is applied as in the RTL. With this, only the words and their fan-out exist twice.

One multiplier would still exist twice: the PI engine's `b_product` takes the bytes of queue C in e3
(`e3_occ_c`), which passes through `e3_fwd_occ_c`. The solver did not finish within 15 minutes with it. We
therefore remove the output `u_pi.b_product.d` from both copies before the miter and assert instead that
`e3_occ_c` is equal in the two copies in every cycle. Its other operand, the reciprocal, is a shared register,
so equal multiplicands give equal products.

`check.sv` asserts that `trigger` stays low, which covers every output, the input pins of the nine macros and the
next values of the cut registers. It also asserts these invariants, all in the original's terms:

| group | invariant |
|-------|-----------|
| phase | `pin_odd` equals `cyc[0]` outside reset. A search in the previous cycle means `run` and an odd cycle. e1 and e3 are valid only in even cycles, e2 only in odd ones |
| decision | c2, c3 and c4 hold the flows popped one, two and three cycles before. After a search, an enabled write pin of `u_occ_l` holds the flow popped four cycles before. In c2 the capture is enabled and the read was not late |
| lane E | e1 reads its own flow, and `u_occ_l` for an enqueue. In e1 an enabled write pin of `u_occ_l` belongs to a valid `hist_1` of queue L with the same address. An enqueue in e2 captures, and if its read was late, `hist_2` is a valid queue L enqueue of the same flow |
| words | `cap_occ_l` is equal in c3 and for an enqueue in e3 without forwarding. `hist_1` and `hist_2` words are equal while valid, the head-write flag under `c3_new_hit`, and every forwarded word while its hit flag is set |
| equivalence | `trigger` low and `e3_occ_c` equal |

They are proved together by k-induction of depth 2 with `smtbmc yices`, and again by `abc pdr` as a check on
the first engine.

## Assumptions

The environment of `shp_fsp` is that of `shp_top`. Every input is free except the following.

| assumption | how it is discharged |
|------------|----------------------|
| `test_en` low | functional mode, scan is not covered |
| `pin_pop_valid` only in the cycle after `search_en` | proved on `shp_wheel` |
| `pop_valid` only with `rst_n`, `pin_pop_valid` and `pin_pop_flow` = `pop_flow` | proved on `shp_wheel` |
| a flow popped in cycle q is not popped in cycle q + 4 | not proved, checked to a bound only |
| reset in the first cycle, with equal words in the two copies | start condition |

The fourth is stated on the pop as it leaves `u_wheel` for `u_fsp` in `shp_top`, in `check.sv` and
`wheel_check.sv` alike:

    !(pop_valid && popped[3] && pop_flow == popped_flow[3])

where `popped` and `popped_flow` hold `pop_valid` and `pop_flow` of the four cycles before. Since the wheel pops
only in odd cycles, it forbids exactly a pop of the same flow by the search two periods later. This
assumption is needed, because without it the mutant's decision reads the word that the decision four cycles
earlier has just written, and the copies differ (`-f pop`).

## The wheel's side

`wheel_check.sv` wraps `shp_wheel` alone with `NS` = 128 and states the pop assumptions of `check.sv` at its
outputs in the same words, for `REINSERT_TAIL` 0 and 1.

The first two follow from the RTL in one cycle. `pin_pop_valid` and `pop_valid` both load `t_pop | move`, which
needs `search_en`, and the flows load `pop_flow_d` under the same condition. Only `pop_valid` and `pop_flow` are
reset. With the macros cut both are proved by k-induction (`pins_0`, `pins_1`).

The repeat-pop guarantee is not proved. The wheel can pop flow f again in cycle q + 4 only if f is on the wheel at
the search of cycle q + 3, and that rests on three facts:

1. The lists in `u_link` and `u_slot` hold only flows that were inserted, and no flow is on the wheel twice. With
   the macros cut the link read data is free, and `repop_0` and `repop_1` find a flow that is popped, comes back
   as read data of `u_link` and is popped again four cycles later.
2. A decision inserts the flow that it popped, five cycles after the pop, or nothing. `reinsert.sby` proves this
   on `shp_fsp` by k-induction, with c2 to c5 and `ins_d_flow` holding the flows popped one to five cycles before.
3. Lane E appends a flow only while it is idle, which means neither on the wheel nor popped in the last four
   cycles. That is a property of the occupancy words of `shp_fsp` (a flow is on the wheel while it has a packet,
   and a popped flow can become idle only through its own decision in c4) and is not proved.

As a bounded check we replace the two SRAMs by plain memories (`sram_model.sv`, old data on a read of the word
written at the same edge, as in the kit model), assume facts 2 and 3 and the phases of `shp_fsp`, keep the set of
flows on the wheel in `wheel_check.sv`, and run `abc bmc3` from reset (`lists_0`, `lists_1`). The runs also
assert that every popped flow is in that set.

k-induction on the same model fails at once. At depth 4 its step starts from a state in which the entry of slot
T holds flow 0x100 while the set of flows on the wheel does not, and the wheel pops 0x100. Closing it needs an
invariant that ties the set to every place a flow can be held: the head registers of all 128 slots, both entries
with their pending captures, the insertions in flight and the lists in both SRAMs, each flow in one place only.
We did not write it, and fact 3 would still remain an assumption.

## Running

    bash tests/formal/mutant21/run_mutant21.sh [-f address|pop|forward] [-w] [OUT]

The results go to `build/formal/mutant21` unless OUT is given, with `_address`, `_pop`, `_forward` or `_wheel`
appended for the options. Without options the script runs the proof with both engines, a cover run that reaches
a late read of lane E from a running start state with an empty pipeline, the wheel's pin checks and
`reinsert.sby`. It prints `MUTANT21 CONDITIONAL PROOF PASS` and exits with 0 only when `abc pdr` passes, the other
proofs close by k-induction and the cover is reached. A base case that passes while the induction does not close
is reported as a bounded result and fails. A passing run also prints the assumption that remains open. The pass
is conditional because that assumption, the wheel's side, is not proved, so mutant 21 stays a survivor.

The `-f` option plants a real difference on top of the mutant and checks only `trigger`, from the running start
state, with `smtbmc yices`.

| option | planted difference | expected result |
|--------|--------------------|-----------------|
| none | mutant 21 as sign-off applies it | pass |
| `-f address` | the early write also reaches a read of any other word at its edge | counterexample, `trigger` |
| `-f pop` | the wheel may pop a flow again four cycles later | counterexample, `trigger` |
| `-f forward` | in both copies, e2 ignores `hist_2` for queue L, so a late read of lane E reaches e3 | counterexample, `trigger` |

The `-w` option runs the wheel's repeat-pop checks instead, for about 31 minutes on two threads (`WHEEL_LIMIT`
sets the seconds of each bounded run). They cannot prove the guarantee, so the script always ends with a FAIL
line, after the counterexamples of the cut model and the depth that the bounded runs reached.

`make prove-mutant21` runs the proof and the three planted differences.

## Results

All runs use `smtbmc yices` except `pdr` and the wheel's repeat-pop runs, which use `abc pdr` and `abc bmc3`. The
default run of the script takes about 13 s.

| run | result | failing check | time |
|-----|--------|---------------|------|
| `proof` | pass, base case and induction at depth 2 | none | 3 s |
| `pdr` | pass | none | 10 s |
| `late` | cover reached in step 6 | none | 10 s |
| `pins_0`, `pins_1` | pass, base case and induction at depth 2 | none | 2 s each |
| `reinsert` | pass, base case and induction at depth 2 | none | 1 s |
| `-f address` | fail in step 6, a decision's read meets the write of another flow | `trigger` | 6 s |
| `-f pop` | fail in step 6, flow 0x33f popped in cycles 0x1fd and 0x201 | `trigger` | 6 s |
| `-f forward` | fail in step 7, two enqueues of flow 0x100 to queue L four edges apart | `trigger` | 8 s |
| `repop_0` | fail in step 12, flow 0x20c popped in step 8 comes back as read data of `u_link` in step 9 | repeat pop | 13 s |
| `repop_1` | fail in step 12, the same with flow 0x341 | repeat pop | 13 s |
| `lists_0` | no counterexample in steps 0 to 13 from reset, step 14 unfinished | none | 1,800 s limit |
| `lists_1` | no counterexample in steps 0 to 13 from reset, step 14 unfinished | none | 1,800 s limit |

## Run record

The earlier version kept the same words and control in both copies but unmapped every clock enable first, so each
kept control register fed itself through a multiplexer and `opt_merge` could not fold the pair. The control
existed twice, and so did the PI multiplier. Its induction at depth 4 was stopped after 6 minutes without a
result, and at depth 2 it returned this start state in 1 s:

    failed assertion ... check.sv:201 (!c3_new_hit || gold_hist_1_head_write == gate_hist_1_head_write)
    cyc 0xfc (even): e1_valid 1, e2_valid 1
    cyc 0xfd (odd):  e3_valid 1

Lane E cannot have e2 in an even cycle or e3 in an odd one, so we added the phase invariants and the rest of the
lane E chain. We kept the enables of the kept registers, which lets the copies merge, and closed the three
self-feeding registers in `check.sv`. With the PI multiplier still in both copies, base case and induction then
gave no result in 15 minutes, while with the multiplier replaced by an XOR for a trial the proof passed in 3 s.
So we replaced the PI product by its multiplicand as described above.

| | earlier version | this version |
|-|-----------------|--------------|
| cells in the model | 1,621 | 801 |
| multipliers | 2 | 0 |
| flip-flops | 96 | 57 |
| induction | no result, stopped after 6 minutes | pass in 3 s |

## The guarantee on the bench

`run_repop_bench.sh` builds the top-level testbench of each revision with `repop_monitor.sv` bound into
`shp_wheel`, runs every bench run of `design.json` (the ECO's from `build/eco/src`), and fails if a flow is popped
again four cycles after its pop or if lane E appends a flow popped in the last four cycles. Those are the two
assumptions of the bounded wheel runs. Over the 24 runs it watched 45,402 pops and found neither. With `-g 6` it
looks six cycles back instead, where a flow reinserted into slot T is popped again, and it fails on 22 of the 24
runs, so the monitor does see repeats. This is evidence over the bench's traffic, not a proof.

## Limits

The repeat-pop guarantee of `shp_wheel` is assumed. It is only checked for 14 cycles from reset, with modelled
SRAMs and with the rule that lane E appends only idle flows as a further assumption. In that model the first pop
can come in step 4 and the first reinsertion in step 9 (found by a cover run), so the bound covers the first few
decisions only. The clock gates are modelled as ideal enables and the macros of `shp_fsp` as cut boxes. Scan mode
is not covered. The mutant is rebuilt from the RTL and matched to the netlist by reading `mutated.v`, so the
correspondence between the two is not itself proved. Only `NS` = 128 was run.
