# ---------------------------------------------------------------
# handoff.mk  Hand-off views of both levels
# ---------------------------------------------------------------

HANDOFF        := build/handoff
HANDOFF_LOGS   := $(HANDOFF)/logs
SDC_HELPER     := /opt/signoff/sdc.tcl
# Four sessions side by side, each pinned to one thread
HANDOFF_JOBS   := 4
HANDOFF_ROLES  := slow typical fast
CORNER_slow    := SS
CORNER_typical := TT
CORNER_fast    := FF

.PHONY: handoff handoff-views test-handoff test-handoff-sdc test-handoff-manifest

# The layouts are taken as signed off and never rebuilt here, so no
# view depends on a flow target. The manifest check compares every
# layout with the hashes that sign-off recorded.
handoff:
	@mkdir -p $(HANDOFF_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views \
	  || { rm -f $(HANDOFF)/MANIFEST; echo "HANDOFF FAIL: views not made, see $(HANDOFF_LOGS)"; exit 1; }; \
	timeout 900 python3 scripts/handoff_manifest.py write --out $(HANDOFF) > $(HANDOFF_LOGS)/manifest.log 2>&1; \
	status=$$?; cat $(HANDOFF_LOGS)/manifest.log; \
	if [ $$status -ne 0 ] || ! grep -q "^HANDOFF PASS" $(HANDOFF_LOGS)/manifest.log; then \
	  rm -f $(HANDOFF)/MANIFEST; \
	  grep -q "^HANDOFF FAIL" $(HANDOFF_LOGS)/manifest.log \
	    || echo "HANDOFF FAIL: manifest check ended without a verdict (exit $$status)"; \
	  status=1; \
	fi; \
	echo "handoff $$(( $$(date +%s) - start )) s"; \
	exit $$status

# ---------------------------------------------------------------
# Views taken as they are
# ---------------------------------------------------------------
# $(call handoff_copy,VIEW,SOURCE)
define handoff_copy
$(HANDOFF)/$(1): FORCE
	@mkdir -p $$(@D)
	@test -s $(2) || { echo "HANDOFF FAIL $(1): $(2) missing or empty"; exit 1; }
	@cmp -s $(2) $$@ || cp $(2) $$@

HANDOFF_VIEWS += $(HANDOFF)/$(1)
endef

$(eval $(call handoff_copy,xdb_port.gds,$(PORT)/6_final.gds))
$(eval $(call handoff_copy,xdb_bridge.gds,$(BRIDGE)/6_final.gds))
$(eval $(call handoff_copy,xdb_port.v,$(PORT_NETLIST)))
$(eval $(call handoff_copy,xdb_bridge.v,$(BRIDGE_NETLIST)))
$(eval $(call handoff_copy,xdb_port.lef,$(PORT)/views/xdb_port.lef))
$(eval $(call handoff_copy,xdb_port_scan_chains.txt,$(PORT)/scan_chains.txt))
$(eval $(call handoff_copy,xdb_bridge_scan_chains.txt,$(BRIDGE)/scan_chains.txt))

$(foreach role,$(HANDOFF_ROLES), \
  $(eval $(call handoff_copy,xdb_port_$(role).lib,$(PORT)/views/xdb_port_$(role).lib)) \
  $(eval $(call handoff_copy,xdb_port_$(CORNER_$(role)).spef,$(subst %CORNER%,$(CORNER_$(role)),$(PORT_SPEF)))) \
  $(eval $(call handoff_copy,xdb_bridge_$(CORNER_$(role)).spef,$(subst %CORNER%,$(CORNER_$(role)),$(BRIDGE_SPEF)))))

# ---------------------------------------------------------------
# Views made from the layout
# ---------------------------------------------------------------
# A view's stamp lists the hashes of its sources and is rewritten only
# when one changes. Once the view is made, the stamp is kept under
# sources/ as the record that the manifest check compares.
# $(call handoff_sources,FILES)
define handoff_sources
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new 2> /dev/null || { rm -f $@.new; echo "HANDOFF FAIL $(@F): a source of it is missing"; exit 1; }
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# $(call handoff_run,VIEW,COMMAND): COMMAND writes $@.part
define handoff_run
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF)/sources
	@echo "[handoff] $(1)"
	@start=$$(date +%s); \
	if $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 && test -s $@.part; then \
	  mv $@.part $@; cp $< $(HANDOFF)/sources/$(1); \
	  echo "[handoff] $(1) $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -5 $(HANDOFF_LOGS)/$(1).log; rm -f $@.part; \
	  echo "HANDOFF FAIL $(1): not made, see $(HANDOFF_LOGS)/$(1).log"; exit 1; \
	fi
