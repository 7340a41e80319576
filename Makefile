# MAPOCHO-ATVD physical flow. Stages rerun when the content of their inputs
# changes (md5 sums in build/LEVEL/STAGE.sum), not their dates. Each stage
# saves build/LEVEL/STAGE.odb and .def; later stages restart from them.
#
#   make tech                     technology setup in build/tech
#   make synth-atvd_channel       floorplan-atvd_channel   place-atvd_channel
#   make abstract-atvd_channel    LEF and Liberty per corner of the placed partition
#   make synth-mapocho_atvd ...   the same for the top (floorplan scripts pending)
#   make place                    both levels
#   make clean
#
# THREADS pins the thread count of every tool (default 4).
# FILES_<level> overrides the source list (else designs/<level>.json or
# design.json "files", else a glob of rtl/common and the level's folder).

SHELL   := /bin/bash
THREADS ?= 4
B       := build
LEVELS  := atvd_channel mapocho_atvd
PARTITIONS_mapocho_atvd := atvd_channel
# The grade's clk_core period in ns, from the design description, for the
# benches, the gate-level and power runs (the constraints read it there too).
CORE_PERIOD := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))')
ifeq ($(CORE_PERIOD),)
$(error no clk_core period in design.json)
endif

include tools/tools.mk
include tools/unit_equiv.mk
include tests/bench.mk
include tests/gates.mk
include tests/layout.mk
include flow/views.mk
include tests/integration.mk
include tests/power.mk
include tests/compare.mk

# the includes define targets of their own; the default stays the placement
.DEFAULT_GOAL := all

.PHONY: all tech place final clean FORCE $(foreach l,$(LEVELS),synth-$(l) floorplan-$(l) place-$(l) cts-$(l) route-$(l) final-$(l) abstract-$(l) image-$(l))
all: place

