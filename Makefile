# ---------------------------------------------------------------
# Makefile  Kouvola-XDB implementation flow
# ---------------------------------------------------------------

export FLOW_HOME ?= /opt/orfs/flow
export LIB_DIR   := build/platform/lib
export TMPDIR    := /tmp
export THREADS   ?= 4

PLATFORM := $(FLOW_HOME)/platforms/asap7
FILES_F  ?= rtl/files.f
RTL      := $(shell cat $(FILES_F) 2>/dev/null)
OPENROAD := openroad -no_init -exit
YOSYS    := yosys
PORT     := build/xdb_port
BRIDGE   := build/xdb_bridge
# The top's routing and its ECO, which routes every signal wire again,
# run on pinned thread counts. The routing shares the machine with the
# partition's sign-off in make signoff; the ECO runs alone.
BRIDGE_ROUTE_THREADS := 10
BRIDGE_ECO_THREADS   := 14

.PHONY: all model signoff handoff ci ci-signoff-bridge ci-signoff-port ci-early-port ci-early-bridge ci-flow test-floorplan-check FORCE \
        synth-port floorplan-port pdn-port place-port cts-port route-port eco-port finish-port abstract-port \
        synth-bridge floorplan-bridge pdn-bridge place-bridge clean

all: place-port abstract-port place-bridge

include mk/checks.mk
include mk/handoff.mk
include mk/budgets.mk

# ---------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------
# A stage depends on a stamp that holds the hash of its inputs. The stamp
# is rewritten only when that hash changes, so a new date alone never
# restarts a stage.
# $(call hash,FILES)
define hash
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# $(call run,LEVEL,STAGE,COMMAND): log and time one stage
define run
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	if $(3) > build/$(1)/logs/$(2).log 2>&1; then \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> build/$(1)/reports/runtimes.txt; \
	else \
	  tail -20 build/$(1)/logs/$(2).log; echo "[$(1)] $(2) failed, see build/$(1)/logs/$(2).log"; exit 1; \
	fi
endef

# $(call eco_again,LEVEL,THREADS): a second ECO pass on the first pass's
# database when flow/eco.tcl asks for one (build/LEVEL/5_2_eco.again);
# its result stands whatever it reads, and sign-off judges it
define eco_again
	@if [ -f build/$(1)/5_2_eco.again ]; then \
	  echo "[$(1)] 5_2_eco, second pass: $$(cat build/$(1)/5_2_eco.again)"; \
	  mv -f build/$(1)/5_2_eco.odb build/$(1)/5_2_eco_pass1.odb; \
	  start=$$(date +%s); \
	  if ECO_INPUT=5_2_eco_pass1.odb ECO_PASS=2 LEVEL=$(1) THREADS=$(2) $(OPENROAD) flow/eco.tcl \
	       > build/$(1)/logs/5_2_eco_pass2.log 2>&1; then \
	    echo "5_2_eco_pass2 $$(( $$(date +%s) - start )) s" >> build/$(1)/reports/runtimes.txt; \
	  else \
	    rm -f build/$(1)/5_2_eco.odb; tail -20 build/$(1)/logs/5_2_eco_pass2.log; \
	    echo "[$(1)] 5_2_eco second pass failed, see build/$(1)/logs/5_2_eco_pass2.log"; exit 1; \
	  fi; \
	fi
endef

# ---------------------------------------------------------------
# Protocol models
# ---------------------------------------------------------------
model:
	$(MAKE) -C model

# ---------------------------------------------------------------
# Platform libraries
# ---------------------------------------------------------------
# Uncompressed copies, because abc reads no gzip
$(LIB_DIR)/.unpacked:
	@mkdir -p $(LIB_DIR)
	@for lib in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_211120.lib.gz $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_220122.lib.gz; do \
	  zcat $$lib > $(LIB_DIR)/$$(basename $$lib .gz); \
	done
	@cp $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_220123.lib $(LIB_DIR)/
	@cp $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM)/lib/NLDM/fakeram_256x64.lib \
	    $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(LIB_DIR)/
	@touch $@

