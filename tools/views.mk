# Hand-off views, included by the flow include
# Each corner's timing model is written in a session of its own, from the func
# constraints less set_driving_cell, which would count the port driver into
# every arc.
VIEWS := $(FLOW_BUILD)/views

.PHONY: views
views: $(SIGNED_DEF) check-crossing-skew
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	grep -v set_driving_cell $(FUNC_SDC) > $(VIEWS)/views.sdc
	cd $(VIEWS) && VIEW_ODB=$(SIGNED_RESULTS)/6_final.odb VIEW_LIBS="$(SLOW_LIB_FILES)" VIEW_SDC=$(VIEWS)/views.sdc \
	  VIEW_SPEF=$(SIGNED_SPEF) VIEW_LEF=$(VIEWS)/$(DESIGN).lef VIEW_CORNER=slow VIEW_LIB=$(VIEWS)/$(DESIGN)_slow.lib \
	  $(LAYPNR) -exit $(PROJECT_DIR)/flow/scripts/write_views.tcl > $(VIEWS)/views_slow.log 2>&1 || { tail -20 $(VIEWS)/views_slow.log; exit 1; }
	cd $(VIEWS) && VIEW_ODB=$(SIGNED_RESULTS)/6_final.odb VIEW_LIBS="$(FAST_LIB_FILES)" VIEW_SDC=$(VIEWS)/views.sdc \
	  VIEW_SPEF=$(SIGNED_SPEF) VIEW_LEF= VIEW_CORNER=fast VIEW_LIB=$(VIEWS)/$(DESIGN)_fast.lib \
	  $(LAYPNR) -exit $(PROJECT_DIR)/flow/scripts/write_views.tcl > $(VIEWS)/views_fast.log 2>&1 || { tail -20 $(VIEWS)/views_fast.log; exit 1; }
	cp $(SIGNED_RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(SIGNED_DEF) $(VIEWS)/$(DESIGN).def
	cp $(SIGNED_RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(SIGNED_SPEF) $(VIEWS)/$(DESIGN).spef
	cp $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS)/
	$(PYTHON) $(PROJECT_DIR)/scripts/pin_order.py $(SIGNED_DEF) > $(VIEWS)/$(DESIGN)_pins.txt
	grep macro_mw $(PROJECT_DIR)/signoff/$(DESIGN).limits.toml > $(VIEWS)/sram_power.txt
	test -f $(CROSSING_REPORT) && cp $(CROSSING_REPORT) $(VIEWS)/ || echo "no crossing-skew report: run make check-crossing-skew"
	ls $(VIEWS)
