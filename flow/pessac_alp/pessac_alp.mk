# ==============================================================================
# pessac_alp.mk
# Top-level flow targets
# ==============================================================================

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

TOP_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_HOOKS      := $(TOP_ROOT)/flow/pessac_alp
TOP_CONFIG     := $(TOP_HOOKS)/config.mk
TOP_SDC        := $(TOP_ROOT)/constraints/pessac_alp.sdc
TOP_DESIGN     ?= $(TOP_ROOT)/designs/pessac_alp.json
TOP_PART_VIEWS ?= $(abspath $(BUILD))/alp_part/views
TOP_OUT        := $(abspath $(BUILD))/pessac_alp
TOP_CORES      := 4
# The clock tree and routing stages run at eight threads; each stage repeats
# exactly at its own fixed count.
TOP_LAYOUT_CORES := 8
TOP_PYTHON     := python3

TOP_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(if $(1),$(1),$(TOP_CONFIG)) TOP_DESIGN=$(TOP_DESIGN) TOP_PART_VIEWS=$(TOP_PART_VIEWS) \
  NUM_CORES=$(if $(2),$(2),$(TOP_CORES))
TOP_RESULTS = results/asap7/pessac_alp/base

# ==============================================================================
# Stage keys
# ==============================================================================

# Each stage runs in a folder named after a hash of its inputs' content, so
# a stage is rebuilt when an input changes and never because of a date.
TOP_RTL   := $(addprefix $(TOP_ROOT)/,$(shell cd $(TOP_ROOT) && $(TOP_PYTHON) $(TOP_HOOKS)/top_files.py $(TOP_DESIGN) pessac_alp alp_part))
TOP_VIEWS := $(TOP_PART_VIEWS)/alp_part.lef $(TOP_PART_VIEWS)/alp_part_slow.lib \
             $(TOP_PART_VIEWS)/alp_part_fast.lib

top_key = $(shell (echo $(notdir $(1)); cat $(2)) | sha1sum | cut -c1-12)

# Each stage's own inputs, which the reduced outline's stages hash too
TOP_FLOORPLAN_FILES := $(addprefix $(TOP_HOOKS)/,geometry.tcl outline.tcl macros.tcl pins.tcl rows.tcl pdn.tcl \
  floorplan.tcl) $(TOP_ROOT)/flow/common/scan.tcl
TOP_PLACE_FILES     := $(addprefix $(TOP_HOOKS)/,global_place.tcl ports.tcl stranded.tcl channels.tcl repair.tcl \
  report.tcl image.tcl)
TOP_CTS_FILES       := $(TOP_HOOKS)/cts.tcl $(TOP_HOOKS)/restitch.tcl
TOP_ROUTE_FILES     := $(TOP_HOOKS)/route.tcl $(TOP_HOOKS)/layout.mk
TOP_ECO_FILES       := $(TOP_HOOKS)/eco.tcl $(TOP_HOOKS)/eco_apply.tcl $(TOP_HOOKS)/detail_route.tcl
TOP_TRIM_FILES      := $(TOP_HOOKS)/eco_trim.tcl $(TOP_HOOKS)/eco_vt.tcl $(TOP_HOOKS)/eco_swap.tcl
TOP_FIX_FILES       := $(TOP_HOOKS)/eco_fix.tcl $(TOP_HOOKS)/eco_fix_ndr.tcl $(TOP_HOOKS)/eco_fix_apply.tcl \
  $(TOP_HOOKS)/eco_vt.tcl \
  $(TOP_HOOKS)/detail_route.tcl
TOP_RETRIM_FILES    := $(TOP_HOOKS)/eco_fix_trim.tcl $(TOP_HOOKS)/eco_fix_swap.tcl $(TOP_HOOKS)/eco_vt.tcl
TOP_FINAL_FILES     := $(TOP_HOOKS)/final.tcl

TOP_SYNTH_KEY     := $(call top_key,$(TOP_RTL),$(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) $(TOP_HOOKS)/top_files.py \
  $(TOP_HOOKS)/canonicalize.tcl $(wildcard $(TOP_VIEWS)))