# ---------------------------------------------------------------
# xdb_port
# ---------------------------------------------------------------
synth-port:     $(PORT)/1_synth.v
floorplan-port: $(PORT)/2_floorplan.odb
pdn-port:       $(PORT)/2_pdn.odb
place-port:     $(PORT)/3_place.odb $(PORT)/reports/place.png
cts-port:       $(PORT)/4_cts.odb
route-port:     $(PORT)/5_route.odb
eco-port:       $(PORT)/5_2_eco.odb
finish-port:    $(PORT)/6_final.gds
abstract-port:  $(PORT)/abstract.done

# The partition's clock tree runs on six threads (CI runs it beside four
# other jobs); its routing, ECO and finish, which run alone, on fourteen
PORT_THREADS       := 6
PORT_ROUTE_THREADS := 14

# Views of the routed partition; PORT_VIEWS_FROM=3_place gives the early
# abstract of the placed one
PORT_VIEWS_FROM ?= 6_final

$(PORT)/stamps/synth.sha: $(LIB_DIR)/.unpacked FORCE
	$(call hash,$(FILES_F) $(RTL) flow/synth.tcl flow/abc.script)

$(PORT)/1_synth.v: $(PORT)/stamps/synth.sha
	$(call run,xdb_port,1_synth,LEVEL=xdb_port CLOCK_PS=1000 RTL_FILES="$(RTL)" $(YOSYS) -c flow/synth.tcl)

$(PORT)/stamps/floorplan.sha: $(PORT)/1_synth.v FORCE
	$(call hash,$(PORT)/1_synth.v $(PORT)/sync_flops.txt flow/platform.tcl flow/tracks.tcl flow/floorplan_port.tcl flow/scan_swap.tcl)

$(PORT)/2_floorplan.odb: $(PORT)/stamps/floorplan.sha
	$(call run,xdb_port,2_floorplan,$(OPENROAD) flow/floorplan_port.tcl)

$(PORT)/stamps/pdn.sha: $(PORT)/2_floorplan.odb FORCE
	$(call hash,$(PORT)/2_floorplan.odb flow/platform.tcl flow/pdn_port.tcl)

$(PORT)/2_pdn.odb: $(PORT)/stamps/pdn.sha
	$(call run,xdb_port,2_pdn,$(OPENROAD) flow/pdn_port.tcl)

$(PORT)/stamps/place.sha: $(PORT)/2_pdn.odb FORCE
	$(call hash,$(PORT)/2_pdn.odb flow/platform.tcl flow/place.tcl flow/scan_stitch.tcl \
	  constraints/xdb_port.sdc constraints/xdb_port.func.sdc)

$(PORT)/3_2_detail.odb: $(PORT)/stamps/place.sha
	$(call run,xdb_port,3_place,LEVEL=xdb_port $(OPENROAD) flow/place.tcl)

$(PORT)/stamps/mirror.sha: $(PORT)/3_2_detail.odb FORCE
	$(call hash,$(PORT)/3_2_detail.odb flow/mirror.tcl)

$(PORT)/3_place.odb: $(PORT)/stamps/mirror.sha
	$(call run,xdb_port,3_3_mirror,MIRROR_IN=$(PORT)/3_2_detail.odb MIRROR_OUT=$@ $(OPENROAD) flow/mirror.tcl)

$(PORT)/stamps/cts.sha: $(PORT)/3_place.odb FORCE
	$(call hash,$(PORT)/3_place.odb flow/cts_port.tcl flow/scan_stitch.tcl \
	  constraints/xdb_port.sdc constraints/xdb_port.func.sdc)

$(PORT)/4_1_tree.odb: $(PORT)/stamps/cts.sha
	$(call run,xdb_port,4_cts,THREADS=$(PORT_THREADS) $(OPENROAD) flow/cts_port.tcl)

