# ----------------------------------------------------------------------------
# Makefile  Flow, checks and hand-off targets of both levels
# ----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 6
YOSYS     ?= yosys
OPENROAD  ?= openroad
KLAYOUT   ?= klayout
TIME      ?= /usr/bin/time

BUILD       := build
KIT_LIB_DIR := $(BUILD)/kit/lib
LEVELS      := wta_port wta_top

# RTL of each level, as its design description lists it
RTL_wta_port := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/wta_port.json"))["files"]))')
RTL_wta_top  := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/wta_top.json"))["files"]))')

# The committed functional SDC once it exists, else an interim one in build/
SDC_wta_port ?= $(firstword $(wildcard constraints/wta_port_func.sdc) $(BUILD)/wta_port/interim.sdc)
SDC_wta_top  ?= $(firstword $(wildcard constraints/wta_top_func.sdc) $(BUILD)/wta_top/interim.sdc)
SHIFT_SDC_wta_port ?= constraints/wta_port_shift.sdc
SHIFT_SDC_wta_top  ?= constraints/wta_top_shift.sdc

# Planned SRAM clock arrivals of the top
OFFSET_TABLE := constraints/wta_top_offsets.csv

# Routed minus estimated clock arrivals at the top's sinks, which the tree
# stage's balance adds to what it measures (make tree-correlation)
TREE_CORRELATION := flow/wta_top_tree_correlation.csv

# The top links the routed partition's views. CI places the partition only,
# and judges it with an abstract of the placed partition.
PARTITION_DIR    := $(BUILD)/wta_port
PARTITION_LEF    := $(PARTITION_DIR)/wta_port.lef
PARTITION_LIB    := $(PARTITION_DIR)/wta_port_ss.lib
PARTITION_VIEWS  := $(PARTITION_LEF) $(foreach corner,ss tt ff,$(PARTITION_DIR)/wta_port_$(corner).lib)
PARTITION_CLOCKS := $(PARTITION_DIR)/clock_insertion_ss.metrics
PARTITION_CHAINS := $(PARTITION_DIR)/scan_chains.metrics
PLACED_DIR       := $(PARTITION_DIR)/placed
PLACED_VIEWS     := $(PLACED_DIR)/wta_port.lef $(foreach corner,ss tt ff,$(PLACED_DIR)/wta_port_$(corner).lib)

# The top depends on the partition's views by their content, so that a
# partition rebuilt to the same result leaves the top as it is
PARTITION_STAMP  := $(BUILD)/wta_top/stamps/partition.sha

export FLOW_HOME THREADS KIT_LIB_DIR PARTITION_LEF PARTITION_LIB PARTITION_CHAINS PARTITION_CLOCKS OFFSET_TABLE TREE_CORRELATION

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# Routing runs repeat exactly only at a fixed thread count
ROUTE_THREADS_wta_port ?= 8
ROUTE_THREADS_wta_top  ?= 12
OPENROAD_ROUTE = env THREADS=$(ROUTE_THREADS_$*) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS_$*) -exit

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(call stage,LEVEL,STAGE,COMMAND): log and time of each stage in logs/
define stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "[$(1)] $(2)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) SHIFT_SDC_FILE=$(SHIFT_SDC_$(1)) RTL_FILES="$(RTL_$(1))" \
	  $(TIME) -f "$(2) %e s %M kB" -o $(BUILD)/$(1)/logs/$(2).time \
	  $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(1)/logs/$(2).log; echo "[$(1)] $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; }
	@cat $(BUILD)/$(1)/logs/$(2).time
