# Testbench cases and runs in Verilator
#
#   make cases           regenerate tests/cases from the reference model
#   make bench           every run of both benches (bench-channel, bench-top)
#   make bench-taps      the partition at DENSE_TAPS 16, 18 and 72
#   make bench-check     the benches must fail on a corrupted expected word
#
# Each run's log is build/tb/<bench>/run.<name>.log. A run passes when its last
# line is BENCH PASS, as in sign-off.

# the including Makefile keeps its own default goal
BENCH_GOAL    := $(.DEFAULT_GOAL)

BENCH_DIR     ?= build/tb
BENCH_THREADS ?= $(or $(THREADS),4)
BENCH_PERIOD  ?= $(CORE_PERIOD)
BENCH_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS  := $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                 $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(wildcard $(BENCH_KIT)/sg13g2_sram/verilog/*_core_behavioral_*.v) \
                 $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

BENCH_RTL_channel := $(sort $(wildcard rtl/common/*.sv rtl/channel/*.sv))
BENCH_RTL_top     := $(sort $(wildcard rtl/common/*.sv rtl/channel/*.sv rtl/top/*.sv))
BENCH_TB_common   := tb/stream_store.sv tb/stream_source.sv tb/stream_check.sv
BENCH_TB_channel  := tb/atvd_channel_tb.sv tb/channel_bench.sv $(BENCH_TB_common)
BENCH_TB_top      := tb/mapocho_atvd_tb.sv $(BENCH_TB_common)
BENCH_TB_taps     := tb/atvd_channel_taps_tb.sv tb/channel_bench.sv $(BENCH_TB_common)

# Runs, one a word; a colon stands for a space between plusargs. A case run
# with several seeds logs each one under its seed.
BENCH_RUNS_channel := +test=workload +test=paced +test=sound_26db +test=regmap +test=gcr_a +test=gcr_b \
                      +test=reset:+verilator+rand+reset+2:+verilator+seed+3 +test=late \
                      +test=start:+verilator+rand+reset+2:+verilator+seed+4 \
                      +test=start:+reset_held:+verilator+rand+reset+2:+verilator+seed+2 \
                      +test=start:+reset_held:+verilator+rand+reset+2:+verilator+seed+18 \
                      +test=agc_write
BENCH_RUNS_top     := +test=workload +test=paced +test=echoes +test=regmap +test=sweep +test=limits +test=loops_off +test=moves \
                      +test=gcr_window +test=reset_core +test=reset_reg \
                      +test=reset_both:+verilator+rand+reset+2:+verilator+seed+1
BENCH_TAPS         := 16 18 72

# Partition runs beyond the twelve of its design entry. Sign-off takes them
# as an extra bench of the same top in coverage and mutants only, so only
# this target judges them.
BENCH_EXTRA_channel := +test=gcr_first_read +test=vi_start_525 +test=vi_start_625 +test=gcr_cut +test=update_wait +test=loop_gains

BENCH_VERILATOR = verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
                  --x-initial unique --x-assign unique --output-groups $(BENCH_THREADS) -o bench

.PHONY: cases bench bench-channel bench-top bench-taps bench-check

cases:
	python3 tests/gen_cases.py

# $(1) bench, $(2) top module, $(3) sources, $(4) extra options
define bench_build
$(BENCH_DIR)/$(1)/obj/bench: $(3) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)/$(1)
	$(BENCH_VERILATOR) --top-module $(2) $(4) --Mdir $(BENCH_DIR)/$(1)/obj $(3) $(BENCH_MODELS) \
	  > $(BENCH_DIR)/$(1)/build.log 2>&1 || { grep -m5 '%Error' $(BENCH_DIR)/$(1)/build.log; false; }
	$(MAKE) -s -C $(BENCH_DIR)/$(1)/obj -f V$(2).mk -j $(BENCH_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  >> $(BENCH_DIR)/$(1)/build.log 2>&1
endef

$(eval $(call bench_build,channel,atvd_channel_tb,$(BENCH_RTL_channel) $(BENCH_TB_channel),))
$(eval $(call bench_build,top,mapocho_atvd_tb,$(BENCH_RTL_top) $(BENCH_TB_top),))
$(foreach taps,$(BENCH_TAPS),$(eval $(call bench_build,taps$(taps),atvd_channel_taps_tb,$(BENCH_RTL_channel) $(BENCH_TB_taps),-GDENSE_TAPS=$(taps))))

# $(1) bench folder, $(2) runs; prints one line a run and fails if any run fails
define bench_runs
	@failed=0; for run in $(2); do \
	  args=$$(echo $$run | tr ':' ' '); \
	  name=$$(echo $$args | sed 's/+test=//; s/ .*//'); \
	  if [ $$(echo "$(2)" | tr ' ' '\n' | grep -c "^+test=$$name\(:\|$$\)") -gt 1 ]; then \
	    name=$$name.$$(echo $$args | sed -n 's/.*+verilator+seed+\([0-9]*\).*/seed\1/p'); \
	  fi; \
	  log=$(BENCH_DIR)/$(1)/run.$$name.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/$(1)/obj/bench $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -v -e '^FIGURE ' -e '^- ' $$log | grep -v '^ *$$' | tail -1); \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Warning.*readmem' $$log; then \
	    printf '%-6s %-28s %6d ms  %s\n' FAIL "$(1) $$name" $$seconds "$$(grep -m1 -e ERROR -e 'BENCH FAIL' -e '%Error' $$log)"; failed=1; \
	  else \
	    printf '%-6s %-28s %6d ms  %s\n' pass "$(1) $$name" $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  fi; \
	done; test $$failed = 0
endef

bench: bench-channel bench-top

bench-channel: $(BENCH_DIR)/channel/obj/bench
	$(call bench_runs,channel,$(BENCH_RUNS_channel) $(BENCH_EXTRA_channel))

bench-top: $(BENCH_DIR)/top/obj/bench
	$(call bench_runs,top,$(BENCH_RUNS_top))

bench-taps: $(foreach taps,$(BENCH_TAPS),bench-taps$(taps))

define bench_taps_run
.PHONY: bench-taps$(1)
bench-taps$(1): $(BENCH_DIR)/taps$(1)/obj/bench
	$$(call bench_runs,taps$(1),+test=taps$(1))
endef
$(foreach taps,$(BENCH_TAPS),$(eval $(call bench_taps_run,$(taps))))

# A copy of the workload case with one expected video word changed: the
# benches must report the mismatch
bench-check: $(BENCH_DIR)/channel/obj/bench $(BENCH_DIR)/top/obj/bench
	python3 tests/gen_cases.py --corrupt channel_workload top_workload --out $(BENCH_DIR)/check/tests/cases
	@for bench in channel top; do \
	  ( cd $(BENCH_DIR)/check && $(CURDIR)/$(BENCH_DIR)/$$bench/obj/bench +test=workload +period_ns=$(BENCH_PERIOD) ) \
	    > $(BENCH_DIR)/check/$$bench.log 2>&1; \
	  if grep -q 'BENCH PASS' $(BENCH_DIR)/check/$$bench.log || ! grep -q mismatch $(BENCH_DIR)/check/$$bench.log; then \
	    echo "$$bench bench did not report the corrupted expected word"; exit 1; \
	  fi; \
	  echo "$$bench bench: $$(grep -m1 mismatch $(BENCH_DIR)/check/$$bench.log)"; \
	done

# The tip sum's datapath (design review, DR-30 and DR-50): the channel bench's
# agc_write run must fail on each of four faulty copies of the AGC unit
# (tests/agc_faults.py) and on release 2.2's unit (commit 13e889e), which
# summed y, with video mismatches in its phases 8 and 9 alone, since the
# earlier phases do not drive the tip below 0.
#
#   make agc-faults
AGC_FAULTS    := tip_zero_extended tip_unsigned sum_wraps_17 lower_limit_2047 release_2_2
AGC_FAULT_DIR := $(BENCH_DIR)/agc_faults
AGC_UNIT      := rtl/channel/ch_agc.sv

$(AGC_FAULT_DIR)/release_2_2/ch_agc.sv:
	@rm -rf $(@D); mkdir -p $(@D)/tree
	git archive 13e889e $(AGC_UNIT) | tar -x -C $(@D)/tree
	@if cmp -s $(@D)/tree/$(AGC_UNIT) $(AGC_UNIT); then echo "FAIL release 2.2's AGC unit equals this one"; exit 1; fi
	cp $(@D)/tree/$(AGC_UNIT) $@
$(AGC_FAULT_DIR)/%/ch_agc.sv: $(AGC_UNIT) tests/agc_faults.py
	@mkdir -p $(@D)
	python3 tests/agc_faults.py --fault $* --rtl $(AGC_UNIT) --out $@

$(foreach f,$(AGC_FAULTS),$(eval $(call bench_build,agc_faults/$(f),atvd_channel_tb,$(filter-out $(AGC_UNIT),$(BENCH_RTL_channel)) $(AGC_FAULT_DIR)/$(f)/ch_agc.sv $(BENCH_TB_channel),)))

.PHONY: agc-faults
agc-faults: $(foreach f,$(AGC_FAULTS),$(AGC_FAULT_DIR)/$(f)/obj/bench)
	@failed=0; for fault in $(AGC_FAULTS); do \
	  log=$(AGC_FAULT_DIR)/$$fault/run.agc_write.log; \
	  $(AGC_FAULT_DIR)/$$fault/obj/bench +test=agc_write +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  first=$$(grep -m1 'phase [0-9]*: output .* mismatch' $$log); \
	  if grep -q 'BENCH PASS' $$log; then echo "FAIL $$fault: agc_write passes"; failed=1; \
	  elif ! grep -q 'phase [89]: output .* mismatch' $$log; then \
	    grep -m3 -e ERROR -e 'BENCH FAIL' -e '%Error' $$log; echo "FAIL $$fault: no video mismatch in phase 8 or 9"; failed=1; \
	  elif grep -q 'phase [0-7]: output .* mismatch' $$log; then \
	    echo "FAIL $$fault: mismatch before phase 8: $$(grep -m1 'phase [0-7]: output' $$log)"; failed=1; \
	  else echo "caught $$fault: $$first"; fi; \
	done; test $$failed = 0

.DEFAULT_GOAL := $(BENCH_GOAL)
