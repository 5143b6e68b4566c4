# ==============================================================================
# reduced.mk
# Reduced outline of both levels, an ECO on the frozen netlists
# ==============================================================================

# Every stage starts from the base's synthesized netlists and runs the base's
# hook scripts. The partition needs its outline, given to ORFS on the command
# line, and its clock tree stage runs a patched copy of its hooks, so that
# the scan chains keep the base layout's order. The top runs a copy of its
# hooks with eco/ patches applied, because its geometry and pins differ from
# the base in more than a size.
REDUCED_OUT   := $(abspath $(BUILD))/reduced
REDUCED_CORES := 4
# The partition's clock tree, route and final stages run at seven threads
# beside the top's eight; each stage repeats exactly at its own fixed count.
# At four, its detailed route took 11,733 s.
RPART_LAYOUT_CORES := 7
# The reduced top's layout stages run at seven threads for the same reason.
RTOP_LAYOUT_CORES  := 7

reduced_key = $(shell (echo $(1); cat /dev/null $(2)) | sha1sum | cut -c1-12)

# ==============================================================================
# Partition outline
# ==============================================================================

# 41 x 4.32 um up, 12.96 um under the base, with the core a row pair inside
# each edge as in the base
REDUCED_PART_DIE         := 0 0 76.032 177.12
REDUCED_PART_CORE        := 0.864 1.08 75.168 176.04
REDUCED_PART_UTILIZATION := 0.55

RPART_OUT := $(REDUCED_OUT)/alp_part

