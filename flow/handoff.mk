# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of both levels and their read-back
# ----------------------------------------------------------------------------

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
TOP_DIR         := $(BUILD)/wta_top

# HANDOFF_FROM_BUILT=1 takes the outputs in build/ as they stand and runs no
# stage for them, so that the views of an existing build can be assembled
# without the content stamps rebuilding it. Missing top views are still
# written, and the manifest records that the build was not brought up to
# date.
HANDOFF_FROM_BUILT ?= 0

ifeq ($(HANDOFF_FROM_BUILT),1)
handoff_needs      =
handoff_copy_needs = FORCE
else
handoff_needs      = $(1)
handoff_copy_needs = $(1)
endif

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

# The partition's view script serves the top unchanged, one corner a
# session, with the partition's Liberty of the same corner in place of the
# SS view that the top's stages read
$(TOP_DIR)/wta_top_%.lib: $(call handoff_needs,$(TOP_DIR)/6_final.odb $(call stamp,wta_top,views) $(PARTITION_DIR)/wta_port_%.lib)
	$(call stage,wta_top,7_views_$*,env VIEWS_CORNER=$(shell echo $* | tr a-z A-Z) VIEWS_DB=$(TOP_DIR)/6_final.odb VIEWS_DIR=$(TOP_DIR) PARTITION_LIB=$(PARTITION_DIR)/wta_port_$*.lib $(OPENROAD_RUN) flow/views.tcl)

# Each corner's session also extracts its SPEF, and the SS session writes
# the LEF
$(TOP_DIR)/wta_top_%.spef: $(TOP_DIR)/wta_top_%.lib
	@true

$(PARTITION_DIR)/wta_port_%.spef: $(PARTITION_DIR)/wta_port_%.lib
	@true

$(TOP_DIR)/wta_top.lef: $(TOP_DIR)/wta_top_ss.lib
	@true

# The final stage writes the netlist beside its database
$(BUILD)/%/6_final.v: $(BUILD)/%/6_final.odb
	@true

# The chip routes its capture buses on M6 across the top in the reserved
# band, so the top's LEF leaves the band open where the partition's
# obstructs it
$(TOP_DIR)/wta_top_open.lef: $(TOP_DIR)/wta_top.lef scripts/handoff/open_band.tcl
	$(call stage,wta_top,7_views_band,env BAND_DB=$(TOP_DIR)/6_final.odb BAND_LEF_IN=$< BAND_LEF_OUT=$@ $(OPENROAD_RUN) scripts/handoff/open_band.tcl)

.PHONY: wta_top-views
wta_top-views: $(TOP_DIR)/wta_top_open.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/wta_top_$(corner).lib)

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# Stage and file of each level's LEF
HANDOFF_LEF_wta_port := 7_views_ss:$(BUILD)/wta_port/wta_port.lef
HANDOFF_LEF_wta_top  := 7_views_band:$(TOP_DIR)/wta_top_open.lef

# One entry a file: its name in the folder, the stage that wrote it, the
# file it is copied from and the database that stage read
handoff_entries = \
  $(1).gds:6_5_gds:$(BUILD)/$(1)/6_final.gds:$(BUILD)/$(1)/6_final.def \
  $(1).v:6_4_final:$(BUILD)/$(1)/6_final.v:$(BUILD)/$(1)/6_final.odb \
  $(1).lef:$(HANDOFF_LEF_$(1)):$(BUILD)/$(1)/6_final.odb \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(1)_$(corner).lib:7_views_$(corner):$(BUILD)/$(1)/$(1)_$(corner).lib:$(BUILD)/$(1)/6_final.odb \
    $(1)_$(corner).spef:7_views_$(corner):$(BUILD)/$(1)/$(1)_$(corner).spef:$(BUILD)/$(1)/6_final.odb) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc:constraints:constraints/$(1)_$(mode).sdc:-)

HANDOFF_ENTRIES := $(foreach level,$(LEVELS),$(call handoff_entries,$(level)))
HANDOFF_FILES   := $(foreach entry,$(HANDOFF_ENTRIES),$(HANDOFF_DIR)/$(word 1,$(subst :, ,$(entry))))

# Copied whole and renamed into place, so that a failed copy leaves no file
define handoff_copy
$(HANDOFF_DIR)/$(word 1,$(1)): $(call handoff_copy_needs,$(word 3,$(1)))
	@mkdir -p $$(@D)
	@test -s $(word 3,$(1)) || { echo "handoff: $(word 3,$(1)) is missing or empty"; exit 1; }
	@cp $(word 3,$(1)) $$@.part
	@mv $$@.part $$@
endef
$(foreach entry,$(HANDOFF_ENTRIES),$(eval $(call handoff_copy,$(subst :, ,$(entry)))))

# The opened LEF is made for the hand-off alone, so it is made in either mode
$(HANDOFF_DIR)/wta_top.lef: $(TOP_DIR)/wta_top_open.lef

$(HANDOFF_DIR)/MANIFEST.tsv: $(HANDOFF_FILES) scripts/handoff/manifest.tcl
	@echo "[handoff] manifest"
	@tclsh scripts/handoff/manifest.tcl $@ $(HANDOFF_FROM_BUILT) $(HANDOFF_ENTRIES)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# KLayout reads the GDS and LEF, OpenSTA the Liberty, netlist, SPEF and SDC
# of each level as their users would. Every check runs, and the target fails
# at the end if any failed.
HANDOFF_THREADS ?= 2

# The timing sessions' slack is compared with the sign-off runs of make
# signoff on the same databases, whose reports stand here by level
HANDOFF_SIGNOFF ?= $(BUILD)/signoff

export HANDOFF_THREADS HANDOFF_SIGNOFF

.PHONY: handoff handoff-views handoff-readback test-handoff

handoff: handoff-readback

handoff-views: $(HANDOFF_DIR)/MANIFEST.tsv

handoff-readback: $(HANDOFF_DIR)/MANIFEST.tsv $(KIT_LIB_STAMP)
	@tclsh scripts/handoff/readback.tcl $(HANDOFF_DIR)

# The read-back must pass the hand-off views and fail each broken copy
# (a truncated GDS, a Liberty with a syntax error, the other level's SPEF,
# a SPEF whose slack leaves sign-off's and others) with the message that
# names it
test-handoff: $(HANDOFF_DIR)/MANIFEST.tsv $(KIT_LIB_STAMP)
	@tclsh scripts/handoff/readback_test.tcl $(HANDOFF_DIR)
