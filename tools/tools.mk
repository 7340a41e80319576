# tools/tools.mk: the commands of the four tools and the pattern rules that
# call them. Included by the top-level Makefile, which defines B (build
# folder), THREADS and the content-hash stamps (*.sum) these rules depend on.
#
#   gatesyn  synthesis              (tools/synth.tcl)
#   laypnr   floorplan, placement, abstracts   (flow/stages/*.tcl)
#   poppy    simulation             (SIM, for benches; activity_sim for power)
#   eqcheck  equivalence            (EQUIV)
#   openroad pictures of a layout   (VIEWER; laypnr draws none), power (POWER_STA)

SYNTH  ?= gatesyn
PNR    ?= laypnr -threads $(THREADS) -no_splash -exit
SIM    ?= poppy
# gate-level netlists, four states, no timing: $(call gate_sim,TOP,FILES AND PLUSARGS)
gate_sim = $(SIM) sim -nospecify --threads $(THREADS) --top $(1) $(2)
# the same with the nets of one scope counted into SAIF, and the benches' time
# unit where a file sets none: $(call activity_sim,TOP,SAIF,SCOPE,FILES AND PLUSARGS)
activity_sim = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --top $(1) \
  --activity $(2) --activity-scope $(3) $(4)
# RTL harnesses, four states, from a file list: $(call rtl_sim,TOP,FILELIST,SEED,PLUSARGS)
rtl_sim = $(SIM) sim --threads $(or $(THREADS),4) --top $(1) -f $(2) --seed $(3) $(4)
EQUIV  ?= eqcheck
VIEWER ?= openroad -no_splash -exit
# Power from a run's activity is read in openroad, since laypnr's report_power
# puts the flops' internal power a third lower on the same activity and SPEF
# (28.9 against 36.7 mW on release 2.0's workload run)
POWER_STA ?= openroad -threads $(THREADS) -no_splash -exit
# Synthesis effort. At the 140 MHz grade medium effort synthesized release
# 3.0's partition to 768,916 um2 (5,906 more than at 130 MHz) and placed it at
# 539,011 um2 of standard cells, 62.38% of the outline's free area, outside
# the floorplan window of 61.5% to 62.0%; high effort, which also builds at
# medium and keeps the better, gave 763,251 um2 and placed 534,290 um2
# (61.84%, +651 um2 on release 3.0 at 130 MHz), with flat setup on the flow's
# extraction up from +0.255 to +0.276 ns, in 36 s against 8 (run R030).
SYNTH_EFFORT ?= high

# time a recipe's command into $(B)/LEVEL/STAGE.time (seconds)
define timed
	@start=$$(date +%s.%N); $(2); rc=$$?; end=$$(date +%s.%N); \
	  awk -v a=$$start -v b=$$end 'BEGIN{printf "%.1f s\n", b - a}' > $(1); cat $(1); exit $$rc
endef

# ---- synthesis: build/LEVEL/synth.v
$(B)/%/synth.v: $(B)/%/synth.sum
	@echo "== synth $* (log $(B)/$*/synth.log)"
	$(call timed,$(B)/$*/synth.time,THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) PARTITIONS="$(PARTITIONS_$*)" \
	  $(SYNTH) tools/synth.tcl $* $(B)/$* $(B)/$*/files.f > $(B)/$*/synth.log 2>&1 || { tail -30 $(B)/$*/synth.log; false; })
	@grep -E '^(cells|registers|area|worst slack)' $(B)/$*/synth_results.txt || true
	@# every constraint line must run: a failed one is only a warning (SDC-002),
	@# but for the note on ref_name filters before mapping
	@if grep 'SDC-002' $(B)/$*/synth.log | grep -v 'the ref_name of a register that has no cell yet'; then \
	  echo "synth $*: a constraint line failed (above)"; rm -f $@; false; fi

# ---- laypnr stages: build/LEVEL/STAGE.odb (and .def, .v); its own steps
# come from the hooks in tools/hooks
PNR_HOOKS := tools/hooks
define pnr_stage
$(B)/%/$(1).odb: $(B)/%/$(1).sum
	@echo "== $(1) $$* (log $(B)/$$*/$(1).log)"
	$$(call timed,$(B)/$$*/$(1).time,DESIGN=$$* STAGE=$(1) PNR_HOOKS=$(PNR_HOOKS) $(PNR) -log $(B)/$$*/$(1).log flow/stages/$(1).tcl > /dev/null 2>&1 || { tail -30 $(B)/$$*/$(1).log; false; })
endef
$(foreach stage,floorplan place cts groute route eco,$(eval $(call pnr_stage,$(stage))))

# ---- a saved stage timed in the shift mode
$(B)/%/place_shift.figures: $(B)/%/place.odb
	@echo "== report $* place, shift mode (log $(B)/$*/place_shift.log)"
	DESIGN=$* STAGE=report FROM=place MODE=shift $(PNR) -log $(B)/$*/place_shift.log flow/stages/report.tcl > /dev/null 2>&1 || { tail -30 $(B)/$*/place_shift.log; false; }

# ---- abstract of a placed partition: LEF once, Liberty in one session a corner
$(B)/%/abstract/done: $(B)/%/abstract.sum
	@mkdir -p $(B)/$*/abstract
	@for role in slow typ fast; do \
	  echo "== abstract $* $$role (log $(B)/$*/abstract_$$role.log)"; \
	  DESIGN=$* STAGE=abstract CORNER=$$role $(PNR) -log $(B)/$*/abstract_$$role.log flow/stages/abstract.tcl > /dev/null 2>&1 \
	    || { tail -30 $(B)/$*/abstract_$$role.log; exit 1; }; \
	done
	@touch $@

# ---- a picture of a stage's DEF (openroad, offscreen)
$(B)/%/place.png: $(B)/%/place.odb
	@echo "== image $*"
	QT_QPA_PLATFORM=offscreen DESIGN=$* STAGE=place IMAGE=$@ $(VIEWER) flow/stages/image.tcl > $(B)/$*/image.log 2>&1 || { tail -20 $(B)/$*/image.log; false; }
include tools/equiv.mk
