LEVEL ?= idir_bank
NUM_CORES ?= 8

ROOT := $(abspath $(CURDIR)/..)
VIEWS := $(ROOT)/build/views
# BUILD and PARTITION may name other folders, for a top built beside the main one
# on the views of another partition run
BUILD ?= $(ROOT)/build/flow/$(LEVEL)
LOGS := $(BUILD)/logs
HASH := $(BUILD)/hash
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(LEVEL)/base

export LEVEL BUILD
export SETTINGS := $(CURDIR)/$(LEVEL)/settings.tcl
export SDC_FILE := $(ROOT)/constraints/$(LEVEL).sdc
export ORFS_VARS := $(ORFS_WORK)/objects/asap7/$(LEVEL)/base/vars.tcl

# DFFHQx4 has no scan twin; the platform's own list is repeated because the
# platform overwrites any list given in the design's configuration
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(LEVEL)/config.mk \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

RTL := $(sort $(wildcard $(ROOT)/rtl/*.sv))
KIT_VIEWS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
MACRO_VIEWS := $(VIEWS)/fakeram_256x64.lib $(VIEWS)/fakeregfile_32x46.lib
COMMON := $(CURDIR)/scripts/libraries.tcl $(CURDIR)/scripts/setup.tcl $(SETTINGS) $(SDC_FILE)
# each level's settings source its port budgets
COMMON += $(CURDIR)/$(LEVEL)/ports.tcl $(CURDIR)/scripts/port_budgets.tcl

CORNERS := slow fast typical
# The top reads the partition's views of the routed layout, or with
# PARTITION_VIEWS=placed those of the placed partition.
PARTITION ?= $(ROOT)/build/flow/idir_bank
PARTITION_VIEWS ?= final
VIEW_DIR := $(if $(filter placed,$(PARTITION_VIEWS)),$(PARTITION)/placed,$(PARTITION))
ifeq ($(LEVEL),idir)
  BLOCK_VIEWS := $(VIEW_DIR)/idir_bank.lef $(foreach corner,$(CORNERS),$(VIEW_DIR)/idir_bank_$(corner).lib $(VIEW_DIR)/idir_bank_$(corner).latency)
  export BLOCK_LEFS := $(VIEW_DIR)/idir_bank.lef
  export BLOCK_LIBS_slow := $(VIEW_DIR)/idir_bank_slow.lib
  export BLOCK_LIBS_fast := $(VIEW_DIR)/idir_bank_fast.lib
  export BLOCK_LIBS_typical := $(VIEW_DIR)/idir_bank_typical.lib
  export BLOCK_LATENCY_slow := $(VIEW_DIR)/idir_bank_slow.latency
  export BLOCK_LATENCY_fast := $(VIEW_DIR)/idir_bank_fast.latency
  # every stage reads the partition's views through libraries.tcl or its own
  # corner set-up, so each one runs again when they change
  COMMON += $(BLOCK_VIEWS)
endif

# A stage runs again only when the content of one of its inputs changes. Each
# stage's hash file is rewritten only then, and the stage's outputs depend on it.
# Two makes may check one hash at once (the CI chains), hence a private temporary file.
define hash
	@mkdir -p $(dir $@)
	@new=$$(mktemp $@.XXXXXX); { sha256sum $(1) | sed 's| $(ROOT)/| |'; echo '$(2)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@): inputs changed"; fi
endef

# openroad stage: script, log name
define openroad_stage
	@mkdir -p $(LOGS)
	STAGE=$(2) $(OPENROAD) -log $(LOGS)/$(2).log $(CURDIR)/scripts/$(1).tcl > $(LOGS)/$(2).out 2> $(LOGS)/$(2).err || { cat $(LOGS)/$(2).err; tail -n 3 $(LOGS)/$(2).out; exit 1; }
	@! grep -E '^\[ERROR' $(LOGS)/$(2).log
endef

# mirroring in a session of its own: database in, database out
define mirror_stage
	MIRROR_IN=$(BUILD)/$(1).odb MIRROR_OUT=$(BUILD)/$(2).odb $(OPENROAD) -log $(LOGS)/$(2)_mirror.log $(CURDIR)/scripts/mirror.tcl > $(LOGS)/$(2)_mirror.out 2>&1 || { tail -n 5 $(LOGS)/$(2)_mirror.out; exit 1; }
	@! grep -E '^\[ERROR' $(LOGS)/$(2)_mirror.log
endef

.PHONY: all views synth floorplan pdn scan global_place place placed_views image check clean FORCE
all: place

views: $(MACRO_VIEWS)
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
scan: $(BUILD)/2_3_scan.odb
global_place: $(BUILD)/3_2_scan_stitched.odb
place: $(BUILD)/3_3_place.odb
placed_views: $(BUILD)/placed/$(LEVEL).lef
image: $(BUILD)/$(LEVEL).png

# macro views
$(VIEWS)/hash: FORCE
	$(call hash,$(CURDIR)/scripts/macro_views.tcl $(KIT_VIEWS))

$(MACRO_VIEWS) &: $(VIEWS)/hash
	tclsh $(CURDIR)/scripts/macro_views.tcl $(VIEWS)

# synthesis
$(HASH)/synth: $(MACRO_VIEWS) FORCE
	$(call hash,$(RTL) $(wildcard $(CURDIR)/$(LEVEL)/*.mk $(CURDIR)/$(LEVEL)/canonicalize.tcl) $(SDC_FILE) $(MACRO_VIEWS),$(DONT_USE))

$(BUILD)/1_synth.v: $(HASH)/synth
	@mkdir -p $(LOGS)
	$(ORFS) clean_synth > /dev/null
	$(ORFS) vars > /dev/null
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v > $(LOGS)/1_synth.log 2>&1 || { tail -n 30 $(LOGS)/1_synth.log; exit 1; }
	cp $(ORFS_WORK)/reports/asap7/$(LEVEL)/base/synth_stat.txt $(BUILD)/1_synth_stat.txt
	# source attributes name the checkout's path, so they are left out
	grep -v '^ *(\* src = "[^"]*" \*)$$' $(ORFS_RESULTS)/1_2_yosys.v > $@

# floorplan
$(HASH)/floorplan: $(BUILD)/1_synth.v $(BLOCK_VIEWS) FORCE
	$(call hash,$(filter-out FORCE,$^) $(CURDIR)/scripts/floorplan.tcl $(COMMON))

$(BUILD)/2_1_floorplan.odb: $(HASH)/floorplan
	$(call openroad_stage,floorplan,2_1_floorplan)

# power grid
# A removed or failed via stops the stage, whatever pdngen's exit.
$(HASH)/pdn: $(BUILD)/2_1_floorplan.odb FORCE
	$(call hash,$< $(CURDIR)/scripts/pdn.tcl $(COMMON))

$(BUILD)/2_2_pdn.odb: $(HASH)/pdn
	$(call openroad_stage,pdn,2_2_pdn)
	@! grep -iE '^\[WARNING PDN-[0-9]+\].*via' $(LOGS)/2_2_pdn.log || { rm -f $@; exit 1; }

# scan swap
$(HASH)/scan: $(BUILD)/2_2_pdn.odb FORCE
	$(call hash,$< $(CURDIR)/scripts/scan.tcl $(COMMON))

$(BUILD)/2_3_scan.odb: $(HASH)/scan
	$(call openroad_stage,scan,2_3_scan)

# global placement and scan stitching
$(HASH)/global_place: $(BUILD)/2_3_scan.odb FORCE
	$(call hash,$< $(CURDIR)/scripts/place.tcl $(COMMON))

$(BUILD)/3_2_scan_stitched.odb: $(HASH)/global_place
	$(call openroad_stage,place,3_1_global_place)

# repair and detailed placement
$(HASH)/place: $(BUILD)/3_2_scan_stitched.odb FORCE
	$(call hash,$< $(CURDIR)/scripts/detail_place.tcl $(CURDIR)/scripts/report.tcl $(CURDIR)/scripts/mirror.tcl $(COMMON))

$(BUILD)/3_3_place.odb: $(HASH)/place
	$(call openroad_stage,detail_place,3_3_detail_place)
	$(call mirror_stage,3_3_repaired,3_3_place)

# abstract and timing views of the placed layout, one session a corner
$(HASH)/placed_views: $(BUILD)/3_3_place.odb FORCE
	$(call hash,$< $(CURDIR)/scripts/views.tcl $(COMMON))

$(BUILD)/placed/$(LEVEL).lef: $(HASH)/placed_views
	@mkdir -p $(LOGS)
	for corner in $(CORNERS); do \
	  TIMING_VIEW=1 LIB_CORNER=$$corner STAGE=4_views $(OPENROAD) -log $(LOGS)/4_views_$$corner.log \
	    $(CURDIR)/scripts/views.tcl > /dev/null || exit 1; \
	done

# layout picture
$(HASH)/image: $(BUILD)/3_3_place.odb FORCE
	$(call hash,$< $(CURDIR)/scripts/image.tcl)

$(BUILD)/$(LEVEL).png: $(HASH)/image
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(CURDIR)/scripts/image.tcl > $(LOGS)/image.log 2>&1

# floorplan and scan targets on the placed database
CHECK_SETTINGS ?= $(SETTINGS)
check:
	LEVEL=$(LEVEL) DB=$(BUILD)/3_3_place.odb SETTINGS=$(CHECK_SETTINGS) \
	  openroad -no_init -exit $(ROOT)/scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)

include backend.mk
