# ---------------------------------------------------------------------------
# handoff.mk : hand-off views of mre and their check
# ---------------------------------------------------------------------------

VIEWS_SOURCE  ?= $(FINAL_BUILD)
VIEWS_DIR     ?= $(BUILD)/views
VIEWS_THREADS ?= 3
VIEWS_CORNERS  = ss tt ff

export VIEWS_SOURCE VIEWS_DIR VIEWS_THREADS

VIEWS_WORK  = $(VIEWS_DIR)/work
VIEWS_LOGS  = $(VIEWS_WORK)/logs
FINAL_FILES = $(addprefix $(VIEWS_SOURCE)/6_final.,odb spef v gds def)
LOAD_FILES  = $(VIEWS_SOURCE)/6_final.odb $(VIEWS_SOURCE)/6_final.spef flow/handoff_load.tcl

VIEW_FILES = $(addprefix $(VIEWS_DIR)/,mre.gds mre.lef mre.v mre_pg.v mre.spef mre_func.sdc mre_shift.sdc \
               $(foreach corner,$(VIEWS_CORNERS),mre_$(corner).lib))

.PHONY: views check-views check-views-selftest

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# The views are taken from the final layout as it stands. A missing file
# stops here, because rebuilding it would change what sign-off judged.
$(FINAL_FILES):
	@echo "views: $@ is missing (make finish writes it)"; exit 1

views: $(FINAL_FILES) $(VIEW_FILES)
	@status=0; \
	for view in $(VIEW_FILES); do \
	  if [ ! -s $$view ]; then echo "views: $$view is missing or empty"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "views: $(words $(VIEW_FILES)) views in $(VIEWS_DIR)"; fi; \
	exit $$status

# GDS as streamed by the finish stage with the platform's layer map
$(VIEWS_DIR)/mre.gds: $(VIEWS_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# One SPEF serves every corner, since the kit has one set of extraction rules.
$(VIEWS_DIR)/mre.spef: $(VIEWS_SOURCE)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# Constraints, netlists and abstract from the func session
$(VIEWS_DIR)/mre_func.sdc $(VIEWS_DIR)/mre.v $(VIEWS_DIR)/mre_pg.v $(VIEWS_DIR)/mre.lef &: \
    $(LOAD_FILES) $(SDC_FUNC) flow/handoff_views.tcl flow/settings.mk
	@mkdir -p $(VIEWS_LOGS)
	rm -f $(VIEWS_DIR)/mre_func.sdc $(VIEWS_DIR)/mre.v $(VIEWS_DIR)/mre_pg.v $(VIEWS_DIR)/mre.lef
	VIEWS_MODE=func VIEWS_CORNER=ss \
	  $(OPENROAD) -log $(VIEWS_LOGS)/views_func.log flow/handoff_views.tcl

$(VIEWS_DIR)/mre_shift.sdc: $(LOAD_FILES) $(SDC_SHIFT) flow/handoff_views.tcl
	@mkdir -p $(VIEWS_LOGS)
	rm -f $@
	VIEWS_MODE=shift VIEWS_CORNER=ss \
	  $(OPENROAD) -log $(VIEWS_LOGS)/views_shift.log flow/handoff_views.tcl

# Timing models, one session a corner
$(VIEWS_DIR)/mre_%.lib: $(LOAD_FILES) $(SDC_FUNC) flow/handoff_model.tcl
	@mkdir -p $(VIEWS_LOGS)
	rm -f $@
	VIEWS_CORNER=$* \
	  $(OPENROAD) -log $(VIEWS_LOGS)/model_$*.log flow/handoff_model.tcl

# ---------------------------------------------------------------------------
# Check of the views
# ---------------------------------------------------------------------------

VIEWS_CHECK = $(VIEWS_WORK)/check

# Figures of the final layout that the views must match, one session a corner
$(VIEWS_CHECK)/reference_%.txt: $(LOAD_FILES) $(SDC_FUNC) checks/views_check.tcl
	@mkdir -p $(VIEWS_CHECK) $(VIEWS_LOGS)
	rm -f $@
	VIEWS_CORNER=$* VIEWS_REFERENCE=$@ \
	  $(OPENROAD) -log $(VIEWS_LOGS)/check_$*.log checks/views_check.tcl

VIEWS_REFERENCES = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/reference_$(corner).txt)

check-views: views $(VIEWS_REFERENCES)
	python3 checks/views_check.py --references $(VIEWS_REFERENCES) --lef $(VIEWS_DIR)/mre.lef \
	  $(foreach corner,$(VIEWS_CORNERS),--lib $(corner)=$(VIEWS_DIR)/mre_$(corner).lib)

# The check must reject a copy of the views with one fault each: a smaller
# outline, a lost pin, a covered reserved track and a shifted setup arc.
VIEWS_SELFTEST = $(VIEWS_WORK)/selftest
VIEWS_FAULTS   = size pin track arc

check-views-selftest: views $(VIEWS_REFERENCES)
	@mkdir -p $(VIEWS_SELFTEST)
	@status=0; \
	for fault in $(VIEWS_FAULTS); do \
	  lef=$(VIEWS_DIR)/mre.lef; lib=$(VIEWS_DIR)/mre_ss.lib; \
	  case $$fault in \
	    size)  lef=$(VIEWS_SELFTEST)/size.lef; \
	           sed -E 's/^(\s*SIZE\s+)([0-9.]+)/\1100.000/' $(VIEWS_DIR)/mre.lef > $$lef ;; \
	    pin)   lef=$(VIEWS_SELFTEST)/pin.lef; \
	           sed '/^\s*PIN desc_valid$$/,/^\s*END desc_valid$$/d' $(VIEWS_DIR)/mre.lef > $$lef ;; \
	    track) lef=$(VIEWS_SELFTEST)/track.lef; \
	           awk '{ print } /^ *OBS/ { obstruction = 1 } obstruction && /LAYER M6 ;/ { print "     RECT  0 10.000 217.888 10.400 ;" }' \
	             $(VIEWS_DIR)/mre.lef > $$lef ;; \
	    arc)   lib=$(VIEWS_SELFTEST)/arc.lib; \
	           python3 checks/views_check.py --shift-setup 'desc_valid' 40 $(VIEWS_DIR)/mre_ss.lib $$lib ;; \
	  esac; \
	  if python3 checks/views_check.py --references $(VIEWS_REFERENCES) --lef $$lef \
	       --lib ss=$$lib --lib tt=$(VIEWS_DIR)/mre_tt.lib --lib ff=$(VIEWS_DIR)/mre_ff.lib \
	       > $(VIEWS_SELFTEST)/$$fault.log 2>&1; then \
	    echo "check-views-selftest: the $$fault fault passed"; status=1; \
	  elif ! grep -q "VIEWS-FAIL $$fault" $(VIEWS_SELFTEST)/$$fault.log; then \
	    echo "check-views-selftest: the check failed without finding the $$fault fault"; \
	    cat $(VIEWS_SELFTEST)/$$fault.log; status=1; \
	  else \
	    echo "check-views-selftest: the $$fault fault was rejected"; \
	  fi; \
	done; \
	exit $$status
