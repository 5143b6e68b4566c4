# ==============================================================================
# flat.mk
# Flat timing of both levels and its self-test
# ==============================================================================

BUILD ?= build

FLAT_OUT         ?= $(BUILD)/flat
FLAT_THREADS     ?= 4
FLAT_COPIES      ?= 8
FLAT_CORNERS     ?= slow fast
FLAT_MODES       ?= func shift

# Loaded drivers without parasitics that pass. One net missing from the
# partition's SPEF shows once in each copy.
FLAT_UNANNOTATED ?= 8

# The partition's final stage folder of the present sources, and the top's
# final link, as part-final, part-views and top-final leave them
FLAT_PART_VERILOG ?= $(PART_FINAL_DIR)/$(PART_RESULTS)/6_final.v
FLAT_PART_SPEF    ?= $(PART_FINAL_DIR)/$(PART_RESULTS)/6_final.spef
FLAT_PART_SDC     ?= constraints/alp_part.sdc
FLAT_PART_VIEWS   ?= $(BUILD)/alp_part/views
FLAT_TOP_VERILOG  ?= $(BUILD)/pessac_alp/final/$(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF     ?= $(BUILD)/pessac_alp/final/$(TOP_RESULTS)/6_final.spef
FLAT_TOP_SDC      ?= constraints/pessac_alp.sdc

FLAT_DRIVER = python3 scripts/flat_timing.py --threads $(FLAT_THREADS) --unannotated $(FLAT_UNANNOTATED)

.PHONY: flat-timing flat-timing-selftest

# ==============================================================================
# Flat timing
# ==============================================================================

# Reads the finished levels and builds nothing
flat-timing:
	$(FLAT_DRIVER) --out $(FLAT_OUT) --copies $(FLAT_COPIES) \
	  --corners $(FLAT_CORNERS) --modes $(FLAT_MODES) \
	  --top-verilog $(FLAT_TOP_VERILOG) --top-spef $(FLAT_TOP_SPEF) --top-sdc $(FLAT_TOP_SDC) \
	  --part-verilog $(FLAT_PART_VERILOG) --part-spef $(FLAT_PART_SPEF) --part-sdc $(FLAT_PART_SDC) \
	  --part-views $(FLAT_PART_VIEWS)

# ==============================================================================
# Self-test
# ==============================================================================

# A top with two partition copies. The run must pass on the good files and
# fail on each bad one.
FLAT_CASES    := tests/cases/flat_timing
FLAT_SELFTEST := $(FLAT_OUT)/selftest
FLAT_CASE = $(FLAT_DRIVER) --copies 2 \
  --top-verilog $(FLAT_CASES)/top.v --top-spef $(FLAT_CASES)/top.spef --top-sdc $(FLAT_CASES)/top.sdc \
  --part-verilog $(FLAT_CASES)/part.v --part-sdc $(FLAT_CASES)/part.sdc --part-views $(FLAT_SELFTEST)/views

flat-timing-selftest:
	rm -rf $(FLAT_SELFTEST)
	mkdir -p $(FLAT_SELFTEST)/views $(FLAT_SELFTEST)/no_hold $(FLAT_SELFTEST)/no_budgets \
	  $(FLAT_SELFTEST)/no_arrival
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_VIEW_OUT=$(FLAT_SELFTEST)/views \
	    sta -no_splash -no_init -threads 1 -exit $(FLAT_CASES)/views.tcl > $(FLAT_SELFTEST)/views/$$corner.log 2>&1 \
	    || { tail -5 $(FLAT_SELFTEST)/views/$$corner.log; exit 1; }; \
	done
	$(FLAT_CASE) --part-spef $(FLAT_CASES)/part.spef --out $(FLAT_SELFTEST)/good
	$(FLAT_CASE) --part-spef $(FLAT_CASES)/garbled.spef --out $(FLAT_SELFTEST)/garbled \
	  --corners slow --modes func --expect-fail "syntax error"
	$(FLAT_CASE) --part-spef $(FLAT_CASES)/sparse.spef --out $(FLAT_SELFTEST)/sparse \
	  --corners slow --modes func --expect-fail "without parasitics"
	cp $(FLAT_SELFTEST)/good/*_slow_func.rpt* $(FLAT_SELFTEST)/no_hold/
	cp $(FLAT_CASES)/no_hold.rpt $(FLAT_SELFTEST)/no_hold/flat_slow_func.rpt
	$(FLAT_CASE) --part-spef $(FLAT_CASES)/part.spef --out $(FLAT_SELFTEST)/no_hold \
	  --corners slow --modes func --reuse --expect-fail "no hold section"
	cp $(FLAT_SELFTEST)/good/*_fast_func.rpt* $(FLAT_SELFTEST)/no_budgets/
	grep -v '^budget\|^reference' $(FLAT_SELFTEST)/good/flat_fast_func.rpt > $(FLAT_SELFTEST)/no_budgets/flat_fast_func.rpt
	$(FLAT_CASE) --part-spef $(FLAT_CASES)/part.spef --out $(FLAT_SELFTEST)/no_budgets \
	  --corners fast --modes func --reuse --expect-fail "no budgets section"
	cp $(FLAT_SELFTEST)/good/*_fast_func.rpt* $(FLAT_SELFTEST)/no_arrival/
	sed 's/^\(budget .* u_part1 .*\) untimed 0 arrival .*/\1 untimed 1 arrival none/' \
	  $(FLAT_SELFTEST)/good/flat_fast_func.rpt > $(FLAT_SELFTEST)/no_arrival/flat_fast_func.rpt
	$(FLAT_CASE) --part-spef $(FLAT_CASES)/part.spef --out $(FLAT_SELFTEST)/no_arrival \
	  --corners fast --modes func --reuse --expect-fail "no timed arrival"
	$(FLAT_CASE) --part-spef $(FLAT_CASES)/part.spef --part-sdc $(FLAT_CASES)/over_budget.sdc \
	  --out $(FLAT_SELFTEST)/over_budget --corners fast --modes func --expect-fail "budget not honoured"
	$(FLAT_CASE) --part-spef $(FLAT_CASES)/part.spef --part-sdc $(FLAT_CASES)/unread_budget.sdc \
	  --out $(FLAT_SELFTEST)/unread_budget --corners fast --modes func --expect-fail "minimum input delay not read"
	$(FLAT_CASE) --part-spef $(FLAT_CASES)/part.spef --top-sdc $(FLAT_CASES)/unclocked.sdc \
	  --out $(FLAT_SELFTEST)/unclocked --corners slow --modes func --expect-fail "without a timed check"
	sed 's/: 1176.0}/: 60.0}/' $(FLAT_CASES)/top.sdc > $(FLAT_SELFTEST)/short_period.sdc
	$(FLAT_CASE) --part-spef $(FLAT_CASES)/part.spef --top-sdc $(FLAT_SELFTEST)/short_period.sdc \
	  --out $(FLAT_SELFTEST)/short_period --corners slow --modes func --expect-fail "negative slack flat"
	$(FLAT_CASE) --part-spef $(FLAT_CASES)/part.spef --out $(FLAT_SELFTEST)/pin_slew \
	  --corners slow --modes func --pin-slew 1 --expect-fail "partition input transition"
