# ECO noise: the AGC's tip mean from the scaled sample before its limit at 0
# (design review DR-30), as a patch on release 2.2's sources.
#
#   make eco-src          the patched copy of rtl/, model/, tb/ and tests/, with cases from its own model
#   make eco-bench-check  the patched bench's agc_write run passes on the patched RTL and fails on release 2.2's

ECO_NAME      := noise
ECO_PATCH     := eco/$(ECO_NAME).patch
ECO_PARTITION := $(B)/atvd_channel_$(ECO_NAME)
ECO_SRC       := $(ECO_PARTITION)/src

# every file the copy is made of, so that the copy follows their content
ECO_TREE := $(shell find rtl model tb tests \( -path tests/cases -o -name __pycache__ \) -prune -o -type f -print | sort)

.PHONY: eco-src
eco-src: $(ECO_SRC)/done

$(ECO_PARTITION)/src.sum: FORCE
	$(call stamp,$@,$(ECO_PATCH) $(ECO_TREE))

# The patch must apply exactly (no fuzz), because a hunk placed by fuzz on
# frozen sources that moved would change the wrong lines.
$(ECO_SRC)/done: $(ECO_PARTITION)/src.sum
	@rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC)
	tar -c --exclude tests/cases --exclude __pycache__ rtl model tb tests | tar -x -C $(ECO_SRC)
	patch -s -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	cd $(ECO_SRC) && python3 tests/gen_cases.py > gen_cases.log 2>&1 || { tail -20 gen_cases.log; false; }
	@touch $@

# The patched testbench's AGC run on the patched RTL and on release 2.2's.
# It must pass on the first. Release 2.2 sums y in the tip window, so the run
# must fail there with mismatches in its release 2.3 phases (8 and 9) alone,
# and the target fails if it passes.
#
#   make eco-bench-check
ECO_BENCH_TB  := $(addprefix $(ECO_SRC)/,$(BENCH_TB_channel))
ECO_BENCH_RTL := $(addprefix $(ECO_SRC)/,$(BENCH_RTL_channel))

$(ECO_BENCH_TB) $(ECO_BENCH_RTL): | $(ECO_SRC)/done ;

$(eval $(call bench_build,eco_patched,atvd_channel_tb,$(ECO_BENCH_RTL) $(ECO_BENCH_TB),))
$(eval $(call bench_build,eco_base,atvd_channel_tb,$(BENCH_RTL_channel) $(ECO_BENCH_TB),))

.PHONY: eco-bench-check
eco-bench-check: $(BENCH_DIR)/eco_patched/obj/bench $(BENCH_DIR)/eco_base/obj/bench $(ECO_SRC)/done
	@for rtl in patched base; do \
	  ( cd $(ECO_SRC) && $(CURDIR)/$(BENCH_DIR)/eco_$$rtl/obj/bench +test=agc_write +period_ns=$(BENCH_PERIOD) ) \
	    > $(BENCH_DIR)/eco_$$rtl/run.agc_write.log 2>&1; \
	done
	@log=$(BENCH_DIR)/eco_patched/run.agc_write.log; \
	if [ "$$(grep -v -e '^FIGURE ' -e '^- ' $$log | grep -v '^ *$$' | tail -1)" != "BENCH PASS" ]; then \
	  grep -m5 -e ERROR -e mismatch -e 'BENCH FAIL' $$log; echo "FAIL agc_write does not pass on the patched RTL"; exit 1; fi; \
	echo "patched RTL: agc_write passes"
	@log=$(BENCH_DIR)/eco_base/run.agc_write.log; \
	if grep -q 'BENCH PASS' $$log; then echo "FAIL agc_write passes on the release 2.2 RTL"; exit 1; fi; \
	if ! grep -q 'phase [89]: output .* mismatch' $$log; then \
	  grep -m5 -e ERROR -e mismatch -e 'BENCH FAIL' $$log; echo "FAIL agc_write on the release 2.2 RTL shows no mismatch in phase 8 or 9"; exit 1; fi; \
	if grep -q 'phase [0-7]: output' $$log; then \
	  grep 'phase [0-7]: output' $$log; echo "FAIL agc_write on the release 2.2 RTL fails before its release 2.3 phases"; exit 1; fi; \
	echo "release 2.2 RTL: agc_write fails, as it must"; grep -e 'phase [0-9]*: output' -e 'read of 0x008' -e 'BENCH FAIL' $$log