endef

# Abstract
$(HANDOFF)/stamps/xdb_bridge.lef: FORCE
	$(call handoff_sources,$(BRIDGE_DB) scripts/handoff_lef.tcl)

$(HANDOFF)/xdb_bridge.lef: $(HANDOFF)/stamps/xdb_bridge.lef
	$(call handoff_run,xdb_bridge.lef,HANDOFF_DB=$(BRIDGE_DB) HANDOFF_LEF=$@.part \
	  timeout 1800 openroad -no_init -exit scripts/handoff_lef.tcl)

HANDOFF_VIEWS += $(HANDOFF)/xdb_bridge.lef

# Timing views, one sta session a corner on the flat layout in func mode
handoff_liberty_sources = $(PORT_NETLIST) $(BRIDGE_NETLIST) \
  $(subst %CORNER%,$(1),$(PORT_SPEF) $(BRIDGE_SPEF)) constraints/xdb_bridge.func.sdc \
  constraints/xdb_bridge.sdc $(SDC_HELPER) scripts/flat_load.tcl scripts/handoff_liberty.tcl

HANDOFF_LIBS := $(foreach role,$(HANDOFF_ROLES),$(HANDOFF)/xdb_bridge_$(role).lib)

$(HANDOFF_LIBS:$(HANDOFF)/%=$(HANDOFF)/stamps/%): $(HANDOFF)/stamps/xdb_bridge_%.lib: FORCE
	$(call handoff_sources,$(call handoff_liberty_sources,$(CORNER_$*)))

$(HANDOFF_LIBS): $(HANDOFF)/xdb_bridge_%.lib: $(HANDOFF)/stamps/xdb_bridge_%.lib
	$(call handoff_run,xdb_bridge_$*.lib,$(call flat_session,func,$(CORNER_$*)) \
	  FLAT_OUT=$(HANDOFF_LOGS)/flat_$(CORNER_$*) HANDOFF_LIB=$@.part \
	  timeout 3600 sta -no_init -exit scripts/handoff_liberty.tcl)

HANDOFF_VIEWS += $(HANDOFF_LIBS)

# ---------------------------------------------------------------
# Constraints written out
# ---------------------------------------------------------------
# The project's SDC of each mode is read on the level's netlist and
# written back by OpenSTA, with every port delay a number against a
# named reference register. The bridge is read with the partitions by
# their Liberty views, as sign-off reads it. A view is kept only when
# plain sta reads it back from a scratch folder that holds the netlist,
# its typical SPEF and Liberty and the SDC, and gets the writer's
# typical slacks.
HANDOFF_MODES := func scan
HANDOFF_READ  := $(HANDOFF_LOGS)/read
TYPICAL_LIBS   = $(sort $(wildcard $(CHECK_LIBS)/asap7sc7p5t_*_LVT_TT_*.lib $(CHECK_LIBS)/asap7sc7p5t_*_SLVT_TT_*.lib \
  $(CHECK_LIBS)/asap7sc7p5t_*_RVT_TT_*.lib)) $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeregfile_128x64,$(CHECK_LIBS)/$(macro).lib)

sdc_netlist_xdb_port     = $(PORT_NETLIST)
sdc_netlist_xdb_bridge   = $(BRIDGE_NETLIST)
sdc_spef_xdb_port        = $(PORT_SPEF)
sdc_spef_xdb_bridge      = $(BRIDGE_SPEF)
sdc_clocks_xdb_port      = clk
sdc_clocks_xdb_bridge    = clk pclk
sdc_port_libs_xdb_bridge = $(foreach role,$(HANDOFF_ROLES),$(PORT)/views/xdb_port_$(role).lib)
sdc_read_libs_xdb_bridge = xdb_port_typical.lib=$(PORT)/views/xdb_port_typical.lib

# $(call handoff_sdc,LEVEL,MODE)
define handoff_sdc
$(HANDOFF)/stamps/$(1).$(2).sdc: FORCE
	$$(call handoff_sources,$(sdc_netlist_$(1)) $(foreach corner,$(CORNER_slow) $(CORNER_typical) $(CORNER_fast),$(subst %CORNER%,$(corner),$(sdc_spef_$(1)))) \
	  $(sdc_port_libs_$(1)) constraints/$(1).$(2).sdc constraints/$(1).sdc $(SDC_HELPER) \
	  scripts/handoff_sdc.tcl scripts/handoff_sdc_read.tcl scripts/handoff_sdc_read.sh)

