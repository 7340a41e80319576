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
# the changed gate of equiv-check is the first NAND after so many
# (EQUIV_FAULT_SKIP_LEVEL); the run prints each NAND passed over with the
# pins it drives. At the top of release 3.0 the first NAND (_16039_) made
# the scan enable (SCE) of the register port's two clk_reg clock gates,
# u_hold_gate and u_reg_read_gate. As a NOR it opened them in other cycles,
# which changes no register, since each gated register keeps its own load
# condition, so the proof found that copy equivalent; the third gave exit 1.
# In release 4.0's netlist each of the first six NANDs, changed, leaves the
# proof without an answer (exit 2: from the free start it finds no run that
# parts the designs, and from the resets, tried on the third, none within
# its budget), and the eleventh gives exit 1.
EQUIV_FAULT_SKIP_mapocho_atvd ?= 10
# a reset that both designs start from (PORT=VALUE), where a level needs one
EQUIV_RESET        ?=

.PHONY: equiv equiv-check $(addprefix equiv-,$(EQUIV_LEVELS)) $(addprefix equiv-check-,$(EQUIV_LEVELS))

equiv: $(addprefix equiv-,$(EQUIV_LEVELS))
equiv-check: $(addprefix equiv-check-,$(EQUIV_LEVELS))

# The proof goes in two steps, each of which must end with exit 0: the RTL
# against synthesis's netlist, guided by synthesis's inner stages (stages/),
# then that netlist against the final one. In one step the partition's
# constant-weight products (u_vsb.accumulator) stayed undecided after 2,700 s;
# with the stages the first step takes seconds.

# $(1) level, $(2) golden, $(3) candidate, $(4) job name, $(5) hints
define equiv_job
	@$(EQUIV_TOOL) job --design $(call equiv_design,$(1)) --tech $(B)/tech/tech.tcl --top $(1) \
	  --partitions $(PARTITIONS_$(1)) --golden $(2) --boxes in/ref.v.boxes --candidate $(3) \
	  --hold $(EQUIV_HOLD) $(if $(EQUIV_RESET),--reset $(EQUIV_RESET)) --name $(4) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) \
	  $(if $(5),--hints $(5)) --libs $(B)/$(1)/equiv/in/libs.f --out $(B)/$(1)/equiv/$(4).yaml
endef

# $(1) level, $(2) job name: run it in the real folder, keep its exit status
define equiv_run
	cd $$(realpath $(B)/$(1)/equiv) || exit 1; \
	  $(EQUIV) --config $(2).yaml > $(2).log 2>&1; status=$$?; echo $$status > $(2).status; \
	  grep -o 'Verdict: .*' $(2).log || tail -5 $(2).log; exit $$status
endef

# ---- the proof: only exit 0 passes
$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%:
	@echo "== equivalence $* (logs $(B)/$*/equiv/rtl.log, equiv.log)"
	@for file in $(B)/$*/$(EQUIV_STAGE).v $(B)/$*/synth.v $(B)/$*/stages/ladder.txt $(B)/tech/tech.tcl $(FILES_$*); do \
	  test -s $$file || { echo "FAIL missing $$file"; exit 1; }; \
	done
	@rm -rf $(B)/$*/equiv; mkdir -p $(B)/$*/equiv/in
	@$(EQUIV_TOOL) netlist --netlist $(B)/$*/$(EQUIV_STAGE).v --top $* --drop-output $(EQUIV_SCAN_OUTPUTS) \
	  --out $(B)/$*/equiv/in/net.v
	@$(EQUIV_TOOL) netlist --netlist $(B)/$*/synth.v --top $* --drop-output $(EQUIV_SCAN_OUTPUTS) \
	  --out $(B)/$*/equiv/in/synth.v
	@cp -r $(B)/$*/stages $(B)/$*/equiv/in/stages
	$(call equiv_job,$*,in/ref.v,in/synth.v,rtl,in/stages)
	$(call equiv_job,$*,in/synth.v,in/net.v,equiv)
	@$(SYNTH) ref --top $* $$(sed 's/^/--lib /' $(B)/$*/equiv/in/libs.f) $(addprefix --blackbox ,$(PARTITIONS_$*)) \
	  --remove-port $(EQUIV_SCAN_OUTPUTS) -o $(B)/$*/equiv/in/ref.v --findings $(B)/$*/equiv/in/findings.txt \
	  --threads $(EQUIV_THREADS) $(FILES_$*) > $(B)/$*/equiv/ref.log 2>&1 || { tail -20 $(B)/$*/equiv/ref.log; exit 1; }
	@test -s $(B)/$*/equiv/in/ref.v || { echo "FAIL no reference written"; exit 1; }
# eqcheck refuses a path through a symbolic link, and build/ is one
	$(call timed,$(B)/$*/equiv/rtl.time,($(call equiv_run,$*,rtl)))
	$(call timed,$(B)/$*/equiv/equiv.time,($(call equiv_run,$*,equiv)))

# ---- seen failing: one NAND gate of a copy of the final netlist made a NOR
# must give exit 1 against synthesis's netlist
$(addprefix equiv-check-,$(EQUIV_LEVELS)): equiv-check-%: equiv-%
	@echo "== equivalence $* must fail on a changed gate (log $(B)/$*/equiv/fault.log)"
	@$(EQUIV_TOOL) netlist --netlist $(B)/$*/$(EQUIV_STAGE).v --top $* --drop-output $(EQUIV_SCAN_OUTPUTS) --fault \
	  --fault-skip $(or $(EQUIV_FAULT_SKIP_$*),0) --out $(B)/$*/equiv/fault/net.v
	$(call equiv_job,$*,in/synth.v,fault/net.v,fault)
	@cd $$(realpath $(B)/$*/equiv) || exit 1; $(EQUIV) --config fault.yaml > fault.log 2>&1; \
	  rc=$$?; echo $$rc > fault.status; grep -o 'Verdict: .*' fault.log || tail -5 fault.log; \
	  test $$rc -eq 1 || { echo "FAIL the changed netlist gave exit $$rc, not 1 (not equivalent)"; exit 1; }

.DEFAULT_GOAL := $(EQUIV_GOAL)
