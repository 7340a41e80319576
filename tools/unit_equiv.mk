# Equivalence of one RTL unit against the same unit of an earlier commit
# (gatesyn writes the old unit's reference and the new unit's netlist;
# eqcheck compares them from a reset).
#
#   make unit-equiv UNIT=ch_vsb [UNIT_PARAMS="DENSE_TAPS=16"] [UNIT_BASE=d379951]
#   make unit-equiv-check UNIT=ch_vsb      must fail: one gate of the new netlist changed
#
# The old sources come from `git archive UNIT_BASE rtl`. The netlist keeps
# registers as written (policy keep, same polarity), as the level's
# synthesis does. Both designs start from UNIT_RESET held for two cycles;
# registers may move, merge or go (mode reset, registers free). Only exit 0
# passes; 2 (no answer within UNIT_BUDGET seconds) is recorded as undecided.

UNIT_EQUIV_GOAL := $(.DEFAULT_GOAL)

UNIT          ?=
UNIT_BASE     ?= d379951
UNIT_PARAMS   ?=
UNIT_CLOCK    ?= clk
UNIT_RESET    ?= rst_n=0
UNIT_BUDGET   ?= 1200
UNIT_HOLD     ?=
UNIT_DIR       = $(B)/unit_equiv/$(UNIT)$(if $(UNIT_TAG),_$(UNIT_TAG))
UNIT_SOURCES  := $(sort $(wildcard rtl/common/*.sv rtl/channel/*.sv rtl/top/*.sv))
# slow standard cells first (they set the units), then the kit's SRAMs
UNIT_LIBS      = $$(cat $(UNIT_DIR)/libs.f)
UNIT_LIB_ARGS  = $$(sed 's/^/--lib /' $(UNIT_DIR)/libs.f)

.PHONY: unit-equiv unit-equiv-check

define unit_job
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['$(1)', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(UNIT)'"; echo "verilog_design2_top: '$(UNIT)'"; \
	   echo "liberty_files: [$$(for l in $(UNIT_LIBS); do printf "'%s', " $$l; done | sed 's/, $$//')]"; \
	   echo "mode: reset"; echo "golden_x: free"; echo "coarse_cells: true"; \
	   echo "clock: ['$(UNIT_CLOCK)']"; \
	   echo "reset: {$(subst =,: ,$(UNIT_RESET))}"; echo "reset_cycles: 2"; \
	   $(if $(UNIT_HOLD),echo "constants: {$(subst =,: ,$(UNIT_HOLD))}";) \
	   echo "report_json: '$(2).json'"; echo "log_file: '$(2)_detail.log'"; \
	   echo "threads: $(or $(THREADS),4)"; echo "budget_wall_s: $(UNIT_BUDGET)"; } > $(UNIT_DIR)/$(2).yaml
endef

unit-equiv:
	@test -n "$(UNIT)" || { echo "FAIL give UNIT=module"; exit 1; }
	@test -s $(B)/tech/tech.tcl || { echo "FAIL missing $(B)/tech/tech.tcl (make tech)"; exit 1; }
	@rm -rf $(UNIT_DIR); mkdir -p $(UNIT_DIR)/old $(UNIT_DIR)/in
	@git archive $(UNIT_BASE) rtl | tar -x -C $(UNIT_DIR)/old
	@{ sed -n 's/^set ::tech::sc_lib(slow) {\(.*\)}$$/\1/p' $(B)/tech/tech.tcl; \
	   sed -n 's/^set ::tech::macro([A-Za-z0-9_]*,slow) {\(.*\)}$$/\1/p' $(B)/tech/tech.tcl; } > $(UNIT_DIR)/libs.f
	@test $$(wc -l < $(UNIT_DIR)/libs.f) -ge 3 || { echo "FAIL no libraries in $(B)/tech/tech.tcl"; exit 1; }
	@echo "== unit equivalence $(UNIT): $(UNIT_BASE) against the work tree (log $(UNIT_DIR)/equiv.log)"
	@$(SYNTH) ref --top $(UNIT) $(addprefix -G ,$(UNIT_PARAMS)) $(UNIT_LIB_ARGS) \
	  -o $(UNIT_DIR)/in/ref.v --findings $(UNIT_DIR)/in/findings.txt \
	  $$(cd $(UNIT_DIR)/old && ls rtl/common/*.sv rtl/channel/*.sv rtl/top/*.sv | sed 's|^|$(UNIT_DIR)/old/|') \
	  > $(UNIT_DIR)/ref.log 2>&1 || { tail -20 $(UNIT_DIR)/ref.log; exit 1; }
	@$(SYNTH) --top $(UNIT) $(addprefix -G ,$(UNIT_PARAMS)) $(UNIT_LIB_ARGS) \
	  --same-polarity --registers keep --threads $(or $(THREADS),4) \
	  -o $(UNIT_DIR)/in/net.v $(UNIT_SOURCES) > $(UNIT_DIR)/synth.log 2>&1 || { tail -20 $(UNIT_DIR)/synth.log; exit 1; }
	$(call unit_job,in/net.v,equiv)
	@cd $$(realpath $(UNIT_DIR)) || exit 1; $(EQUIV) --config equiv.yaml > equiv.log 2>&1; rc=$$?; echo $$rc > status; \
	  grep -o 'Verdict: .*' equiv.log || tail -5 equiv.log; \
	  case $$rc in 0) echo "PASS $(UNIT) equivalent to $(UNIT_BASE)";; 2) echo "UNDECIDED $(UNIT): no answer within $(UNIT_BUDGET) s";; \
	    *) echo "FAIL $(UNIT): exit $$rc";; esac; exit $$rc

unit-equiv-check: unit-equiv
	@echo "== unit equivalence $(UNIT) must fail on a changed gate (log $(UNIT_DIR)/fault.log)"
	@python3 tools/equiv.py netlist --netlist $(UNIT_DIR)/in/net.v --top $(UNIT) --fault --out $(UNIT_DIR)/fault/net.v
	$(call unit_job,fault/net.v,fault)
	@cd $$(realpath $(UNIT_DIR)) || exit 1; $(EQUIV) --config fault.yaml > fault.log 2>&1; rc=$$?; \
	  grep -o 'Verdict: .*' fault.log || tail -5 fault.log; \
	  test $$rc -eq 1 || { echo "FAIL the changed netlist gave exit $$rc, not 1"; exit 1; }

.DEFAULT_GOAL := $(UNIT_EQUIV_GOAL)
