# Own checks of the routed layouts, beside sign-off's
#
#   make signoff-checks   all three below, after a whole sign-off run of both levels
#   make layout-targets   utilization, channels, port-register skew, clock slew,
#                         TopMetal2 spacing, current density, IR drop of both levels
#   make flat-timing      the top with its four partitions, each mode and corner
#   make correlation      estimates against extraction (RECORD=1: runs/correlation.rst)
#   make layout-faults    each check on a copy of its input with a fault in it
#
# They read the routed DEFs, sign-off's outputs of both levels (ir, layout and
# parasitics under SIGNOFF_OUT) and the flow's route-stage files, and fail
# naming any of these that is missing.

LAYOUT_CHECKS_DIR ?= $(B)/checks
LAYOUT_STAGE      ?= final
LAYOUT_PYTHON     ?= python3
SIGNOFF_OUT       ?= $(B)/signoff
LAYOUT_PENDING    ?= tb/pending
LAYOUT_PARTITION  := atvd_channel
LAYOUT_TOP        := mapocho_atvd
LAYOUT_LEFS       := $(B)/tech/lef/sg13g2_tech.lef $(B)/tech/lef/sg13g2_stdcell.lef \
                     $(B)/tech/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(B)/tech/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                     $(B)/$(LAYOUT_PARTITION)/abstract/$(LAYOUT_PARTITION).lef

# ---- flat timing: sign-off's final netlists and its extraction at each corner
FLAT_MODES             ?= func shift
FLAT_CORNERS           ?= slow typ fast
FLAT_TOP_NETLIST       ?= $(SIGNOFF_OUT)/$(LAYOUT_TOP)/layout/final.v
FLAT_PARTITION_NETLIST ?= $(SIGNOFF_OUT)/$(LAYOUT_PARTITION)/layout/final.v
FLAT_TOP_SPEF          ?= $(SIGNOFF_OUT)/$(LAYOUT_TOP)/parasitics/{corner}.spef
FLAT_PARTITION_SPEF    ?= $(SIGNOFF_OUT)/$(LAYOUT_PARTITION)/parasitics/{corner}.spef
FLAT_DIR               := $(LAYOUT_CHECKS_DIR)/flat
# an ECO's own exceptions inside each partition instance (functional mode)
FLAT_PARTITION_ECO_SDC ?=

# ---- targets: the routed DEFs and sign-off's ir folders
TARGETS_PARTITION_DEF ?= $(B)/$(LAYOUT_PARTITION)/$(LAYOUT_STAGE).def
TARGETS_TOP_DEF       ?= $(B)/$(LAYOUT_TOP)/$(LAYOUT_STAGE).def
TARGETS_PARTITION_IR  ?= $(SIGNOFF_OUT)/$(LAYOUT_PARTITION)/ir
TARGETS_TOP_IR        ?= $(SIGNOFF_OUT)/$(LAYOUT_TOP)/ir

# ---- correlation: the route stage's guides and extraction, and setup WNS
# of the tree stage's estimate and of the extraction, timed alike
CORRELATION_DIR      := $(LAYOUT_CHECKS_DIR)/correlation
CORRELATION_DATABASE ?= $(B)/{level}/groute.odb
CORRELATION_DEF      ?= $(B)/{level}/route.def
CORRELATION_SPEF     ?= $(B)/{level}/route.spef
CORRELATION_TREE     ?= $(CORRELATION_DIR)/{level}.cts_estimate.figures
CORRELATION_BEFORE   ?= $(CORRELATION_DIR)/{level}.route_estimate.figures
CORRELATION_AFTER    ?= $(CORRELATION_DIR)/{level}.route_extracted.figures
CORRELATION_TABLE    := $(if $(RECORD),runs/correlation.rst,$(CORRELATION_DIR)/correlation.rst)

# The design's own aims, inside the specification's limits: flat setup and
# hold slack in the release run (hold raised from 0.05 to 0.10 ns in release
# 2.2, once the top's registers came back to the partitions' arrival), and
# port-register skew at the slow corner (100 ps inside the 500 ps limit)
FLAT_SETUP_FLOOR ?= 0.20
FLAT_HOLD_FLOOR  ?= 0.10
PORT_SKEW_AIM    ?= 0.400

TARGETS_ARGS = --lef $(LAYOUT_LEFS) --partition-def $(TARGETS_PARTITION_DEF) --top-def $(TARGETS_TOP_DEF) \
               --partition $(LAYOUT_PARTITION) --partition-ir $(TARGETS_PARTITION_IR) --top-ir $(TARGETS_TOP_IR) \
               --flat $(FLAT_DIR) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" --pending $(LAYOUT_PENDING) \
               --port-skew-aim $(PORT_SKEW_AIM)