$(HANDOFF)/$(1).$(2).sdc: $(HANDOFF)/stamps/$(1).$(2).sdc
	$$(call handoff_run,$(1).$(2).sdc,{ HANDOFF_TOP=$(1) HANDOFF_MODE=$(2) HANDOFF_NETLIST=$(sdc_netlist_$(1)) \
	  HANDOFF_SPEF=$(sdc_spef_$(1)) HANDOFF_PORT_LIB=$(PORT)/views/xdb_port_%ROLE%.lib LIB_DIR=$(CHECK_LIBS) \
	  HANDOFF_SDC=$$@.part HANDOFF_FIGURES=$$@.figures timeout 3600 sta -no_init -exit scripts/handoff_sdc.tcl \
	  && scripts/handoff_sdc_read.sh --dir $(HANDOFF_READ)/$(1).$(2) --top $(1) --clocks "$(sdc_clocks_$(1))" \
	    --sdc $$@.part --figures $$@.figures $(1).v=$(sdc_netlist_$(1)) $(sdc_read_libs_$(1)) \
	    $(if $(sdc_spef_$(1)),$(1).spef=$(subst %CORNER%,$(CORNER_typical),$(sdc_spef_$(1)))) \
	    $$(foreach library,$$(TYPICAL_LIBS),$$(notdir $$(library))=$$(library)); })
	@rm -f $$@.figures

HANDOFF_VIEWS += $(HANDOFF)/$(1).$(2).sdc
endef

$(foreach level,xdb_port xdb_bridge,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

handoff-views: $(HANDOFF_VIEWS)

# ---------------------------------------------------------------
# Bad cases
# ---------------------------------------------------------------
test-handoff: test-handoff-sdc test-handoff-manifest

# Two partition SDCs that the read-back must reject: one still takes
# its port delays from sign-off's helper by its installed path, the
# other names a port that the netlist lacks, which OpenSTA only warns
# about.
SDC_CASES   := sourced_helper unknown_port
CASE_sourced_helper := line [0-9]* sources /opt/signoff/sdc.tcl, which is not in the hand-off
CASE_unknown_port   := not read: 1 warnings, the first: Warning [0-9]*: unknown_port.sdc line [0-9]*, port 's_ig_valid_q' not found

test-handoff-sdc:
	@mkdir -p $(HANDOFF_LOGS)
	@$(foreach case,$(SDC_CASES), \
	if scripts/handoff_sdc_read.sh --dir $(HANDOFF_READ)/case_$(case) --top xdb_port --clocks clk \
	    --sdc tests/cases/handoff/$(case).sdc xdb_port.v=$(PORT_NETLIST) \
	    $(foreach library,$(TYPICAL_LIBS),$(notdir $(library))=$(library)) > $(HANDOFF_LOGS)/case_$(case).log 2>&1; then \
	  cat $(HANDOFF_LOGS)/case_$(case).log; echo "handoff: read back its bad SDC $(case).sdc"; exit 1; \
	elif grep "^HANDOFF FAIL $(case).sdc: $(CASE_$(case))" $(HANDOFF_LOGS)/case_$(case).log; then \
	  echo "handoff: rejected its bad SDC $(case).sdc as it must"; \
	else \
	  tail -20 $(HANDOFF_LOGS)/case_$(case).log; echo "handoff: $(case).sdc failed without the expected line"; exit 1; \
	fi;)

# The case records the top's abstract as made from an earlier top
# database. The manifest check must reject it.
HANDOFF_CASE := tests/cases/handoff/earlier_top_database.txt

$(HANDOFF)/MANIFEST:
	$(MAKE) --no-print-directory handoff

test-handoff-manifest: $(HANDOFF)/MANIFEST
	@mkdir -p $(HANDOFF_LOGS)
	@awk 'FNR == NR { if ($$1 == "from") earlier = $$0; next } \
	  $$1 == "from" && $$2 == "$(BRIDGE_DB)" { print earlier; next } { print }' \
	  $(HANDOFF_CASE) $(HANDOFF)/MANIFEST > $(HANDOFF_LOGS)/case_MANIFEST
	@if python3 scripts/handoff_manifest.py verify --out $(HANDOFF) --manifest $(HANDOFF_LOGS)/case_MANIFEST \
	    > $(HANDOFF_LOGS)/case.log 2>&1; then \
	  cat $(HANDOFF_LOGS)/case.log; echo "handoff: passed its bad case"; exit 1; \
	elif grep "^HANDOFF FAIL xdb_bridge.lef: made from $(BRIDGE_DB) " $(HANDOFF_LOGS)/case.log; then \
	  echo "handoff: rejected its bad case as it must"; \
	else \
	  tail -20 $(HANDOFF_LOGS)/case.log; echo "handoff: failed without the expected line"; exit 1; \
	fi
