# ---------------------------------------------------------------
# budgets.mk  Partition port budgets rebuilt from flat timing
# ---------------------------------------------------------------

BUDGETS         := $(CHECKS)/budgets
# The flow commit whose layouts build/signoff holds, named in the table
BUDGET_LAYOUTS  ?= commit bec429f
BUDGET_PORT_SDC ?= constraints/xdb_port.%MODE%.sdc
BUDGET_TABLE    ?= doc/budgets_table.rst
BUDGET_CASE     := tests/cases/budgets/xdb_port_short_events.sdc

# Setup at SS and hold at FF, in each mode
BUDGET_RUNS     := func_SS func_FF scan_SS scan_FF
BUDGET_SESSIONS := $(foreach run,$(BUDGET_RUNS),budget-partition_$(run) budget-flat_$(run))

.PHONY: budgets test-budgets $(BUDGET_SESSIONS)

# ---------------------------------------------------------------
# sta sessions
# ---------------------------------------------------------------
# $(call budget_session,NAME,SETTINGS,TIMEOUT)
define budget_session
	@mkdir -p $(BUDGETS)
	@echo "[budgets] $(1)"
	@$(2) BUDGET_RESULT=$(BUDGETS)/$(1).txt \
	  timeout $(3) sta -no_init -exit scripts/budget_slacks.tcl > $(BUDGETS)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || grep -q "^Error" $(BUDGETS)/$(1).log; then \
	  grep -E "^(Error|BUDGETS FAIL|FLAT FAIL)" $(BUDGETS)/$(1).log; \
	  echo "BUDGETS FAIL $(1): sta ended with status $$status, see $(BUDGETS)/$(1).log"; exit 1; \
	fi
endef

budget_mode   = $(word 1,$(subst _, ,$*))
budget_corner = $(word 2,$(subst _, ,$*))

$(filter budget-partition_%,$(BUDGET_SESSIONS)): budget-partition_%:
	$(call budget_session,partition_$*,\
	  BUDGET_RUN=partition MODE=$(budget_mode) CORNER=$(budget_corner) LIB_DIR=$(CHECK_LIBS) \
	  PORT_NETLIST=$(PORT_NETLIST) \
	  PORT_SPEF=$(subst %CORNER%,$(budget_corner),$(PORT_SPEF)) \
	  PORT_SDC=$(subst %MODE%,$(budget_mode),$(BUDGET_PORT_SDC)),1200)

$(filter budget-flat_%,$(BUDGET_SESSIONS)): budget-flat_%:
	$(call budget_session,flat_$*,\
	  BUDGET_RUN=flat $(call flat_session,$(budget_mode),$(budget_corner)) FLAT_OUT=$(BUDGETS)/flat_$*,3600)

# ---------------------------------------------------------------
# Budget table
# ---------------------------------------------------------------
budget_runs = $(foreach mode,func scan, \
  -run $(mode) setup $(BUDGETS)/partition_$(mode)_SS.txt $(BUDGETS)/flat_$(mode)_SS.txt \
  -run $(mode) hold $(BUDGETS)/partition_$(mode)_FF.txt $(BUDGETS)/flat_$(mode)_FF.txt)

# Two sessions at a time, since each flat one holds the whole design
budgets:
	@mkdir -p $(BUDGETS)
	@rm -f $(BUDGETS)/*.txt $(BUDGETS)/budgets.csv
	@$(MAKE) --no-print-directory -k -j 2 $(BUDGET_SESSIONS)
	@tclsh scripts/budget_table.tcl -layouts "$(BUDGET_LAYOUTS)" -rst $(BUDGET_TABLE) \
	  -csv $(BUDGETS)/budgets.csv $(budget_runs)

# ---------------------------------------------------------------
# Bad case
# ---------------------------------------------------------------
# The case gives the event outputs 150 ps outside, where the flat
# layout spends more on u_port0. Its own sessions go to the cases
# folder, so the committed table stays as it is.
CASE_BUDGETS := $(CASES)/budgets

test-budgets:
	@$(MAKE) --no-print-directory -j 2 budget-partition_func_SS budget-flat_func_SS \
	  BUDGETS=$(CASE_BUDGETS) BUDGET_PORT_SDC=$(BUDGET_CASE)
	$(call expect_failure,budgets,\
	  tclsh scripts/budget_table.tcl -csv $(CASE_BUDGETS)/budgets.csv \
	    -run func setup $(CASE_BUDGETS)/partition_func_SS.txt $(CASE_BUDGETS)/flat_func_SS.txt,\
	  ^BUDGETS FAIL func setup evt_ out u_port0: outside delay [0-9.]+ ps against the planned 150.0 ps)
