# Gate-level simulation of the netlists in the simulator, four states, no timing
#
#   make gates             scan shift through every chain, and the reset check, of both levels
#   make gates-scan        scan shift only (gates-scan-channel, gates-scan-top)
#   make gates-reset       reset check only (gates-reset-channel, gates-reset-top)
#   make gates-check       both checks must fail on a broken copy of each netlist
#
# GATES_STAGE picks the netlist, build/LEVEL/GATES_STAGE.v (default final).
# Logs are in build/gates/GATES_STAGE/<run>/.

# the including Makefile keeps its own default goal
GATES_GOAL := $(.DEFAULT_GOAL)

GATES_STAGE           ?= final
GATES_PARTITION_STAGE ?= $(GATES_STAGE)
GATES_BUILD           ?= $(or $(B),build)
GATES_DIR             ?= $(GATES_BUILD)/gates/$(GATES_STAGE)
GATES_TIMEOUT         ?= 120
GATES_KIT             := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATES_TOOL            := python3 tests/gates/gates.py

GATES_CHANNEL       := $(GATES_BUILD)/atvd_channel
GATES_TOP           := $(GATES_BUILD)/mapocho_atvd
GATES_CHANNEL_V     := $(GATES_CHANNEL)/$(GATES_STAGE).v
GATES_PARTITION_V   := $(GATES_CHANNEL)/$(GATES_PARTITION_STAGE).v
GATES_TOP_V         := $(GATES_TOP)/$(GATES_STAGE).v