$(PORT)/stamps/cts_mirror.sha: $(PORT)/4_1_tree.odb FORCE
	$(call hash,$(PORT)/4_1_tree.odb flow/mirror.tcl)

$(PORT)/4_cts.odb: $(PORT)/stamps/cts_mirror.sha
	$(call run,xdb_port,4_2_mirror,MIRROR_IN=$(PORT)/4_1_tree.odb MIRROR_OUT=$@ $(OPENROAD) flow/mirror.tcl)

$(PORT)/stamps/route.sha: $(PORT)/4_cts.odb FORCE
	$(call hash,$(PORT)/4_cts.odb flow/route_port.tcl \
	  constraints/xdb_port.sdc constraints/xdb_port.func.sdc)

$(PORT)/5_route.odb: $(PORT)/stamps/route.sha
	$(call run,xdb_port,5_route,THREADS=$(PORT_ROUTE_THREADS) $(OPENROAD) flow/route_port.tcl)

# Timing ECO on the routed database; a copy when nothing needs repair
$(PORT)/stamps/eco.sha: $(PORT)/5_route.odb FORCE
	$(call hash,$(PORT)/5_route.odb flow/eco.tcl \
	  constraints/xdb_port.sdc constraints/xdb_port.func.sdc)

$(PORT)/5_2_eco.odb: $(PORT)/stamps/eco.sha
	$(call run,xdb_port,5_2_eco,LEVEL=xdb_port THREADS=$(PORT_ROUTE_THREADS) $(OPENROAD) flow/eco.tcl)
	$(call eco_again,xdb_port,$(PORT_ROUTE_THREADS))

$(PORT)/stamps/finish.sha: $(PORT)/5_2_eco.odb FORCE
	$(call hash,$(PORT)/5_2_eco.odb flow/finish_port.tcl flow/gds_prefix.py)

# The final database, DEF, netlist, GDS and picture come from one session
$(PORT)/6_final.gds: $(PORT)/stamps/finish.sha
	$(call run,xdb_port,6_finish,THREADS=$(PORT_ROUTE_THREADS) $(OPENROAD) flow/finish_port.tcl)

$(PORT)/6_final.odb: $(PORT)/6_final.gds

$(PORT)/stamps/abstract.sha: $(PORT)/$(PORT_VIEWS_FROM).odb FORCE
	$(call hash,$(PORT)/$(PORT_VIEWS_FROM).odb flow/platform.tcl flow/abstract.tcl \
	  constraints/xdb_port.sdc constraints/xdb_port.func.sdc)

# One session a corner: with several loaded, every view would get the
# slow corner's clock-to-output. The SS session also writes the LEF.
$(PORT)/views/xdb_port_slow.lib: $(PORT)/stamps/abstract.sha
	$(call run,xdb_port,7_views_SS,CORNER=SS VIEWS_FROM=$(PORT_VIEWS_FROM) $(OPENROAD) flow/abstract.tcl)

$(PORT)/views/xdb_port_typical.lib: $(PORT)/stamps/abstract.sha
	$(call run,xdb_port,7_views_TT,CORNER=TT VIEWS_FROM=$(PORT_VIEWS_FROM) $(OPENROAD) flow/abstract.tcl)

$(PORT)/views/xdb_port_fast.lib: $(PORT)/stamps/abstract.sha
	$(call run,xdb_port,7_views_FF,CORNER=FF VIEWS_FROM=$(PORT_VIEWS_FROM) $(OPENROAD) flow/abstract.tcl)

$(PORT)/abstract.done: $(foreach role,slow typical fast,$(PORT)/views/xdb_port_$(role).lib)
	@touch $@

# ---------------------------------------------------------------
# xdb_bridge
# ---------------------------------------------------------------
synth-bridge:     $(BRIDGE)/1_synth.v
floorplan-bridge: $(BRIDGE)/2_floorplan.odb
pdn-bridge:       $(BRIDGE)/2_pdn.odb
place-bridge:     $(BRIDGE)/3_place.odb $(BRIDGE)/reports/place.png