# The clock tree stage runs a copy of the base hooks with the eco/ patch
# applied, through PART_HOOKS on the ORFS command line, and stitches the
# chains in the order that scan_order.py reads from the base final layout.
# Its key takes the patch, the script and the base final's key, so the
# placement keeps its folder.
RPART_PATCH             := $(PART_ROOT)/eco/alp_part-reduced.patch
RPART_SCAN_ORDER_SCRIPT := $(PART_ROOT)/scripts/scan_order.py
RPART_SCAN_ORDER_KEY    := $(call reduced_key,$(PART_FINAL_KEY),$(RPART_SCAN_ORDER_SCRIPT))
RPART_SCAN_ORDER        := $(RPART_OUT)/scan_order-$(RPART_SCAN_ORDER_KEY).txt
RPART_HOOKS_KEY         := $(call reduced_key,hooks,$(sort $(wildcard $(addprefix $(PART_ROOT)/flow/,alp_part/*.tcl \
  alp_part/*.mk common/*.tcl common/*.py))) $(RPART_PATCH))
RPART_HOOKS_DIR         := $(RPART_OUT)/hooks-$(RPART_HOOKS_KEY)
RPART_HOOKS             := $(RPART_HOOKS_DIR)/flow/alp_part

RPART_NETLIST_KEY   := $(call reduced_key,$(PART_SYNTH_KEY) frozen,)
RPART_FLOORPLAN_KEY := $(call reduced_key,$(RPART_NETLIST_KEY) $(REDUCED_PART_DIE) $(REDUCED_PART_CORE),$(PART_FLOORPLAN_FILES))
RPART_PLACE_KEY     := $(call reduced_key,$(RPART_FLOORPLAN_KEY),$(PART_PLACE_FILES))
RPART_CTS_KEY       := $(call reduced_key,$(RPART_PLACE_KEY) $(RPART_LAYOUT_CORES) $(PART_FINAL_KEY),$(PART_CTS_FILES) \
  $(RPART_PATCH) $(RPART_SCAN_ORDER_SCRIPT))
RPART_ROUTE_KEY     := $(call reduced_key,$(RPART_CTS_KEY),$(PART_ROUTE_FILES))
RPART_FINAL_KEY     := $(call reduced_key,$(RPART_ROUTE_KEY),$(PART_FINAL_FILES))

RPART_NETLIST_DIR   := $(RPART_OUT)/netlist-$(RPART_NETLIST_KEY)
RPART_FLOORPLAN_DIR := $(RPART_OUT)/floorplan-$(RPART_FLOORPLAN_KEY)
RPART_PLACE_DIR     := $(RPART_OUT)/place-$(RPART_PLACE_KEY)
RPART_CTS_DIR       := $(RPART_OUT)/cts-$(RPART_CTS_KEY)
RPART_ROUTE_DIR     := $(RPART_OUT)/route-$(RPART_ROUTE_KEY)
RPART_FINAL_DIR     := $(RPART_OUT)/final-$(RPART_FINAL_KEY)

# ==============================================================================
# Partition stages
# ==============================================================================

# The frozen netlist read again into a database, with the base's views
$(RPART_NETLIST_DIR)/netlist.done: $(PART_SYNTH_DIR)/synth.done
	rm -rf $(RPART_NETLIST_DIR)
	$(call part_copy,$(PART_SYNTH_DIR),$(RPART_NETLIST_DIR),1_2_yosys.v 1_2_yosys.sdc)
	$(call part_run,$(RPART_NETLIST_DIR),do-1_synth)
	touch $@

$(RPART_FLOORPLAN_DIR)/floorplan.done: $(RPART_NETLIST_DIR)/netlist.done
	rm -rf $(RPART_FLOORPLAN_DIR)
	$(call part_copy,$(RPART_NETLIST_DIR),$(RPART_FLOORPLAN_DIR),1_synth.odb 1_synth.sdc)
	$(call part_run,$(RPART_FLOORPLAN_DIR),do-floorplan DIE_AREA='$(REDUCED_PART_DIE)' CORE_AREA='$(REDUCED_PART_CORE)')
	touch $@

$(RPART_PLACE_DIR)/global_place.done: $(RPART_FLOORPLAN_DIR)/floorplan.done
	rm -rf $(RPART_PLACE_DIR)
	$(call part_copy,$(RPART_FLOORPLAN_DIR),$(RPART_PLACE_DIR),2_floorplan.odb 2_floorplan.sdc)
	cp $(RPART_PLACE_DIR)/$(PART_RESULTS)/2_floorplan.odb $(RPART_PLACE_DIR)/$(PART_RESULTS)/3_2_place_iop.odb
	$(call part_run,$(RPART_PLACE_DIR),do-3_3_place_gp)
	touch $@

$(RPART_PLACE_DIR)/detail_place.done: $(RPART_PLACE_DIR)/global_place.done
	$(call part_run,$(RPART_PLACE_DIR),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	touch $@

$(RPART_HOOKS_DIR)/hooks.done:
	rm -rf $(RPART_HOOKS_DIR)
	mkdir -p $(RPART_HOOKS_DIR)/flow
	cp -r $(PART_ROOT)/flow/alp_part $(PART_ROOT)/flow/common $(RPART_HOOKS_DIR)/flow/
	patch -d $(RPART_HOOKS_DIR) -p1 --no-backup-if-mismatch < $(RPART_PATCH)
	touch $@

# Chain order of the base final layout, the database that part-final copies
# to alp_part/final.odb
$(RPART_SCAN_ORDER): $(PART_FINAL_DIR)/final.done
	mkdir -p $(RPART_OUT)
	$(RPART_SCAN_ORDER_RUN) $(PART_FINAL_DIR)/$(PART_RESULTS)/6_final.odb $@

# The order file and the hooks are in the stage's key, so the stage waits
# for them without taking their dates
$(RPART_CTS_DIR)/cts.done: $(RPART_PLACE_DIR)/detail_place.done | $(RPART_SCAN_ORDER) $(RPART_HOOKS_DIR)/hooks.done
	rm -rf $(RPART_CTS_DIR)
	$(call part_copy,$(RPART_PLACE_DIR),$(RPART_CTS_DIR),3_place.odb 3_place.sdc)
	$(call part_run,$(RPART_CTS_DIR),do-cts PART_HOOKS=$(RPART_HOOKS) \
	  PART_SCAN_ORDER=$(RPART_SCAN_ORDER),$(PART_LAYOUT),$(RPART_LAYOUT_CORES))
	touch $@

$(RPART_ROUTE_DIR)/global_route.done: $(RPART_CTS_DIR)/cts.done
	rm -rf $(RPART_ROUTE_DIR)
	$(call part_copy,$(RPART_CTS_DIR),$(RPART_ROUTE_DIR),4_cts.odb 4_cts.sdc)
	$(call part_run,$(RPART_ROUTE_DIR),do-5_1_grt,$(PART_LAYOUT),$(RPART_LAYOUT_CORES))
	touch $@

$(RPART_ROUTE_DIR)/route.done: $(RPART_ROUTE_DIR)/global_route.done
	$(call part_run,$(RPART_ROUTE_DIR),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(PART_LAYOUT),$(RPART_LAYOUT_CORES))
	touch $@

$(RPART_FINAL_DIR)/final.done: $(RPART_ROUTE_DIR)/route.done
	rm -rf $(RPART_FINAL_DIR)
	$(call part_copy,$(RPART_ROUTE_DIR),$(RPART_FINAL_DIR),5_route.odb 5_route.sdc)
	$(call part_run,$(RPART_FINAL_DIR),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  PRE_FINAL_REPORT_TCL=$(PART_ROOT)/flow/alp_part/pre_final.tcl,$(PART_LAYOUT),$(RPART_LAYOUT_CORES))
	touch $@

# Stable names under reduced/alp_part, as the base keeps them under alp_part
.PHONY: part-reduced-floorplan part-reduced-place part-reduced-cts part-reduced-global-route \
  part-reduced-route part-reduced-final
part-reduced-floorplan: $(RPART_FLOORPLAN_DIR)/floorplan.done
	cp $(RPART_FLOORPLAN_DIR)/$(PART_RESULTS)/2_floorplan.odb $(RPART_OUT)/floorplan.odb

part-reduced-place: $(RPART_PLACE_DIR)/detail_place.done part-reduced-floorplan
	cp $(RPART_PLACE_DIR)/$(PART_RESULTS)/3_place.odb $(RPART_OUT)/placed.odb
	cp $(RPART_PLACE_DIR)/$(PART_RESULTS)/3_place.sdc $(RPART_OUT)/placed.sdc

part-reduced-cts: $(RPART_CTS_DIR)/cts.done part-reduced-place
	cp $(RPART_CTS_DIR)/$(PART_RESULTS)/4_cts.odb $(RPART_OUT)/cts.odb

part-reduced-global-route: $(RPART_ROUTE_DIR)/global_route.done part-reduced-cts
	cp $(RPART_ROUTE_DIR)/$(PART_RESULTS)/5_1_grt.odb $(RPART_OUT)/global_route.odb

part-reduced-route: $(RPART_ROUTE_DIR)/route.done part-reduced-global-route
	cp $(RPART_ROUTE_DIR)/$(PART_RESULTS)/5_route.odb $(RPART_OUT)/routed.odb

part-reduced-final: $(RPART_FINAL_DIR)/final.done part-reduced-route
	cd $(RPART_FINAL_DIR)/$(PART_RESULTS) && cp 6_final.odb $(RPART_OUT)/final.odb && \
	  cp 6_final.sdc $(RPART_OUT)/final.sdc && cp 6_final.spef $(RPART_OUT)/final.spef && \
	  cp 6_final.gds $(RPART_OUT)/final.gds

# Views for the top, from the routed partition, or from placement with ideal
# clocks for a floorplan of the top before the partition is routed
.PHONY: part-reduced-views part-reduced-views-place
part-reduced-views: part-reduced-final
	$(MAKE) --no-print-directory part-views PART_VIEWS_ODB=$(RPART_OUT)/final.odb \
	  PART_VIEWS_SPEF=$(RPART_OUT)/final.spef PART_VIEWS_GDS=$(RPART_OUT)/final.gds PART_VIEWS_OUT=$(RPART_OUT)/views

part-reduced-views-place: part-reduced-place
	$(MAKE) --no-print-directory part-views PART_VIEWS_ODB=$(RPART_OUT)/placed.odb PART_VIEWS_SPEF= \
	  PART_VIEWS_OUT=$(RPART_OUT)/views-place

# ==============================================================================
# Partition checks
# ==============================================================================

# The base's floorplan rules with the reduced outline's utilization limit
RPART_CHECK_FLOORPLAN = $(PART_CHECK_FLOORPLAN) --utilization $(REDUCED_PART_UTILIZATION)
RPART_GP_ODB := $(RPART_PLACE_DIR)/$(PART_RESULTS)/3_3_place_gp.odb
RPART_LOGS = $(foreach stage,$(RPART_NETLIST_DIR) $(RPART_FLOORPLAN_DIR) $(RPART_PLACE_DIR), \
  --flow-logs $(stage)/logs/asap7/alp_part/base)

RPART_SCAN_ORDER_RUN = openroad -python -exit -no_splash -threads 1 $(RPART_SCAN_ORDER_SCRIPT) --

.PHONY: part-reduced-place-check part-reduced-floorplan-selftest part-reduced-final-check part-scan-order-selftest
part-reduced-place-check: part-reduced-place
	$(PART_CHECK_PLACED) --odb $(RPART_OUT)/placed.odb --sdc $(PART_SDC) $(RPART_LOGS) \
	  --log $(RPART_PLACE_DIR)/check_placed.log
	$(RPART_CHECK_FLOORPLAN) $(RPART_OUT)/placed.odb $(PART_CONFIG)

part-reduced-floorplan-selftest: $(RPART_PLACE_DIR)/global_place.done
	for case in $(PART_CASES)/floorplan/*.py; do \
	  rule=$$(basename $$case .py | sed 's/__.*//'); \
	  $(RPART_CHECK_FLOORPLAN) $(RPART_GP_ODB) $(PART_CONFIG) --edit $$case --expect-fail $$rule || exit 1; \
	done

part-reduced-final-check: part-reduced-final
	$(RPART_CHECK_FLOORPLAN) $(RPART_OUT)/final.odb $(PART_CONFIG)

# The order trace must fail on each bad case planted in the base final layout
part-scan-order-selftest: $(PART_FINAL_DIR)/final.done
	for case in $(PART_CASES)/scan_order/*.py; do \
	  $(RPART_SCAN_ORDER_RUN) $(PART_FINAL_DIR)/$(PART_RESULTS)/6_final.odb $(RPART_OUT)/scan_order_selftest.txt \
	    --edit $$case --expect-fail || exit 1; \
	done

# The top's order trace must fail on each bad case planted in the base final
# layout
RTOP_SCAN_ORDER_RUN = openroad -exit -no_splash -threads 1 $(RTOP_SCAN_ORDER_SCRIPT)

.PHONY: top-scan-order-selftest
top-scan-order-selftest: $(TOP_FINAL_DIR)/final.done
	mkdir -p $(RTOP_OUT)
	for case in $(TOP_ROOT)/tests/cases/top_scan_order/*.tcl; do \
	  ORDER_ODB=$(TOP_FINAL_DIR)/$(TOP_RESULTS)/6_final.odb ORDER_OUT=$(RTOP_OUT)/scan_order_selftest.txt \
	    ORDER_EDIT=$$case $(RTOP_SCAN_ORDER_RUN) || exit 1; \
	done

# ==============================================================================
# Top
# ==============================================================================

# The top's stages run a patched copy of its hooks, through TOP_HOOKS on the
# ORFS command line, with the base's config.mk and layout.mk. West and south
# pins are copied from the base floorplan. The copy's folder changes with
# any hook, so stages wait for it without taking its date. The route stage
# once had a patch of its own, a second setup repair in a second incremental
# route; on the views of final-53b2c0612445 that repair stopped in the
# global router with GRT-0228 (an edge's usage read 65535, route-f61718efdc9b),
# so the stage runs the base's script and the ECO stage repairs setup on the
# routed top.
REDUCED_PART_VIEWS ?= $(RPART_OUT)/views

RTOP_OUT   := $(REDUCED_OUT)/pessac_alp
RTOP_PART_VIEWS := $(abspath $(REDUCED_PART_VIEWS))
RTOP_PATCH := $(TOP_ROOT)/eco/pessac_alp-reduced.patch
RTOP_ECO_PATCH := $(TOP_ROOT)/eco/pessac_alp-reduced-eco.patch
RTOP_FIX_PATCH := $(TOP_ROOT)/eco/pessac_alp-reduced-fix.patch
RTOP_CTS_PATCH := $(TOP_ROOT)/eco/pessac_alp-reduced-cts.patch
RTOP_VIEWS := $(addprefix $(RTOP_PART_VIEWS)/,alp_part.lef alp_part_slow.lib alp_part_fast.lib)
RTOP_BASE_FLOORPLAN := $(TOP_FLOORPLAN_DIR)/$(TOP_RESULTS)/2_floorplan.odb

RTOP_HOOKS_KEY     := $(call reduced_key,hooks,$(sort $(wildcard $(addprefix $(TOP_ROOT)/flow/,pessac_alp/*.tcl \
  pessac_alp/*.mk pessac_alp/*.py common/*.tcl common/*.py))) $(TOP_ROOT)/flow/alp_part/pre_final.tcl $(RTOP_PATCH) $(RTOP_ECO_PATCH) \
  $(RTOP_FIX_PATCH) $(RTOP_CTS_PATCH))
RTOP_NETLIST_KEY   := $(call reduced_key,$(TOP_SYNTH_KEY) frozen,$(wildcard $(RTOP_VIEWS)))
RTOP_FLOORPLAN_KEY := $(call reduced_key,$(RTOP_NETLIST_KEY) $(TOP_FLOORPLAN_KEY),$(TOP_FLOORPLAN_FILES) $(RTOP_PATCH))
RTOP_PLACE_KEY     := $(call reduced_key,$(RTOP_FLOORPLAN_KEY),$(TOP_PLACE_FILES))
# The clock tree stage stitches the chains in the order that
# top_scan_order.tcl reads from the base final layout, so its key takes the
# CTS patch, the script and the base final's key.
RTOP_SCAN_ORDER_SCRIPT := $(TOP_ROOT)/scripts/top_scan_order.tcl
RTOP_SCAN_ORDER_KEY    := $(call reduced_key,$(TOP_FINAL_KEY),$(RTOP_SCAN_ORDER_SCRIPT) $(TOP_HOOKS)/restitch.tcl \
  $(TOP_ROOT)/flow/common/scan.tcl)
RTOP_SCAN_ORDER        := $(RTOP_OUT)/scan_order-$(RTOP_SCAN_ORDER_KEY).txt
RTOP_CTS_KEY       := $(call reduced_key,$(RTOP_PLACE_KEY) $(RTOP_LAYOUT_CORES) $(RTOP_SCAN_ORDER_KEY),$(TOP_CTS_FILES) \
  $(RTOP_CTS_PATCH))
RTOP_ROUTE_KEY     := $(call reduced_key,$(RTOP_CTS_KEY),$(TOP_ROUTE_FILES))
# The ECO patch keeps the north strip's cells in place in the ECO and fix
# searches. It counts from the ECO stage on, so that the stages before it
# keep their folders.
RTOP_ECO_FILES     := $(TOP_HOOKS)/eco.tcl $(TOP_HOOKS)/eco_fix_apply.tcl $(TOP_HOOKS)/detail_route.tcl \
  $(RTOP_ECO_PATCH)
RTOP_ECO_KEY       := $(call reduced_key,$(RTOP_ROUTE_KEY),$(RTOP_ECO_FILES))
RTOP_TRIM_KEY      := $(call reduced_key,$(RTOP_ECO_KEY),$(TOP_TRIM_FILES))
# The fix patch adds a repeater for far load pins and delay cells for the
# partitions' minimum input budgets to the fix search. It counts from the
# fix stage on.
RTOP_FIX_KEY       := $(call reduced_key,$(RTOP_TRIM_KEY),$(TOP_FIX_FILES) $(RTOP_FIX_PATCH))
RTOP_RETRIM_KEY    := $(call reduced_key,$(RTOP_FIX_KEY),$(TOP_RETRIM_FILES))
RTOP_GDS_KEY       := $(shell $(TOP_PYTHON) $(TOP_ROOT)/scripts/gds_key.py $(wildcard $(RTOP_PART_VIEWS)/alp_part.gds) || echo error)
ifeq ($(lastword $(RTOP_GDS_KEY)),error)
$(error scripts/gds_key.py could not read the partition's GDS)
endif
RTOP_FINAL_KEY     := $(call reduced_key,$(RTOP_RETRIM_KEY) $(RTOP_GDS_KEY),$(TOP_FINAL_FILES) $(TOP_ROOT)/scripts/gds_key.py)

RTOP_HOOKS_DIR     := $(RTOP_OUT)/hooks-$(RTOP_HOOKS_KEY)
RTOP_NETLIST_DIR   := $(RTOP_OUT)/netlist-$(RTOP_NETLIST_KEY)
RTOP_FLOORPLAN_DIR := $(RTOP_OUT)/floorplan-$(RTOP_FLOORPLAN_KEY)
RTOP_PLACE_DIR     := $(RTOP_OUT)/place-$(RTOP_PLACE_KEY)
RTOP_CTS_DIR       := $(RTOP_OUT)/cts-$(RTOP_CTS_KEY)
RTOP_ROUTE_DIR     := $(RTOP_OUT)/route-$(RTOP_ROUTE_KEY)
RTOP_ECO_DIR       := $(RTOP_OUT)/eco-$(RTOP_ECO_KEY)
RTOP_TRIM_DIR      := $(RTOP_OUT)/trim-$(RTOP_TRIM_KEY)
RTOP_FIX_DIR       := $(RTOP_OUT)/fix-$(RTOP_FIX_KEY)
RTOP_RETRIM_DIR    := $(RTOP_OUT)/retrim-$(RTOP_RETRIM_KEY)
RTOP_FINAL_DIR     := $(RTOP_OUT)/final-$(RTOP_FINAL_KEY)
RTOP_HOOKS         := $(RTOP_HOOKS_DIR)/flow/pessac_alp

RTOP_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(if $(1),$(1),$(TOP_CONFIG)) TOP_DESIGN=$(TOP_DESIGN) TOP_PART_VIEWS=$(RTOP_PART_VIEWS) \
  TOP_HOOKS=$(RTOP_HOOKS) NUM_CORES=$(if $(2),$(2),$(REDUCED_CORES))

# Folder, targets, design configuration, cores. From the clock tree on the
# top runs at the base top's thread count, fixed as there.
define rtop_run
	start=$$(date +%s); \
	$(call RTOP_ORFS,$(3),$(4)) WORK_HOME=$(1) $(2) && \
	echo $(2) $$(( $$(date +%s) - start )) >> $(1)/seconds
endef

# The clock tree delays the top's registers to the partitions' mean clock
# arrival and repairs hold against their port timing, so it must not run on
# views of a placed partition. Those have ideal clocks: an arrival of 0 ps,
# and a core_clk pin that carries the whole unbuffered clock net (483.6 fF,
# with a 3.2 ns clock path). A scratch top built on them took 16,896 hold
# buffers and its global route did not converge (cts-931e8b5ec107). The
# stage stops on views without a positive arrival.
define rtop_tree_views
	for corner in slow fast; do \
	  arrival=$$(cat $(1)/alp_part_$$corner.arrival 2>/dev/null); \
	  awk -v arrival="$$arrival" 'BEGIN { exit !(arrival ~ /^[0-9]+(\.[0-9]+)?$$/ && arrival > 0) }' || \
	  { echo "$(1): $$corner arrival '$$arrival' is not a built tree's, make part-reduced-views first"; exit 1; }; \
	done
endef

# ==============================================================================
# Top stages
# ==============================================================================

$(RTOP_HOOKS_DIR)/hooks.done:
	rm -rf $(RTOP_HOOKS_DIR)
	mkdir -p $(RTOP_HOOKS_DIR)/flow
	cp -r $(TOP_ROOT)/flow/pessac_alp $(TOP_ROOT)/flow/common $(RTOP_HOOKS_DIR)/flow/
	# The top's final stage sources the partition's pre_final.tcl
	mkdir -p $(RTOP_HOOKS_DIR)/flow/alp_part
	cp $(TOP_ROOT)/flow/alp_part/pre_final.tcl $(RTOP_HOOKS_DIR)/flow/alp_part/
	patch -d $(RTOP_HOOKS_DIR) -p1 --no-backup-if-mismatch < $(RTOP_PATCH)
	patch -d $(RTOP_HOOKS_DIR) -p1 --no-backup-if-mismatch < $(RTOP_ECO_PATCH)
	patch -d $(RTOP_HOOKS_DIR) -p1 --no-backup-if-mismatch < $(RTOP_FIX_PATCH)
	patch -d $(RTOP_HOOKS_DIR) -p1 --no-backup-if-mismatch < $(RTOP_CTS_PATCH)
	touch $@

# The frozen netlist read again with the reduced partition's abstract
$(RTOP_NETLIST_DIR)/netlist.done: $(TOP_SYNTH_DIR)/synth.done | $(RTOP_HOOKS_DIR)/hooks.done
	test -f $(RTOP_PART_VIEWS)/alp_part.lef || \
	  { echo "no views in $(RTOP_PART_VIEWS): make part-reduced-views first"; exit 1; }
	$(call top_seed,$(TOP_SYNTH_DIR),$(RTOP_NETLIST_DIR),1_2_yosys.v 1_2_yosys.sdc)
	$(call rtop_run,$(RTOP_NETLIST_DIR),do-1_synth)
	touch $@

$(RTOP_FLOORPLAN_DIR)/floorplan.done: $(RTOP_NETLIST_DIR)/netlist.done | $(TOP_FLOORPLAN_DIR)/floorplan.done \
  $(RTOP_HOOKS_DIR)/hooks.done
	$(call top_seed,$(RTOP_NETLIST_DIR),$(RTOP_FLOORPLAN_DIR),1_synth.odb 1_synth.sdc)
	$(call rtop_run,$(RTOP_FLOORPLAN_DIR),do-floorplan TOP_BASE_FLOORPLAN=$(RTOP_BASE_FLOORPLAN))
	touch $@

$(RTOP_PLACE_DIR)/place.done: $(RTOP_FLOORPLAN_DIR)/floorplan.done | $(RTOP_HOOKS_DIR)/hooks.done
	$(call top_seed,$(RTOP_FLOORPLAN_DIR),$(RTOP_PLACE_DIR),2_floorplan.odb 2_floorplan.sdc)
	$(call rtop_run,$(RTOP_PLACE_DIR),do-place)
	$(call rtop_run,$(RTOP_PLACE_DIR),run RUN_SCRIPT=$(RTOP_HOOKS)/repair.tcl RUN_LOG_NAME_STEM=3_6_repair)
	$(call rtop_run,$(RTOP_PLACE_DIR),run RUN_SCRIPT=$(RTOP_HOOKS)/report.tcl RUN_LOG_NAME_STEM=3_6_report)
	touch $@

# Chain order of the base final layout
$(RTOP_SCAN_ORDER): $(TOP_FINAL_DIR)/final.done
	mkdir -p $(RTOP_OUT)
	ORDER_ODB=$(TOP_FINAL_DIR)/$(TOP_RESULTS)/6_final.odb ORDER_OUT=$@.part $(RTOP_SCAN_ORDER_RUN)
	mv $@.part $@

# The order file and the hooks are in the stage's key, so the stage waits
# for them without taking their dates
$(RTOP_CTS_DIR)/cts.done: $(RTOP_PLACE_DIR)/place.done | $(RTOP_SCAN_ORDER) $(RTOP_HOOKS_DIR)/hooks.done
	$(call rtop_tree_views,$(RTOP_PART_VIEWS))
	$(call top_seed,$(RTOP_PLACE_DIR),$(RTOP_CTS_DIR),3_place.odb 3_place.sdc)
	$(call rtop_run,$(RTOP_CTS_DIR),run RUN_SCRIPT=$(RTOP_HOOKS)/cts.tcl RUN_LOG_NAME_STEM=4_1_cts \
	  TOP_SCAN_ORDER=$(RTOP_SCAN_ORDER),,$(RTOP_LAYOUT_CORES))
	touch $@

$(RTOP_ROUTE_DIR)/global_route.done: $(RTOP_CTS_DIR)/cts.done | $(RTOP_HOOKS_DIR)/hooks.done
	$(call top_seed,$(RTOP_CTS_DIR),$(RTOP_ROUTE_DIR),4_cts.odb 4_cts.sdc)
	export QT_QPA_PLATFORM=offscreen; $(call rtop_run,$(RTOP_ROUTE_DIR),run OR_ARGS=-gui \
	  RUN_SCRIPT=$(RTOP_HOOKS)/route.tcl RUN_LOG_NAME_STEM=5_1_grt,,$(RTOP_LAYOUT_CORES))
	touch $@

$(RTOP_ROUTE_DIR)/route.done: $(RTOP_ROUTE_DIR)/global_route.done | $(RTOP_HOOKS_DIR)/hooks.done
	$(call rtop_run,$(RTOP_ROUTE_DIR),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_HOOKS)/layout.mk,$(RTOP_LAYOUT_CORES))
	touch $@

# Repair on the routed database, with extracted parasitics, as in the base
$(RTOP_ECO_DIR)/eco.done: $(RTOP_ROUTE_DIR)/route.done | $(RTOP_HOOKS_DIR)/hooks.done
	$(call top_seed,$(RTOP_ROUTE_DIR),$(RTOP_ECO_DIR),5_route.odb 5_route.sdc)
	$(call rtop_run,$(RTOP_ECO_DIR),run RUN_SCRIPT=$(RTOP_HOOKS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco,$(TOP_HOOKS)/layout.mk,$(RTOP_LAYOUT_CORES))
	$(call rtop_run,$(RTOP_ECO_DIR),run RUN_SCRIPT=$(RTOP_HOOKS)/eco_fix_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply \
	  ECO_BASE=5_route ECO_SEARCH=5_4_eco_search ECO_OUT=5_eco ECO_ROUTE=full,$(TOP_HOOKS)/layout.mk,$(RTOP_LAYOUT_CORES))
	touch $@

$(RTOP_TRIM_DIR)/trim.done: $(RTOP_ECO_DIR)/eco.done | $(RTOP_HOOKS_DIR)/hooks.done
	$(call top_seed,$(RTOP_ECO_DIR),$(RTOP_TRIM_DIR),5_eco.odb 5_eco.sdc)
	$(call rtop_run,$(RTOP_TRIM_DIR),run RUN_SCRIPT=$(RTOP_HOOKS)/eco_trim.tcl RUN_LOG_NAME_STEM=5_6_trim,$(TOP_HOOKS)/layout.mk,$(RTOP_LAYOUT_CORES))
	$(call rtop_run,$(RTOP_TRIM_DIR),run RUN_SCRIPT=$(RTOP_HOOKS)/eco_swap.tcl RUN_LOG_NAME_STEM=5_7_swap,$(TOP_HOOKS)/layout.mk,$(RTOP_LAYOUT_CORES))
	touch $@

$(RTOP_FIX_DIR)/fix.done: $(RTOP_TRIM_DIR)/trim.done | $(RTOP_HOOKS_DIR)/hooks.done
	$(call top_seed,$(RTOP_TRIM_DIR),$(RTOP_FIX_DIR),5_trim.odb 5_trim.sdc)
	$(call rtop_run,$(RTOP_FIX_DIR),run RUN_SCRIPT=$(RTOP_HOOKS)/eco_fix.tcl RUN_LOG_NAME_STEM=5_8_fix,$(TOP_HOOKS)/layout.mk,$(RTOP_LAYOUT_CORES))
	$(call rtop_run,$(RTOP_FIX_DIR),run RUN_SCRIPT=$(RTOP_HOOKS)/eco_fix_ndr.tcl RUN_LOG_NAME_STEM=5_8_fix_ndr,$(TOP_HOOKS)/layout.mk,$(RTOP_LAYOUT_CORES))
	$(call rtop_run,$(RTOP_FIX_DIR),run RUN_SCRIPT=$(RTOP_HOOKS)/eco_fix_apply.tcl RUN_LOG_NAME_STEM=5_9_fix_apply \
	  ECO_BASE=5_trim_wide ECO_SEARCH=5_8_fix_search ECO_OUT=5_fix ECO_ROUTE=full,$(TOP_HOOKS)/layout.mk,$(RTOP_LAYOUT_CORES))
	touch $@

$(RTOP_RETRIM_DIR)/retrim.done: $(RTOP_FIX_DIR)/fix.done | $(RTOP_HOOKS_DIR)/hooks.done
	$(call top_seed,$(RTOP_FIX_DIR),$(RTOP_RETRIM_DIR),5_fix.odb 5_fix.sdc)
	$(call rtop_run,$(RTOP_RETRIM_DIR),run RUN_SCRIPT=$(RTOP_HOOKS)/eco_fix_trim.tcl RUN_LOG_NAME_STEM=5_10_fix_trim,$(TOP_HOOKS)/layout.mk,$(RTOP_LAYOUT_CORES))
	$(call rtop_run,$(RTOP_RETRIM_DIR),run RUN_SCRIPT=$(RTOP_HOOKS)/eco_fix_swap.tcl RUN_LOG_NAME_STEM=5_11_fix_swap,$(TOP_HOOKS)/layout.mk,$(RTOP_LAYOUT_CORES))
	touch $@

$(RTOP_FINAL_DIR)/final.done: $(RTOP_RETRIM_DIR)/retrim.done | $(RTOP_HOOKS_DIR)/hooks.done
	rm -rf $(RTOP_FINAL_DIR)
	mkdir -p $(RTOP_FINAL_DIR)/$(TOP_RESULTS)
	cp $(RTOP_RETRIM_DIR)/$(TOP_RESULTS)/5_fixed.odb $(RTOP_FINAL_DIR)/$(TOP_RESULTS)/5_route.odb
	cp $(RTOP_RETRIM_DIR)/$(TOP_RESULTS)/5_fixed.sdc $(RTOP_FINAL_DIR)/$(TOP_RESULTS)/5_route.sdc
	$(call rtop_run,$(RTOP_FINAL_DIR),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(TOP_HOOKS)/layout.mk,$(RTOP_LAYOUT_CORES))
	touch $@

.PHONY: top-reduced-floorplan top-reduced-place top-reduced-cts top-reduced-global-route top-reduced-route \
  top-reduced-eco top-reduced-trim top-reduced-fix top-reduced-retrim top-reduced-final
top-reduced-floorplan: $(RTOP_FLOORPLAN_DIR)/floorplan.done
	ln -sfn $(notdir $(RTOP_FLOORPLAN_DIR)) $(RTOP_OUT)/floorplan

top-reduced-place: $(RTOP_PLACE_DIR)/place.done top-reduced-floorplan
	ln -sfn $(notdir $(RTOP_PLACE_DIR)) $(RTOP_OUT)/place

top-reduced-cts: $(RTOP_CTS_DIR)/cts.done top-reduced-place
	ln -sfn $(notdir $(RTOP_CTS_DIR)) $(RTOP_OUT)/cts

top-reduced-global-route: $(RTOP_ROUTE_DIR)/global_route.done top-reduced-cts
	ln -sfn $(notdir $(RTOP_ROUTE_DIR)) $(RTOP_OUT)/route

top-reduced-route: $(RTOP_ROUTE_DIR)/route.done top-reduced-global-route

top-reduced-eco: $(RTOP_ECO_DIR)/eco.done top-reduced-route
	ln -sfn $(notdir $(RTOP_ECO_DIR)) $(RTOP_OUT)/eco

top-reduced-trim: $(RTOP_TRIM_DIR)/trim.done top-reduced-eco
	ln -sfn $(notdir $(RTOP_TRIM_DIR)) $(RTOP_OUT)/trim

top-reduced-fix: $(RTOP_FIX_DIR)/fix.done top-reduced-trim
	ln -sfn $(notdir $(RTOP_FIX_DIR)) $(RTOP_OUT)/fix

top-reduced-retrim: $(RTOP_RETRIM_DIR)/retrim.done top-reduced-fix
	ln -sfn $(notdir $(RTOP_RETRIM_DIR)) $(RTOP_OUT)/retrim

top-reduced-final: $(RTOP_FINAL_DIR)/final.done top-reduced-fix top-reduced-retrim
	ln -sfn $(notdir $(RTOP_FINAL_DIR)) $(RTOP_OUT)/final

# ==============================================================================
# Top congestion probe
# ==============================================================================

# Global route of the clock tree stage's database with one congestion
# iteration, and its overflow by zone of the floorplan. Nets with their share
# of the overflow go to congestion_probe_nets.txt.
RTOP_PROBE_DIR     := $(RTOP_OUT)/probe-$(RTOP_CTS_KEY)
RTOP_PROBE_REPORTS := $(RTOP_PROBE_DIR)/reports/asap7/pessac_alp/base

.PHONY: top-reduced-congestion-probe
top-reduced-congestion-probe: $(RTOP_CTS_DIR)/cts.done | $(RTOP_HOOKS_DIR)/hooks.done
	$(call top_seed,$(RTOP_CTS_DIR),$(RTOP_PROBE_DIR),4_cts.odb 4_cts.sdc)
	export QT_QPA_PLATFORM=offscreen; $(call rtop_run,$(RTOP_PROBE_DIR),run OR_ARGS=-gui \
	  RUN_SCRIPT=$(TOP_ROOT)/scripts/congestion_probe.tcl RUN_LOG_NAME_STEM=5_0_probe,,$(RTOP_LAYOUT_CORES))
	$(TOP_PYTHON) $(TOP_ROOT)/scripts/congestion_zones.py $(RTOP_PROBE_REPORTS)/congestion_probe_plan.txt \
	  $(RTOP_PROBE_REPORTS)/congestion_probe.rpt $(RTOP_PROBE_REPORTS)/congestion_probe_nets.txt \
	  > $(RTOP_PROBE_REPORTS)/congestion_probe_zones.txt
	cat $(RTOP_PROBE_REPORTS)/congestion_probe_zones.txt

# ==============================================================================
# Top setup paths at global route
# ==============================================================================

# Each failing setup path of the route stage beside the same endpoint in the
# base top's route stage, split into clock arrival, cell and wire delay, with
# the placement and route length of every stage (grt_paths.txt)
RTOP_PATHS_DIR  := $(RTOP_OUT)/paths-$(RTOP_ROUTE_KEY)
RTOP_PATHS_BASE ?= $(TOP_ROUTE_DIR)
rtop_paths_reports = $(1)/reports/asap7/pessac_alp/base/grt_paths

.PHONY: top-reduced-grt-paths top-reduced-route-trace
top-reduced-grt-paths: $(RTOP_ROUTE_DIR)/global_route.done | $(RTOP_HOOKS_DIR)/hooks.done
	test -f $(RTOP_PATHS_BASE)/$(TOP_RESULTS)/5_1_grt.odb || \
	  { echo "no base global route in $(RTOP_PATHS_BASE): make top-global-route first"; exit 1; }
	$(call top_seed,$(RTOP_ROUTE_DIR),$(RTOP_PATHS_DIR)/reduced,5_1_grt.odb 5_1_grt.sdc)
	$(call rtop_run,$(RTOP_PATHS_DIR)/reduced,run RUN_SCRIPT=$(TOP_ROOT)/scripts/grt_paths.tcl \
	  RUN_LOG_NAME_STEM=grt_paths,,$(RTOP_LAYOUT_CORES))
	$(call top_seed,$(RTOP_PATHS_BASE),$(RTOP_PATHS_DIR)/base,5_1_grt.odb 5_1_grt.sdc)
	$(call top_run,$(RTOP_PATHS_DIR)/base,run RUN_SCRIPT=$(TOP_ROOT)/scripts/grt_paths.tcl RUN_LOG_NAME_STEM=grt_paths \
	  GRT_PATHS_ENDPOINTS=$(call rtop_paths_reports,$(RTOP_PATHS_DIR)/reduced)/endpoints.txt,,$(RTOP_LAYOUT_CORES))
	$(TOP_PYTHON) $(TOP_ROOT)/scripts/grt_paths.py reduced=$(call rtop_paths_reports,$(RTOP_PATHS_DIR)/reduced) \
	  base=$(call rtop_paths_reports,$(RTOP_PATHS_DIR)/base) > $(RTOP_PATHS_DIR)/grt_paths.txt
	cat $(RTOP_PATHS_DIR)/grt_paths.txt

# The route stage again from the clock tree database, in a folder of its
# own, with setup after each repair step and the global route length of the
# paths' nets. The endpoints are those of a grt_paths folder, by default the
# one that top-reduced-grt-paths writes for the route stage's database.
RTOP_TRACE_DIR   := $(RTOP_OUT)/trace-$(RTOP_ROUTE_KEY)
RTOP_TRACE_PATHS ?= $(call rtop_paths_reports,$(RTOP_PATHS_DIR)/reduced)

top-reduced-route-trace: $(RTOP_CTS_DIR)/cts.done | $(RTOP_HOOKS_DIR)/hooks.done
	test -s $(RTOP_TRACE_PATHS)/endpoints.txt || \
	  { echo "no endpoints in $(RTOP_TRACE_PATHS): make top-reduced-grt-paths first"; exit 1; }
	$(call top_seed,$(RTOP_CTS_DIR),$(RTOP_TRACE_DIR),4_cts.odb 4_cts.sdc)
	awk 'NR > 1 { print $$2 }' $(RTOP_TRACE_PATHS)/wire_length.txt > $(RTOP_TRACE_DIR)/trace_nets.txt
	export QT_QPA_PLATFORM=offscreen; $(call rtop_run,$(RTOP_TRACE_DIR),run OR_ARGS=-gui \
	  RUN_SCRIPT=$(TOP_ROOT)/scripts/route_trace.tcl RUN_LOG_NAME_STEM=5_1_grt \
	  TRACE_ENDPOINTS=$(RTOP_TRACE_PATHS)/endpoints.txt TRACE_NETS=$(RTOP_TRACE_DIR)/trace_nets.txt,,$(RTOP_LAYOUT_CORES))
	grep '^Trace' $(RTOP_TRACE_DIR)/logs/asap7/pessac_alp/base/5_1_grt.log

# ==============================================================================
# Top checks
# ==============================================================================

.PHONY: top-reduced-floorplan-check top-reduced-final-check top-reduced-views-selftest
top-reduced-floorplan-check: top-reduced-floorplan
	$(TOP_CHECK_FLOORPLAN) $(RTOP_FLOORPLAN_DIR)/$(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG)

top-reduced-final-check: top-reduced-final
	$(TOP_CHECK_BLOCK) $(RTOP_FINAL_DIR)/$(TOP_RESULTS)/6_final.odb $(TOP_CONFIG) $(RPART_OUT)/final.odb

# The views check must stop on ideal clocks and on a missing arrival, and
# pass the views the top runs on
RTOP_VIEWS_CASES := $(RTOP_OUT)/views-selftest
top-reduced-views-selftest:
	rm -rf $(RTOP_VIEWS_CASES) && mkdir -p $(RTOP_VIEWS_CASES)/ideal $(RTOP_VIEWS_CASES)/missing
	echo 0.0 > $(RTOP_VIEWS_CASES)/ideal/alp_part_slow.arrival
	echo 0.0 > $(RTOP_VIEWS_CASES)/ideal/alp_part_fast.arrival
	echo 166.1 > $(RTOP_VIEWS_CASES)/missing/alp_part_slow.arrival
	for case in ideal missing; do \
	  if ( $(call rtop_tree_views,$(RTOP_VIEWS_CASES)/$$case) ); then echo "views check passed $$case views"; exit 1; fi; \
	done
	$(call rtop_tree_views,$(RTOP_PART_VIEWS))

# ==============================================================================
# Checks of both outlines and hand-off of the reduced one
# ==============================================================================

# The base targets, pointed at the reduced outline's layouts, each with its
# own output folder
RTOP_FINAL_RESULTS := $(RTOP_OUT)/final/$(TOP_RESULTS)

.PHONY: part-pins-reduced top-pins-reduced flat-timing-reduced netlist-sims-reduced
.PHONY: part-handoff-reduced top-handoff-reduced

part-pins-reduced: part-reduced-final
	$(MAKE) --no-print-directory part-pins PINS_PART_REDUCED=$(RPART_OUT)/final.odb

top-pins-reduced: top-reduced-final top-final
	$(MAKE) --no-print-directory top-pins PINS_TOP_REDUCED=$(RTOP_FINAL_RESULTS)/6_final.odb

flat-timing-reduced: top-reduced-final
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(REDUCED_OUT)/flat \
	  FLAT_PART_VERILOG=$(RPART_FINAL_DIR)/$(PART_RESULTS)/6_final.v FLAT_PART_SPEF=$(RPART_OUT)/final.spef \
	  FLAT_PART_VIEWS=$(RPART_OUT)/views \
	  FLAT_TOP_VERILOG=$(RTOP_FINAL_RESULTS)/6_final.v FLAT_TOP_SPEF=$(RTOP_FINAL_RESULTS)/6_final.spef

netlist-sims-reduced: top-reduced-final
	$(MAKE) --no-print-directory netlist-sims NETLIST_OUT=$(REDUCED_OUT)/netlist \
	  NETLIST_PART_ODB=$(RPART_OUT)/final.odb NETLIST_TOP_ODB=$(RTOP_FINAL_RESULTS)/6_final.odb

part-handoff-reduced: part-reduced-final
	$(MAKE) --no-print-directory part-handoff HANDOFF_OUTLINE=reduced \
	  HANDOFF_PART_ODB=$(RPART_OUT)/final.odb HANDOFF_PART_SPEF=$(RPART_OUT)/final.spef \
	  HANDOFF_PART_GDS=$(RPART_OUT)/final.gds

top-handoff-reduced: top-reduced-final part-handoff-reduced
	$(MAKE) --no-print-directory top-handoff HANDOFF_OUTLINE=reduced \
	  HANDOFF_TOP_ODB=$(RTOP_FINAL_RESULTS)/6_final.odb HANDOFF_TOP_SPEF=$(RTOP_FINAL_RESULTS)/6_final.spef \
	  HANDOFF_TOP_GDS=$(RTOP_FINAL_RESULTS)/6_final.gds
