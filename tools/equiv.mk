# Equivalence of each level's last netlist against its RTL (eqcheck)

# the including Makefile keeps its own default goal
EQUIV_GOAL := $(.DEFAULT_GOAL)

EQUIV_LEVELS  := $(LEVELS)
EQUIV_STAGE   ?= final
EQUIV_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
EQUIV_BUDGET  ?= 600
EQUIV_TOOL    := python3 tools/equiv.py
equiv_design   = $(firstword $(wildcard designs/$(1).json) design.json)

# The chains are stitched after synthesis, so the scan outputs leave the
# comparison and scan_en is held low. test_mode stays free.
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_HOLD         := scan_en=0
# a reset that both designs start from (PORT=VALUE), where a level needs one
EQUIV_RESET        ?=

.PHONY: equiv equiv-check $(addprefix equiv-,$(EQUIV_LEVELS)) $(addprefix equiv-check-,$(EQUIV_LEVELS))

equiv: $(addprefix equiv-,$(EQUIV_LEVELS))
equiv-check: $(addprefix equiv-check-,$(EQUIV_LEVELS))

# $(1) level, $(2) netlist copy in the run folder, $(3) job name
define equiv_job
	@$(EQUIV_TOOL) job --design $(call equiv_design,$(1)) --tech $(B)/tech/tech.tcl --top $(1) \
	  --partitions $(PARTITIONS_$(1)) --golden in/ref.v --boxes in/ref.v.boxes --candidate $(2) \
	  --hold $(EQUIV_HOLD) $(if $(EQUIV_RESET),--reset $(EQUIV_RESET)) --name $(3) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) \
	  --libs $(B)/$(1)/equiv/in/libs.f --out $(B)/$(1)/equiv/$(3).yaml
endef

# ---- the proof: only exit 0 passes
$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%:
	@echo "== equivalence $* (log $(B)/$*/equiv/equiv.log)"
	@for file in $(B)/$*/$(EQUIV_STAGE).v $(B)/tech/tech.tcl $(FILES_$*); do \
	  test -s $$file || { echo "FAIL missing $$file"; exit 1; }; \
	done
	@rm -rf $(B)/$*/equiv; mkdir -p $(B)/$*/equiv/in
	@$(EQUIV_TOOL) netlist --netlist $(B)/$*/$(EQUIV_STAGE).v --top $* --drop-output $(EQUIV_SCAN_OUTPUTS) \
	  --out $(B)/$*/equiv/in/net.v
	$(call equiv_job,$*,in/net.v,equiv)
	@$(SYNTH) ref --top $* $$(sed 's/^/--lib /' $(B)/$*/equiv/in/libs.f) $(addprefix --blackbox ,$(PARTITIONS_$*)) \
	  --remove-port $(EQUIV_SCAN_OUTPUTS) -o $(B)/$*/equiv/in/ref.v --findings $(B)/$*/equiv/in/findings.txt \
	  --threads $(EQUIV_THREADS) $(FILES_$*) > $(B)/$*/equiv/ref.log 2>&1 || { tail -20 $(B)/$*/equiv/ref.log; exit 1; }
	@test -s $(B)/$*/equiv/in/ref.v || { echo "FAIL no reference written"; exit 1; }
# eqcheck refuses a path through a symbolic link, and build/ is one
	$(call timed,$(B)/$*/equiv/equiv.time,(cd $$(realpath $(B)/$*/equiv) || exit 1; \
	  $(EQUIV) --config equiv.yaml > equiv.log 2>&1; status=$$?; echo $$status > status; \
	  grep -o 'Verdict: .*' equiv.log || tail -5 equiv.log; exit $$status))

# ---- seen failing: one NAND gate of a copy made a NOR must give exit 1
$(addprefix equiv-check-,$(EQUIV_LEVELS)): equiv-check-%: equiv-%
	@echo "== equivalence $* must fail on a changed gate (log $(B)/$*/equiv/fault.log)"
	@$(EQUIV_TOOL) netlist --netlist $(B)/$*/$(EQUIV_STAGE).v --top $* --drop-output $(EQUIV_SCAN_OUTPUTS) --fault \
	  --out $(B)/$*/equiv/fault/net.v
	$(call equiv_job,$*,fault/net.v,fault)
	@cd $$(realpath $(B)/$*/equiv) || exit 1; $(EQUIV) --config fault.yaml > fault.log 2>&1; \
	  rc=$$?; echo $$rc > fault.status; grep -o 'Verdict: .*' fault.log || tail -5 fault.log; \
	  test $$rc -eq 1 || { echo "FAIL the changed netlist gave exit $$rc, not 1 (not equivalent)"; exit 1; }

.DEFAULT_GOAL := $(EQUIV_GOAL)
