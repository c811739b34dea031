# Functional ECO on the routed base database: tail reinsertion into the slot being served

ECO_SRC = build/eco/src
ECO_DIR = build/shp_eco
ECO_LOGS = $(ECO_DIR)/logs
ECO_CONFIG = signoff/shp_eco.toml
ECO_BASE ?= $(BUILD_DIR)/final.odb
ECO_THREADS ?= 4
ECO_PATCHES = eco/reinsert_tail.patch eco/eco_cases.patch
ECO_INPUTS = $(sort $(wildcard rtl/*) $(wildcard tb/*) design.json $(shell find tests/cases -type f))
ECO_SCRIPTS = flow/eco_tail_plan.tcl flow/eco.tcl flow/eco_second.tcl flow/eco_hold.tcl flow/reroute.tcl flow/repair.tcl flow/extract.tcl \
  flow/clock_report.tcl flow/shp_func.sdc $(SETUP)
# The base database's extraction, beside it
ECO_BASE_SPEF = $(ECO_BASE:.odb=_slow.spef) $(ECO_BASE:.odb=_fast.spef)

# Same content-hash stamps as the base flow, kept in the ECO's own folder
define eco_stamp
$(ECO_DIR)/.$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo "NS=$(NS) $(3)"; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call eco_stamp,src,$(ECO_INPUTS) $(ECO_PATCHES)))
$(eval $(call eco_stamp,synth,$(ECO_DIR)/.src.hash flow/synth.tcl,CLK_PERIOD=$(CLK_PERIOD)))
$(eval $(call eco_stamp,eco,$(ECO_BASE) $(ECO_BASE_SPEF) $(ECO_SCRIPTS)))

# Patched copy of the sources. A patch that does not apply exactly stops the build.
# The copy's design file names the copy's RTL, bench and traces.
$(ECO_SRC)/design.json: $(ECO_DIR)/.src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	sed -i -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' -e 's|"tests/cases|"$(ECO_SRC)/tests/cases|' \
	  -e 's|+cases=tests/cases|+cases=$(ECO_SRC)/tests/cases|' $@

# New netlist: the base synthesis script on the patched RTL
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
$(ECO_DIR)/synth.v: $(ECO_DIR)/.synth.hash $(ECO_SRC)/design.json
	@mkdir -p $(ECO_LOGS)
	BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" CLK_PERIOD=$(CLK_PERIOD) TMPDIR=/tmp \
	  yosys -c flow/synth.tcl > $(ECO_LOGS)/synth.log 2>&1 || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }
	@cat $(ECO_DIR)/reports/synth_cells.txt

# The ECO on the routed base database: the readers of ins_d_tail moved to spare
# tie-highs, the touched nets repaired and routed again
ECO_OPENROAD = BUILD_DIR=$(ECO_DIR) BASE_ODB=$(ECO_BASE) THREADS=$(ECO_THREADS) \
  openroad -no_init -no_splash -exit -threads $(ECO_THREADS)
$(ECO_DIR)/final.odb: $(ECO_DIR)/.eco.hash
	@mkdir -p $(ECO_LOGS) $(ECO_DIR)/eco $(ECO_DIR)/reports
	$(ECO_OPENROAD) flow/eco_tail_plan.tcl > $(ECO_LOGS)/eco_plan.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_plan.log; exit 1; }
	$(ECO_OPENROAD) flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 || { tail -20 $(ECO_LOGS)/eco.log; exit 1; }
	$(ECO_OPENROAD) flow/eco_second.tcl > $(ECO_LOGS)/eco_second.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_second.log; exit 1; }
	@cat $(ECO_DIR)/reports/eco.txt
$(ECO_DIR)/final.def: $(ECO_DIR)/final.odb

# GDS as for the base, from the ECO's own DEF and technology file
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(ECO_DIR)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO_DIR)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(ECO_DIR) --map-files $(LAYER_MAP)
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=shp_top -rd in_def=$(ECO_DIR)/final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$(ECO_DIR)/final.new.gds -rd tech_file=$(ECO_DIR)/klayout.lyt \
	  -rd layer_map=$(LAYER_MAP) -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	mv $(ECO_DIR)/final.new.gds $@

.PHONY: eco-src eco-synth eco eco-signoff
eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_DIR)/synth.v
eco: $(ECO_DIR)/final.gds
eco-signoff: $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) -D base=$(BUILD_DIR)

# Macros in the base's places and the ECO's changed cells within 200
.PHONY: check-eco
check-eco: $(ECO_DIR)/final.def
	python3 tests/eco/check_eco.py --base $(BUILD_DIR)/final.def --eco $(ECO_DIR)/final.def --figures $(ECO_DIR)/reports/eco.txt

# Shift through every scan chain of the ECO's routed netlist
.PHONY: eco-scan-flush
eco-scan-flush: $(ECO_DIR)/final.odb
	bash tests/scan/run_scan_flush.sh $(ECO_DIR)/final.odb $(ECO_DIR)/scan_flush