CORRELATION_ARGS = --levels "$(LAYOUT_PARTITION) $(LAYOUT_TOP)" --lef $(LAYOUT_LEFS) --def "$(CORRELATION_DEF)" \
                   --estimate "$(CORRELATION_DIR)/{level}.groute.spef" --extracted "$(CORRELATION_SPEF)" \
                   --tree "$(CORRELATION_TREE)" --before "$(CORRELATION_BEFORE)" --after "$(CORRELATION_AFTER)" \
                   --stage-figures "$(B)/{level}/{stage}.figures" --layer-rc $(B)/tech/rc.tcl --pending $(LAYOUT_PENDING)

.PHONY: signoff-checks layout-targets flat-sessions flat-timing correlation correlation-estimates layout-faults
signoff-checks: layout-targets flat-timing correlation

# One session a mode and corner, each from an empty folder so that no figure
# of an earlier run is read. A session that stops leaves no summary, which the
# verdicts then name.
flat-sessions:
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  out=$(FLAT_DIR)/$${mode}_$$corner; rm -rf $$out; mkdir -p $$out; \
	  echo "== flat timing $$mode $$corner (log $$out.log)"; \
	  CORNER=$$corner MODE=$$mode OUT=$$out TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	    TOP_SPEF='$(FLAT_TOP_SPEF)' PARTITION_SPEF='$(FLAT_PARTITION_SPEF)' \
	    $(if $(FLAT_PARTITION_ECO_SDC),PARTITION_ECO_SDC_func=$(CURDIR)/$(FLAT_PARTITION_ECO_SDC)) \
	    $(PNR) scripts/flat_timing.tcl > $$out.log 2>&1 \
	    || { grep -m3 -i 'error' $$out.log; rm -f $$out/summary.txt; }; \
	done; done

flat-timing: flat-sessions
	$(LAYOUT_PYTHON) scripts/flat_timing.py --folder $(FLAT_DIR) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
	  --pending $(LAYOUT_PENDING) --setup-floor $(FLAT_SETUP_FLOOR) --hold-floor $(FLAT_HOLD_FLOOR)

layout-targets: flat-sessions
	$(LAYOUT_PYTHON) scripts/layout_targets.py $(TARGETS_ARGS)

# One session a level for the estimate and its lengths, then one a side for
# setup WNS: the tree stage's netlist estimated, the routed netlist estimated
# and extracted. Files of an earlier run are removed first, so that a session
# that stops leaves its file missing.
correlation-estimates:
	@mkdir -p $(CORRELATION_DIR)
	@for level in $(LAYOUT_PARTITION) $(LAYOUT_TOP); do \
	  database=$$(echo '$(CORRELATION_DATABASE)' | sed "s/{level}/$$level/g"); \
	  spef=$(CORRELATION_DIR)/$$level.groute.spef; rm -f $(CORRELATION_DIR)/$$level.groute*.spef; \
	  echo "== global-route estimate of $$level (log $(CORRELATION_DIR)/$$level.log)"; \
	  DESIGN=$$level DATABASE=$$database SPEF=$$spef $(PNR) scripts/correlation.tcl \
	    > $(CORRELATION_DIR)/$$level.log 2>&1 || grep -m3 -i 'error' $(CORRELATION_DIR)/$$level.log; \
	  for side in cts:estimate route:estimate route:extracted; do \
	    stage=$${side%%:*}; parasitics=$${side##*:}; name=$$level.$${stage}_$$parasitics; \
	    echo "== setup WNS of $$level, $$stage stage, $$parasitics (log $(CORRELATION_DIR)/$$name.log)"; \
	    DESIGN=$$level FROM=$$stage PARASITICS=$$parasitics FIGURES=$(CORRELATION_DIR)/$$name.figures \
	      $(PNR) scripts/correlation_slack.tcl > $(CORRELATION_DIR)/$$name.log 2>&1 \
	      || grep -m3 -i 'error' $(CORRELATION_DIR)/$$name.log; \
	  done; \
	done

correlation: correlation-estimates
	$(LAYOUT_PYTHON) scripts/correlation.py $(CORRELATION_ARGS) --table $(CORRELATION_TABLE)

# The correlation cases run with no pending list: a listed row reads OPEN on
# the faulty copy as well, and the case would then count as missed.
layout-faults: flat-sessions correlation-estimates
	$(LAYOUT_PYTHON) scripts/layout_faults.py --folder $(LAYOUT_CHECKS_DIR)/faults --python $(LAYOUT_PYTHON) \
	  --targets-args '$(TARGETS_ARGS)' --correlation-args '$(CORRELATION_ARGS) --pending /dev/null' --flat $(FLAT_DIR) \
	  --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" --pending $(LAYOUT_PENDING) --pnr '$(PNR)' \
	  --flat-floors '--setup-floor $(FLAT_SETUP_FLOOR) --hold-floor $(FLAT_HOLD_FLOOR)' --top-netlist $(FLAT_TOP_NETLIST) \
	  --partition-netlist $(FLAT_PARTITION_NETLIST) --partition-spef '$(FLAT_PARTITION_SPEF)' \
	  --clock-args '$(CLOCK_ARGS_atvd_channel)'