$(BRIDGE)/stamps/synth.sha: $(LIB_DIR)/.unpacked FORCE
	$(call hash,$(FILES_F) $(RTL) flow/synth.tcl flow/abc.script)

$(BRIDGE)/1_synth.v: $(BRIDGE)/stamps/synth.sha
	$(call run,xdb_bridge,1_synth,LEVEL=xdb_bridge CLOCK_PS=1000 RTL_FILES="$(RTL)" $(YOSYS) -c flow/synth.tcl)

$(BRIDGE)/stamps/floorplan.sha: $(BRIDGE)/1_synth.v $(PORT)/abstract.done FORCE
	$(call hash,$(BRIDGE)/1_synth.v $(BRIDGE)/sync_flops.txt $(PORT)/views/xdb_port.lef \
	  flow/platform.tcl flow/tracks.tcl flow/floorplan_bridge.tcl flow/scan_swap.tcl)

$(BRIDGE)/2_floorplan.odb: $(BRIDGE)/stamps/floorplan.sha
	$(call run,xdb_bridge,2_floorplan,$(OPENROAD) flow/floorplan_bridge.tcl)

$(BRIDGE)/stamps/pdn.sha: $(BRIDGE)/2_floorplan.odb FORCE
	$(call hash,$(BRIDGE)/2_floorplan.odb flow/platform.tcl flow/pdn_bridge.tcl)

$(BRIDGE)/2_pdn.odb: $(BRIDGE)/stamps/pdn.sha
	$(call run,xdb_bridge,2_pdn,$(OPENROAD) flow/pdn_bridge.tcl)

$(BRIDGE)/stamps/place.sha: $(BRIDGE)/2_pdn.odb FORCE
	$(call hash,$(BRIDGE)/2_pdn.odb $(PORT)/views/xdb_port_slow.lib flow/platform.tcl flow/place.tcl \
	  flow/scan_stitch.tcl constraints/xdb_bridge.sdc constraints/xdb_bridge.func.sdc)

$(BRIDGE)/3_2_detail.odb: $(BRIDGE)/stamps/place.sha
	$(call run,xdb_bridge,3_place,LEVEL=xdb_bridge $(OPENROAD) flow/place.tcl)

$(BRIDGE)/stamps/mirror.sha: $(BRIDGE)/3_2_detail.odb FORCE
	$(call hash,$(BRIDGE)/3_2_detail.odb flow/mirror.tcl)

$(BRIDGE)/3_place.odb: $(BRIDGE)/stamps/mirror.sha
	$(call run,xdb_bridge,3_3_mirror,MIRROR_IN=$(BRIDGE)/3_2_detail.odb MIRROR_OUT=$@ $(OPENROAD) flow/mirror.tcl)

.PHONY: cts-bridge route-bridge eco-bridge finish-bridge

cts-bridge:    $(BRIDGE)/4_cts.odb
route-bridge:  $(BRIDGE)/5_route.odb
eco-bridge:    $(BRIDGE)/5_2_eco.odb
finish-bridge: $(BRIDGE)/6_final.gds

BRIDGE_VIEWS := $(foreach role,slow fast,$(PORT)/views/xdb_port_$(role).lib)
BRIDGE_SDC   := constraints/xdb_bridge.sdc constraints/xdb_bridge.func.sdc
# The partitions' output hold budgets in the top's repair
BUDGET_ARCS  := flow/budget_arcs.tcl constraints/xdb_port.sdc $(PORT)/views/xdb_port_clock_fast.txt

$(BRIDGE)/stamps/cts.sha: $(BRIDGE)/3_place.odb FORCE
	$(call hash,$(BRIDGE)/3_place.odb $(BRIDGE_VIEWS) $(PORT)/views/xdb_port_clock_slow.txt \
	  $(BRIDGE_SDC) flow/cts_bridge.tcl flow/htree_bridge.tcl flow/scan_stitch.tcl $(BUDGET_ARCS))

