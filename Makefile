# Alassio-DHT build and checks

SHELL := /bin/bash
export FLOW_HOME PDK_ROOT

OPENROAD := openroad -no_init -exit -threads 4
STAGE := flow/lib/stage.sh
FLOW_LIB := flow/lib/kit.tcl flow/lib/scan.tcl
RTL = $(sort $(wildcard rtl/*.sv))
CORE_PERIOD_PS := 8316.7

LEVELS := dht_part dht_top

.PHONY: all test lock model-check cases-check function check-floorplan-part early kit check-withdrawn test-withdrawn \
        synth-part floorplan-part pdn-part gpl-part place-part abstract-part \
        synth-top floorplan-top pdn-top gpl-top place-top \
        check-floorplan test-check-floorplan picture

# ---------------------------------------------------------------- lock

# Everything that CI runs
test: lock model-check cases-check function gpl-part check-floorplan-part test-check-floorplan \
      check-withdrawn test-withdrawn early

# Run the reference model's own checks
model-check:
	@python3 model/test_model.py

# Regenerate the bench cases and compare them with the committed ones
cases-check:
	@rm -rf build/cases && mkdir -p build/cases
	@python3 model/gen_cases.py --out build/cases >build/cases/gen.log 2>&1 || { cat build/cases/gen.log; exit 1; }
	@if diff -r -q -x gen.log build/cases tests/cases | grep -v 'Only in tests/cases: \(floorplan_faults.tcl\|withdrawn_macro.v\)'; then \
	  echo "[check] FAIL committed cases differ from model/gen_cases.py"; exit 1; \
	else echo "[check] pass committed cases equal their generator's output"; fi

# Design, bench and mutants at both levels
function: kit
	@for level in $(LEVELS); do \
	  echo "function: $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants --out build/signoff/$$level.function \
	    >build/function_$$level.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|SIGNOFF|figures)|note: survivor' build/function_$$level.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Floorplan and scan targets of the placed partition
check-floorplan-part: global-place-part
	@BLOCK=dht_part $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(PART)/logs/check_floorplan.log | grep '^\[check\]'; \
	  exit $${PIPESTATUS[0]}

# Constraints and taps before routing: the placed partition, the synthesized top
early: gpl-part synth-top
	@signoff run signoff/dht_part.toml --early build/dht_part/global_place.odb --out build/signoff/dht_part.early \
	  >build/early_dht_part.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' build/early_dht_part.log; \
	  [ $$status -eq 0 ] || { cat build/early_dht_part.log; exit 1; }
	@signoff run signoff/dht_top.toml --early build/dht_top/synth.v --out build/signoff/dht_top.early \
	  >build/early_dht_top.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' build/early_dht_top.log; \
	  [ $$status -eq 0 ] || { cat build/early_dht_top.log; exit 1; }

lock:
	@mkdir -p build
	@passed=0; failed=0; \
	for level in $(LEVELS); do \
	  echo "lock check: $$level"; \
	  if signoff run signoff/$$level.toml --only lock --out build/signoff/$$level.lock >build/lock_$$level.log 2>&1 \
	     && grep -q '^PASS  lock' build/lock_$$level.log; then \
	    passed=$$((passed + 1)); echo "  pass"; \
	  else \
	    failed=$$((failed + 1)); echo "  FAIL"; cat build/lock_$$level.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------- layout

all: place-part abstract-part place-top

# ---------------------------------------------------------------- kit

KIT := build/kit/manifest.txt

kit:
	@$(STAGE) kit $(KIT) "flow/kit.sh" flow/kit.sh build/kit

# Fail on any netlist, DEF or floorplan that names a withdrawn macro
check-withdrawn:
	@flow/check_withdrawn.sh

# Show the check failing on a netlist that names a withdrawn macro
test-withdrawn:
	@echo "[check] expecting a failure on tests/cases/withdrawn_macro.v"
	@if flow/check_withdrawn.sh tests/cases/withdrawn_macro.v; then \
	  echo "[check] FAIL the withdrawn macro was not found"; exit 1; \
	else echo "[check] pass the withdrawn macro was found"; fi

# ---------------------------------------------------------------- partition

PART := build/dht_part
PART_FLOW = flow/dht_part/setup.tcl $(FLOW_LIB) $(wildcard constraints/dht_part*.sdc)

synth-part: kit
	@$(STAGE) synth $(PART)/synth.v "$(RTL) flow/synth.tcl flow/abc_delay.script $(KIT)" \
	  env DESIGN=dht_part CLOCK_PERIOD_PS=$(CORE_PERIOD_PS) yosys -c flow/synth.tcl
	@cat $(PART)/synth_cells.txt

floorplan-part: synth-part
	@$(STAGE) floorplan $(PART)/floorplan.odb "$(PART)/synth.v flow/dht_part/floorplan.tcl $(PART_FLOW)" \
	  $(OPENROAD) flow/dht_part/floorplan.tcl

pdn-part: floorplan-part
	@$(STAGE) pdn $(PART)/pdn.odb "$(PART)/floorplan.odb flow/dht_part/pdn.tcl $(PART_FLOW)" \
	  $(OPENROAD) flow/dht_part/pdn.tcl

global-place-part: pdn-part
	@$(STAGE) global_place $(PART)/global_place.odb \
	  "$(PART)/pdn.odb $(PART)/sync_flops.txt flow/dht_part/global_place.tcl flow/dht_part/scan.tcl $(PART_FLOW)" \
	  $(OPENROAD) flow/dht_part/global_place.tcl

# CI gate: unconstrained endpoints, unmatched constraints, illegal macros, open supplies
gpl-part: global-place-part
	@echo "[check] dht_part global placement gate"
	@BLOCK=dht_part $(OPENROAD) flow/check_global_place.tcl 2>&1 | tee $(PART)/logs/check_global_place.log | grep '^\[check\]'; \
	  exit $${PIPESTATUS[0]}

place-part: global-place-part
	@$(STAGE) detail_place $(PART)/detail_place.odb "$(PART)/global_place.odb flow/dht_part/detail_place.tcl $(PART_FLOW)" \
	  $(OPENROAD) flow/dht_part/detail_place.tcl

# One session per corner, so that each view keeps its own corner's delays
abstract-part: place-part
	@for corner in slow typ fast; do \
	  $(STAGE) abstract_$$corner $(PART)/dht_part_$$corner.lib \
	    "$(PART)/detail_place.odb flow/dht_part/abstract.tcl $(PART_FLOW)" \
	    env CORNER=$$corner $(OPENROAD) flow/dht_part/abstract.tcl || exit 1; \
	done

# ---------------------------------------------------------------- top

TOP := build/dht_top
TOP_FLOW = flow/dht_top/setup.tcl $(FLOW_LIB) $(wildcard constraints/dht_top*.sdc) \
  $(PART)/dht_part.lef $(PART)/dht_part_slow.lib $(PART)/scan_chains.txt

synth-top: kit
	@$(STAGE) synth $(TOP)/synth.v "$(RTL) flow/synth.tcl flow/abc_delay.script $(KIT)" \
	  env DESIGN=dht_top BLACKBOXES=dht_part KEEP_MODULES=dht_top_lane CLOCK_PERIOD_PS=$(CORE_PERIOD_PS) yosys -c flow/synth.tcl
	@cat $(TOP)/synth_cells.txt

floorplan-top: synth-top abstract-part
	@$(STAGE) floorplan $(TOP)/floorplan.odb "$(TOP)/synth.v flow/dht_top/floorplan.tcl $(TOP_FLOW)" \
	  $(OPENROAD) flow/dht_top/floorplan.tcl

pdn-top: floorplan-top
	@$(STAGE) pdn $(TOP)/pdn.odb "$(TOP)/floorplan.odb flow/dht_top/pdn.tcl $(TOP_FLOW)" \
	  $(OPENROAD) flow/dht_top/pdn.tcl

global-place-top: pdn-top
	@$(STAGE) global_place $(TOP)/global_place.odb \
	  "$(TOP)/pdn.odb $(TOP)/sync_flops.txt flow/dht_top/global_place.tcl flow/dht_top/scan.tcl $(TOP_FLOW)" \
	  $(OPENROAD) flow/dht_top/global_place.tcl

gpl-top: global-place-top
	@echo "[check] dht_top global placement gate"
	@BLOCK=dht_top $(OPENROAD) flow/check_global_place.tcl 2>&1 | tee $(TOP)/logs/check_global_place.log | grep '^\[check\]'; \
	  exit $${PIPESTATUS[0]}

place-top: global-place-top
	@$(STAGE) detail_place $(TOP)/detail_place.odb "$(TOP)/global_place.odb flow/dht_top/detail_place.tcl $(TOP_FLOW)" \
	  $(OPENROAD) flow/dht_top/detail_place.tcl

# ---------------------------------------------------------------- checks

# Hold each placed level to its floorplan and scan targets
check-floorplan: global-place-part
	@BLOCK=dht_part $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(PART)/logs/check_floorplan.log | grep '^\[check\]'; \
	  exit $${PIPESTATUS[0]}
	@if [ -f $(TOP)/global_place.odb ]; then \
	  BLOCK=dht_top $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(TOP)/logs/check_floorplan.log | grep '^\[check\]'; \
	  exit $${PIPESTATUS[0]}; \
	else echo "[check] FAIL dht_top is not placed yet"; exit 1; fi

# Show the check failing on a partition with one macro turned and one pin moved
test-check-floorplan: global-place-part
	@mkdir -p $(PART)/cases
	@$(OPENROAD) tests/cases/floorplan_faults.tcl 2>&1 | grep '^\[flow\]'
	@echo "[check] expecting failures on $(PART)/cases/floorplan_faults.odb"
	@if BLOCK=dht_part DB=$(PART)/cases/floorplan_faults.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | grep '^\[check\]'; \
	  [ $${PIPESTATUS[0]} -eq 0 ]; then echo "[check] FAIL the faults were not found"; exit 1; \
	else echo "[check] pass the faults were found"; fi

# ---------------------------------------------------------------- pictures

# Layout pictures of the placed levels, committed under runs/
picture: place-part
	@mkdir -p runs
	@ODB=$(PART)/detail_place.odb BOXES=$(PART)/picture.boxes $(OPENROAD) flow/picture.tcl | grep '^\[flow\]'
	@$(PYTHON_EXE) flow/picture.py $(PART)/picture.boxes runs/dht_part_placed.png
	@if [ -f $(TOP)/detail_place.odb ]; then \
	  ODB=$(TOP)/detail_place.odb BOXES=$(TOP)/picture.boxes $(OPENROAD) flow/picture.tcl | grep '^\[flow\]'; \
	  $(PYTHON_EXE) flow/picture.py $(TOP)/picture.boxes runs/dht_top_placed.png; \
	fi
