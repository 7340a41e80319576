# Measured figures of the integration notes
#
#   make integration-figures RUN=R005 COMMIT=7692392
#                               doc/integration_figures.rst from a whole sign-off
#                               run of both levels and the flat timing sessions
#   make integration-figures-faults RUN=... COMMIT=...
#                               the generator on faulty copies of its inputs
#
# RUN and COMMIT name the run and the commit whose layouts were signed off;
# the generator refuses to run without them.

# the including Makefile keeps its own default goal
INTEGRATION_GOAL := $(.DEFAULT_GOAL)

INTEGRATION_SIGNOFF ?= $(B)/signoff
INTEGRATION_FLAT    ?= $(B)/checks/flat
INTEGRATION_PENDING ?= tb/pending
INTEGRATION_POWER   ?= $(B)/power
INTEGRATION_OUT     ?= doc/integration_figures.rst
INTEGRATION_FAULTS  ?= $(B)/integration_faults
INTEGRATION_PYTHON  ?= python3
RUN    ?=
COMMIT ?=

INTEGRATION_ARGS = --signoff $(INTEGRATION_SIGNOFF) --flat $(INTEGRATION_FLAT) --pending $(INTEGRATION_PENDING) --power $(INTEGRATION_POWER) \
                   --run "$(RUN)" --commit "$(COMMIT)"

.PHONY: integration-figures integration-figures-faults

integration-figures:
	$(INTEGRATION_PYTHON) scripts/integration_figures.py $(INTEGRATION_ARGS) --out $(INTEGRATION_OUT)

integration-figures-faults:
	$(INTEGRATION_PYTHON) scripts/integration_figures.py $(INTEGRATION_ARGS) --faults $(INTEGRATION_FAULTS)

.DEFAULT_GOAL := $(INTEGRATION_GOAL)
