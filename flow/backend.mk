.PHONY: cts route eco finish abstract
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
finish: $(BUILD)/final.gds
abstract: $(BUILD)/$(LEVEL).lef

# the partition's layout goes into the top's GDS
ifeq ($(LEVEL),idir)
  export BLOCK_GDS := $(PARTITION)/final.gds
endif

# clock tree and timing repair
$(HASH)/cts: $(BUILD)/3_3_place.odb FORCE
	$(call hash,$< $(CURDIR)/scripts/cts.tcl $(CURDIR)/scripts/clock_slew.tcl $(CURDIR)/scripts/port_skew.tcl $(CURDIR)/scripts/source_latency.tcl $(CURDIR)/scripts/mirror.tcl $(COMMON))

$(BUILD)/4_cts.odb: $(HASH)/cts
	$(call openroad_stage,cts,4_cts)
	$(call mirror_stage,4_2_repaired,4_cts)

# global and detailed routing
$(HASH)/route: $(BUILD)/4_cts.odb FORCE
	$(call hash,$< $(CURDIR)/scripts/route.tcl $(CURDIR)/scripts/pin_access.tcl $(COMMON))

$(BUILD)/5_route.odb $(BUILD)/5_route.spef &: $(HASH)/route
	$(call openroad_stage,route,5_route)

# last timing repair on the routed database
$(HASH)/eco: $(BUILD)/5_route.odb $(BUILD)/5_route.spef FORCE
	$(call hash,$(filter-out FORCE,$^) $(CURDIR)/scripts/eco.tcl $(CURDIR)/scripts/clock_slew.tcl $(CURDIR)/scripts/port_skew.tcl $(CURDIR)/scripts/source_latency.tcl $(CURDIR)/scripts/pin_access.tcl $(COMMON))

# Each round judges the extraction of the one before and repairs while a
# margin is short; the last one only judges.
# A round takes about an hour at the top. A routed round is kept when a
# stopped stage runs again on the same inputs, since its key file holds the
# stage's hash, and the stage goes on from the first round without one.
$(BUILD)/5_eco.odb: $(HASH)/eco
	@rm -f $(BUILD)/5_eco.odb
	@key=$$(sha256sum < $<); kept=1; \
	for round in 1 2 3 4; do \
	  if [ $$kept = 1 ] && [ "$$(cat $(BUILD)/5_eco_$$round.key 2>/dev/null)" = "$$key" ] \
	      && grep -qx routed $(BUILD)/5_eco_$$round.status; then \
	    echo "eco: round $$round kept"; \
	    continue; \
	  fi; \
	  if [ $$kept = 1 ]; then \
	    kept=0; \
	    for later in $$(seq $$round 4); do rm -f $(BUILD)/5_eco_$$later.*; done; \
	  fi; \
	  $(MAKE) --no-print-directory eco_round ECO_ROUND=$$round || exit 1; \
	  echo "$$key" > $(BUILD)/5_eco_$$round.key; \
	  grep -qx done $(BUILD)/5_eco_$$round.status && break; \
	done
	@test -f $@

.PHONY: eco_round
eco_round:
	$(call openroad_stage,eco,5_eco_$(ECO_ROUND))

# fill, netlist, GDS and extraction
$(HASH)/finish: $(BUILD)/5_eco.odb $(BLOCK_GDS) FORCE
	$(call hash,$(filter-out FORCE,$^) $(CURDIR)/scripts/finish.tcl $(COMMON))

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds $(BUILD)/final.spef &: $(HASH)/finish
	$(call openroad_stage,finish,6_finish)

# abstract and timing views of the routed layout, one session a corner
$(HASH)/views: $(BUILD)/final.odb $(BUILD)/final.spef FORCE
	$(call hash,$(filter-out FORCE,$^) $(CURDIR)/scripts/abstract.tcl $(COMMON))

$(BUILD)/$(LEVEL).lef $(foreach corner,$(CORNERS),$(BUILD)/$(LEVEL)_$(corner).lib $(BUILD)/$(LEVEL)_$(corner).latency) &: $(HASH)/views
	@mkdir -p $(LOGS)
	@for corner in $(CORNERS); do \
	  echo "abstract: $$corner"; \
	  TIMING_VIEW=1 LIB_CORNER=$$corner STAGE=7_abstract $(OPENROAD) -log $(LOGS)/7_abstract_$$corner.log \
	    $(CURDIR)/scripts/abstract.tcl > $(LOGS)/7_abstract_$$corner.out 2> $(LOGS)/7_abstract_$$corner.err || { cat $(LOGS)/7_abstract_$$corner.err; tail -n 3 $(LOGS)/7_abstract_$$corner.out; exit 1; }; \
	  ! grep -E '^\[ERROR' $(LOGS)/7_abstract_$$corner.log || exit 1; \
	done

# pictures of the routed layout, a small one of it for the README, and of the
# global route's congestion
.PHONY: routed_image small_image congestion
routed_image: $(BUILD)/$(LEVEL)_routed.png
small_image: $(BUILD)/$(LEVEL)_small.png
congestion: $(BUILD)/$(LEVEL)_congestion.png

$(HASH)/routed_image: $(BUILD)/final.odb FORCE
	$(call hash,$< $(CURDIR)/scripts/image.tcl)

$(BUILD)/$(LEVEL)_routed.png: $(HASH)/routed_image
	IMAGE_DB=$(BUILD)/final.odb IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(CURDIR)/scripts/image.tcl > $(LOGS)/routed_image.log 2>&1

$(BUILD)/$(LEVEL)_small.png: $(HASH)/routed_image
	IMAGE_DB=$(BUILD)/final.odb IMAGE=$@ IMAGE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(CURDIR)/scripts/image.tcl > $(LOGS)/small_image.log 2>&1

$(HASH)/congestion: $(BUILD)/5_1_grt.odb FORCE
	$(call hash,$< $(CURDIR)/scripts/congestion.tcl $(SETTINGS))

$(BUILD)/$(LEVEL)_congestion.png: $(HASH)/congestion
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -no_init -exit -threads $(NUM_CORES) \
	  $(CURDIR)/scripts/congestion.tcl > $(LOGS)/congestion.log 2>&1

# hand-off views: GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF of
# the one extraction corner, and the SDC of each mode
.PHONY: handoff
HANDOFF_FILES := final.gds final.v final.spef $(LEVEL).lef $(foreach corner,$(CORNERS),$(LEVEL)_$(corner).lib)
handoff: $(BUILD)/handoff/$(LEVEL)_shift.sdc

$(HASH)/handoff: $(addprefix $(BUILD)/,$(HANDOFF_FILES)) FORCE
	$(call hash,$(filter-out FORCE,$^) $(CURDIR)/scripts/handoff.tcl $(COMMON))

$(BUILD)/handoff/$(LEVEL)_shift.sdc: $(HASH)/handoff
	@mkdir -p $(BUILD)/handoff $(LOGS)
	for file in $(HANDOFF_FILES); do \
	  cp $(BUILD)/$$file $(BUILD)/handoff/$$(echo $$file | sed 's/^final/$(LEVEL)/'); \
	done
	for mode in func shift; do \
	  MODE=$$mode STAGE=8_handoff $(OPENROAD) -log $(LOGS)/8_handoff_$$mode.log $(CURDIR)/scripts/handoff.tcl > /dev/null || exit 1; \
	  ! grep -E '^\[ERROR' $(LOGS)/8_handoff_$$mode.log || exit 1; \
	done