# ---- source lists
json_files = $(shell test -f $(1) && python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
FILES_atvd_channel ?= $(or $(call json_files,designs/atvd_channel.json),$(sort $(wildcard rtl/common/*.sv rtl/channel/*.sv)))
FILES_mapocho_atvd ?= $(or $(call json_files,designs/mapocho_atvd.json),$(call json_files,design.json),$(sort $(wildcard rtl/common/*.sv rtl/channel/*.sv rtl/top/*.sv)))

# ---- content stamps: $(call stamp,SUMFILE,FILES,WORDS) rewrites SUMFILE only
# when the md5 sums of FILES (or the words) change.
define stamp
	@mkdir -p $(dir $(1)); { md5sum $(2); echo "$(3)"; } > $(1).tmp$$$$; \
	  if cmp -s $(1).tmp$$$$ $(1); then rm -f $(1).tmp$$$$; else mv $(1).tmp$$$$ $(1); echo "   inputs of $(notdir $(basename $(1))) changed"; fi
endef

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_FILES := $(wildcard $(KIT)/sg13g2_stdcell/lef/*.lef $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_*_1p*V_*.lib \
               $(KIT)/sg13g2_sram/lef/*.lef)
LIB_TCL   := $(sort $(wildcard flow/lib/*.tcl))
HOOKS     := $(sort $(wildcard tools/hooks/*.tcl))
GDS_MAP   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
SC_GDS    := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS  := $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
PYTHON_EXE ?= python3
SC_LEFS = $(B)/tech/lef/sg13g2_tech.lef $(B)/tech/lef/sg13g2_stdcell.lef \
          $(B)/tech/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(B)/tech/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
TECH      := $(B)/tech/tech.tcl

# The grade's clock figures that both levels' constraints read: the period
# stands in the design description.
SDC_COMMON := constraints/clocks.tcl design.json

# Every design description carries the top's clk_core period, which the
# constraints read (the sign-off command gives each level's own to its bench).
.PHONY: period-check
period-check:
	@python3 -c 'import json, sys; \
	period = lambda f: [c["period_ns"] for c in json.load(open(f))["clocks"] if c["port"] == "clk_core"]; \
	top = period("design.json"); bad = [f for f in sys.argv[1:] if period(f) != top]; \
	print("period-check:", "FAIL" if bad or len(top) != 1 else "PASS", top, *bad); sys.exit(1 if bad or len(top) != 1 else 0)' \
	  $(wildcard designs/*.json)

# ---- tech
tech: $(TECH)
# Estimate figures in force, each a table of flow/tech/fit_rc.py or empty for
# the platform's: per layer (global route) and set_wire_rc (placement, tree).
# The fitted set keeps both levels' route stage and correlation-wns passing
# and puts the most nets within 10% (run R012).
RC_LAYERS ?= flow/tech/rc_fitted.tsv
RC_WIRES  ?= flow/tech/rc_fitted.tsv
$(B)/tech/tech.sum: FORCE
	$(call stamp,$@,flow/tech/make_tech.py $(KIT_FILES) $(RC_LAYERS) $(RC_WIRES),layers=$(RC_LAYERS) wires=$(RC_WIRES))
$(TECH): $(B)/tech/tech.sum
	python3 flow/tech/make_tech.py $(B)/tech $(if $(RC_LAYERS),--layers $(RC_LAYERS)) $(if $(RC_WIRES),--wires $(RC_WIRES))

# ---- per level
define level_rules
synth-$(1): $(B)/$(1)/synth.v
floorplan-$(1): $(B)/$(1)/floorplan.odb
place-$(1): $(B)/$(1)/place.odb $(B)/$(1)/place.png $(B)/$(1)/place_shift.figures
abstract-$(1): $(B)/$(1)/abstract/done
image-$(1): $(B)/$(1)/place.png

$(B)/$(1)/synth.sum: FORCE $(TECH) $(foreach p,$(PARTITIONS_$(1)),$(B)/$(p)/abstract/done)
	@mkdir -p $(B)/$(1); printf '%s\n' $(FILES_$(1)) > $(B)/$(1)/files.f
	$$(call stamp,$$@,$(FILES_$(1)) $(wildcard constraints/$(1)/*.sdc) $(SDC_COMMON) tools/synth.tcl $(TECH) \
	  $(foreach p,$(PARTITIONS_$(1)),$(wildcard $(B)/$(p)/abstract/*.lib $(B)/$(p)/abstract/*.lef)),effort=$(SYNTH_EFFORT))
$(B)/$(1)/floorplan.sum: FORCE $(B)/$(1)/synth.v | flow/$(1)/setup.tcl
	$$(call stamp,$$@,$(B)/$(1)/synth.v $(LIB_TCL) flow/stages/floorplan.tcl $(wildcard flow/$(1)/*.tcl) \
	  $(wildcard constraints/$(1)/*.sdc) $(SDC_COMMON) $(TECH))
$(B)/$(1)/place.sum: FORCE $(B)/$(1)/floorplan.odb
	$$(call stamp,$$@,$(B)/$(1)/floorplan.def $(LIB_TCL) flow/stages/place.tcl $(wildcard flow/$(1)/*.tcl) $(HOOKS) \
	  $(wildcard constraints/$(1)/*.sdc) $(SDC_COMMON) $(TECH))
$(B)/$(1)/cts.sum: FORCE $(B)/$(1)/place.odb
	$$(call stamp,$$@,$(B)/$(1)/place.def $(LIB_TCL) flow/stages/cts.tcl $(wildcard flow/$(1)/*.tcl) \
	  $(wildcard constraints/$(1)/*.sdc) $(SDC_COMMON) $(TECH) $(HOOKS) $(foreach p,$(PARTITIONS_$(1)),$(B)/$(p)/abstract_slow.figures))
$(B)/$(1)/groute.sum: FORCE $(B)/$(1)/cts.odb
	$$(call stamp,$$@,$(B)/$(1)/cts.def $(LIB_TCL) flow/stages/groute.tcl $(wildcard flow/$(1)/*.tcl) \
	  $(wildcard constraints/$(1)/*.sdc) $(SDC_COMMON) $(TECH) $(HOOKS))
$(B)/$(1)/route.sum: FORCE $(B)/$(1)/groute.odb
	$$(call stamp,$$@,$(B)/$(1)/groute.def $(B)/$(1)/groute.guide $(LIB_TCL) flow/stages/route.tcl $(wildcard flow/$(1)/*.tcl) \
	  $(wildcard constraints/$(1)/*.sdc) $(SDC_COMMON) $(TECH) $(HOOKS))
$(B)/$(1)/eco.sum: FORCE $(B)/$(1)/route.odb
	$$(call stamp,$$@,$(B)/$(1)/route.def $(LIB_TCL) flow/stages/eco.tcl $(wildcard flow/$(1)/*.tcl) \
	  $(wildcard constraints/$(1)/*.sdc) $(SDC_COMMON) $(TECH) $(HOOKS))
$(B)/$(1)/abstract.sum: FORCE $(B)/$(1)/eco.odb
	$$(call stamp,$$@,$(B)/$(1)/eco.def $(B)/$(1)/eco.spef $(LIB_TCL) flow/stages/abstract.tcl $(wildcard flow/$(1)/*.tcl) \
	  $(wildcard constraints/$(1)/*.sdc) $(SDC_COMMON) $(TECH))

# final views for sign-off: the ECO's database, and the GDS with every
# cell's and block's layout merged in
$(B)/$(1)/final.def: $(B)/$(1)/eco.odb
	cp $(B)/$(1)/eco.def $$@
	cp $(B)/$(1)/eco.v $(B)/$(1)/final.v
$(B)/$(1)/final.gds: $(B)/$(1)/final.def flow/lib/gds_merge.py $(foreach p,$(PARTITIONS_$(1)),$(B)/$(p)/final.gds)
	$(PYTHON_EXE) flow/lib/gds_merge.py --def $(B)/$(1)/final.def --map $(GDS_MAP) --out $$@ \
	  --lef $(SC_LEFS) $(foreach p,$(PARTITIONS_$(1)),$(B)/$(p)/abstract/$(p).lef) \
	  --gds $(SC_GDS) $(SRAM_GDS) $(foreach p,$(PARTITIONS_$(1)),$(B)/$(p)/final.gds) > $(B)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(B)/$(1)/gds.log; false; }
	@tail -3 $(B)/$(1)/gds.log
cts-$(1): $(B)/$(1)/cts.odb
route-$(1): $(B)/$(1)/route.odb
final-$(1): $(B)/$(1)/final.gds
endef
$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))

place: place-atvd_channel place-mapocho_atvd
final: final-atvd_channel final-mapocho_atvd

clean:
	rm -rf $(foreach l,$(LEVELS),$(B)/$(l)/*) $(B)/tech

FORCE:

# ---- the README's picture: the routed top at 4 um a pixel
runs/layout-partition.png: $(B)/atvd_channel/eco.odb
	QT_QPA_PLATFORM=offscreen DESIGN=atvd_channel STAGE=eco IMAGE=$@ RESOLUTION=3.0 $(VIEWER) flow/stages/image.tcl \
	  > $(B)/atvd_channel/picture.log 2>&1 || { tail -20 $(B)/atvd_channel/picture.log; false; }
# the top as built, from its merged GDS: partitions, SRAMs, strips and grid
runs/layout.png: $(B)/mapocho_atvd/final.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(B)/mapocho_atvd/final.gds --top mapocho_atvd --out $@

# ---- continuous integration: the README's test command
# The benches, mutants and coverage at both levels; the flow to GDS at both
# levels with the project's own checks of the routed layouts; the early
# checks of both placements.
CI_OUT ?= $(B)/ci
CI_CHECKS ?= lock,design,bench,mutants,coverage
.PHONY: ci ci-bench ci-layout layout-checks signoff $(foreach l,$(LEVELS),ci-bench-$(l))
# Each step writes its output to $(CI_OUT)/logs/STEP.log and, once it ends,
# its result and seconds to $(CI_OUT)/results/STEP, which .ci/run prints.
CI_STEPS := ci-bench-atvd_channel ci-bench-mapocho_atvd ci-layout model-checks agc-faults
ci: $(addprefix ci-step-,$(CI_STEPS))
ci-step-%:
	@mkdir -p $(CI_OUT)/logs $(CI_OUT)/results; rm -f $(CI_OUT)/results/$*
	@start=$$(date +%s); $(MAKE) $* > $(CI_OUT)/logs/$*.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ]; then result=passed; else result=FAILED; fi; \
	  echo "$$result $$seconds" > $(CI_OUT)/results/$*; exit $$status

# the reference model's own checks: the VSB coefficients against their
# design, demodulation with sound at -10 and -26 dB, and the AGC's settling
.PHONY: model-checks model-check-agc
model-checks: model-check-agc
	python3 model/vsb_design.py --check
	python3 model/check_sound.py

# The settling check passes on this model. It must fail on release 2.2's
# model (13e889e) in every case with 60 codes of noise (the tip window summed
# y after its limit at 0), and on the release 1.0 model (062e23b), whose tip
# was the line minimum, or it would not see the faults it is for. Both are
# taken from their commits.
AGC_R22_MODEL := $(B)/model_13e889e
AGC_OLD_MODEL := $(B)/model_062e23b
model-check-agc:
	python3 model/check_agc.py --model .
	@rm -rf $(AGC_R22_MODEL); mkdir -p $(AGC_R22_MODEL)
	git archive 13e889e model | tar -x -C $(AGC_R22_MODEL)
	@log=$(AGC_R22_MODEL)/check_agc.log; \
	if python3 model/check_agc.py --model $(AGC_R22_MODEL) > $$log 2>&1; then \
	  echo "FAIL the AGC settling check passed on the release 2.2 model"; exit 1; fi; \
	grep -q ' runs in ' $$log || { tail -5 $$log; \
	  echo "FAIL the AGC settling check did not finish on the release 2.2 model"; exit 1; }; \
	cases=$$(grep -c ' dB noise 60 ' $$log); failed=$$(grep -c ' dB noise 60 .* mean .* FAIL$$' $$log); \
	if [ $$cases -eq 0 ] || [ $$failed -ne $$cases ]; then grep ' dB noise ' $$log; \
	  echo "FAIL $$failed of $$cases cases with 60 codes of noise failed on the release 2.2 model, where all must"; exit 1; fi; \
	echo "release 2.2 model: $$(grep -c ' dB noise .* FAIL$$' $$log) of $$(grep -c ' dB noise ' $$log) noise cases fail, all $$cases at 60 codes among them, as they must"
	@rm -rf $(AGC_OLD_MODEL); mkdir -p $(AGC_OLD_MODEL)
	git archive 062e23b model | tar -x -C $(AGC_OLD_MODEL)
	@if python3 model/check_agc.py --model $(AGC_OLD_MODEL) > $(AGC_OLD_MODEL)/check_agc.log 2>&1; then \
	  echo "FAIL the AGC settling check passed on the release 1.0 model"; exit 1; fi; \
	grep -q ' runs in ' $(AGC_OLD_MODEL)/check_agc.log || { tail -5 $(AGC_OLD_MODEL)/check_agc.log; \
	  echo "FAIL the AGC settling check did not finish on the release 1.0 model"; exit 1; }; \
	echo "release 1.0 model: $$(grep -c ' FAIL$$' $(AGC_OLD_MODEL)/check_agc.log) of $$(grep -c ' \(PASS\|FAIL\)$$' $(AGC_OLD_MODEL)/check_agc.log) cases fail, as they must"

ci-bench: $(foreach l,$(LEVELS),ci-bench-$(l))

# one target a level, so that make -j runs them side by side
define ci_bench_rule
ci-bench-$(1):
	@mkdir -p $(CI_OUT)
	signoff run signoff/$(1).toml --only $(CI_CHECKS) --out $(CI_OUT)/$(1) -j $(THREADS)
endef
$(foreach l,$(LEVELS),$(eval $(call ci_bench_rule,$(l))))

ci-layout: final abstract-atvd_channel
	@mkdir -p $(CI_OUT)
	signoff run signoff/atvd_channel.toml --early $(B)/atvd_channel/place.def --out $(CI_OUT)/early-atvd_channel
	signoff run signoff/mapocho_atvd.toml --early $(B)/mapocho_atvd/place.def --out $(CI_OUT)/early-mapocho_atvd
	$(MAKE) layout-checks

# the project's own checks of both routed levels
# placement is held to 5% of the period below zero (reason in check_figures.py)
PLACE_SETUP_FLOOR = $(shell python3 -c 'print(f"{-0.05 * $(CORE_PERIOD):.3f}")')
# every cell on the clock paths against the technology setup's clock lists
CLOCK_ARGS_atvd_channel = --level atvd_channel --netlist $(B)/atvd_channel/final.v --tech $(TECH) --ports clk_core
CLOCK_ARGS_mapocho_atvd = --level mapocho_atvd --netlist $(B)/mapocho_atvd/final.v --tech $(TECH) --ports clk_core clk_reg \
                          --liberty $(B)/atvd_channel/abstract/atvd_channel_typ.lib
# The partition's placed utilization window (design plan, "Partition
# outline"): the specification's 62% at RTL freeze; the outline is sized so
# that the placement lands in the middle of the half point below it.
PLACED_UTILIZATION_MIN = 0.615
PLACED_UTILIZATION_MAX = 0.620
layout-checks: period-check
	python3 scripts/check_figures.py atvd_channel place --setup-floor $(PLACE_SETUP_FLOOR)
	python3 scripts/check_figures.py mapocho_atvd place --setup-floor $(PLACE_SETUP_FLOOR)
	python3 scripts/check_figures.py atvd_channel eco
	python3 scripts/check_figures.py mapocho_atvd eco
	python3 scripts/check_floorplan.py atvd_channel $(B)/atvd_channel/place.def $(SC_LEFS) \
	  --min-utilization $(PLACED_UTILIZATION_MIN) --max-utilization $(PLACED_UTILIZATION_MAX)
	python3 scripts/check_floorplan.py atvd_channel $(B)/atvd_channel/final.def $(SC_LEFS) --max-utilization 0.68
	python3 scripts/check_floorplan.py mapocho_atvd $(B)/mapocho_atvd/final.def $(SC_LEFS) $(B)/atvd_channel/abstract/atvd_channel.lef
	python3 scripts/clock_paths.py $(CLOCK_ARGS_atvd_channel)
	python3 scripts/clock_paths.py $(CLOCK_ARGS_mapocho_atvd)
	$(MAKE) gates GATES_STAGE=final
	$(MAKE) equiv

# ---- sign-off: every level rebuilt to GDS, then one whole run of the
# command a level, the partition first, then the project's own checks and
# the power figures (by unit and class, and the paced run's estimate)
# SIGNOFF_FLAGS passes the command's own options: --record for a release
# run, which writes runs/signoff.csv. A --release run compares its figures
# with that record, so it runs on its own afterwards.
SIGNOFF_FLAGS ?=
signoff: final abstract-atvd_channel views
	signoff run signoff/atvd_channel.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/mapocho_atvd.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -k layout-checks signoff-checks power-breakdown paced-power top-paced-power

# power by unit, class and register group, from a whole sign-off run's
# power table and activity (build/signoff/LEVEL), at its typical corner
.PHONY: power-breakdown
power-breakdown: $(foreach l,$(LEVELS),$(B)/power/$(l).txt)
$(B)/power/%.txt: scripts/power_breakdown.py $(B)/signoff/%/report.json $(B)/%/final.v
	@mkdir -p $(B)/power
	python3 scripts/power_breakdown.py --level $* --power $(B)/signoff/$*/power/instances.tsv \
	  --activity $(B)/signoff/$*/activity/activity.tcl --netlist $(B)/$*/final.v \
	  --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(wildcard $(B)/signoff/$*/power/macro*.lib) \
	  --groups $(B)/power/$*.groups.tsv > $@.tmp && mv $@.tmp $@

# standard-cell area by unit and kind at synthesis, placement and routing,
# and the flops of each register, from the build's netlists
.PHONY: area-breakdown
area-breakdown: $(foreach l,$(LEVELS),$(B)/breakdown/$(l)_units.csv)
$(B)/breakdown/%_units.csv: scripts/area_breakdown.py $(B)/%/synth.v $(B)/%/place.v $(B)/%/final.v
	python3 scripts/area_breakdown.py --level $* $(addprefix --lef ,$(SC_LEFS)) \
	  $(addprefix --macro ,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist $(PARTITIONS_$*)) \
	  $(foreach p,$(PARTITIONS_$*),--lef $(B)/$(p)/abstract/$(p).lef) \
	  --stage synth=$(B)/$*/synth.v --stage place=$(B)/$*/place.v --stage route=$(B)/$*/final.v --out $(B)/breakdown

.PHONY: print-ci-steps
print-ci-steps:
	@echo $(CI_STEPS)

# ---- path study: the setup paths near the floor at each stage of both
# levels (the stage's own estimate, or the flow's extraction after routing)
# and flat on the flow's extraction, grouped by unit and kind. The flat table
# counts against the flat floor (FLAT_SETUP_FLOOR), the levels' against 0.
STUDY_DIR    ?= $(B)/study
STUDY_NEAR   ?= 0.3
STUDY_STAGES ?= place:estimate cts:estimate groute:estimate eco:extracted
.PHONY: path-study
path-study:
	@mkdir -p $(STUDY_DIR)
	@for level in $(LEVELS); do for side in $(STUDY_STAGES); do \
	  stage=$${side%%:*}; parasitics=$${side##*:}; table=$(STUDY_DIR)/$$level.$$stage.tsv; rm -f $$table; \
	  echo "== paths of $$level at $$stage ($$parasitics)"; \
	  DESIGN=$$level FROM=$$stage PARASITICS=$$parasitics SLACK_MAX=$(STUDY_NEAR) TABLE=$$table \
	    $(PNR) scripts/level_paths.tcl > $(STUDY_DIR)/$$level.$$stage.log 2>&1 || { tail -5 $(STUDY_DIR)/$$level.$$stage.log; exit 1; }; \
	done; done
	@echo "== flat paths, func slow, on the flow's extraction"
	@rm -rf $(STUDY_DIR)/flat; CORNER=slow MODE=func OUT=$(STUDY_DIR)/flat TOP_NETLIST=$(B)/mapocho_atvd/final.v \
	  PARTITION_NETLIST=$(B)/atvd_channel/final.v TOP_SPEF=$(B)/mapocho_atvd/eco.spef PARTITION_SPEF=$(B)/atvd_channel/eco.spef \
	  PATHS_SLACK_MAX=$$(echo "$(FLAT_SETUP_FLOOR) + $(STUDY_NEAR)" | bc) $(PNR) scripts/flat_timing.tcl > $(STUDY_DIR)/flat.log 2>&1 \
	  || { tail -5 $(STUDY_DIR)/flat.log; exit 1; }
	python3 scripts/path_study.py --near $(STUDY_NEAR) \
	  $(foreach l,$(LEVELS),$(foreach side,$(STUDY_STAGES),$(l).$(firstword $(subst :, ,$(side))):0:$(STUDY_DIR)/$(l).$(firstword $(subst :, ,$(side))).tsv)) \
	  flat:$(FLAT_SETUP_FLOOR):$(STUDY_DIR)/flat/setup_paths.tsv > $(STUDY_DIR)/groups.csv.tmp && mv $(STUDY_DIR)/groups.csv.tmp $(STUDY_DIR)/groups.csv
	@echo "path study: $(STUDY_DIR)/groups.csv"
