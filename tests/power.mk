# Power on bench runs, from the activity of the routed netlists
#
#   make paced-power                  paced and workload runs of the partition bench
#   make top-paced-power              the same runs of the top bench, the four
#                                     partitions' netlists in place
#   make paced-power-check            must fail on a cut-off netlist
#
# POWER_FROM is the build folder of both levels (default build). Figures go to
# build/power/RUN/figures.txt and build/power/top_RUN/figures.txt, and all of
# them to build/power/figures.txt and build/power/top_figures.txt.

# the including Makefile keeps its own default goal
POWER_GOAL := $(.DEFAULT_GOAL)

POWER_FROM     ?= $(or $(B),build)
POWER_NETLIST  ?= $(POWER_FROM)/atvd_channel/final.v
POWER_SPEF     ?= $(POWER_FROM)/signoff/atvd_channel/parasitics/typ_1p20V_25C.spef
POWER_TOP_NETLIST ?= $(POWER_FROM)/mapocho_atvd/final.v
POWER_TOP_SPEF ?= $(POWER_FROM)/signoff/mapocho_atvd/parasitics/typ_1p20V_25C.spef
POWER_ABSTRACT ?= $(POWER_FROM)/atvd_channel/abstract
POWER_DIR      ?= build/power
POWER_RUNS     ?= paced workload
POWER_PERIOD   ?= $(CORE_PERIOD)
POWER_TIMEOUT  ?= 3600
POWER_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The sign-off command's power figure reads the flow platform's copy of the
# typical library (revision 0.1.3). The kit's own (0.1.4) gives wider pin
# capacitance ranges and about 6% more switching power, so the estimate
# reads the same copy: on release 2.0's workload it then came within 0.04%.
POWER_LIB      ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_TOOL     := python3 scripts/paced_power.py

# what each level's constraints set at its ports
POWER_CHANNEL_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
POWER_CHANNEL_CLOCKS := clk_core $(POWER_PERIOD)
POWER_CHANNEL_LOADS  := 0.400 *
POWER_TOP_MACROS     := RM_IHPSG13_1P_512x32_c2_bm_bist
POWER_TOP_CLOCKS     := clk_core $(POWER_PERIOD) clk_reg 40.0
POWER_TOP_LOADS      := 0.020 {vid* reg_ack reg_rdata[*] reg_irq scan_out[*]} 0.050 {aud*}
POWER_CHANNELS       := 0 1 2 3

POWER_CELLS  := $(POWER_DIR)/sg13g2_stdcell.v
POWER_MODELS := $(POWER_CELLS) $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
POWER_STREAMS      := tb/stream_store.sv tb/stream_source.sv tb/stream_check.sv
POWER_BENCH_CHANNEL := $(POWER_STREAMS) tb/channel_bench.sv tb/atvd_channel_tb.sv
POWER_BENCH_TOP     := $(POWER_STREAMS) tb/mapocho_atvd_tb.sv

.PHONY: paced-power top-paced-power paced-power-check power-models

# Flop and latch outputs get the gate-level checks' small delay
power-models:
	@mkdir -p $(POWER_DIR)
	@python3 tests/gates/gates.py models --cells $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v --out $(POWER_CELLS)

