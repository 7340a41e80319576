# ECO noise: the AGC's tip mean from the scaled sample before its limit at 0
# (design review DR-30), as a patch on release 2.2's sources.
#
#   make eco-src    the patched copy of rtl/, model/, tb/ and tests/, with cases from its own model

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
