# Release 2.3: the AGC's tip sum (design review DR-30) as a metal-only ECO
# on the release 2.2 databases. The frozen RTL, flow and stamps stay as they
# are; the patched sources live in a copy (eco/eco.mk), and the ECO's
# databases in folders of their own.
#
#   make metal-partition   the patch in spare kinds, mapped onto the spares and routed
#   make metal-top         the release 2.2 top merged with the ECO partition
#   make metal             both

METAL_GOAL := $(.DEFAULT_GOAL)

METAL_NAME      := noise
METAL_PARTITION := $(B)/atvd_channel_$(METAL_NAME)
METAL_TOP       := $(B)/mapocho_atvd_$(METAL_NAME)
METAL_SRC       := $(METAL_PARTITION)/src
METAL_PREFIX    := eco_$(METAL_NAME)_
# the patch may change the AGC's registers alone
METAL_SCOPE     := u_agc.
METAL_SLOW_LIB   = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# the spares' kinds (the plan, Spare cells), with the registers, clock gate
# and ties that synthesis places anyway
METAL_CELLS     := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_xnor2_1 \
                   sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_inv_1 sg13g2_buf_1 \
                   sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_slgcp_1 sg13g2_tiehi sg13g2_tielo
# the ECO's own timing exceptions, read after the level's constraints
METAL_SDC       := eco/$(METAL_NAME).sdc
METAL_ENV        = DESIGN=atvd_channel OUT=$(METAL_PARTITION) PNR_HOOKS=$(PNR_HOOKS) ECO_SDC_func=$(METAL_SDC)

.PHONY: metal metal-partition metal-top metal-designs

metal: metal-partition metal-top

