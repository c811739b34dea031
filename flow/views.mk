# Hand-off views of a final layout: GDS, abstract LEF, Liberty at each corner, netlist,
# SPEF at each corner and an SDC for each mode, in the layout's views/ folder

VIEW_CORNERS = slow fast
VIEW_MODES = func shift

# Rules for the layout in folder $(1)
define view_rules
$(1)/final_slow.spef $(1)/final_fast.spef: $(1)/final.odb

$(1)/views/shp_top_%.lib: $(1)/final.odb $(1)/final_%.spef flow/views.tcl flow/shp_func.sdc $(SETUP)
	@mkdir -p $(1)/views $(1)/logs
	BUILD_DIR=$(1) VIEW_CORNER=$$* $(OPENROAD) flow/views.tcl > $(1)/logs/views_$$*.log 2>&1 \
	  || { tail -20 $(1)/logs/views_$$*.log; exit 1; }

$(1)/views/shp_top_%.sdc: $(1)/final.odb $(VIEW_CORNERS:%=$(1)/final_%.spef) flow/views_sdc.tcl flow/shp_%.sdc $(SETUP)
	@mkdir -p $(1)/views $(1)/logs
	BUILD_DIR=$(1) VIEW_MODE=$$* $(OPENROAD) flow/views_sdc.tcl > $(1)/logs/views_sdc_$$*.log 2>&1 \
	  || { tail -20 $(1)/logs/views_sdc_$$*.log; exit 1; }

$(1)/views/%.lef $(1)/views/%.v: $(1)/final.odb flow/views_layout.tcl $(SETUP)
	@mkdir -p $(1)/views $(1)/logs
	BUILD_DIR=$(1) $(OPENROAD) flow/views_layout.tcl > $(1)/logs/views_layout.log 2>&1 \
	  || { tail -20 $(1)/logs/views_layout.log; exit 1; }

$(1)/views/shp_top_%.spef: $(1)/final_%.spef
	@mkdir -p $(1)/views
	cp $$< $$@

$(1)/views/shp_top.gds: $(1)/final.gds
	@mkdir -p $(1)/views
	cp $$< $$@

# Model arcs against the layout's own timing
$(1)/reports/views_compare_%.txt: $(1)/views/shp_top_%.lib flow/views_compare.tcl
	BUILD_DIR=$(1) VIEW_CORNER=$$* $(OPENROAD) flow/views_compare.tcl > $(1)/logs/views_compare_$$*.log 2>&1 \
	  || { tail -20 $(1)/logs/views_compare_$$*.log; exit 1; }

$(1)_VIEWS = $(1)/views/shp_top.gds $(1)/views/shp_top.lef $(1)/views/shp_top.v \
  $(VIEW_CORNERS:%=$(1)/views/shp_top_%.lib) $(VIEW_CORNERS:%=$(1)/views/shp_top_%.spef) \
  $(VIEW_MODES:%=$(1)/views/shp_top_%.sdc)
$(1)_VIEW_REPORTS = $(VIEW_CORNERS:%=$(1)/reports/views_compare_%.txt) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(1)/reports/views_check_$(mode)_%.txt))
endef

# Each SDC read in plain OpenSTA at each corner, with nothing but the views and the
# kit's Liberty: $(1) folder, $(2) mode, $(3) corner
define view_check
$(1)/reports/views_check_$(2)_$(3).txt: $(1)/views/shp_top.v $(1)/views/shp_top_$(2).sdc $(1)/views/shp_top_$(3).spef flow/views_check.tcl
	@mkdir -p $(1)/reports
	VIEW_DIR=$(1)/views VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_MACROS="$(MACROS)" \
	  sta -no_init -no_splash -exit flow/views_check.tcl > $$@.new 2>&1 || { tail -5 $$@.new; exit 1; }
	mv $$@.new $$@
endef

$(foreach folder,$(BUILD_DIR) $(ECO_DIR),$(eval $(call view_rules,$(folder))) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_check,$(folder),$(mode),$(corner))))))

.PHONY: views eco-views
views: $($(BUILD_DIR)_VIEWS) $($(BUILD_DIR)_VIEW_REPORTS)
	@grep -h '^PASS' $(BUILD_DIR)/reports/views_check_*.txt
	@ls $(BUILD_DIR)/views
eco-views: $($(ECO_DIR)_VIEWS) $($(ECO_DIR)_VIEW_REPORTS)
	@grep -h '^PASS' $(ECO_DIR)/reports/views_check_*.txt
	@ls $(ECO_DIR)/views