# $(1) run folder, $(2) bench run, $(3) testbench top, $(4) bench files,
# $(5) netlists. The run must end in BENCH PASS and leave its SAIF.
define power_sim
	$(if $(value activity_sim),,$(error activity_sim, the simulator's command, is not defined))
	@rm -rf $(1); mkdir -p $(1)
	@for file in $(4) $(5) $(POWER_MODELS); do \
	  test -s $$file || { echo "FAIL missing $$file"; exit 1; }; \
	done
	@echo "== activity of $(2) (log $(1)/sim.log)"
	@start=$$(date +%s); \
	timeout $(POWER_TIMEOUT) $(call activity_sim,$(3),$(1)/run.saif,$(3).dut,\
	  $(4) $(5) $(POWER_MODELS) +test=$(2) +period_ns=$(POWER_PERIOD)) > $(1)/sim.log 2>&1; \
	status=$$?; echo "$$(( $$(date +%s) - start )) s" > $(1)/sim.time; \
	verdict=$$(grep -v -e '^FIGURE ' -e 'warning' $(1)/sim.log | grep -v '^ *$$' | tail -1); \
	if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q -e 'ERROR' -e 'BENCH FAIL' $(1)/sim.log; then \
	  echo "FAIL simulation of $(2): exit $$status, last line '$$verdict'"; exit 1; \
	fi; \
	test -s $(1)/run.saif || { echo "FAIL no activity from $(2)"; exit 1; }
endef

# $(1) run folder, $(2) report stem, $(3) name, $(4) design, $(5) netlist,
# $(6) SPEF, $(7) scope, $(8) macros, $(9) clocks, $(10) loads, $(11) blocks
define power_report
	@test -s $(strip $(6)) || { echo "FAIL missing $(strip $(6))"; exit 1; }
	@$(POWER_TOOL) pins --saif $(strip $(1))/run.saif --scope $(strip $(7)) --netlist $(strip $(5)) --module $(strip $(4)) --out $(strip $(2)).saif
	@start=$$(date +%s); \
	POWER_DESIGN=$(strip $(4)) POWER_NETLIST=$(strip $(5)) POWER_SPEF=$(strip $(6)) POWER_SAIF=$(strip $(2)).saif POWER_SCOPE=$(strip $(7)) \
	  POWER_LIB=$(POWER_LIB) POWER_MACROS="$(strip $(8))" POWER_CLOCKS="$(strip $(9))" POWER_LOADS="$(strip $(10))" POWER_BLOCKS="$(strip $(11))" \
	  POWER_REPORT=$(strip $(2)) $(POWER_STA) scripts/paced_power.tcl > $(strip $(2)).log 2>&1; \
	echo "$$(( $$(date +%s) - start )) s" > $(strip $(2)).time; \
	grep -q '^POWER REPORT' $(strip $(2)).log || { grep -m3 -i error $(strip $(2)).log; echo "FAIL power of $(strip $(3))"; exit 1; }
	@$(POWER_TOOL) summary --name "$(strip $(3))" --activity $(strip $(2)).activity --json $(strip $(2)).json \
	  --parasitics $(strip $(2)).parasitics --out $(strip $(2)).figures
	@echo "   power $$(cat $(strip $(2)).time)"
endef

# ---- partition bench
define power_channel_run
.PHONY: power-$(1)
power-$(1): power-models
	$$(call power_sim,$(POWER_DIR)/$(1),$(1),atvd_channel_tb,$(POWER_BENCH_CHANNEL),$(POWER_NETLIST))
	@echo "   simulation $$$$(cat $(POWER_DIR)/$(1)/sim.time)"
	$$(call power_report,$(POWER_DIR)/$(1),$(POWER_DIR)/$(1)/power,atvd_channel $(1),atvd_channel,$(POWER_NETLIST),\
	  $(POWER_SPEF),atvd_channel_tb/dut,$(POWER_CHANNEL_MACROS),$(POWER_CHANNEL_CLOCKS),$(POWER_CHANNEL_LOADS),)
	@cp $(POWER_DIR)/$(1)/power.figures $(POWER_DIR)/$(1)/figures.txt
endef
$(foreach run,$(POWER_RUNS),$(eval $(call power_channel_run,$(run))))

paced-power: $(foreach run,$(POWER_RUNS),power-$(run))
	@cat $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/figures.txt) > $(POWER_DIR)/figures.txt
	@cat $(POWER_DIR)/figures.txt

# ---- top bench: the top's own cells with the partitions as their abstracts,
# then each partition from its own scope of the same run
define power_top_run
.PHONY: power-top-$(1)
power-top-$(1): power-models
	$$(call power_sim,$(POWER_DIR)/top_$(1),$(1),mapocho_atvd_tb,$(POWER_BENCH_TOP),$(POWER_TOP_NETLIST) $(POWER_NETLIST))
	@echo "   simulation $$$$(cat $(POWER_DIR)/top_$(1)/sim.time)"
	$$(call power_report,$(POWER_DIR)/top_$(1),$(POWER_DIR)/top_$(1)/top,mapocho_atvd $(1) own cells,mapocho_atvd,\
	  $(POWER_TOP_NETLIST),$(POWER_TOP_SPEF),mapocho_atvd_tb/dut,$(POWER_TOP_MACROS),$(POWER_TOP_CLOCKS),\
	  $(POWER_TOP_LOADS),$(POWER_ABSTRACT)/atvd_channel.lef $(POWER_ABSTRACT)/atvd_channel_typ.lib)
	$(foreach channel,$(POWER_CHANNELS),$$(call power_report,$(POWER_DIR)/top_$(1),$(POWER_DIR)/top_$(1)/channel$(channel),\
	  mapocho_atvd $(1) u_channel$(channel),atvd_channel,$(POWER_NETLIST),$(POWER_SPEF),mapocho_atvd_tb/dut/u_channel$(channel),\
	  $(POWER_CHANNEL_MACROS),$(POWER_CHANNEL_CLOCKS),$(POWER_CHANNEL_LOADS),)
	)
	@$(POWER_TOOL) total --name "mapocho_atvd $(1)" --out $(POWER_DIR)/top_$(1)/figures.txt \
	  $(POWER_DIR)/top_$(1)/top.figures $(foreach channel,$(POWER_CHANNELS),$(POWER_DIR)/top_$(1)/channel$(channel).figures)
endef
$(foreach run,$(POWER_RUNS),$(eval $(call power_top_run,$(run))))

top-paced-power: $(foreach run,$(POWER_RUNS),power-top-$(run))
	@cat $(foreach run,$(POWER_RUNS),$(POWER_DIR)/top_$(run)/figures.txt) > $(POWER_DIR)/top_figures.txt
	@cat $(POWER_DIR)/top_figures.txt

# A copy of the netlist cut off before its last cells must stop the target
paced-power-check: power-models
	@mkdir -p $(POWER_DIR)/check
	@head -n $$(( $$(wc -l < $(POWER_NETLIST)) * 9 / 10 )) $(POWER_NETLIST) > $(POWER_DIR)/check/cut.v
	@if $(MAKE) --no-print-directory paced-power POWER_RUNS=paced POWER_DIR=$(POWER_DIR)/check/out \
	     POWER_NETLIST=$(POWER_DIR)/check/cut.v > $(POWER_DIR)/check/run.log 2>&1; then \
	  echo "paced-power passed on a cut-off netlist"; exit 1; \
	fi
	@echo "paced-power fails on a cut-off netlist: $$(grep -m1 -e FAIL -e Error $(POWER_DIR)/check/run.log)"

.DEFAULT_GOAL := $(POWER_GOAL)