TOP_FLOORPLAN_KEY := $(call top_key,$(TOP_SYNTH_KEY),$(TOP_FLOORPLAN_FILES))
TOP_PLACE_KEY     := $(call top_key,$(TOP_FLOORPLAN_KEY),$(TOP_PLACE_FILES))
TOP_CTS_KEY       := $(call top_key,$(TOP_PLACE_KEY),$(TOP_CTS_FILES))
TOP_ROUTE_KEY     := $(call top_key,$(TOP_CTS_KEY),$(TOP_ROUTE_FILES))
TOP_ECO_KEY       := $(call top_key,$(TOP_ROUTE_KEY),$(TOP_ECO_FILES))
TOP_TRIM_KEY      := $(call top_key,$(TOP_ECO_KEY),$(TOP_TRIM_FILES))
TOP_FIX_KEY       := $(call top_key,$(TOP_TRIM_KEY),$(TOP_FIX_FILES))
TOP_RETRIM_KEY    := $(call top_key,$(TOP_FIX_KEY),$(TOP_RETRIM_FILES))
# The partition's GDS counts by its content without the dates written in it
TOP_GDS_KEY       := $(shell $(TOP_PYTHON) $(TOP_ROOT)/scripts/gds_key.py $(wildcard $(TOP_PART_VIEWS)/alp_part.gds) || echo error)
ifeq ($(lastword $(TOP_GDS_KEY)),error)
$(error scripts/gds_key.py could not read the partition's GDS)
endif
TOP_FINAL_KEY     := $(call top_key,$(TOP_RETRIM_KEY) $(TOP_GDS_KEY),$(TOP_FINAL_FILES) $(TOP_ROOT)/scripts/gds_key.py)

TOP_SYNTH_DIR     := $(TOP_OUT)/synth-$(TOP_SYNTH_KEY)
TOP_FLOORPLAN_DIR := $(TOP_OUT)/floorplan-$(TOP_FLOORPLAN_KEY)
TOP_PLACE_DIR     := $(TOP_OUT)/place-$(TOP_PLACE_KEY)
TOP_CTS_DIR       := $(TOP_OUT)/cts-$(TOP_CTS_KEY)
TOP_ROUTE_DIR     := $(TOP_OUT)/route-$(TOP_ROUTE_KEY)
TOP_ECO_DIR       := $(TOP_OUT)/eco-$(TOP_ECO_KEY)
TOP_TRIM_DIR      := $(TOP_OUT)/trim-$(TOP_TRIM_KEY)
TOP_FIX_DIR       := $(TOP_OUT)/fix-$(TOP_FIX_KEY)
TOP_RETRIM_DIR    := $(TOP_OUT)/retrim-$(TOP_RETRIM_KEY)
TOP_FINAL_DIR     := $(TOP_OUT)/final-$(TOP_FINAL_KEY)

# Runs ORFS steps in a stage folder and records their time in seconds
define top_run
	start=$$(date +%s); \
	$(call TOP_ORFS,$(3),$(4)) WORK_HOME=$(1) $(2) && \
	echo $(2) $$(( $$(date +%s) - start )) >> $(1)/seconds
endef

# Copies a finished stage's results into the next stage's folder
define top_seed
	rm -rf $(2)
	mkdir -p $(2)/$(TOP_RESULTS)
	cp $(addprefix $(1)/$(TOP_RESULTS)/,$(3)) $(2)/$(TOP_RESULTS)/
endef

# ==============================================================================
# Flow stages
# ==============================================================================

$(TOP_SYNTH_DIR)/synth.done:
	rm -rf $(TOP_SYNTH_DIR)
	mkdir -p $(TOP_SYNTH_DIR)
	$(call top_run,$(TOP_SYNTH_DIR),do-yosys-canonicalize do-yosys do-1_synth)
	touch $@

$(TOP_FLOORPLAN_DIR)/floorplan.done: $(TOP_SYNTH_DIR)/synth.done
	$(call top_seed,$(TOP_SYNTH_DIR),$(TOP_FLOORPLAN_DIR),1_synth.odb 1_synth.sdc)
	$(call top_run,$(TOP_FLOORPLAN_DIR),do-floorplan)
	touch $@

$(TOP_PLACE_DIR)/place.done: $(TOP_FLOORPLAN_DIR)/floorplan.done
	$(call top_seed,$(TOP_FLOORPLAN_DIR),$(TOP_PLACE_DIR),2_floorplan.odb 2_floorplan.sdc)
	$(call top_run,$(TOP_PLACE_DIR),do-place)
	$(call top_run,$(TOP_PLACE_DIR),run RUN_SCRIPT=$(TOP_HOOKS)/repair.tcl RUN_LOG_NAME_STEM=3_6_repair)
	$(call top_run,$(TOP_PLACE_DIR),run RUN_SCRIPT=$(TOP_HOOKS)/report.tcl RUN_LOG_NAME_STEM=3_6_report)
	TOP_IMAGE_DB=$(TOP_PLACE_DIR)/$(TOP_RESULTS)/3_place.odb TOP_IMAGE_PNG=$(TOP_PLACE_DIR)/3_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(TOP_HOOKS)/image.tcl > $(TOP_PLACE_DIR)/image.log 2>&1
	touch $@

$(TOP_CTS_DIR)/cts.done: $(TOP_PLACE_DIR)/place.done
	$(call top_seed,$(TOP_PLACE_DIR),$(TOP_CTS_DIR),3_place.odb 3_place.sdc)
	$(call top_run,$(TOP_CTS_DIR),run RUN_SCRIPT=$(TOP_HOOKS)/cts.tcl RUN_LOG_NAME_STEM=4_1_cts,,$(TOP_LAYOUT_CORES))
	touch $@

# Global route is judged on its own before the detailed route
$(TOP_ROUTE_DIR)/global_route.done: $(TOP_CTS_DIR)/cts.done
	$(call top_seed,$(TOP_CTS_DIR),$(TOP_ROUTE_DIR),4_cts.odb 4_cts.sdc)
	export QT_QPA_PLATFORM=offscreen; $(call top_run,$(TOP_ROUTE_DIR),run OR_ARGS=-gui RUN_SCRIPT=$(TOP_HOOKS)/route.tcl RUN_LOG_NAME_STEM=5_1_grt,,$(TOP_LAYOUT_CORES))
	touch $@

$(TOP_ROUTE_DIR)/route.done: $(TOP_ROUTE_DIR)/global_route.done
	$(call top_run,$(TOP_ROUTE_DIR),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_HOOKS)/layout.mk,$(TOP_LAYOUT_CORES))
	touch $@

