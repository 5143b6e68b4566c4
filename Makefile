# ==============================================================================
# Makefile
# Pessac-ALP build, check and sign-off targets
# ==============================================================================

BUILD ?= build
export BUILD

.PHONY: ci part-views signoff pictures clean

# ==============================================================================
# Fragments
# ==============================================================================

include tb/bench.mk
include model/model.mk
include flow/alp_part/alp_part.mk
include flow/pessac_alp/pessac_alp.mk
include tests/netlist/netlist.mk
include flow/flat.mk
include flow/reduced.mk
include flow/handoff/handoff.mk

# ==============================================================================
# Partition views for the top
# ==============================================================================

# One openroad session a corner, from the routed partition and its SPEF by
# default. An empty PART_VIEWS_SPEF takes placement estimates and ideal clocks.
PART_VIEWS_ODB  ?= $(BUILD)/alp_part/final.odb
PART_VIEWS_SPEF ?= $(BUILD)/alp_part/final.spef
PART_VIEWS_GDS  ?= $(BUILD)/alp_part/final.gds
PART_VIEWS_TREE ?= 0
PART_VIEWS_SDC  ?= constraints/alp_part.sdc
PART_VIEWS_OUT  ?= $(BUILD)/alp_part/views
PART_VIEWS_LOGS ?= $(PART_VIEWS_OUT)

part-views:
	mkdir -p $(PART_VIEWS_OUT) $(PART_VIEWS_LOGS)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_ODB=$(PART_VIEWS_ODB) VIEW_SPEF=$(PART_VIEWS_SPEF) VIEW_TREE=$(PART_VIEWS_TREE) VIEW_SDC=$(PART_VIEWS_SDC) \
	    VIEW_OUT=$(PART_VIEWS_OUT) \
	    openroad -exit -no_splash -threads 4 flow/common/views.tcl > $(PART_VIEWS_LOGS)/$$corner.log 2>&1 || exit 1; \
	done
	if [ -n "$(PART_VIEWS_SPEF)" ]; then cp $(PART_VIEWS_GDS) $(PART_VIEWS_OUT)/alp_part.gds; fi

# ==============================================================================
# Continuous integration
# ==============================================================================

ci:
	python3 scripts/ci.py

# ==============================================================================
# Sign-off
# ==============================================================================

# Each level of both outlines to GDS and through the sign-off command, then
# the project's own checks of what the command does not measure, the pin
# comparison of the two outlines and the hand-off folders. Every step runs
# even when an earlier one fails, and the target fails if any did.
SIGNOFF_STEPS := signoff-part signoff-top signoff-base-checks signoff-part-reduced signoff-top-reduced \
  signoff-reduced-checks signoff-handoff

signoff:
	status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: $(SIGNOFF_STEPS)
signoff-part: part-final
	$(MAKE) --no-print-directory part-views part-final-check
	signoff run signoff/alp_part.toml

signoff-top: top-final
	$(MAKE) --no-print-directory top-final-check
	signoff run signoff/pessac_alp.toml

signoff-base-checks:
	status=0; \
	for target in top-power-map flat-timing netlist-sims; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

signoff-part-reduced: part-reduced-views
	$(MAKE) --no-print-directory part-reduced-final-check
	signoff run signoff/alp_part-reduced.toml

signoff-top-reduced: top-reduced-final
	$(MAKE) --no-print-directory top-reduced-final-check
	signoff run signoff/pessac_alp-reduced.toml

signoff-reduced-checks:
	status=0; \
	for target in part-pins-reduced top-pins-reduced flat-timing-reduced netlist-sims-reduced; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

signoff-handoff:
	$(MAKE) --no-print-directory part-handoff top-handoff
	$(MAKE) --no-print-directory part-handoff-reduced top-handoff-reduced

# Routed layout pictures for the README
PICTURE_LAYERS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

pictures:
	$(PYTHON_EXE) scripts/gds_picture.py $(BUILD)/alp_part/final.gds $(PICTURE_LAYERS) \
	  doc/images/alp_part_routed.png 500 40/0 50/0 60/0
	$(PYTHON_EXE) scripts/gds_picture.py $(BUILD)/pessac_alp/final/$(TOP_RESULTS)/6_final.gds $(PICTURE_LAYERS) \
	  doc/images/pessac_alp_routed.png 700 40/0 60/0 70/0
	$(PYTHON_EXE) scripts/gds_picture.py $(BUILD)/reduced/pessac_alp/final/$(TOP_RESULTS)/6_final.gds $(PICTURE_LAYERS) \
	  doc/images/pessac_alp_reduced_routed.png 700 40/0 60/0 70/0

clean:
	rm -rf $(BUILD)/alp_part $(BUILD)/pessac_alp $(BUILD)/bench $(BUILD)/ci $(BUILD)/netlist $(BUILD)/flat