$(BRIDGE)/4_cts.odb: $(BRIDGE)/stamps/cts.sha
	$(call run,xdb_bridge,4_cts,$(OPENROAD) flow/cts_bridge.tcl)

# The route stage also draws reports/route.png
$(BRIDGE)/stamps/route.sha: $(BRIDGE)/4_cts.odb FORCE
	$(call hash,$(BRIDGE)/4_cts.odb $(BRIDGE_VIEWS) $(BRIDGE_SDC) flow/route_bridge.tcl $(BUDGET_ARCS))

$(BRIDGE)/5_route.odb: $(BRIDGE)/stamps/route.sha
	$(call run,xdb_bridge,5_route,THREADS=$(BRIDGE_ROUTE_THREADS) $(OPENROAD) flow/route_bridge.tcl)

$(BRIDGE)/stamps/eco.sha: $(BRIDGE)/5_route.odb FORCE
	$(call hash,$(BRIDGE)/5_route.odb $(BRIDGE_VIEWS) $(BRIDGE_SDC) flow/eco.tcl $(BUDGET_ARCS))

$(BRIDGE)/5_2_eco.odb: $(BRIDGE)/stamps/eco.sha
	$(call run,xdb_bridge,5_2_eco,LEVEL=xdb_bridge THREADS=$(BRIDGE_ECO_THREADS) $(OPENROAD) flow/eco.tcl)
	$(call eco_again,xdb_bridge,$(BRIDGE_ECO_THREADS))

# The merged GDS needs the routed partition's own
$(BRIDGE)/stamps/finish.sha: $(BRIDGE)/5_2_eco.odb FORCE
	$(call hash,$(BRIDGE)/5_2_eco.odb $(PORT)/6_final.gds $(PORT)/views/xdb_port.lef flow/finish_bridge.tcl)

$(BRIDGE)/6_final.gds: $(BRIDGE)/stamps/finish.sha
	$(call run,xdb_bridge,6_finish,$(OPENROAD) flow/finish_bridge.tcl)

# ---------------------------------------------------------------
# Layout pictures
# ---------------------------------------------------------------
build/%/reports/place.png: build/%/3_place.odb flow/picture.tcl flow/picture.py
	$(call run,$*,place_picture,LEVEL=$* $(OPENROAD) flow/picture.tcl)

build/%/reports/6_final.png: build/%/6_final.gds flow/picture.tcl flow/picture.py
	$(call run,$*,final_picture,LEVEL=$* PICTURE_DB=6_final $(OPENROAD) flow/picture.tcl)

.PHONY: pictures pictures-port pictures-bridge
pictures: pictures-port pictures-bridge
pictures-port: $(PORT)/reports/6_final.png
pictures-bridge: $(BRIDGE)/reports/6_final.png

# ---------------------------------------------------------------
# Metal-only change into spare cells
# ---------------------------------------------------------------
# A trial on a copy of each level's final database, judged by its own
# sign-off configuration. It touches nothing of the level's own build.
.PHONY: spare-trial spare-trial-port spare-trial-bridge
spare-trial: spare-trial-port spare-trial-bridge

