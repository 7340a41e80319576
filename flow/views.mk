# Hand-off views of both levels, from the final databases, in $(B)/views/LEVEL
#
#   make views          the views of both levels, then their check
#   make views-LEVEL    one level's views (the top needs the partition's)
#   make views-faults   the check on faulty copies of the views, then on the views
#
# Logs are build/LEVEL/views_*.log. The check reads the reading logs, in
# which each written SDC is read on the level's own netlist.

VIEWS_DIR    := $(B)/views
VIEWS_ROLES  := slow typ fast
VIEWS_MODES  := func shift
VIEWS_PYTHON ?= python3
VIEWS_CHECK   = $(VIEWS_PYTHON) scripts/check_views.py --build $(B) --levels "$(LEVELS)" --modes "$(VIEWS_MODES)"

.PHONY: views views-faults $(foreach l,$(LEVELS),views-$(l))

$(foreach l,$(LEVELS),$(eval views-$(l): $(VIEWS_DIR)/$(l)/done))
# the top's Liberty holds its partitions' Liberty of the same corner
$(foreach l,$(LEVELS),$(eval $(B)/$(l)/views.sum: $(foreach p,$(PARTITIONS_$(l)),$(VIEWS_DIR)/$(p)/done)))

$(B)/%/views.sum: FORCE $(B)/%/final.gds
	$(call stamp,$@,$(B)/$*/final.def $(B)/$*/final.gds $(LIB_TCL) flow/stages/views.tcl \
	  $(wildcard constraints/$*/*.sdc) $(SDC_COMMON) $(TECH) \
	  $(wildcard $(foreach p,$(PARTITIONS_$*),$(VIEWS_DIR)/$(p)/*.lib $(VIEWS_DIR)/$(p)/*.lef)))

# One session for the LEF, netlists and SPEF, then one a corner for the
# Liberty, one a mode for the SDC, and one a mode that reads it back.
$(VIEWS_DIR)/%/done: $(B)/%/views.sum
	@rm -rf $(VIEWS_DIR)/$*; mkdir -p $(VIEWS_DIR)/$*
	cp $(B)/$*/final.gds $(VIEWS_DIR)/$*/$*.gds
	@session() { \
	  log=$(B)/$*/views_$$1.log; echo "== views $* $$1 (log $$log)"; \
	  env DESIGN=$* STAGE=views VIEWS=$(VIEWS_DIR) PART=$$2 $$3 $(PNR) -log $$log flow/stages/views.tcl > /dev/null 2>&1 \
	    || { tail -30 $$log; exit 1; }; \
	}; \
	session layout layout && \
	for role in $(VIEWS_ROLES); do session liberty_$$role liberty CORNER=$$role || exit 1; done && \
	for mode in $(VIEWS_MODES); do session constraints_$$mode constraints MODE=$$mode || exit 1; done && \
	for mode in $(VIEWS_MODES); do session reading_$$mode reading MODE=$$mode || exit 1; done
	@touch $@

views: $(foreach l,$(LEVELS),$(VIEWS_DIR)/$(l)/done)
	$(VIEWS_CHECK)

views-faults: $(foreach l,$(LEVELS),$(VIEWS_DIR)/$(l)/done)
	$(VIEWS_CHECK) --faults $(B)/views_faults --jobs $(THREADS)
