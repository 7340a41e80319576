# Old and new unit side by side on one random stream
#
#   make compare-ch_vsb [COMPARE_SEED=1] [COMPARE_BASE=d379951]
#
# The harness tests/compare/UNIT_compare.sv instantiates the unit twice:
# UNIT from the work tree and UNIT_old from COMPARE_BASE, whose modules all
# get the suffix _old. It feeds both the same random inputs at the closest
# spacing that the unit can see, compares their valid-qualified outputs in
# content and order, and ends with COMPARE PASS or COMPARE FAIL.
# make compare-check-UNIT must fail: the harness then runs with +fault,
# which each harness turns into one corrupted new-unit output word.

COMPARE_GOAL := $(.DEFAULT_GOAL)

COMPARE_BASE ?= d379951
COMPARE_SEED ?= 1
# plusargs of the harness for one run, such as +reads_only
COMPARE_ARGS ?=
COMPARE_DIR  := $(B)/compare
COMPARE_RTL  := $(sort $(wildcard rtl/common/*.sv rtl/channel/*.sv rtl/top/*.sv))
COMPARE_UNITS := $(patsubst tests/compare/%_compare.sv,%,$(wildcard tests/compare/*_compare.sv))

.PHONY: compare $(addprefix compare-,$(COMPARE_UNITS)) $(addprefix compare-check-,$(COMPARE_UNITS))

compare: $(addprefix compare-,$(COMPARE_UNITS))

# $(1) unit, $(2) extra plusargs, $(3) log stem
define compare_run
	@rm -rf $(COMPARE_DIR)/$(1)/$(3); mkdir -p $(COMPARE_DIR)/$(1)/$(3)/old
	@git archive $(COMPARE_BASE) rtl | tar -x -C $(COMPARE_DIR)/$(1)/$(3)/old
	@names=$$$$(cat $(COMPARE_DIR)/$(1)/$(3)/old/rtl/*/*.sv | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u | paste -sd'|'); \
	  cat $(COMPARE_DIR)/$(1)/$(3)/old/rtl/*/*.sv | sed -E "s/\b($$$$names)\b/\1_old/g" > $(COMPARE_DIR)/$(1)/$(3)/old.sv
	@{ for f in $(COMPARE_RTL) $(COMPARE_DIR)/$(1)/$(3)/old.sv $(BENCH_MODELS) tests/compare/$(1)_compare.sv; do echo $$$$f; done; } \
	  > $(COMPARE_DIR)/$(1)/$(3)/files.f
	@echo "== compare $(1) against $(COMPARE_BASE), seed $(COMPARE_SEED)$(if $(2), with $(2)) (log $(COMPARE_DIR)/$(1)/$(3).log)"
	@$(call rtl_sim,$(1)_compare,$(COMPARE_DIR)/$(1)/$(3)/files.f,$(COMPARE_SEED),$(2)) \
	  > $(COMPARE_DIR)/$(1)/$(3).log 2>&1; echo $$$$? > $(COMPARE_DIR)/$(1)/$(3).status
endef

define compare_rules
compare-$(1):
	$(call compare_run,$(1),$(COMPARE_ARGS),run)
	@tail -1 $(COMPARE_DIR)/$(1)/run.log
	@test "$$$$(cat $(COMPARE_DIR)/$(1)/run.status)" = 0 && tail -1 $(COMPARE_DIR)/$(1)/run.log | grep -q '^COMPARE PASS' \
	  || { echo "FAIL compare-$(1)"; exit 1; }

compare-check-$(1):
	$(call compare_run,$(1),+fault,fault)
	@tail -1 $(COMPARE_DIR)/$(1)/fault.log
	@! grep -q '^COMPARE PASS' $(COMPARE_DIR)/$(1)/fault.log && grep -q 'COMPARE FAIL' $(COMPARE_DIR)/$(1)/fault.log \
	  || { echo "FAIL compare-check-$(1): the corrupted run was not caught"; exit 1; }
endef
$(foreach u,$(COMPARE_UNITS),$(eval $(call compare_rules,$(u))))

.DEFAULT_GOAL := $(COMPARE_GOAL)