# $(call spare_trial,LEVEL,THREADS)
define spare_trial
	@rm -rf build/$(1)/trial
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@for attempt in 1 2 3 4; do \
	  echo "[$(1)] 8_spare_eco, session $$attempt"; \
	  start=$$(date +%s); \
	  LEVEL=$(1) THREADS=$(2) $(OPENROAD) flow/spare_eco.tcl > build/$(1)/logs/8_spare_eco_$$attempt.log 2>&1; \
	  status=$$?; \
	  echo "8_spare_eco_$$attempt $$(( $$(date +%s) - start )) s" >> build/$(1)/reports/runtimes.txt; \
	  [ $$status -eq 0 ] && break; \
	  if [ $$status -ne 3 ] || [ $$attempt -eq 4 ]; then \
	    tail -20 build/$(1)/logs/8_spare_eco_$$attempt.log; \
	    echo "[$(1)] 8_spare_eco failed, see build/$(1)/logs/8_spare_eco_$$attempt.log"; exit 1; \
	  fi; \
	done
	$(call run,$(1),8_spare_finish,FINISH_FROM=build/$(1)/trial/5_trial.odb FINISH_TO=build/$(1)/trial/6_trial \
	  THREADS=$(2) $(OPENROAD) flow/finish_$(if $(filter xdb_port,$(1)),port,bridge).tcl)
	signoff run signoff/$(1).trial.toml -D stage=trial/6_trial --only frozen,equiv,routing,drc,lvs -j 8 \
	  --out build/signoff/$(1)_trial
endef

spare-trial-port: $(PORT)/6_final.gds
	$(call spare_trial,xdb_port,$(PORT_ROUTE_THREADS))

spare-trial-bridge: $(BRIDGE)/6_final.gds
	$(call spare_trial,xdb_bridge,$(BRIDGE_ECO_THREADS))

# ---------------------------------------------------------------
# CI
# ---------------------------------------------------------------
# The partition through its clock tree, where the chains are stitched
# again by leaf, held to its floorplan and scan targets and its spare
# clusters
ci-flow: $(PORT)/4_cts.odb
	FLOORPLAN_DB=$(PORT)/4_cts.odb $(OPENROAD) scripts/check_floorplan.tcl
	$(call spare_session,xdb_port,$(PORT)/3_place.odb $(PORT)/4_cts.odb,$(PORT)/reports/spares.txt)

# Sign-off's quick groups, coverage and the mutants on the RTL, beside the
# flow through placement of the partition and the early constraint and tap
# checks on the placed partition and on the top's netlist. The top's
# coverage counts every module, the partition's included, so the
# partition's own run leaves coverage out: with it, that run took 1,297 s
# and was the longest part of CI.
CI_OUT := build/signoff/ci

ci:
	$(MAKE) -j 5 ci-signoff-bridge ci-signoff-port ci-flow ci-early-port ci-early-bridge

ci-signoff-bridge:
	signoff run signoff/xdb_bridge.toml --only lock,design,bench,coverage,mutants -j 10 --out $(CI_OUT)/xdb_bridge

ci-signoff-port:
	signoff run signoff/xdb_port.toml --only lock,design,bench -j 2 --out $(CI_OUT)/xdb_port

ci-early-port: $(PORT)/3_place.odb
	signoff run signoff/xdb_port.toml --early $(PORT)/3_place.odb -j 4 --out $(CI_OUT)/xdb_port_early

ci-early-bridge: $(BRIDGE)/1_synth.v
	signoff run signoff/xdb_bridge.toml --early $(BRIDGE)/1_synth.v -j 4 --out $(CI_OUT)/xdb_bridge_early

# Each case must run the check to its verdict and be reported: one
# west-edge macro turned to R0, chain 0 entering a leaf twice, and a
# chained flop named as a spare
# $(call floorplan_case,CASE,FAIL LINE,WHAT)
define floorplan_case
	@FLOORPLAN_DB=$(PORT)/4_cts.odb FLOORPLAN_CASE=tests/cases/floorplan/$(1).tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(PORT)/logs/floorplan_$(1).log 2>&1; \
	status=$$?; grep "^FAIL" $(PORT)/logs/floorplan_$(1).log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL: $(2)" $(PORT)/logs/floorplan_$(1).log \
	   && grep -q "^check_floorplan: [0-9]* failed" $(PORT)/logs/floorplan_$(1).log; then \
	  echo "check_floorplan rejected $(3)"; \
	else \
	  echo "check_floorplan did not reject $(3), see $(PORT)/logs/floorplan_$(1).log"; exit 1; \
	fi
