# Physical flow of shp_top: synthesis to placement, one OpenROAD or Yosys script a stage

THREADS ?= 8
# Slot count; empty keeps the RTL's default, which sign-off elaborates too
NS ?=
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/shp
SIGNOFF_CONFIG ?= signoff/shp.toml

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
CLK_PERIOD = $(shell sed -n 's/^create_clock -name clk -period \([0-9.]*\).*/\1/p' flow/shp_func.sdc)
export BUILD_DIR THREADS NS

.DEFAULT_GOAL := place

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
LOGS = $(BUILD_DIR)/logs

# A stage runs again when the content of its inputs changes, not their dates: each
# stage depends on a stamp that holds a hash of its inputs and is rewritten only when
# that hash changes.
define stamp
$(BUILD_DIR)/.$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo "NS=$(NS) $(3)"; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SETUP = flow/setup.tcl
$(eval $(call stamp,synth,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl,CLK_PERIOD=$(CLK_PERIOD)))
$(eval $(call stamp,floorplan,$(BUILD_DIR)/synth.v flow/floorplan.tcl $(SETUP)))
$(eval $(call stamp,scan,$(BUILD_DIR)/floorplan.odb flow/scan.tcl $(SETUP)))
$(eval $(call stamp,pdn,$(BUILD_DIR)/scan.odb flow/pdn.tcl $(SETUP)))
$(eval $(call stamp,gpl,$(BUILD_DIR)/pdn.odb flow/gpl.tcl flow/stitch.tcl flow/shp_func.sdc $(SETUP)))
$(eval $(call stamp,place,$(BUILD_DIR)/gpl.odb flow/place.tcl flow/shp_func.sdc $(SETUP)))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/.synth.hash
	@mkdir -p $(LOGS)
	RTL_FILES="$(RTL_FILES)" CLK_PERIOD=$(CLK_PERIOD) yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 \
	  || { tail -20 $(LOGS)/synth.log; exit 1; }
	@cat $(BUILD_DIR)/reports/synth_cells.txt

$(BUILD_DIR)/%.odb: $(BUILD_DIR)/.%.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/$*.tcl > $(LOGS)/$*.log 2>&1 || { tail -20 $(LOGS)/$*.log; exit 1; }

.PHONY: synth floorplan scan pdn gpl place image ci-flow check-floorplan FORCE
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
pdn: $(BUILD_DIR)/pdn.odb
gpl: $(BUILD_DIR)/gpl.odb
place: $(BUILD_DIR)/place.odb
FORCE:

# Floorplan and scan targets held on the placed database
check-floorplan: $(BUILD_DIR)/gpl.odb
	$(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; cat $(BUILD_DIR)/reports/check_floorplan.txt; exit $$status

# CI: the flow through global placement, the early sign-off and the floorplan check
ci-flow: $(BUILD_DIR)/gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/gpl.odb
	$(MAKE) check-floorplan

# Layout picture of the placed block
$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.odb flow/image.py
	echo 'read_db $(BUILD_DIR)/place.odb; write_def $(BUILD_DIR)/place.def' | $(OPENROAD) > $(LOGS)/image.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/image.py -rd def=$(BUILD_DIR)/place.def -rd png=$@ >> $(LOGS)/image.log 2>&1
image: $(BUILD_DIR)/place.png