# ---- synthesis of the patched RTL: with the base's script and settings, the
# netlist that the ECO's equivalence check compares with (unchanged logic
# keeps the base's structure), and from the spares' kinds alone, the netlist
# that the patch is taken from
$(METAL_PARTITION)/synth.sum: FORCE $(METAL_SRC)/done $(TECH)
	@printf '$(METAL_SRC)/%s\n' $(FILES_atvd_channel) > $(METAL_PARTITION)/files.f
	$(call stamp,$@,$(addprefix $(METAL_SRC)/,$(FILES_atvd_channel)) $(wildcard constraints/atvd_channel/*.sdc) \
	  tools/synth.tcl $(TECH),effort=$(SYNTH_EFFORT))
$(METAL_PARTITION)/synth.v: $(METAL_PARTITION)/synth.sum
	@echo "== synth atvd_channel, patched (log $(METAL_PARTITION)/synth.log)"
	$(call timed,$(METAL_PARTITION)/synth.time,THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) PARTITIONS= \
	  $(SYNTH) tools/synth.tcl atvd_channel $(METAL_PARTITION) $(METAL_PARTITION)/files.f \
	  > $(METAL_PARTITION)/synth.log 2>&1 || { tail -30 $(METAL_PARTITION)/synth.log; false; })
$(METAL_PARTITION)/spare/synth.sum: FORCE $(METAL_PARTITION)/synth.sum
	$(call stamp,$@,$(METAL_PARTITION)/synth.sum,cells=$(METAL_CELLS))
$(METAL_PARTITION)/spare/synth.v: $(METAL_PARTITION)/spare/synth.sum
	@echo "== synth atvd_channel, patched, spare kinds (log $(METAL_PARTITION)/spare/synth.log)"
	$(call timed,$(METAL_PARTITION)/spare/synth.time,THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) PARTITIONS= \
	  SYNTH_CELLS="$(METAL_CELLS)" $(SYNTH) tools/synth.tcl atvd_channel $(METAL_PARTITION)/spare $(METAL_PARTITION)/files.f \
	  > $(METAL_PARTITION)/spare/synth.log 2>&1 || { tail -30 $(METAL_PARTITION)/spare/synth.log; false; })

# ---- the start: release 2.2's routed and repaired partition, copied once it is built
METAL_START_FILES := eco.odb eco.def eco.v eco.macros eco.spef scan_chains.txt
$(METAL_PARTITION)/start.sum: FORCE $(B)/atvd_channel/eco.odb
	@mkdir -p $(METAL_PARTITION)
	$(call stamp,$@,$(addprefix $(B)/atvd_channel/,$(filter-out eco.odb,$(METAL_START_FILES))))
$(METAL_PARTITION)/start.odb: $(METAL_PARTITION)/start.sum
	for file in $(METAL_START_FILES); do cp $(B)/atvd_channel/$$file $(METAL_PARTITION)/start$${file#eco}; done
	mv $(METAL_PARTITION)/startscan_chains.txt $(METAL_PARTITION)/start_chains.txt
	cp $(METAL_PARTITION)/start_chains.txt $(METAL_PARTITION)/scan_chains.txt

# ---- the patch: the patched netlist's cells that the start has no net for,
# then each mapped onto a spare of its kind
$(METAL_PARTITION)/patch.sum: FORCE $(METAL_PARTITION)/spare/synth.v $(METAL_PARTITION)/start.odb
	$(call stamp,$@,eco/spare_patch.py eco/spare_map.py $(METAL_PARTITION)/spare/synth.v $(METAL_PARTITION)/start.v \
	  $(METAL_PARTITION)/start.def,$(METAL_SCOPE) $(METAL_PREFIX))
$(METAL_PARTITION)/edits.tcl: $(METAL_PARTITION)/patch.sum
	python3 eco/spare_patch.py --base $(METAL_PARTITION)/start.v --new $(METAL_PARTITION)/spare/synth.v \
	  --liberty $(METAL_SLOW_LIB) --scope $(METAL_SCOPE) --hold scan_en=0 --hold test_mode=0 --inserted 'scan_out*' \
	  --out $(METAL_PARTITION)/patch.json --report $(METAL_PARTITION)/patch.txt
	python3 eco/spare_map.py --patch $(METAL_PARTITION)/patch.json --def $(METAL_PARTITION)/start.def \
	  --netlist $(METAL_PARTITION)/start.v --liberty $(METAL_SLOW_LIB) --prefix $(METAL_PREFIX) \
	  --out $@ --report $(METAL_PARTITION)/spares.txt

# ---- the metal stage: reconnection and routing of the touched nets
$(METAL_PARTITION)/metal.sum: FORCE $(METAL_PARTITION)/edits.tcl
	$(call stamp,$@,$(METAL_PARTITION)/start.def $(METAL_PARTITION)/edits.tcl eco/stages/metal.tcl $(METAL_SDC) \
	  $(LIB_TCL) $(wildcard constraints/atvd_channel/*.sdc) $(TECH) $(HOOKS))
$(METAL_PARTITION)/metal.odb: $(METAL_PARTITION)/metal.sum
	@echo "== metal ECO atvd_channel (log $(METAL_PARTITION)/metal.log)"
	$(call timed,$(METAL_PARTITION)/metal.time,$(METAL_ENV) STAGE=metal EDITS=$(METAL_PARTITION)/edits.tcl \
	  $(PNR) -log $(METAL_PARTITION)/metal.log eco/stages/metal.tcl > /dev/null 2>&1 || { tail -30 $(METAL_PARTITION)/metal.log; false; })

$(METAL_PARTITION)/final.def: $(METAL_PARTITION)/metal.odb
	cp $(METAL_PARTITION)/metal.def $@
	cp $(METAL_PARTITION)/metal.v $(METAL_PARTITION)/final.v
	cp $(METAL_PARTITION)/metal.odb $(METAL_PARTITION)/eco.odb
	cp $(METAL_PARTITION)/metal.def $(METAL_PARTITION)/eco.def
	cp $(METAL_PARTITION)/metal.v $(METAL_PARTITION)/eco.v
	cp $(METAL_PARTITION)/metal.spef $(METAL_PARTITION)/eco.spef
	cp $(METAL_PARTITION)/start.macros $(METAL_PARTITION)/eco.macros
$(METAL_PARTITION)/final.gds: $(METAL_PARTITION)/final.def flow/lib/gds_merge.py
	$(PYTHON_EXE) flow/lib/gds_merge.py --def $(METAL_PARTITION)/final.def --map $(GDS_MAP) --out $@ \
	  --lef $(SC_LEFS) --gds $(SC_GDS) $(SRAM_GDS) > $(METAL_PARTITION)/gds.log 2>&1 \
	  || { tail -20 $(METAL_PARTITION)/gds.log; false; }
	@tail -3 $(METAL_PARTITION)/gds.log

# ---- the ECO levels' design files: the release's, on the patched copy
$(METAL_PARTITION)/design.json: designs/atvd_channel.json eco/design_json.py $(METAL_SRC)/done
	python3 eco/design_json.py --design designs/atvd_channel.json --src $(METAL_SRC) --out $@
$(METAL_TOP)/design.json: design.json eco/design_json.py $(METAL_SRC)/done
	@mkdir -p $(METAL_TOP)
	python3 eco/design_json.py --design design.json --src $(METAL_SRC) --out $@
metal-designs: $(METAL_PARTITION)/design.json $(METAL_TOP)/design.json

# ---- a tree in which the release's scripts find the ECO's databases under
# the release's names: build/atvd_channel and build/mapocho_atvd are the
# ECO's folders, and rtl/, model/, tb/ and tests/ the patched copy
METAL_RUN     := $(B)/metal_$(METAL_NAME)_tree
METAL_VIEWS   := $(B)/views_$(METAL_NAME)
METAL_SIGNOFF := $(B)/signoff_$(METAL_NAME)
METAL_LINKED  := Makefile constraints design.json designs doc eco flow runs scripts signoff tools
$(METAL_RUN)/done: $(METAL_SRC)/done
	@rm -rf $(METAL_RUN); mkdir -p $(METAL_RUN)/build $(METAL_VIEWS) $(METAL_SIGNOFF) $(METAL_TOP)
	for entry in $(METAL_LINKED); do ln -s $(CURDIR)/$$entry $(METAL_RUN)/$$entry; done
	for entry in rtl model tb tests; do ln -s $(CURDIR)/$(METAL_SRC)/$$entry $(METAL_RUN)/$$entry; done
	ln -s $(CURDIR)/$(B)/tech $(METAL_RUN)/build/tech
	ln -s $(CURDIR)/$(METAL_PARTITION) $(METAL_RUN)/build/atvd_channel
	ln -s $(CURDIR)/$(METAL_TOP) $(METAL_RUN)/build/mapocho_atvd
	ln -s $(CURDIR)/$(METAL_VIEWS) $(METAL_RUN)/build/views
	ln -s $(CURDIR)/$(METAL_SIGNOFF) $(METAL_RUN)/build/signoff
	ln -sfn $(CURDIR)/$(B)/signoff/atvd_channel_$(METAL_NAME) $(METAL_SIGNOFF)/atvd_channel
	ln -sfn $(CURDIR)/$(B)/signoff/mapocho_atvd_$(METAL_NAME) $(METAL_SIGNOFF)/mapocho_atvd
	@touch $@

# ---- the ECO partition's abstract for the top, by the release's script, one
# session a corner
$(METAL_PARTITION)/abstract.sum: FORCE $(METAL_PARTITION)/final.def
	$(call stamp,$@,$(METAL_PARTITION)/eco.def $(METAL_PARTITION)/eco.spef $(LIB_TCL) flow/stages/abstract.tcl \
	  $(wildcard constraints/atvd_channel/*.sdc) $(METAL_SDC) $(TECH))
$(METAL_PARTITION)/abstract/done: $(METAL_PARTITION)/abstract.sum $(METAL_RUN)/done
	@mkdir -p $(METAL_PARTITION)/abstract
	@for role in slow typ fast; do \
	  echo "== abstract atvd_channel, ECO, $$role (log $(METAL_PARTITION)/abstract_$$role.log)"; \
	  (cd $(METAL_RUN) && DESIGN=atvd_channel STAGE=abstract CORNER=$$role ECO_SDC_func=$(METAL_SDC) \
	    $(PNR) -log build/atvd_channel/abstract_$$role.log \
	    flow/stages/abstract.tcl > /dev/null 2>&1) || { tail -30 $(METAL_PARTITION)/abstract_$$role.log; exit 1; }; \
	done
	@touch $@

metal-partition: $(METAL_PARTITION)/final.gds $(METAL_PARTITION)/abstract/done $(METAL_PARTITION)/design.json \
  $(METAL_PARTITION)/synth.v

# ---- the top: its release 2.2 database unchanged, its GDS merged with the
# ECO partition's
METAL_TOP_FILES := eco.odb eco.def eco.v eco.macros eco.spef final.def final.v synth.v scan_chains.txt
$(METAL_TOP)/start.sum: FORCE $(B)/mapocho_atvd/final.def
	@mkdir -p $(METAL_TOP)
	$(call stamp,$@,$(addprefix $(B)/mapocho_atvd/,$(filter-out eco.odb,$(METAL_TOP_FILES))))
$(METAL_TOP)/final.def: $(METAL_TOP)/start.sum
	for file in $(METAL_TOP_FILES); do cp $(B)/mapocho_atvd/$$file $(METAL_TOP)/$$file; done
$(METAL_TOP)/final.gds: $(METAL_TOP)/final.def $(METAL_PARTITION)/final.gds $(METAL_PARTITION)/abstract/done flow/lib/gds_merge.py
	$(PYTHON_EXE) flow/lib/gds_merge.py --def $(METAL_TOP)/final.def --map $(GDS_MAP) --out $@ \
	  --lef $(SC_LEFS) $(METAL_PARTITION)/abstract/atvd_channel.lef \
	  --gds $(SC_GDS) $(SRAM_GDS) $(METAL_PARTITION)/final.gds > $(METAL_TOP)/gds.log 2>&1 \
	  || { tail -20 $(METAL_TOP)/gds.log; false; }
	@tail -3 $(METAL_TOP)/gds.log

metal-top: $(METAL_TOP)/final.gds $(METAL_TOP)/design.json

# ---- the top's layout is release 2.2's: its DEF and netlist byte for byte,
# and the comparison must fail on a copy with one component moved
.PHONY: metal-top-frozen
metal-top-frozen: $(METAL_TOP)/final.def
	@for file in final.def final.v; do \
	  cmp -s $(B)/mapocho_atvd/$$file $(METAL_TOP)/$$file || { echo "FAIL $(METAL_TOP)/$$file differs from release 2.2's"; exit 1; }; \
	done; echo "top frozen: final.def and final.v equal release 2.2's"
	@awk '/^COMPONENTS/{c=1} c && /PLACED \(/ && !done {sub(/PLACED \( [0-9]+/, "PLACED ( 1"); done=1} {print}' \
	  $(METAL_TOP)/final.def > $(METAL_TOP)/frozen_fault.def
	@if cmp -s $(B)/mapocho_atvd/final.def $(METAL_TOP)/frozen_fault.def; then \
	  echo "FAIL the comparison did not see a moved component"; exit 1; \
	else echo "top frozen: a copy with one component moved differs, as it must"; fi

# ---- hand-off views of the ECO pair, by the release's script in the tree:
# the partition's, then the top's with the ECO partition
.PHONY: metal-views
define metal_views_level
$(METAL_VIEWS)/$(1)/done: $(2) $(METAL_RUN)/done $(LIB_TCL) flow/stages/views.tcl
	@rm -rf $(METAL_VIEWS)/$(1); mkdir -p $(METAL_VIEWS)/$(1)
	cp $(3)/final.gds $(METAL_VIEWS)/$(1)/$(1).gds
	@session() { \
	  log=$(3)/views_$$$$1.log; echo "== views $(1), ECO, $$$$1 (log $$$$log)"; \
	  (cd $(METAL_RUN) && env DESIGN=$(1) STAGE=views VIEWS=build/views PART=$$$$2 $$$$3 $(4) $(PNR) -log build/$(1)/views_$$$$1.log \
	    flow/stages/views.tcl > /dev/null 2>&1) || { tail -30 $$$$log; exit 1; }; \
	}; \
	session layout layout && \
	for role in $(VIEWS_ROLES); do session liberty_$$$$role liberty CORNER=$$$$role || exit 1; done && \
	for mode in $(VIEWS_MODES); do session constraints_$$$$mode constraints MODE=$$$$mode || exit 1; done && \
	for mode in $(VIEWS_MODES); do session reading_$$$$mode reading MODE=$$$$mode || exit 1; done
	@touch $$@
endef
$(eval $(call metal_views_level,atvd_channel,$(METAL_PARTITION)/final.gds,$(METAL_PARTITION),ECO_SDC_func=$(METAL_SDC)))
$(eval $(call metal_views_level,mapocho_atvd,$(METAL_TOP)/final.gds $(METAL_VIEWS)/atvd_channel/done,$(METAL_TOP)))

metal-views: $(METAL_VIEWS)/atvd_channel/done $(METAL_VIEWS)/mapocho_atvd/done
	cd $(METAL_RUN) && $(VIEWS_PYTHON) scripts/check_views.py --build build --levels "$(LEVELS)" --modes "$(VIEWS_MODES)"

# make views builds the ECO pair's views as well
views: metal-views

# ---- the project's own checks of the ECO pair, in the tree: scan shift
# through all ten chains and the four-state reset, equivalence with the
# patched RTL, the floorplan and scan targets, the top's frozen layout, and,
# after both sign-off runs, flat timing, port skew, IR drop of both levels and
# the other layout targets
METAL_TREE_MAKE = $(MAKE) -C $(METAL_RUN) THREADS=$(THREADS)
.PHONY: metal-checks metal-layout-checks metal-signoff-checks
metal-layout-checks: metal $(METAL_RUN)/done metal-top-frozen
	cd $(METAL_RUN) && python3 scripts/check_floorplan.py atvd_channel build/atvd_channel/final.def $(SC_LEFS) \
	  --max-utilization 0.68
	cd $(METAL_RUN) && python3 scripts/check_floorplan.py mapocho_atvd build/mapocho_atvd/final.def $(SC_LEFS) \
	  build/atvd_channel/abstract/atvd_channel.lef
	$(METAL_TREE_MAKE) gates GATES_STAGE=final
	$(METAL_TREE_MAKE) equiv-atvd_channel EQUIV_RESET=rst_core_n=0
	$(METAL_TREE_MAKE) equiv-mapocho_atvd

metal-signoff-checks: $(METAL_RUN)/done
	$(METAL_TREE_MAKE) layout-targets flat-timing FLAT_PARTITION_ECO_SDC=$(METAL_SDC)

metal-checks: metal-layout-checks metal-signoff-checks

.DEFAULT_GOAL := $(METAL_GOAL)

# ---- the ECO's wiring beside the AGC: the routing that differs from the
# base's partition, over its cells
METAL_PICTURE_GOAL := $(.DEFAULT_GOAL)
runs/eco-wiring.png: $(METAL_PARTITION)/final.gds $(B)/atvd_channel/final.gds scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --before $(B)/atvd_channel/final.gds --after $(METAL_PARTITION)/final.gds \
	  --top atvd_channel --out $@ --width 640
.DEFAULT_GOAL := $(METAL_PICTURE_GOAL)