# Repair on the routed database, with extracted parasitics
$(TOP_ECO_DIR)/eco.done: $(TOP_ROUTE_DIR)/route.done
	$(call top_seed,$(TOP_ROUTE_DIR),$(TOP_ECO_DIR),5_route.odb 5_route.sdc)
	$(call top_run,$(TOP_ECO_DIR),run RUN_SCRIPT=$(TOP_HOOKS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco,$(TOP_HOOKS)/layout.mk,$(TOP_LAYOUT_CORES))
	$(call top_run,$(TOP_ECO_DIR),run RUN_SCRIPT=$(TOP_HOOKS)/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply,$(TOP_HOOKS)/layout.mk,$(TOP_LAYOUT_CORES))
	touch $@

# Flavour swaps on the ECO's extracted wires, which keep every wire
$(TOP_TRIM_DIR)/trim.done: $(TOP_ECO_DIR)/eco.done
	$(call top_seed,$(TOP_ECO_DIR),$(TOP_TRIM_DIR),5_eco.odb 5_eco.sdc)
	$(call top_run,$(TOP_TRIM_DIR),run RUN_SCRIPT=$(TOP_HOOKS)/eco_trim.tcl RUN_LOG_NAME_STEM=5_6_trim,$(TOP_HOOKS)/layout.mk,$(TOP_LAYOUT_CORES))
	$(call top_run,$(TOP_TRIM_DIR),run RUN_SCRIPT=$(TOP_HOOKS)/eco_swap.tcl RUN_LOG_NAME_STEM=5_7_swap,$(TOP_HOOKS)/layout.mk,$(TOP_LAYOUT_CORES))
	touch $@

# New, resized and reconnected cells on the trimmed database, routed again
# in full from the guides (ECO_ROUTE = full)
$(TOP_FIX_DIR)/fix.done: $(TOP_TRIM_DIR)/trim.done
	$(call top_seed,$(TOP_TRIM_DIR),$(TOP_FIX_DIR),5_trim.odb 5_trim.sdc)
	$(call top_run,$(TOP_FIX_DIR),run RUN_SCRIPT=$(TOP_HOOKS)/eco_fix.tcl RUN_LOG_NAME_STEM=5_8_fix,$(TOP_HOOKS)/layout.mk,$(TOP_LAYOUT_CORES))
	$(call top_run,$(TOP_FIX_DIR),run RUN_SCRIPT=$(TOP_HOOKS)/eco_fix_ndr.tcl RUN_LOG_NAME_STEM=5_8_fix_ndr,$(TOP_HOOKS)/layout.mk,$(TOP_LAYOUT_CORES))
	$(call top_run,$(TOP_FIX_DIR),run RUN_SCRIPT=$(TOP_HOOKS)/eco_fix_apply.tcl RUN_LOG_NAME_STEM=5_9_fix_apply \
	  ECO_BASE=5_trim_wide ECO_SEARCH=5_8_fix_search ECO_OUT=5_fix ECO_ROUTE=full,$(TOP_HOOKS)/layout.mk,$(TOP_LAYOUT_CORES))
	touch $@

# Flavour swaps on the fix stage's extracted wires, which keep every wire
$(TOP_RETRIM_DIR)/retrim.done: $(TOP_FIX_DIR)/fix.done
	$(call top_seed,$(TOP_FIX_DIR),$(TOP_RETRIM_DIR),5_fix.odb 5_fix.sdc)
	$(call top_run,$(TOP_RETRIM_DIR),run RUN_SCRIPT=$(TOP_HOOKS)/eco_fix_trim.tcl RUN_LOG_NAME_STEM=5_10_fix_trim,$(TOP_HOOKS)/layout.mk,$(TOP_LAYOUT_CORES))
	$(call top_run,$(TOP_RETRIM_DIR),run RUN_SCRIPT=$(TOP_HOOKS)/eco_fix_swap.tcl RUN_LOG_NAME_STEM=5_11_fix_swap,$(TOP_HOOKS)/layout.mk,$(TOP_LAYOUT_CORES))
	touch $@

$(TOP_FINAL_DIR)/final.done: $(TOP_RETRIM_DIR)/retrim.done
	rm -rf $(TOP_FINAL_DIR)
	mkdir -p $(TOP_FINAL_DIR)/$(TOP_RESULTS)
	cp $(TOP_RETRIM_DIR)/$(TOP_RESULTS)/5_fixed.odb $(TOP_FINAL_DIR)/$(TOP_RESULTS)/5_route.odb
	cp $(TOP_RETRIM_DIR)/$(TOP_RESULTS)/5_fixed.sdc $(TOP_FINAL_DIR)/$(TOP_RESULTS)/5_route.sdc
	$(call top_run,$(TOP_FINAL_DIR),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(TOP_HOOKS)/layout.mk,$(TOP_LAYOUT_CORES))
	touch $@

# Each target points a stable name at the stage folder it used
.PHONY: top-synth top-floorplan top-place top-cts top-global-route top-route top-eco top-trim top-fix top-retrim top-final
top-synth: $(TOP_SYNTH_DIR)/synth.done
	ln -sfn $(notdir $(TOP_SYNTH_DIR)) $(TOP_OUT)/synth

top-floorplan: $(TOP_FLOORPLAN_DIR)/floorplan.done top-synth
	ln -sfn $(notdir $(TOP_FLOORPLAN_DIR)) $(TOP_OUT)/floorplan

top-place: $(TOP_PLACE_DIR)/place.done top-floorplan
	ln -sfn $(notdir $(TOP_PLACE_DIR)) $(TOP_OUT)/place

top-cts: $(TOP_CTS_DIR)/cts.done top-place
	ln -sfn $(notdir $(TOP_CTS_DIR)) $(TOP_OUT)/cts

top-global-route: $(TOP_ROUTE_DIR)/global_route.done top-cts
	ln -sfn $(notdir $(TOP_ROUTE_DIR)) $(TOP_OUT)/route

top-route: $(TOP_ROUTE_DIR)/route.done top-global-route

top-eco: $(TOP_ECO_DIR)/eco.done top-route
	ln -sfn $(notdir $(TOP_ECO_DIR)) $(TOP_OUT)/eco

top-trim: $(TOP_TRIM_DIR)/trim.done top-eco
	ln -sfn $(notdir $(TOP_TRIM_DIR)) $(TOP_OUT)/trim

top-fix: $(TOP_FIX_DIR)/fix.done top-trim
	ln -sfn $(notdir $(TOP_FIX_DIR)) $(TOP_OUT)/fix

top-retrim: $(TOP_RETRIM_DIR)/retrim.done top-fix
	ln -sfn $(notdir $(TOP_RETRIM_DIR)) $(TOP_OUT)/retrim

top-final: $(TOP_FINAL_DIR)/final.done top-retrim
	ln -sfn $(notdir $(TOP_FINAL_DIR)) $(TOP_OUT)/final

# ==============================================================================
# Floorplan checks
# ==============================================================================

TOP_CHECK_FLOORPLAN = openroad -python -exit -no_splash -threads $(TOP_CORES) \
  $(TOP_ROOT)/scripts/check_floorplan.py -- top
TOP_FLOORPLAN_ODB := $(TOP_FLOORPLAN_DIR)/$(TOP_RESULTS)/2_floorplan.odb
TOP_CASES         := $(TOP_ROOT)/tests/cases/floorplan/top

# The routed top with the partition's routed database, for the SLVT share of
# the whole block
TOP_CHECK_BLOCK = openroad -python -exit -no_splash -threads $(TOP_CORES) \
  $(TOP_ROOT)/scripts/check_floorplan.py -- block
TOP_PART_ODB    ?= $(abspath $(BUILD))/alp_part/final.odb
TOP_BLOCK_CASES := $(TOP_ROOT)/tests/cases/floorplan/block

# The self-test runs in CI before the partition is routed, so it counts the
# placed partition that part-place-ci leaves
TOP_SELFTEST_PART_ODB ?= $(abspath $(BUILD))/alp_part/global_place.odb

.PHONY: top-floorplan-ci top-floorplan-selftest top-place-check top-final-check
top-floorplan-ci: top-floorplan
	$(TOP_CHECK_FLOORPLAN) $(TOP_FLOORPLAN_ODB) $(TOP_CONFIG)

top-place-check: top-place
	$(TOP_CHECK_FLOORPLAN) $(TOP_PLACE_DIR)/$(TOP_RESULTS)/3_place.odb $(TOP_CONFIG)

top-final-check: top-final
	$(TOP_CHECK_BLOCK) $(TOP_FINAL_DIR)/$(TOP_RESULTS)/6_final.odb $(TOP_CONFIG) $(TOP_PART_ODB)

# Each rule must fail on its own bad input
top-floorplan-selftest: $(TOP_FLOORPLAN_DIR)/floorplan.done
	$(TOP_CHECK_FLOORPLAN) $(TOP_FLOORPLAN_ODB) $(TOP_CASES)/routing_m8.mk --expect-fail routing_layers
	for case in $(TOP_CASES)/*.py; do \
	  rule=$$(basename $$case .py | sed 's/__.*//'); \
	  $(TOP_CHECK_FLOORPLAN) $(TOP_FLOORPLAN_ODB) $(TOP_CONFIG) --edit $$case --expect-fail $$rule || exit 1; \
	done
	for case in $(TOP_BLOCK_CASES)/*.py; do \
	  rule=$$(basename $$case .py | sed 's/__.*//'); \
	  $(TOP_CHECK_BLOCK) $(TOP_FLOORPLAN_ODB) $(TOP_CONFIG) $(TOP_SELFTEST_PART_ODB) --edit $$case --expect-fail $$rule || exit 1; \
	done
	$(TOP_CHECK_BLOCK) $(TOP_FLOORPLAN_ODB) $(TOP_CONFIG) $(TOP_FLOORPLAN_DIR)/absent/final.odb \
	  --expect-fail block_slvt_share

# ==============================================================================
# Scan pins
# ==============================================================================

# Each partition scan pin keeps its synthesized connection, where only the
# scan outputs may give way to the top's own flops
TOP_CHECK_SCAN_PINS = openroad -python -exit -no_splash -threads 1 $(TOP_ROOT)/scripts/check_scan_pins.py -- \
  $(TOP_SYNTH_DIR)/$(TOP_RESULTS)/1_synth.odb
TOP_SCAN_PINS_ODB ?= $(TOP_CTS_DIR)/$(TOP_RESULTS)/4_cts.odb

.PHONY: top-scan-pins top-scan-pins-selftest
top-scan-pins: top-cts
	$(TOP_CHECK_SCAN_PINS) $(TOP_SCAN_PINS_ODB)

top-scan-pins-selftest: top-cts
	$(TOP_CHECK_SCAN_PINS) $(TOP_SCAN_PINS_ODB) --edit $(TOP_ROOT)/tests/cases/scan_pins/scan_in_from_flop.py \
	  --expect-fail

# ==============================================================================
# Row crossings at global route
# ==============================================================================

# Every wire with a pin on each side of a partition row crosses it on M7
TOP_CHECK_CROSSINGS = openroad -python -exit -no_splash $(TOP_ROOT)/scripts/check_crossings.py --
TOP_GRT_ODB         := $(TOP_ROUTE_DIR)/$(TOP_RESULTS)/5_1_grt.odb

.PHONY: top-crossings top-crossings-selftest
top-crossings: top-global-route
	$(TOP_CHECK_CROSSINGS) $(TOP_GRT_ODB)

top-crossings-selftest: top-global-route
	$(TOP_CHECK_CROSSINGS) $(TOP_GRT_ODB) --edit $(TOP_ROOT)/tests/cases/crossings/guide_off_m7.py --expect-fail

# ==============================================================================
# Early sign-off
# ==============================================================================

.PHONY: top-early
top-early: top-place
	cd $(TOP_ROOT) && signoff run signoff/pessac_alp.toml -D part_views=$(TOP_PART_VIEWS) \
	  --early $(TOP_PLACE_DIR)/$(TOP_RESULTS)/3_place.odb --out $(TOP_PLACE_DIR)/signoff-early

# ==============================================================================
# Power map
# ==============================================================================

# Spine power density from the sign-off power check's instance table, with
# the hotspot that places the monitor keep-out
TOP_SIGNOFF_OUT ?= $(abspath $(BUILD))/signoff/pessac_alp
TOP_POWER_MAP   := $(TOP_OUT)/power_map

.PHONY: top-power-map power-map-selftest
top-power-map:
	openroad -python -exit -no_splash $(TOP_ROOT)/scripts/power_map.py \
	  $(TOP_FINAL_DIR)/$(TOP_RESULTS)/6_final.odb $(TOP_SIGNOFF_OUT)/power/instances.tsv $(TOP_POWER_MAP)

# A table whose instances the layout lacks must be refused
power-map-selftest: $(TOP_FLOORPLAN_DIR)/floorplan.done
	! openroad -python -exit -no_splash $(TOP_ROOT)/scripts/power_map.py $(TOP_FLOORPLAN_ODB) \
	  $(TOP_ROOT)/tests/cases/power_map/unmatched.tsv $(TOP_OUT)/power_map_selftest