endef

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A checkout gives every file a new date, while build/ is kept. Each stage
# therefore depends on a stamp of its inputs' content, which is rewritten
# only when that content changes. Of flow/settings.tcl a stage counts the
# sections of its own and of earlier stages, up to the named section.
INPUTS_synth     = $(RTL_$(1)) flow/synth.tcl
INPUTS_scan      = flow/scan.tcl flow/common.tcl
INPUTS_floorplan = flow/floorplan_$(subst wta_,,$(1)).tcl flow/common.tcl
INPUTS_pdn       = flow/pdn_$(subst wta_,,$(1)).tcl flow/common.tcl $(if $(filter wta_top,$(1)),flow/bumps_top.tcl)
INPUTS_global    = flow/global_place.tcl flow/common.tcl $(SDC_$(1))
INPUTS_stitch    = flow/stitch.tcl flow/common.tcl
INPUTS_place     = flow/place.tcl flow/common.tcl $(SDC_$(1)) $(if $(filter wta_top,$(1)),flow/fanout_clusters.tcl)
INPUTS_gates     = flow/cts_gates.tcl flow/common.tcl $(SDC_$(1))
INPUTS_cts       = flow/cts.tcl flow/common.tcl $(SDC_$(1)) $(if $(filter wta_top,$(1)),flow/cts_top.tcl $(OFFSET_TABLE) $(TREE_CORRELATION))
INPUTS_shift     = flow/shift_hold.tcl flow/common.tcl $(SHIFT_SDC_$(1))
INPUTS_grt       = flow/global_route.tcl flow/common.tcl $(SDC_$(1))
INPUTS_route     = flow/route.tcl flow/common.tcl
INPUTS_eco       = flow/eco.tcl flow/eco_round.tcl flow/extract.tcl flow/net_names.tcl flow/common.tcl $(SDC_$(1)) $(SHIFT_SDC_$(1))
INPUTS_final     = flow/final.tcl flow/net_names.tcl flow/common.tcl $(SDC_$(1))
INPUTS_gds       = flow/gds.py
INPUTS_views     = flow/views.tcl flow/common.tcl $(SDC_$(1))
INPUTS_abstract  = flow/views.tcl flow/common.tcl $(SDC_$(1))

SETTINGS_synth     := Scan
SETTINGS_scan      := Floorplan: partition
SETTINGS_floorplan := Placement
SETTINGS_pdn       := Placement
SETTINGS_global    := Clock trees and repair
SETTINGS_stitch    := Clock trees and repair
SETTINGS_place     := Clock trees and repair
SETTINGS_gates     := Routing
SETTINGS_cts       := Routing
SETTINGS_shift     := Routing
SETTINGS_grt       := Fill
SETTINGS_route     := Fill
SETTINGS_eco       := Floorplan check
SETTINGS_final     := Floorplan check
SETTINGS_gds       := Floorplan check
SETTINGS_views     := Floorplan check
SETTINGS_abstract  := Floorplan check

STAMPED := synth scan floorplan pdn global stitch place gates cts shift grt route eco final gds views abstract
stamp    = $(BUILD)/$(1)/stamps/$(2).sha

.PHONY: FORCE
FORCE:

define stamp_rule
$(call stamp,$(1),$(2)): $(call INPUTS_$(2),$(1)) flow/settings.tcl FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(call INPUTS_$(2),$(1)); \
	   awk '/^# $(SETTINGS_$(2))$$$$/ { exit } { print }' flow/settings.tcl | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach level,$(LEVELS),$(foreach name,$(STAMPED),$(eval $(call stamp_rule,$(level),$(name)))))

$(PARTITION_STAMP): $(PARTITION_VIEWS) $(PARTITION_CLOCKS) $(PARTITION_CHAINS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(PARTITION_VIEWS) $(PARTITION_CLOCKS) $(PARTITION_CHAINS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: all help kit model clean $(LEVELS)
.DELETE_ON_ERROR:

all: wta_port wta_top

help:
	@echo "Levels:      wta_port wta_top (synthesis to GDS; the partition also its views)"
	@echo "Stages:      LEVEL-synth LEVEL-scan LEVEL-floorplan LEVEL-pdn LEVEL-global"
	@echo "             LEVEL-stitch LEVEL-place LEVEL-cts LEVEL-shift LEVEL-grt LEVEL-route"
	@echo "             LEVEL-final LEVEL-gds LEVEL-image"
	@echo "Partition:   wta_port-views (hand-off) wta_port-abstract (placed, for CI)"
	@echo "Tree:        tree-correlation (routed against estimated clock arrivals of a routed top)"
	@echo "Checks:      check-floorplan check-floorplan-LEVEL test-check-floorplan"
	@echo "CI:          ci (ci-signoff ci-flow ci-early test-check-floorplan)"
	@echo "Sign-off:    signoff (both levels to GDS, the command, the scripts)"
	@echo "             signoff-scripts test-signoff-scripts"
	@echo "Hand-off:    handoff (views of both levels, manifest, read-back) test-handoff"
	@echo "Other:       model kit clean clean-LEVEL"

model:
	$(MAKE) -C model/murphi

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

# Run-time copies of the kit's compressed Liberty, read by yosys and abc
KIT_LIB_STAMP := $(KIT_LIB_DIR)/.unpacked

kit: $(KIT_LIB_STAMP)

$(KIT_LIB_STAMP):
	@mkdir -p $(KIT_LIB_DIR)
	@for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_nldm_*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) zcat $$lib > $(KIT_LIB_DIR)/$$name ;; *) cp $$lib $(KIT_LIB_DIR)/$$name ;; esac; \
	done
	@touch $@

