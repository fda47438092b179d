SIGNOFF_CORES ?= 2
FLOW_CORES ?= 8
SIGNOFF := signoff run -j $(SIGNOFF_CORES)
FLOW := $(MAKE) --no-print-directory -C flow NUM_CORES=$(FLOW_CORES)

.PHONY: test model bench place place-bank place-top layout views signoff checks clean
.PHONY: test-function-bank test-function-top test-flow-bank test-early-bank test-synth-top test-early-top test-floorplan

# the test command: function at both levels, the partition through placement,
# early sign-off at both levels and the floorplan check
test:
	$(MAKE) --no-print-directory -C flow views
	scripts/run_tests.sh function-bank function-top flow-bank,early-bank,floorplan synth-top,early-top

test-function-bank:
	$(SIGNOFF) signoff/idir_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_bank

test-function-top:
	$(SIGNOFF) signoff/idir.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_top

test-flow-bank:
	$(FLOW) place LEVEL=idir_bank

test-early-bank:
	$(SIGNOFF) signoff/idir_bank.toml --early build/flow/idir_bank/3_3_place.odb --out build/signoff/early_bank

test-synth-top:
	$(MAKE) --no-print-directory -C flow synth LEVEL=idir NUM_CORES=4

test-early-top:
	$(SIGNOFF) signoff/idir.toml --early build/flow/idir/1_synth.v --out build/signoff/early_top

# the check must also be seen to fail on a bad setting
test-floorplan:
	mkdir -p build/test
	$(MAKE) --no-print-directory -C flow check LEVEL=idir_bank
	$(MAKE) --no-print-directory -C flow check LEVEL=idir_bank \
	  CHECK_SETTINGS=$(CURDIR)/tests/cases/check_floorplan_partition_on_m7.tcl > build/test/floorplan_bad.log 2>&1; \
	  test $$? -ne 0 && grep -q "FAIL: setting max_layer M7" build/test/floorplan_bad.log

# protocol models, outside CI
model:
	$(MAKE) --no-print-directory -C murphi model

bench:
	$(SIGNOFF) signoff/idir.toml --only bench --out build/signoff/bench_top

place-bank:
	$(FLOW) place LEVEL=idir_bank

# the top placed on views of the placed partition
place-top: place-bank
	$(FLOW) placed_views image LEVEL=idir_bank
	$(FLOW) place image LEVEL=idir PARTITION_VIEWS=placed

place: place-top

# both levels to GDS: the partition first, then the top on its routed views
layout:
	$(FLOW) finish abstract image routed_image LEVEL=idir_bank
	$(FLOW) finish image routed_image small_image congestion LEVEL=idir

# hand-off views of both levels, in build/flow/LEVEL/handoff
views: layout
	$(FLOW) abstract LEVEL=idir
	$(FLOW) handoff LEVEL=idir_bank
	$(FLOW) handoff LEVEL=idir

# every check of the sign-off command at both levels, then the project's own
# checks on the final netlists and layouts; outside CI, it takes hours
# A failing level or script does not stop the others, and still fails the target.
signoff: layout
	status=0; \
	$(SIGNOFF) signoff/idir_bank.toml --out build/signoff/idir_bank || status=1; \
	$(SIGNOFF) signoff/idir.toml --out build/signoff/idir || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

checks:
	scripts/run_checks.sh

clean:
	rm -rf build/flow build/signoff build/test build/views