GATES_CELLS  := $(GATES_DIR)/sg13g2_stdcell.v
GATES_MODELS := $(GATES_CELLS) $(GATES_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(GATES_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(GATES_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(GATES_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(GATES_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Faults of the failing runs: the scan input of the middle flop of one chain
# tied low, and the reset of a register that holds its value tied high
GATES_BREAK_CHANNEL ?= 1
GATES_BREAK_TOP     ?= 9
GATES_TIE_CHANNEL   ?= u_resampler.fill[[]0]*
GATES_TIE_TOP       ?= u_regport.reg_ack_q*
GATES_TIE_CHANNEL_OUTPUT ?= vid_valid
GATES_TIE_TOP_OUTPUT     ?= reg_ack

.PHONY: gates gates-scan gates-reset gates-check gates-scan-channel gates-scan-top \
        gates-reset-channel gates-reset-top gates-scan-check gates-reset-check gates-models

gates: gates-scan gates-reset
gates-scan: gates-scan-channel gates-scan-top
gates-reset: gates-reset-channel gates-reset-top
gates-check: gates-scan-check gates-reset-check

# Flop and latch outputs get a small delay in a copy of the kit's models
gates-models:
	@$(GATES_TOOL) models --cells $(GATES_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v --out $(GATES_CELLS)

# $(1) run folder, $(2) testbench, $(3) netlists, $(4) plusargs file or nothing,
# $(5) verdict options. A missing file, an exit status other than 0, a timeout
# or a line the verdict cannot read fails the run.
define gates_run
	$(if $(value gate_sim),,$(error gate_sim, the simulator's command, is not defined))
	@rm -rf $(1); mkdir -p $(1)
	@for file in $(3) $(4) $(GATES_MODELS); do \
	  test -s $$file || { echo "FAIL missing $$file"; exit 1; }; \
	done
	@timeout $(GATES_TIMEOUT) $(call gate_sim,$(2),tests/gates/$(2).sv tests/gates/scan_shift.sv $(3) $(GATES_MODELS) \
	  $(if $(4),$$(cat $(4)))) > $(1)/run.log 2>&1; echo $$? > $(1)/status
	@$(GATES_TOOL) verdict --log $(1)/run.log --status $(1)/status $(if $(4),--lengths $(4)) $(5) \
	  || { echo "log: $(1)/run.log"; exit 1; }
endef

gates-scan-channel: gates-models
	@echo "== scan shift, atvd_channel $(GATES_STAGE)"
	@$(GATES_TOOL) lengths --chains $(GATES_CHANNEL)/scan_chains.txt --netlist $(GATES_CHANNEL_V) \
	  --own 0,1 --out $(GATES_DIR)/channel_lengths.args
	$(call gates_run,$(GATES_DIR)/channel_scan,channel_scan_tb,$(GATES_CHANNEL_V),$(GATES_DIR)/channel_lengths.args)

gates-scan-top: gates-models
	@echo "== scan shift, mapocho_atvd $(GATES_STAGE) with atvd_channel $(GATES_PARTITION_STAGE)"
	@$(GATES_TOOL) lengths --chains $(GATES_TOP)/scan_chains.txt --netlist $(GATES_TOP_V) --own 8,9 \
	  --partition-chains $(GATES_CHANNEL)/scan_chains.txt --partition-netlist $(GATES_PARTITION_V) \
	  --partitions 4 --out $(GATES_DIR)/top_lengths.args
	$(call gates_run,$(GATES_DIR)/top_scan,top_scan_tb,$(GATES_TOP_V) $(GATES_PARTITION_V),$(GATES_DIR)/top_lengths.args)

gates-reset-channel: gates-models
	@echo "== reset from unknown, atvd_channel $(GATES_STAGE)"
	$(call gates_run,$(GATES_DIR)/channel_reset,channel_reset_tb,$(GATES_CHANNEL_V),)

gates-reset-top: gates-models
	@echo "== reset from unknown, mapocho_atvd $(GATES_STAGE) with atvd_channel $(GATES_PARTITION_STAGE)"
	$(call gates_run,$(GATES_DIR)/top_reset,top_reset_tb,$(GATES_TOP_V) $(GATES_PARTITION_V),)

# ---- each check seen failing on a faulty copy
gates-scan-check: gates-scan-channel gates-scan-top
	@echo "== scan shift must fail on a broken chain"
	@$(GATES_TOOL) break --netlist $(GATES_CHANNEL_V) --chains $(GATES_CHANNEL)/scan_chains.txt \
	  --chain $(GATES_BREAK_CHANNEL) --out $(GATES_DIR)/faults/channel_break.v
	$(call gates_run,$(GATES_DIR)/channel_scan_break,channel_scan_tb,$(GATES_DIR)/faults/channel_break.v,\
	  $(GATES_DIR)/channel_lengths.args,--expect-broken $(GATES_BREAK_CHANNEL))
	@$(GATES_TOOL) break --netlist $(GATES_TOP_V) --chains $(GATES_TOP)/scan_chains.txt \
	  --chain $(GATES_BREAK_TOP) --out $(GATES_DIR)/faults/top_break.v
	$(call gates_run,$(GATES_DIR)/top_scan_break,top_scan_tb,$(GATES_DIR)/faults/top_break.v $(GATES_PARTITION_V),\
	  $(GATES_DIR)/top_lengths.args,--expect-broken $(GATES_BREAK_TOP))

gates-reset-check: gates-reset-channel gates-reset-top
	@echo "== reset check must fail on a register left out of reset"
	@$(GATES_TOOL) tie-reset --netlist $(GATES_CHANNEL_V) --instance '$(GATES_TIE_CHANNEL)' \
	  --out $(GATES_DIR)/faults/channel_tie.v
	$(call gates_run,$(GATES_DIR)/channel_reset_tie,channel_reset_tb,$(GATES_DIR)/faults/channel_tie.v,,\
	  --expect-unknown $(GATES_TIE_CHANNEL_OUTPUT))
	@$(GATES_TOOL) tie-reset --netlist $(GATES_TOP_V) --instance '$(GATES_TIE_TOP)' \
	  --out $(GATES_DIR)/faults/top_tie.v
	$(call gates_run,$(GATES_DIR)/top_reset_tie,top_reset_tb,$(GATES_DIR)/faults/top_tie.v $(GATES_PARTITION_V),,\
	  --expect-unknown $(GATES_TIE_TOP_OUTPUT))

.DEFAULT_GOAL := $(GATES_GOAL)