# ----------------------------------------------------------------------------
# Interim constraints
# ----------------------------------------------------------------------------

$(BUILD)/%/interim.sdc: flow/interim_sdc.tcl
	@mkdir -p $(dir $@)
	tclsh flow/interim_sdc.tcl $* > $@

# ----------------------------------------------------------------------------
# Synthesis and scan
# ----------------------------------------------------------------------------

.SECONDEXPANSION:

$(BUILD)/%/1_synth.v: $$(call stamp,$$*,synth) $(KIT_LIB_STAMP)
	$(call stage,$*,1_synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/wta_port/2_scan.odb: $(BUILD)/wta_port/1_synth.v $(call stamp,wta_port,scan)
	$(call stage,wta_port,2_scan,$(OPENROAD_RUN) flow/scan.tcl)

$(BUILD)/wta_top/2_scan.odb: $(BUILD)/wta_top/1_synth.v $(call stamp,wta_top,scan) $(PARTITION_STAMP)
	$(call stage,wta_top,2_scan,$(OPENROAD_RUN) flow/scan.tcl)

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------

$(BUILD)/wta_port/3_floorplan.odb: $(BUILD)/wta_port/2_scan.odb $(call stamp,wta_port,floorplan)
	$(call stage,wta_port,3_floorplan,$(OPENROAD_RUN) flow/floorplan_port.tcl)

$(BUILD)/wta_top/3_floorplan.odb: $(BUILD)/wta_top/2_scan.odb $(call stamp,wta_top,floorplan)
	$(call stage,wta_top,3_floorplan,$(OPENROAD_RUN) flow/floorplan_top.tcl)

$(BUILD)/wta_port/4_pdn.odb: $(BUILD)/wta_port/3_floorplan.odb $(call stamp,wta_port,pdn)
	$(call stage,wta_port,4_pdn,$(OPENROAD_RUN) flow/pdn_port.tcl)

$(BUILD)/wta_top/4_pdn.odb: $(BUILD)/wta_top/3_floorplan.odb $(call stamp,wta_top,pdn)
	$(call stage,wta_top,4_pdn,$(OPENROAD_RUN) flow/pdn_top.tcl)

# ----------------------------------------------------------------------------
# Placement and scan stitching
# ----------------------------------------------------------------------------

$(BUILD)/%/5_1_global.odb: $(BUILD)/%/4_pdn.odb $$(call stamp,$$*,global)
	$(call stage,$*,5_1_global,$(OPENROAD_RUN) flow/global_place.tcl)

$(BUILD)/wta_port/5_2_stitch.odb $(PARTITION_CHAINS) &: $(BUILD)/wta_port/5_1_global.odb $(call stamp,wta_port,stitch)
	$(call stage,wta_port,5_2_stitch,$(OPENROAD_RUN) flow/stitch.tcl)

# The top shares its own flops so that its chains, each through two
# partition chains, come out equal
$(BUILD)/wta_top/5_2_stitch.odb: $(BUILD)/wta_top/5_1_global.odb $(call stamp,wta_top,stitch) $(PARTITION_STAMP)
	$(call stage,wta_top,5_2_stitch,$(OPENROAD_RUN) flow/stitch.tcl)

$(BUILD)/%/5_place.odb: $(BUILD)/%/5_2_stitch.odb $$(call stamp,$$*,place)
	$(call stage,$*,5_3_place,$(OPENROAD_RUN) flow/place.tcl)

# ----------------------------------------------------------------------------
# Clock trees and routing
# ----------------------------------------------------------------------------

$(BUILD)/wta_port/6_1_cts.odb: $(BUILD)/wta_port/5_place.odb $(call stamp,wta_port,cts)
	$(call stage,wta_port,6_1_cts,$(OPENROAD_RUN) flow/cts.tcl)

# The top's clock gates get their subtrees in a session of their own. Its
# tree meets each partition's core_clk pin early by the partition's own
# insertion.
$(BUILD)/wta_top/6_0_gates.odb: $(BUILD)/wta_top/5_place.odb $(call stamp,wta_top,gates)
	$(call stage,wta_top,6_0_gates,$(OPENROAD_RUN) flow/cts_gates.tcl)

$(BUILD)/wta_top/6_1_cts.odb: $(BUILD)/wta_top/6_0_gates.odb $(call stamp,wta_top,cts) $(PARTITION_STAMP) $(OFFSET_TABLE)
	$(call stage,wta_top,6_1_cts,$(OPENROAD_RUN) flow/cts.tcl)

$(BUILD)/%/6_1_shift.odb: $(BUILD)/%/6_1_cts.odb $$(call stamp,$$*,shift)
	$(call stage,$*,6_1_shift,$(OPENROAD_RUN) flow/shift_hold.tcl)

$(BUILD)/%/6_2_grt.odb: $(BUILD)/%/6_1_shift.odb $$(call stamp,$$*,grt)
	$(call stage,$*,6_2_grt,$(OPENROAD_ROUTE) flow/global_route.tcl)

$(BUILD)/%/6_3_route.odb: $(BUILD)/%/6_2_grt.odb $$(call stamp,$$*,route)
	$(call stage,$*,6_3_route,$(OPENROAD_ROUTE) flow/route.tcl)

# Timing ECO on the routed database: hold in shift mode, then slew, setup
# and hold in functional mode, each in rounds of extraction, repair and
# a route of the changed nets alone
ECO_RUN = env THREADS=$(ROUTE_THREADS_$*) OPENROAD=$(OPENROAD) tclsh flow/eco.tcl

$(BUILD)/%/6_3_eco_shift.odb: $(BUILD)/%/6_3_route.odb $$(call stamp,$$*,eco)
	$(call stage,$*,6_3_eco_shift,env ECO_MODE=shift $(ECO_RUN))

$(BUILD)/%/6_3_eco.odb: $(BUILD)/%/6_3_eco_shift.odb $$(call stamp,$$*,eco)
	$(call stage,$*,6_3_eco,env ECO_MODE=func $(ECO_RUN))

$(BUILD)/%/6_final.odb: $(BUILD)/%/6_3_eco.odb $$(call stamp,$$*,final)
	$(call stage,$*,6_4_final,$(OPENROAD_RUN) flow/final.tcl)

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb $$(call stamp,$$*,gds)
	$(call stage,$*,6_5_gds,env QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/gds.py)

# The top's GDS holds the partition's layout
$(BUILD)/wta_top/6_final.gds: $(PARTITION_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Tree correlation
# ----------------------------------------------------------------------------

# The top's clock arrivals as routed and extracted against those that the
# tree stage estimates, at SS and FF, one session a corner and source. It
# reads a routed top's build: its global-route database for the estimate,
# its final database and parasitics as routed. The table is committed;
# CORRELATION_RUN names the run that it comes from.
CORRELATION_DIR      ?= $(BUILD)/wta_top
CORRELATION_RUN      ?= unnamed
CORRELATION_SESSIONS := $(foreach source,estimated routed,$(foreach corner,SS FF,$(source).$(corner)))

.PHONY: tree-correlation
tree-correlation: $(KIT_LIB_STAMP)
	@mkdir -p $(CORRELATION_DIR)/correlation
	@pids=""; for session in $(CORRELATION_SESSIONS); do \
	  source=$${session%.*}; corner=$${session#*.}; \
	  db=$(CORRELATION_DIR)/6_2_grt.odb; [ $$source = routed ] && db=$(CORRELATION_DIR)/6_final.odb; \
	  LEVEL=wta_top BUILD_DIR=$(CORRELATION_DIR) SDC_FILE=$(SDC_wta_top) \
	  CORRELATION_SOURCE=$$source CORRELATION_CORNER=$$corner CORRELATION_DB=$$db \
	  CORRELATION_SPEF=$(CORRELATION_DIR)/6_final.spef CORRELATION_OUT=$(CORRELATION_DIR)/correlation/$$session.txt \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/tree_correlation.tcl \
	    > $(CORRELATION_DIR)/correlation/$$session.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then echo "tree-correlation: a session failed, see $(CORRELATION_DIR)/correlation"; exit 1; fi
	tclsh flow/tree_correlation_join.tcl $(TREE_CORRELATION) $(CORRELATION_RUN) $(CORRELATION_DIR)/correlation

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

$(BUILD)/%/5_place.png: $(BUILD)/%/5_place.odb flow/image.py
	$(call stage,$*,5_image,env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=5_place $(KLAYOUT) -z -r flow/image.py)

$(BUILD)/%/6_final.png: $(BUILD)/%/6_final.odb flow/image.py
	$(call stage,$*,6_image,env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final $(KLAYOUT) -z -r flow/image.py)

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# Hand-off views of the routed partition, each corner's Liberty written in
# a session of its own: with several corners loaded, every model would take
# the slow corner's clock-to-output
$(PARTITION_DIR)/wta_port_%.lib: $(PARTITION_DIR)/6_final.odb $(call stamp,wta_port,views)
	$(call stage,wta_port,7_views_$*,env VIEWS_CORNER=$(shell echo $* | tr a-z A-Z) VIEWS_DB=$< VIEWS_DIR=$(PARTITION_DIR) $(OPENROAD_RUN) flow/views.tcl)

# LEF, netlist and SDC come with the SS session
$(PARTITION_LEF) $(PARTITION_CLOCKS) $(PARTITION_DIR)/wta_port.v: $(PARTITION_LIB)
	@true

# Abstract of the placed partition, for CI, with ideal clocks
$(PLACED_DIR)/wta_port_%.lib: $(PARTITION_DIR)/5_place.odb $(call stamp,wta_port,abstract)
	$(call stage,wta_port,5_abstract_$*,env VIEWS_CORNER=$(shell echo $* | tr a-z A-Z) VIEWS_DB=$< VIEWS_DIR=$(PLACED_DIR) $(OPENROAD_RUN) flow/views.tcl)

$(PLACED_DIR)/wta_port.lef: $(PLACED_DIR)/wta_port_ss.lib
	@true

# ----------------------------------------------------------------------------
# Stage targets by level
# ----------------------------------------------------------------------------

# Every stage's database is kept
.NOTINTERMEDIATE: $(BUILD)/%.odb

define level_targets
.PHONY: $(1)-synth $(1)-scan $(1)-floorplan $(1)-pdn $(1)-global $(1)-stitch $(1)-place \
        $(1)-cts $(1)-shift $(1)-grt $(1)-route $(1)-eco-shift $(1)-eco $(1)-final $(1)-gds $(1)-image clean-$(1)
$(1)-synth:     $(BUILD)/$(1)/1_synth.v
$(1)-scan:      $(BUILD)/$(1)/2_scan.odb
$(1)-floorplan: $(BUILD)/$(1)/3_floorplan.odb
$(1)-pdn:       $(BUILD)/$(1)/4_pdn.odb
$(1)-global:    $(BUILD)/$(1)/5_1_global.odb
$(1)-stitch:    $(BUILD)/$(1)/5_2_stitch.odb
$(1)-place:     $(BUILD)/$(1)/5_place.odb
$(1)-cts:       $(BUILD)/$(1)/6_1_cts.odb
$(1)-shift:     $(BUILD)/$(1)/6_1_shift.odb
$(1)-grt:       $(BUILD)/$(1)/6_2_grt.odb
$(1)-route:     $(BUILD)/$(1)/6_3_route.odb
$(1)-eco-shift: $(BUILD)/$(1)/6_3_eco_shift.odb
$(1)-eco:       $(BUILD)/$(1)/6_3_eco.odb
$(1)-final:     $(BUILD)/$(1)/6_final.odb
$(1)-gds:       $(BUILD)/$(1)/6_final.gds
$(1)-image:     $(BUILD)/$(1)/5_place.png $(BUILD)/$(1)/6_final.png
clean-$(1):
	rm -rf $(BUILD)/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

.PHONY: wta_port-views wta_port-abstract handoff
wta_port-views:    $(PARTITION_VIEWS) $(PARTITION_CLOCKS)
wta_port-abstract: $(PLACED_VIEWS)

wta_port: wta_port-gds wta_port-views wta_port-image
wta_top:  wta_top-gds wta_top-image

handoff: wta_port wta_top

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The project's own scripts measure what the sign-off command does not
# judge. Each runs once on both levels, each runs whatever an earlier one
# gave, and the target fails at the end if any failed.
SIGNOFF_SCRIPTS := scan_shift fourstate flat_timing shift_select targets
SIGNOFF_TESTS   := $(sort $(wildcard tests/signoff/*_test.tcl))
SIGNOFF_THREADS ?= 2

export SIGNOFF_THREADS

.PHONY: signoff signoff-scripts test-signoff-scripts

signoff-scripts: $(KIT_LIB_STAMP)
	@failed=; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  echo "[signoff-scripts] $$script"; \
	  $(TIME) -f "$$script %e s" tclsh scripts/signoff/$$script.tcl || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: FAIL,$$failed"; exit 1; fi; \
	echo "signoff-scripts: PASS"

# Each test must see its script pass a working input and fail a broken one
test-signoff-scripts: $(KIT_LIB_STAMP)
	@failed=; \
	for test in $(SIGNOFF_TESTS); do \
	  name=$$(basename $$test .tcl); \
	  echo "[test-signoff-scripts] $$name"; \
	  $(TIME) -f "$$name %e s" tclsh $$test || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-signoff-scripts: FAIL,$$failed"; exit 1; fi; \
	echo "test-signoff-scripts: PASS"

# SIGNOFF_FLAGS=--record makes a release run write its figures into
# runs/signoff.csv in place of comparing them
SIGNOFF_FLAGS ?=

# Both levels are built in order, since the top links the partition's views
# and merges its GDS, and a failed build stops here. The partition is judged
# while the top is built, and the top after it, since the top's levels check
# reads the partition's run. A level counts as signed off only where its log
# ends in SIGNOFF PASS: SIGNOFF OPEN exits 0 as well.
SIGNOFF_LOG = $(BUILD)/signoff/$(1).log
signed_off  = grep -q '^SIGNOFF PASS $(1):' $(call SIGNOFF_LOG,$(1))

signoff:
	$(MAKE) --no-print-directory wta_port
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/wta_port.toml $(SIGNOFF_FLAGS) > $(call SIGNOFF_LOG,wta_port) 2>&1 & port_pid=$$!; \
	$(MAKE) --no-print-directory wta_top; top_status=$$?; \
	failed=; \
	wait $$port_pid; \
	cat $(call SIGNOFF_LOG,wta_port); \
	$(call signed_off,wta_port) || failed="$$failed wta_port"; \
	if [ $$top_status -ne 0 ]; then echo "signoff: FAIL, the top did not build"; exit 1; fi; \
	signoff run signoff/wta_top.toml $(SIGNOFF_FLAGS) > $(call SIGNOFF_LOG,wta_top) 2>&1; \
	cat $(call SIGNOFF_LOG,wta_top); \
	$(call signed_off,wta_top) || failed="$$failed wta_top"; \
	$(MAKE) --no-print-directory signoff-scripts || failed="$$failed signoff-scripts"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL,$$failed"; exit 1; fi; \
	echo "signoff: PASS"

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN = $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Macro legality of a placed level (flow/check_macros.tcl); its test takes
# two stand-in SRAMs apart, which must pass, and one over the other, which
# must fail
MACRO_TEST_DIR := $(BUILD)/tests/check_macros
MACRO_TEST_ENV := LEVEL=wta_top BUILD_DIR=$(MACRO_TEST_DIR) KIT_LIB_DIR=$(KIT_LIB_DIR)

.PHONY: check-macros-wta_port check-macros-wta_top test-check-macros
check-macros-wta_port: $(BUILD)/wta_port/5_place.odb
	CHECK_DB=$< $(OPENROAD_RUN) flow/check_macros.tcl

check-macros-wta_top: $(BUILD)/wta_top/5_place.odb
	CHECK_DB=$< $(OPENROAD_RUN) flow/check_macros.tcl

test-check-macros: $(KIT_LIB_STAMP)
	@mkdir -p $(MACRO_TEST_DIR)
	@$(MACRO_TEST_ENV) MACRO_CASE=good $(OPENROAD_RUN) tests/cases/check_macros_case.tcl > $(MACRO_TEST_DIR)/good.log 2>&1 \
	  || { tail -n 5 $(MACRO_TEST_DIR)/good.log; echo "test-check-macros: FAIL, two SRAMs apart did not pass"; exit 1; }
	@if $(MACRO_TEST_ENV) MACRO_CASE=bad $(OPENROAD_RUN) tests/cases/check_macros_case.tcl > $(MACRO_TEST_DIR)/bad.log 2>&1; then \
	  echo "test-check-macros: FAIL, overlapping SRAMs passed"; exit 1; fi
	@grep -q "overlaps" $(MACRO_TEST_DIR)/bad.log || { echo "test-check-macros: FAIL, the overlap was not named"; exit 1; }
	@echo "test-check-macros: PASS (apart passes, overlap fails: $$(grep overlaps $(MACRO_TEST_DIR)/bad.log))"

.PHONY: check-floorplan check-floorplan-wta_port check-floorplan-wta_top test-check-floorplan ci-flow

check-floorplan:
	@status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory check-floorplan-$$level || status=1; \
	done; \
	exit $$status

# The partition is checked with the abstract of its placed database, so
# that CI need not route it
check-floorplan-wta_port: $(BUILD)/wta_port/5_place.odb $(PLACED_DIR)/wta_port.lef
	LEVEL=wta_port BUILD_DIR=$(BUILD)/wta_port CHECK_DB=$< PARTITION_LEF=$(PLACED_DIR)/wta_port.lef $(CHECK_FLOORPLAN)

check-floorplan-wta_top: $(BUILD)/wta_top/5_place.odb
	LEVEL=wta_top BUILD_DIR=$(BUILD)/wta_top CHECK_DB=$< $(CHECK_FLOORPLAN)

# The check must pass the placed partition on every item and fail a copy
# that breaks each of them, and a copy with one scan chain cut
CHECK_TEST_ITEMS := utilization keepout pin_sides routing_layers
CHECK_TEST_DIR   := $(BUILD)/tests/check_floorplan
CHECK_TEST_ENV   := LEVEL=wta_port BUILD_DIR=$(BUILD)/wta_port PARTITION_LEF=$(PLACED_DIR)/wta_port.lef

test-check-floorplan: $(BUILD)/wta_port/5_place.odb $(PLACED_DIR)/wta_port.lef \
                      tests/cases/check_floorplan_bad.tcl tests/cases/check_floorplan_chains.tcl
	@mkdir -p $(CHECK_TEST_DIR)
	$(CHECK_TEST_ENV) BAD_DB=$(CHECK_TEST_DIR)/bad.odb \
	  $(OPENROAD_RUN) tests/cases/check_floorplan_bad.tcl > $(CHECK_TEST_DIR)/bad_build.log 2>&1
	$(CHECK_TEST_ENV) BROKEN_DB=$(CHECK_TEST_DIR)/broken.odb \
	  $(OPENROAD_RUN) tests/cases/check_floorplan_chains.tcl > $(CHECK_TEST_DIR)/chains_build.log 2>&1
	@for case in good bad broken; do \
	  db=$(CHECK_TEST_DIR)/$$case.odb; [ $$case = good ] && db=$(BUILD)/wta_port/5_place.odb; \
	  $(CHECK_TEST_ENV) CHECK_DB=$$db CHECK_REPORT=$(CHECK_TEST_DIR)/$$case.rpt \
	    $(CHECK_FLOORPLAN) > $(CHECK_TEST_DIR)/$$case.log 2>&1; \
	  echo $$? > $(CHECK_TEST_DIR)/$$case.status; \
	done
	@cat $(CHECK_TEST_DIR)/bad.rpt
	@test "$$(cat $(CHECK_TEST_DIR)/good.status)" = 0 \
	  || { echo "test-check-floorplan: FAIL, the check failed the placed partition"; exit 1; }
	@test "$$(cat $(CHECK_TEST_DIR)/bad.status)" != 0 \
	  || { echo "test-check-floorplan: FAIL, the check passed a broken floorplan"; exit 1; }
	@for item in $(CHECK_TEST_ITEMS) chains; do \
	  grep -q "^PASS $$item " $(CHECK_TEST_DIR)/good.rpt \
	    || { echo "test-check-floorplan: FAIL, $$item does not pass on the placed partition"; exit 1; }; \
	done
	@for item in $(CHECK_TEST_ITEMS); do \
	  grep -q "^FAIL $$item " $(CHECK_TEST_DIR)/bad.rpt \
	    || { echo "test-check-floorplan: FAIL, $$item passed the broken copy"; exit 1; }; \
	done
	@grep -q "^FAIL chains " $(CHECK_TEST_DIR)/broken.rpt \
	  || { echo "test-check-floorplan: FAIL, a cut chain passed"; exit 1; }
	@grep "chains" $(CHECK_TEST_DIR)/good.rpt $(CHECK_TEST_DIR)/broken.rpt
	@echo "test-check-floorplan: PASS ($(CHECK_TEST_ITEMS) and chains fail on broken inputs)"

# ----------------------------------------------------------------------------
# White-box bench
# ----------------------------------------------------------------------------

# Runs of the top bench that reach inside the design, which the sign-off bench
# may not. They take the project's SRAM models and cells of their function.
# The C++ is built without optimization: the bench's main process becomes one
# function of about 180,000 lines, which takes minutes at -O1 and the runs are
# short.
BACKDOOR_DIR  := $(BUILD)/tests/backdoor
BACKDOOR_RUNS := arrival_wrap
BACKDOOR_SRC  := scripts/signoff/fakeram_models.v tb/wta_cells_sim.v $(RTL_wta_top) \
                 tb/wta_top_tb.sv tb/wta_top_backdoor_tb.sv

.PHONY: bench-backdoor

bench-backdoor:
	@mkdir -p $(BACKDOOR_DIR)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module wta_top_backdoor_tb --Mdir $(BACKDOOR_DIR)/obj -o bench $(BACKDOOR_SRC) \
	  > $(BACKDOOR_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BACKDOOR_DIR)/build.log; echo "bench-backdoor: FAIL, build"; exit 1; }
	@for run in $(BACKDOOR_RUNS); do \
	  $(BACKDOOR_DIR)/obj/bench +test=$$run +seed=1 +period_ns=1 > $(BACKDOOR_DIR)/$$run.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(BACKDOOR_DIR)/$$run.log | tail -n 1)" != "BENCH PASS" ] \
	     || grep -q "BENCH FAIL" $(BACKDOOR_DIR)/$$run.log; then \
	    tail -n 20 $(BACKDOOR_DIR)/$$run.log; echo "bench-backdoor: FAIL, run $$run"; exit 1; \
	  fi; \
	done
	@echo "bench-backdoor: PASS ($(BACKDOOR_RUNS))"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every part runs, and ci fails at the end if any part failed
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_PARTS  := ci-signoff ci-flow ci-early test-check-floorplan test-check-macros bench-backdoor

.PHONY: ci ci-signoff ci-early

# The benches and mutants run beside the flow; their log is printed at the end
CI_LOG := $(BUILD)/ci

ci:
	@mkdir -p $(CI_LOG)
	@status=0; \
	$(MAKE) --no-print-directory ci-signoff > $(CI_LOG)/signoff.log 2>&1 & signoff_pid=$$!; \
	for part in $(filter-out ci-signoff,$(CI_PARTS)); do \
	  $(MAKE) --no-print-directory $$part || { echo "ci: $$part failed"; status=1; }; \
	done; \
	wait $$signoff_pid || { echo "ci: ci-signoff failed"; status=1; }; \
	cat $(CI_LOG)/signoff.log; \
	exit $$status

ci-signoff:
	signoff run signoff/wta_port.toml --only $(CI_CHECKS) --out $(CI_LOG)/wta_port
	signoff run signoff/wta_top.toml --only $(CI_CHECKS) --out $(CI_LOG)/wta_top

# CI places the partition only, so the top is judged on its netlist, with
# the placed partition's abstract
ci-flow: wta_port-place check-floorplan-wta_port check-macros-wta_port

ci-early: $(BUILD)/wta_port/5_place.odb $(PLACED_VIEWS) $(BUILD)/wta_top/1_synth.v
	signoff run signoff/wta_port.toml --early $(BUILD)/wta_port/5_place.odb
	signoff run signoff/wta_top.toml --early $(BUILD)/wta_top/1_synth.v -D partition_views=$(PLACED_DIR)

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) tests)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/handoff.mk
