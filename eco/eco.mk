# Release 1.1: the AGC's sync-tip measurement changed by a functional ECO on
# the release 1.0 databases. The frozen RTL, flow and stamps stay as they are;
# the patched sources live in a copy, and the ECO's databases in folders of
# their own.
#
#   make eco-src           the patched copy of rtl/, model/, tb/ and tests/, with its cases
#   make eco-model-check   the model's AGC settling check: must pass on the patch, fail on release 1.0
#   make eco-partition     the ECO partition to GDS, with its views
#   make eco-top           the top's merged GDS with the ECO partition
#   make eco               both

ECO_GOAL := $(.DEFAULT_GOAL)

ECO_NAME      := agc
ECO_PATCH     := eco/$(ECO_NAME).patch
ECO_PARTITION := $(B)/atvd_channel_$(ECO_NAME)
ECO_TOP       := $(B)/mapocho_atvd_$(ECO_NAME)
ECO_SRC       := $(ECO_PARTITION)/src
# the patch changes the registers of ch_agc alone (atvd_channel only wires
# one more sync output to it): registers elsewhere keep their cones
ECO_SCOPE     := u_agc.
ECO_TREE      := $(sort $(wildcard rtl/*/*.sv model/*.py model/*.rst model/atvd/*.py tb/*.sv tests/*.py tests/*.mk))
ECO_SLOW_LIB   = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_STAGE_ENV  = DESIGN=atvd_channel OUT=$(ECO_PARTITION) START=$(B)/atvd_channel PNR_HOOKS=$(PNR_HOOKS)

.PHONY: eco eco-src eco-model-check eco-partition eco-top

eco: eco-partition eco-top

# ---- the patched copy, with bench cases from its own model
eco-src: $(ECO_SRC)/done
$(ECO_PARTITION)/src.sum: FORCE
	$(call stamp,$@,$(ECO_PATCH) $(ECO_TREE))
$(ECO_SRC)/done: $(ECO_PARTITION)/src.sum
	@rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC)
	tar -c --exclude tests/cases --exclude __pycache__ rtl model tb tests | tar -x -C $(ECO_SRC)
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	cd $(ECO_SRC) && python3 tests/gen_cases.py > gen_cases.log 2>&1 || { tail -20 gen_cases.log; false; }
	@touch $@

eco-model-check: $(ECO_SRC)/done
	python3 eco/check_agc.py --model $(ECO_SRC)
	@echo "== the same check must fail on the release 1.0 model"
	@if python3 eco/check_agc.py --model . > $(ECO_PARTITION)/check_agc_release.log 2>&1; then \
	  echo "FAIL the AGC settling check passed on the release 1.0 model"; exit 1; \
	else grep -c FAIL $(ECO_PARTITION)/check_agc_release.log | sed 's/^/release 1.0 model: cases failed: /'; fi

# ---- synthesis of the patched RTL, with the frozen script and settings
$(ECO_PARTITION)/synth.sum: FORCE $(ECO_SRC)/done $(TECH)
	@printf '$(ECO_SRC)/%s\n' $(FILES_atvd_channel) > $(ECO_PARTITION)/files.f
	$(call stamp,$@,$(addprefix $(ECO_SRC)/,$(FILES_atvd_channel)) $(wildcard constraints/atvd_channel/*.sdc) \
	  tools/synth.tcl $(TECH),effort=$(SYNTH_EFFORT))
$(ECO_PARTITION)/synth.v: $(ECO_PARTITION)/synth.sum
	@echo "== synth atvd_channel, patched (log $(ECO_PARTITION)/synth.log)"
	$(call timed,$(ECO_PARTITION)/synth.time,THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) PARTITIONS= \
	  $(SYNTH) tools/synth.tcl atvd_channel $(ECO_PARTITION) $(ECO_PARTITION)/files.f > $(ECO_PARTITION)/synth.log 2>&1 \
	  || { tail -30 $(ECO_PARTITION)/synth.log; false; })

# ---- the cones to copy: frozen against patched synthesis
$(ECO_PARTITION)/cones.sum: FORCE $(ECO_PARTITION)/synth.v $(B)/atvd_channel/synth.v $(ECO_PARTITION)/start.odb
	$(call stamp,$@,eco/cones.py $(B)/atvd_channel/synth.v $(ECO_PARTITION)/synth.v $(ECO_PARTITION)/start.v,$(ECO_SCOPE))
$(ECO_PARTITION)/edits.tcl: $(ECO_PARTITION)/cones.sum
	python3 eco/cones.py --old $(B)/atvd_channel/synth.v --new $(ECO_PARTITION)/synth.v --liberty $(ECO_SLOW_LIB) \
	  --scope $(ECO_SCOPE) --prefix eco_$(ECO_NAME)_ --database-netlist $(ECO_PARTITION)/start.v \
	  --out $@ --report $(ECO_PARTITION)/cones.txt

# ---- the start: the release's routed and repaired database, copied once it is built
$(ECO_PARTITION)/start.sum: FORCE $(B)/atvd_channel/eco.odb
	$(call stamp,$@,$(B)/atvd_channel/eco.def $(B)/atvd_channel/eco.v $(B)/atvd_channel/scan_chains.txt)
$(ECO_PARTITION)/start.odb: $(ECO_PARTITION)/start.sum
	cp $(B)/atvd_channel/eco.odb $@
	cp $(B)/atvd_channel/eco.def $(ECO_PARTITION)/start.def
	cp $(B)/atvd_channel/eco.v $(ECO_PARTITION)/start.v
	cp $(B)/atvd_channel/eco.macros $(ECO_PARTITION)/start.macros
	cp $(B)/atvd_channel/eco.spef $(ECO_PARTITION)/start.spef
	cp $(B)/atvd_channel/scan_chains.txt $(ECO_PARTITION)/start_chains.txt

# ---- the ECO stages, each saved: patch (edits, places, clock leaves, chains,
# repair and global route) and eco (detailed route, fill, extraction)
ECO_STAGE_FILES = $(LIB_TCL) eco/lib/edit.tcl $(wildcard constraints/atvd_channel/*.sdc) $(TECH) $(HOOKS)
$(ECO_PARTITION)/patch.sum: FORCE $(ECO_PARTITION)/edits.tcl $(ECO_PARTITION)/start.odb
	$(call stamp,$@,$(ECO_PARTITION)/start.def $(ECO_PARTITION)/start_chains.txt $(ECO_PARTITION)/edits.tcl \
	  eco/stages/patch.tcl $(ECO_STAGE_FILES))
$(ECO_PARTITION)/patch.odb: $(ECO_PARTITION)/patch.sum
	@echo "== eco patch atvd_channel (log $(ECO_PARTITION)/patch.log)"
	$(call timed,$(ECO_PARTITION)/patch.time,$(ECO_STAGE_ENV) STAGE=patch PREFIX=eco_$(ECO_NAME)_ \
	  $(PNR) -log $(ECO_PARTITION)/patch.log eco/stages/patch.tcl > /dev/null 2>&1 || { tail -30 $(ECO_PARTITION)/patch.log; false; })
$(ECO_PARTITION)/eco.sum: FORCE $(ECO_PARTITION)/patch.odb
	$(call stamp,$@,$(ECO_PARTITION)/patch.def $(ECO_PARTITION)/patch.guide eco/stages/route.tcl $(ECO_STAGE_FILES))
$(ECO_PARTITION)/eco.odb: $(ECO_PARTITION)/eco.sum
	@echo "== eco route atvd_channel (log $(ECO_PARTITION)/eco.log)"
	$(call timed,$(ECO_PARTITION)/eco.time,$(ECO_STAGE_ENV) STAGE=eco \
	  $(PNR) -log $(ECO_PARTITION)/eco.log eco/stages/route.tcl > /dev/null 2>&1 || { tail -30 $(ECO_PARTITION)/eco.log; false; })

$(ECO_PARTITION)/final.def: $(ECO_PARTITION)/eco.odb
	cp $(ECO_PARTITION)/eco.def $@
	cp $(ECO_PARTITION)/eco.v $(ECO_PARTITION)/final.v
$(ECO_PARTITION)/final.gds: $(ECO_PARTITION)/final.def flow/lib/gds_merge.py
	$(PYTHON_EXE) flow/lib/gds_merge.py --def $(ECO_PARTITION)/final.def --map $(GDS_MAP) --out $@ \
	  --lef $(SC_LEFS) --gds $(SC_GDS) $(SRAM_GDS) > $(ECO_PARTITION)/gds.log 2>&1 \
	  || { tail -20 $(ECO_PARTITION)/gds.log; false; }
	@tail -3 $(ECO_PARTITION)/gds.log

# ---- a tree in which the frozen scripts find the ECO's databases under the
# release's names: build/atvd_channel and build/mapocho_atvd are the ECO's
# folders, and rtl/, model/, tb/ and tests/ the patched copy
ECO_RUN       := $(B)/eco_$(ECO_NAME)_tree
ECO_VIEWS     := $(B)/views_$(ECO_NAME)
ECO_SIGNOFF   := $(B)/signoff_$(ECO_NAME)
ECO_LINKED    := Makefile constraints design.json designs doc eco flow runs scripts signoff tools
$(ECO_RUN)/done: $(ECO_SRC)/done
	@rm -rf $(ECO_RUN); mkdir -p $(ECO_RUN)/build $(ECO_VIEWS) $(ECO_SIGNOFF) $(ECO_TOP)
	for entry in $(ECO_LINKED); do ln -s $(CURDIR)/$$entry $(ECO_RUN)/$$entry; done
	for entry in rtl model tb tests; do ln -s $(CURDIR)/$(ECO_SRC)/$$entry $(ECO_RUN)/$$entry; done
	ln -s $(CURDIR)/$(B)/tech $(ECO_RUN)/build/tech
	ln -s $(CURDIR)/$(ECO_PARTITION) $(ECO_RUN)/build/atvd_channel
	ln -s $(CURDIR)/$(ECO_TOP) $(ECO_RUN)/build/mapocho_atvd
	ln -s $(CURDIR)/$(ECO_VIEWS) $(ECO_RUN)/build/views
	ln -s $(CURDIR)/$(ECO_SIGNOFF) $(ECO_RUN)/build/signoff
	ln -s $(CURDIR)/$(B)/signoff/atvd_channel_$(ECO_NAME) $(ECO_SIGNOFF)/atvd_channel
	ln -s $(CURDIR)/$(B)/signoff/mapocho_atvd_$(ECO_NAME) $(ECO_SIGNOFF)/mapocho_atvd
	@touch $@

# ---- the ECO partition's abstract for the top, by the frozen script, one
# session a corner
$(ECO_PARTITION)/abstract.sum: FORCE $(ECO_PARTITION)/eco.odb
	$(call stamp,$@,$(ECO_PARTITION)/eco.def $(ECO_PARTITION)/eco.spef $(LIB_TCL) flow/stages/abstract.tcl \
	  $(wildcard constraints/atvd_channel/*.sdc) $(TECH))
$(ECO_PARTITION)/abstract/done: $(ECO_PARTITION)/abstract.sum $(ECO_RUN)/done
	@mkdir -p $(ECO_PARTITION)/abstract
	@for role in slow typ fast; do \
	  echo "== abstract atvd_channel, ECO, $$role (log $(ECO_PARTITION)/abstract_$$role.log)"; \
	  (cd $(ECO_RUN) && DESIGN=atvd_channel STAGE=abstract CORNER=$$role $(PNR) -log build/atvd_channel/abstract_$$role.log \
	    flow/stages/abstract.tcl > /dev/null 2>&1) || { tail -30 $(ECO_PARTITION)/abstract_$$role.log; exit 1; }; \
	done
	@touch $@

eco-partition: $(ECO_PARTITION)/final.gds $(ECO_PARTITION)/abstract/done

# ---- the top: its release database unchanged, its GDS merged with the ECO
# partition's
ECO_TOP_FILES := eco.odb eco.def eco.v eco.macros eco.spef final.def final.v synth.v scan_chains.txt
$(ECO_TOP)/start.sum: FORCE $(B)/mapocho_atvd/final.def
	$(call stamp,$@,$(addprefix $(B)/mapocho_atvd/,$(filter-out eco.odb,$(ECO_TOP_FILES))))
$(ECO_TOP)/final.def: $(ECO_TOP)/start.sum
	for file in $(ECO_TOP_FILES); do cp $(B)/mapocho_atvd/$$file $(ECO_TOP)/$$file; done
	cp $(B)/mapocho_atvd/final.def $(ECO_TOP)/start.def
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_PARTITION)/final.gds $(ECO_PARTITION)/abstract/done flow/lib/gds_merge.py
	$(PYTHON_EXE) flow/lib/gds_merge.py --def $(ECO_TOP)/final.def --map $(GDS_MAP) --out $@ \
	  --lef $(SC_LEFS) $(ECO_PARTITION)/abstract/atvd_channel.lef \
	  --gds $(SC_GDS) $(SRAM_GDS) $(ECO_PARTITION)/final.gds > $(ECO_TOP)/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/gds.log; false; }
	@tail -3 $(ECO_TOP)/gds.log

eco-top: $(ECO_TOP)/final.gds

# ---- the top's layout is release 1.0's: its DEF and netlist byte for byte
# (sign-off's frozen check refuses a start equal to the final layout), and
# the comparison must fail on a copy with one component moved
.PHONY: eco-top-frozen
eco-top-frozen: $(ECO_TOP)/final.def
	@for file in final.def final.v; do \
	  cmp -s $(B)/mapocho_atvd/$$file $(ECO_TOP)/$$file || { echo "FAIL $(ECO_TOP)/$$file differs from release 1.0's"; exit 1; }; \
	done; echo "top frozen: final.def and final.v equal release 1.0's"
	@awk '/^COMPONENTS/{c=1} c && /PLACED \(/ && !done {sub(/PLACED \( [0-9]+/, "PLACED ( 1"); done=1} {print}' \
	  $(ECO_TOP)/final.def > $(ECO_TOP)/frozen_fault.def
	@if cmp -s $(B)/mapocho_atvd/final.def $(ECO_TOP)/frozen_fault.def; then \
	  echo "FAIL the comparison did not see a moved component"; exit 1; \
	else echo "top frozen: a copy with one component moved differs, as it must"; fi

# ---- hand-off views of the ECO pair, by the frozen script in the tree, in
# $(ECO_VIEWS): the partition's, then the top's with the ECO partition
.PHONY: eco-views
define eco_views_level
$(ECO_VIEWS)/$(1)/done: $(2) $(ECO_RUN)/done $(LIB_TCL) flow/stages/views.tcl
	@rm -rf $(ECO_VIEWS)/$(1); mkdir -p $(ECO_VIEWS)/$(1)
	cp $(3)/final.gds $(ECO_VIEWS)/$(1)/$(1).gds
	@session() { \
	  log=$(3)/views_$$$$1.log; echo "== views $(1), ECO, $$$$1 (log $$$$log)"; \
	  (cd $(ECO_RUN) && env DESIGN=$(1) STAGE=views VIEWS=build/views PART=$$$$2 $$$$3 $(PNR) -log build/$(1)/views_$$$$1.log \
	    flow/stages/views.tcl > /dev/null 2>&1) || { tail -30 $$$$log; exit 1; }; \
	}; \
	session layout layout && \
	for role in $(VIEWS_ROLES); do session liberty_$$$$role liberty CORNER=$$$$role || exit 1; done && \
	for mode in $(VIEWS_MODES); do session constraints_$$$$mode constraints MODE=$$$$mode || exit 1; done && \
	for mode in $(VIEWS_MODES); do session reading_$$$$mode reading MODE=$$$$mode || exit 1; done
	@touch $$@
endef
$(eval $(call eco_views_level,atvd_channel,$(ECO_PARTITION)/final.gds,$(ECO_PARTITION)))
$(eval $(call eco_views_level,mapocho_atvd,$(ECO_TOP)/final.gds $(ECO_VIEWS)/atvd_channel/done,$(ECO_TOP)))

eco-views: $(ECO_VIEWS)/atvd_channel/done $(ECO_VIEWS)/mapocho_atvd/done
	cd $(ECO_RUN) && $(VIEWS_PYTHON) scripts/check_views.py --build build --levels "$(LEVELS)" --modes "$(VIEWS_MODES)"

# make views builds the ECO pair's views as well
views: eco-views

# ---- the project's own checks of the ECO pair, in the tree: scan shift
# through all ten chains and the four-state reset, equivalence with the
# patched RTL, the partition's floorplan and scan targets, the ECO stage's
# figures, and, after both sign-off runs, flat timing, port skew, IR drop of
# both levels and the other layout targets
ECO_TREE_MAKE = $(MAKE) -C $(ECO_RUN) THREADS=$(THREADS)
.PHONY: eco-checks eco-layout-checks eco-signoff-checks eco-frozen-check
eco-frozen-check: $(ECO_PARTITION)/patch.odb
	python3 eco/frozen.py --check --changes $(ECO_PARTITION)/changes.txt --config signoff/atvd_channel_$(ECO_NAME).toml \
	  --prefix eco_$(ECO_NAME)_

eco-layout-checks: eco $(ECO_RUN)/done eco-frozen-check eco-top-frozen
	cd $(ECO_RUN) && python3 scripts/check_figures.py atvd_channel eco
	cd $(ECO_RUN) && python3 scripts/check_floorplan.py atvd_channel build/atvd_channel/final.def $(SC_LEFS) \
	  --max-utilization 0.68
	cd $(ECO_RUN) && python3 scripts/check_floorplan.py mapocho_atvd build/mapocho_atvd/final.def $(SC_LEFS) \
	  build/atvd_channel/abstract/atvd_channel.lef
	$(ECO_TREE_MAKE) gates GATES_STAGE=final
	$(ECO_TREE_MAKE) equiv

eco-signoff-checks: $(ECO_RUN)/done
	$(ECO_TREE_MAKE) layout-targets flat-timing

eco-checks: eco-model-check eco-layout-checks eco-signoff-checks

.DEFAULT_GOAL := $(ECO_GOAL)
