# Tests and checks outside the physical flow

PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: cases test-cases test-unit signoff-function ci

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

test-cases:
	$(PYTHON) tests/test_cases_fresh.py

test-unit:
	@for script in tests/unit/run_*.sh; do echo "== $$script"; bash $$script || exit 1; done

signoff-function:
	$(SIGNOFF) run signoff/shp.toml --only lock,design,bench,coverage,mutants

ci:
	bash tests/ci_steps.sh

.PHONY: xcheck check-reset-fanout check-sram-drivers prove-mutant0 prove-mutant11 prove-mutant21 prove-mutant28 prove-mutant31

xcheck:
	bash tests/xcheck/run_xcheck.sh

check-reset-fanout: build/shp/synth.v
	NETLIST=build/shp/synth.v sta -no_splash -exit tests/netlist/check_reset_fanout.tcl

# Equivalence of a surviving mutant, and two planted differences that the proof must reject
prove-mutant0:
	bash tests/formal/mutant0/run_mutant0.sh
	bash tests/formal/mutant0/run_mutant0.sh -f reader | grep "counterexample from the start state"
	bash tests/formal/mutant0/run_mutant0.sh -f length | grep "counterexample from the start state"

prove-mutant11:
	bash tests/formal/mutant11/run_mutant11.sh
	bash tests/formal/mutant11/run_mutant11.sh -f occupied | grep "counterexample from the start state"
	bash tests/formal/mutant11/run_mutant11.sh -f scan | grep "counterexample from the start state"
	bash tests/formal/mutant11/run_mutant11.sh -f clock | grep "counterexample from the start state"

# The shp_fsp side of mutant 21, under the wheel's repeat-pop assumption, which is open and
# is watched over every bench run of both revisions
prove-mutant21: eco-src
	bash tests/formal/mutant21/run_mutant21.sh
	bash tests/formal/mutant21/run_mutant21.sh -f address | grep "counterexample from a running start state"
	bash tests/formal/mutant21/run_mutant21.sh -f pop | grep "counterexample from a running start state"
	bash tests/formal/mutant21/run_mutant21.sh -f forward | grep "counterexample from a running start state"
	bash tests/formal/mutant21/run_repop_bench.sh
	bash tests/formal/mutant21/run_repop_bench.sh -g 6 | grep "popped again 6 cycles after its pop"

prove-mutant28: eco-src
	bash tests/formal/mutant28/run_mutant28.sh
	bash tests/formal/mutant28/run_mutant28.sh -r eco -f enable | grep "counterexample from the start state"
	bash tests/formal/mutant28/run_mutant28.sh -r eco -f hold | grep "counterexample from the start state"

# Functional mode only: in scan mode mutant 31 does reach flops, as run_mutant31.sh -s shows
prove-mutant31:
	bash tests/formal/mutant31/run_mutant31.sh
	bash tests/formal/mutant31/run_mutant31.sh -f bit12 | grep "counterexample from a running start state"
	bash tests/formal/mutant31/run_mutant31.sh -f unit | grep "counterexample from a running start state"

# The netlist may also be a final one (views/shp_top.v of either revision)
SRAM_NETLIST ?= build/shp/synth.v
check-sram-drivers: $(SRAM_NETLIST)
	NETLIST=$(SRAM_NETLIST) sta -no_splash -exit tests/netlist/check_sram_drivers.tcl

# Full sign-off from the committed files; hours, so outside CI
.PHONY: signoff
signoff:
	bash tests/signoff_steps.sh

.PHONY: scan-flush

# Shift through every scan chain of the routed netlist
scan-flush: $(BUILD_DIR)/final.odb
	bash tests/scan/run_scan_flush.sh $(BUILD_DIR)/final.odb $(BUILD_DIR)/scan_flush

.PHONY: antenna

# Antennas of the final GDS by the stricter deck; over half an hour
antenna: $(BUILD_DIR)/final.gds
	bash tests/antenna/run_antenna.sh $(abspath $(BUILD_DIR))/final.gds $(BUILD_DIR)/antenna
