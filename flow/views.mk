# hand-off views of the routed variant, in build/views/<variant>/
ET_VIEW_DESIGN ?= eye_tracker
ET_VIEW_RESULTS ?= $(FLOW_RESULTS)
ET_VIEW_OUT ?= $(CURDIR)/build/views/$(ET_VARIANT)
ET_VIEW_WORK ?= $(FLOW_WORK)/objects/asap7/eye_tracker/$(ET_VARIANT)/views
ET_VIEW_SDCS ?= $(CURDIR)/flow/eye_tracker_func.sdc $(CURDIR)/flow/eye_tracker_shift.sdc
ET_VIEW_FUNC_SDC ?= $(firstword $(ET_VIEW_SDCS))
ET_VIEW_DIE_BOX ?=
# every revision may hold SLVT cells (flow/eco_vt_swap.tcl), whose Liberty ET_VT_TWINS=1 adds
ET_VIEW_VARIANTS ?= $(ET_BASE_VARIANT) $(ET_ARRANGEMENT)_eco1 $(ET_ARRANGEMENT)_eco2
ET_VIEW_CORNERS = SS TT FF

ET_VIEW_FILES = $(addprefix $(ET_VIEW_OUT)/$(ET_VIEW_DESIGN),.gds .lef .v _physical.v \
	$(foreach corner,$(ET_VIEW_CORNERS),_$(corner).spef _$(corner).lib)) \
	$(foreach sdc,$(ET_VIEW_SDCS),$(ET_VIEW_OUT)/$(notdir $(sdc)))

ET_VIEW_RUN = $(ORFS) run ET_VIEW_DESIGN=$(ET_VIEW_DESIGN) ET_VIEW_RESULTS=$(ET_VIEW_RESULTS) \
	ET_VIEW_OUT=$(ET_VIEW_OUT) ET_VIEW_WORK=$(ET_VIEW_WORK) ET_VIEW_DIE_BOX='$(ET_VIEW_DIE_BOX)'

.PHONY: views views_all
views:
	test -s $(ET_VIEW_RESULTS)/6_final.odb
	test -s $(ET_VIEW_RESULTS)/6_final.gds
	for sdc in $(ET_VIEW_SDCS); do test -s $$sdc || exit 1; done
	mkdir -p $(ET_VIEW_OUT) $(ET_VIEW_WORK) $(FLOW_LOGS)
	rm -f $(ET_VIEW_FILES)

	$(ET_VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_physical.tcl RUN_LOG_NAME_STEM=views_physical
	grep -q "views: done" $(FLOW_LOGS)/views_physical.log
	cp $(ET_VIEW_RESULTS)/6_final.gds $(ET_VIEW_OUT)/$(ET_VIEW_DESIGN).gds

	# sdc.tcl refuses a second reference pin on a port, so each mode is read in a session of its own
	for sdc in $(ET_VIEW_SDCS); do \
	  stem=views_sdc_$$(basename $$sdc .sdc); \
	  $(ET_VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=$$stem ET_VIEW_SDC=$$sdc; \
	  grep -q "views: done" $(FLOW_LOGS)/$$stem.log || exit 1; \
	  if grep -E -i "$(SDC_PROBLEMS)" $(FLOW_LOGS)/$$stem.log; then exit 1; fi; \
	done

	for corner in $(ET_VIEW_CORNERS); do \
	  $(ET_VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_timing_$$corner \
	    ET_VIEW_CORNER=$$corner ET_VIEW_FUNC_SDC=$(ET_VIEW_FUNC_SDC); \
	  grep -q "views: done" $(FLOW_LOGS)/views_timing_$$corner.log || exit 1; \
	  if grep -E -i "$(SDC_PROBLEMS)" $(FLOW_LOGS)/views_timing_$$corner.log; then exit 1; fi; \
	done

	for file in $(ET_VIEW_FILES); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	@echo "views: $(words $(ET_VIEW_FILES)) files in $(ET_VIEW_OUT)"

views_all:
	for variant in $(ET_VIEW_VARIANTS); do \
	  $(MAKE) --no-print-directory -f flow/flow.mk views ET_VARIANT=$$variant ET_VT_TWINS=1 || exit 1; \
	done