endef

test-floorplan-check: $(PORT)/4_cts.odb
	$(call floorplan_case,west_macro_unmirrored,u_att.* face the centre,the unmirrored macro)
	$(call floorplan_case,chain_leaf_hop,chains enter,the chain that enters a leaf twice)
	$(call floorplan_case,spare_in_chain,1 of [0-9]* spare flops in a chain,the spare flop in a chain)


# ---------------------------------------------------------------
# Sign-off of both levels and the own checks
# ---------------------------------------------------------------
# The partition's sign-off runs beside the top's build, since neither
# reads the other. The top's run waits for it, because its level check
# needs the partition's verdict. Both runs record their figures in
# runs/signoff.csv, which is then committed with the layouts' commit.
# The own checks read the final netlists and parasitics that sign-off
# writes. Each part runs even when an earlier one failed; the target
# fails if any part failed.
#
# A level's sign-off is a stage like the others: it runs again when the
# content of a file that it reads changes (every tracked file outside
# runs/, and the level's layouts), and a run that ended with status 0 on
# the same content stands. build/signoff/LEVEL.key holds that content's
# hash, written only after a run with status 0.
# $(call signoff_level,LEVEL,JOBS,BUILD FILES)
define signoff_level
	key=$$( { git ls-files -z -- . ':!:runs' | xargs -0 sha256sum && sha256sum $(3); } | sha256sum | cut -d' ' -f1 ) \
	  && git rev-parse --git-dir > /dev/null 2>&1 || key=none; \
	if [ "$$key" != none ] && [ -f build/signoff/$(1).key ] && [ "$$(cat build/signoff/$(1).key)" = "$$key" ] \
	   && [ "$$(cat build/signoff/$(1).status 2>/dev/null)" = 0 ] && [ -f build/signoff/$(1)/report.json ]; then \
	  echo "$(1): inputs unchanged since the sign-off run logged in build/signoff/$(1).log, which ended with status 0; not run again"; \
	else \
	  rm -f build/signoff/$(1).key; \
	  signoff run signoff/$(1).toml -j $(2) --record --out build/signoff/$(1) > build/signoff/$(1).log 2>&1; \
	  echo $$? > build/signoff/$(1).status; \
	  if [ "$$(cat build/signoff/$(1).status)" = 0 ] && [ "$$key" != none ]; then echo $$key > build/signoff/$(1).key; fi; \
	fi
endef

SIGNOFF_PORT_FILES   := $(PORT)/1_synth.v $(PORT)/6_final.odb $(PORT)/6_final.gds
SIGNOFF_BRIDGE_FILES := $(BRIDGE)/1_synth.v $(BRIDGE)/6_final.odb $(BRIDGE)/6_final.gds \
                        $(PORT)/6_final.gds $(PORT)/views/xdb_port.lef \
                        $(foreach role,slow typical fast,$(PORT)/views/xdb_port_$(role).lib) \
                        build/signoff/xdb_port/report.json

signoff: finish-port abstract-port pictures-port
	@mkdir -p build/signoff
	@status=0; \
	( $(call signoff_level,xdb_port,8,$(SIGNOFF_PORT_FILES)) ) & \
	$(MAKE) finish-bridge pictures-bridge || status=1; \
	wait; cat build/signoff/xdb_port.log; \
	[ "$$(cat build/signoff/xdb_port.status)" = 0 ] || status=1; \
	$(call signoff_level,xdb_bridge,8,$(SIGNOFF_BRIDGE_FILES)); \
	cat build/signoff/xdb_bridge.log; \
	[ "$$(cat build/signoff/xdb_bridge.status)" = 0 ] || status=1; \
	$(MAKE) -k -j 4 xstate scan-shift flat-timing clock-report area-report spare-check ir-flat drc-nested || status=1; \
	exit $$status

FORCE:

clean:
	rm -rf $(PORT) $(BRIDGE)
