# Alassio-DHT build and checks

SHELL := /bin/bash
export FLOW_HOME PDK_ROOT

OPENROAD := openroad -no_init -exit -threads 4
STAGE := flow/lib/stage.sh
FLOW_LIB := flow/lib/kit.tcl flow/lib/scan.tcl
RTL = $(sort $(wildcard rtl/*.sv))
CORE_PERIOD_PS := 8316.7

LEVELS := dht_part dht_top

.PHONY: all test checks views-part lock model-check cases-check function check-floorplan-part early kit check-withdrawn test-withdrawn \
        synth-part floorplan-part pdn-part gpl-part place-part abstract-part \
        synth-top floorplan-top pdn-top gpl-top place-top \
        check-floorplan test-check-floorplan picture picture-final

# ---------------------------------------------------------------- lock

# Everything that CI runs, on the placed partition's early views
test:
	@$(MAKE) --no-print-directory PART_VIEWS=placed checks

checks: lock model-check cases-check function xcheck test-xcheck gpl-part check-floorplan-part \
      test-check-floorplan place-part scan-sim-part test-scan-sim check-withdrawn test-withdrawn \
      check-macro-reset test-check-macro-reset early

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

# Design, bench, mutants and coverage at both levels
function: kit
	@for level in $(LEVELS); do \
	  echo "function: $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/$$level.function \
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

all: place-part views-part place-top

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

# Views of the partition for the top, one session per corner, so that each
# view keeps its own corner's delays. The early views come from the placed
# block and serve the checks in CI, the final ones from the routed block.
PART_VIEWS ?= final
export BLOCK_VIEWS := $(PART_VIEWS)
ifeq ($(PART_VIEWS),placed)
PART_VIEW_DIR := $(PART)/placed
PART_VIEW_TARGET := abstract-part
else
PART_VIEW_DIR := $(PART)
PART_VIEW_TARGET := views-part
endif

abstract-part: place-part
	@for corner in slow typ fast; do \
	  $(STAGE) abstract_$$corner $(PART)/placed/dht_part_$$corner.lib \
	    "$(PART)/detail_place.odb flow/dht_part/abstract.tcl flow/views_caps.tcl $(PART_FLOW)" \
	    env CORNER=$$corner VIEW_STAGE=detail_place $(OPENROAD) flow/dht_part/abstract.tcl || exit 1; \
	done
	@$(STAGE) lef $(PART)/placed/dht_part.lef "$(PART)/placed/bloated/dht_part.lef flow/lef_notch.py" \
	  python3 flow/lef_notch.py $(PART)/placed/bloated/dht_part.lef $(PART)/placed/dht_part.lef

views-part: final-part spef-typ-part
	@for corner in slow typ fast; do \
	  $(STAGE) views_$$corner $(PART)/dht_part_$$corner.lib \
	    "$(PART)/final.odb $(PART)/final_$$corner.spef flow/dht_part/abstract.tcl flow/views_caps.tcl $(PART_FLOW)" \
	    env CORNER=$$corner VIEW_STAGE=final $(OPENROAD) flow/dht_part/abstract.tcl || exit 1; \
	done
	@$(STAGE) lef $(PART)/dht_part.lef "$(PART)/bloated/dht_part.lef $(PART)/final.def flow/lef_notch.py flow/lef_antenna.py" \
	  sh -c "python3 flow/lef_notch.py $(PART)/bloated/dht_part.lef $(PART)/bloated/notched.lef && \
	  python3 flow/lef_antenna.py $(PART)/bloated/notched.lef $(PART)/dht_part.lef $(PART)/final.def \
	  $(KIT_CELLS)/lef/sg13g2_tech.lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef $(PART_MACROS:%=build/kit/lef/%.lef)"

# ---------------------------------------------------------------- top

TOP := build/dht_top
TOP_FLOW = flow/dht_top/setup.tcl flow/dht_top/partition_diodes.tcl flow/dht_top/copy_clock.tcl $(FLOW_LIB) $(wildcard constraints/dht_top*.sdc) \
  $(PART_VIEW_DIR)/dht_part.lef $(PART_VIEW_DIR)/dht_part_slow.lib $(PART)/scan_chains.txt

synth-top: kit
	@$(STAGE) synth $(TOP)/synth.v "$(RTL) flow/synth.tcl flow/abc_delay.script $(KIT)" \
	  env DESIGN=dht_top BLACKBOXES=dht_part KEEP_MODULES="dht_top_lane dht_vertex_lane" CLOCK_PERIOD_PS=$(CORE_PERIOD_PS) yosys -c flow/synth.tcl
	@cat $(TOP)/synth_cells.txt

floorplan-top: synth-top $(PART_VIEW_TARGET)
	@$(STAGE) floorplan $(TOP)/floorplan.odb "$(TOP)/synth.v flow/dht_top/floorplan.tcl $(TOP_FLOW)" \
	  $(OPENROAD) flow/dht_top/floorplan.tcl

pdn-top: floorplan-top
	@$(STAGE) pdn $(TOP)/pdn.odb "$(TOP)/floorplan.odb flow/dht_top/pdn.tcl $(TOP_FLOW)" \
	  $(OPENROAD) flow/dht_top/pdn.tcl

global-place-top: pdn-top
	@$(STAGE) global_place $(TOP)/global_place.odb \
	  "$(TOP)/pdn.odb $(TOP)/sync_flops.txt flow/dht_top/global_place.tcl flow/dht_top/regions.tcl flow/dht_top/scan.tcl $(TOP_FLOW)" \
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

# Show the check failing on a partition with one macro turned and one pin
# moved, and on a top with one lane moved
test-check-floorplan: global-place-part global-place-top
	@mkdir -p $(PART)/cases
	@$(OPENROAD) tests/cases/floorplan_faults.tcl 2>&1 | grep '^\[flow\]'
	@echo "[check] expecting failures on $(PART)/cases/floorplan_faults.odb"
	@if BLOCK=dht_part DB=$(PART)/cases/floorplan_faults.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | grep '^\[check\]'; \
	  [ $${PIPESTATUS[0]} -eq 0 ]; then echo "[check] FAIL the faults were not found"; exit 1; \
	else echo "[check] pass the faults were found"; fi
	@echo "[check] expecting a failure on $(TOP)/cases/floorplan_faults.odb"
	@if BLOCK=dht_top DB=$(TOP)/cases/floorplan_faults.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | grep '^\[check\]'; \
	  [ $${PIPESTATUS[0]} -eq 0 ]; then echo "[check] FAIL the moved lane was not found"; exit 1; \
	else echo "[check] pass the moved lane was found"; fi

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

# Pictures of the routed levels from their GDS, committed under runs/
picture-final:
	@mkdir -p runs
	@$(PYTHON_EXE) flow/render_gds.py $(PART)/final.gds runs/dht_part_layout.png 1600 820
	@$(PYTHON_EXE) flow/render_gds.py $(TOP)/final.gds runs/dht_top_layout.png 2400 400

# Cell density and pin counts in bins over the top's band, with the bins
# around a window, to read a spot where the router grinds. A figure, not a
# check; it is not part of make test or make signoff.
CENSUS_ODB ?= $(TOP)/final.odb
CENSUS_WINDOW ?= 3171 1014 3189 1048
.PHONY: bin-census
bin-census:
	@mkdir -p build/f
	@ODB=$(CENSUS_ODB) WINDOW="$(CENSUS_WINDOW)" $(OPENROAD) flow/bin_census.tcl >build/f/bin_census.log 2>&1; s=$$?; \
	  grep '^\[census\]' build/f/bin_census.log; \
	  if [ $$s -ne 0 ]; then echo "[census] FAIL openroad ended with exit $$s, see build/f/bin_census.log"; fi; exit $$s

# ---- partition routing

.PHONY: cts-part grt-part route-part eco-part final-part gds-part

# Routing stages run on 8 threads of their own
OPENROAD_ROUTE := openroad -no_init -exit -threads 8
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
PART_MACROS := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

cts-part: place-part
	@$(STAGE) cts $(PART)/cts.odb "$(PART)/detail_place.odb flow/dht_part/cts.tcl $(PART_FLOW)" \
	  $(OPENROAD_ROUTE) flow/dht_part/cts.tcl

grt-part: cts-part
	@$(STAGE) grt $(PART)/grt.odb "$(PART)/cts.odb flow/dht_part/route.tcl flow/dht_part/pin_diodes.tcl $(PART_FLOW)" \
	  env ROUTE_STEP=global $(OPENROAD_ROUTE) flow/dht_part/route.tcl

route-part: grt-part
	@$(STAGE) route $(PART)/route.odb "$(PART)/grt.odb flow/dht_part/route.tcl $(PART_FLOW)" \
	  env ROUTE_STEP=detail $(OPENROAD_ROUTE) flow/dht_part/route.tcl

eco-part: route-part
	@$(STAGE) eco $(PART)/eco.odb "$(PART)/route.odb flow/dht_part/eco.tcl flow/dht_part/pin_diodes.tcl $(PART_FLOW)" \
	  $(OPENROAD_ROUTE) flow/dht_part/eco.tcl

# The layer file names its LEFs relative to the DEF's folder, because a DEF
# streamed against LEFs found elsewhere loses its vias with only a warning.
# The cells that the stream makes from the DEF (vias) get the prefix
# dht_part_, because the top's stream merges any cell of the same name from
# its own DEF into them.
KIT_GDS := $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(PART_MACROS:%=build/kit/gds/%.gds)

final-part: eco-part
	@$(STAGE) final $(PART)/final.odb "$(PART)/eco.odb flow/dht_part/final.tcl $(PART_FLOW)" \
	  $(OPENROAD_ROUTE) flow/dht_part/final.tcl
	@$(MAKE) --no-print-directory gds-part

# Stream the GDS of the final database, without checking the stages before it
gds-part:
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --output $(PART)/klayout.lyt --reference-dir $(PART) \
	  --lef-files $(KIT_CELLS)/lef/sg13g2_tech.lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef $(PART_MACROS:%=build/kit/lef/%.lef) \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
	@$(STAGE) stream $(PART)/stream.gds "$(PART)/final.def $(PART)/klayout.lyt" \
	  env GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name=dht_part \
	  -rd in_def=$(PART)/final.def -rd tech_file=$(PART)/klayout.lyt -rd layer_map= -rd seal_file= \
	  -rd in_files="$(KIT_GDS)" -rd out_file=$(PART)/stream.gds -r $(FLOW_HOME)/util/def2stream.py
	@$(STAGE) gds $(PART)/final.gds "$(PART)/stream.gds flow/gds_prefix.py $(KIT_GDS)" \
	  $(PYTHON_EXE) flow/gds_prefix.py $(PART)/stream.gds $(PART)/final.gds dht_part_ dht_part $(KIT_GDS)

# ---- memory inputs and the core reset

.PHONY: check-macro-reset check-macro-reset-final test-check-macro-reset

# No register that drives a memory input of the partition is cleared by the
# fall of rst_core_n between clock edges. MACRO_RESET_NETLIST can name
# another netlist; the release record runs it on the routed database too.
MACRO_RESET_NETLIST ?= $(PART)/synth.v

check-macro-reset: synth-part
	@NETLIST=$(MACRO_RESET_NETLIST) openroad -no_init -exit -threads 1 tests/reset/macro_controls.tcl \
	  >$(PART)/macro_reset.log 2>&1; status=$$?; grep '^\[check\]' $(PART)/macro_reset.log; \
	  grep -q '^\[check\] pass' $(PART)/macro_reset.log && [ $$status -eq 0 ] || \
	  { echo "[check] FAIL check-macro-reset on $(MACRO_RESET_NETLIST)"; exit 1; }

# The same on the routed partition
check-macro-reset-final:
	@test -f $(PART)/final.odb || { echo "[check] FAIL $(PART)/final.odb is missing"; exit 1; }
	@DB=$(PART)/final.odb openroad -no_init -exit -threads 1 tests/reset/macro_controls.tcl \
	  >$(PART)/macro_reset_final.log 2>&1; status=$$?; grep '^\[check\]' $(PART)/macro_reset_final.log; \
	  grep -q '^\[check\] pass' $(PART)/macro_reset_final.log && [ $$status -eq 0 ] || \
	  { echo "[check] FAIL check-macro-reset-final on $(PART)/final.odb"; exit 1; }

# Show the check failing on a netlist whose sampled reset register is renamed,
# so that nothing holds the pin's fall back
test-check-macro-reset: synth-part
	@mkdir -p $(PART)/macro_reset_fault
	@sed 's/reset_held/reset_kept/g' $(PART)/synth.v >$(PART)/macro_reset_fault/synth.v
	@echo "[check] expecting FAIL on a netlist without the sampled reset"
	@if $(MAKE) --no-print-directory check-macro-reset MACRO_RESET_NETLIST=$(PART)/macro_reset_fault/synth.v 2>&1 \
	  | grep -v '^make.*\*\*\*' | tee $(PART)/macro_reset_fault/check.log | grep -q 'FAIL the fall of rst_core_n reaches'; then \
	  echo "[check] pass the fall of rst_core_n was found at the memories' drivers"; \
	else cat $(PART)/macro_reset_fault/check.log; echo "[check] FAIL the unheld reset was not found"; exit 1; fi

# ---- own simulation checks

.PHONY: xcheck test-xcheck scan-netlist-part scan-netlist-top scan-sim-part scan-sim-top test-scan-sim

SIM := build/s
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(foreach model, \
  sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v, -l $(SIM_KIT)/$(model))
ICARUS := iverilog -g2012 -DFUNCTIONAL

# Four-state simulation of the RTL after reset. XCHECK_REPLACE names copies
# that stand in for the RTL files of the same names.
XCHECK_REPLACE ?=
XCHECK_OUT ?= $(SIM)/xcheck
XCHECK_RTL = $(filter-out $(addprefix rtl/,$(notdir $(XCHECK_REPLACE))),$(RTL)) $(XCHECK_REPLACE)

xcheck:
	@rm -rf $(XCHECK_OUT) && mkdir -p $(XCHECK_OUT)
	@echo "[xcheck] building dht_top from $(words $(XCHECK_RTL)) files$(if $(XCHECK_REPLACE), with $(XCHECK_REPLACE))"
	@$(ICARUS) -s dht_xcheck_tb -o $(XCHECK_OUT)/xcheck.vvp tests/xcheck/dht_xcheck_tb.sv $(XCHECK_RTL) $(SIM_MODELS) \
	  >$(XCHECK_OUT)/build.log 2>&1 || { grep -v 'sorry: ifnone' $(XCHECK_OUT)/build.log; \
	  echo "[xcheck] FAIL Icarus could not build the design"; exit 1; }
	@vvp -n $(XCHECK_OUT)/xcheck.vvp | tee $(XCHECK_OUT)/xcheck.log | grep --line-buffered '^XCHECK'
	@grep -q '^XCHECK PASS$$' $(XCHECK_OUT)/xcheck.log

# Show the check failing on a frame builder whose state register has no reset
test-xcheck:
	@rm -rf $(SIM)/xcheck_fault
	@python3 tests/xcheck/drop_reset.py rtl/dht_frame.sv state $(SIM)/xcheck_fault/rtl/dht_frame.sv
	@echo "[check] expecting XCHECK FAIL on the frame builder without its state reset"
	@$(MAKE) --no-print-directory xcheck XCHECK_REPLACE=$(SIM)/xcheck_fault/rtl/dht_frame.sv \
	  XCHECK_OUT=$(SIM)/xcheck_fault/run 2>&1 | grep -v '^make.*\*\*\*' || true
	@if grep -q '^XCHECK FAIL' $(SIM)/xcheck_fault/run/xcheck.log 2>/dev/null; then \
	  echo "[check] pass the unknown frame state was found"; \
	else echo "[check] FAIL the unknown frame state was not found"; exit 1; fi

# Scan shift through every chain of the placed netlists. SCAN_PART_NETLIST
# can name a damaged copy of the partition's netlist.
SCAN := $(SIM)/scan
SCAN_OUT ?= $(SCAN)
SCAN_PART_NETLIST ?= $(SCAN)/dht_part.v

scan-netlist-part:
	@test -f $(PART)/detail_place.odb || { echo "[scan] FAIL $(PART)/detail_place.odb is missing, run make place-part"; exit 1; }
	@mkdir -p $(SCAN)
	@DB=$(PART)/detail_place.odb NETLIST=$(SCAN)/dht_part.v openroad -no_init -exit -threads 1 flow/scan_sim.tcl \
	  >$(SCAN)/dht_part_netlist.log 2>&1 && test -s $(SCAN)/dht_part.v || \
	  { cat $(SCAN)/dht_part_netlist.log; echo "[scan] FAIL no netlist from $(PART)/detail_place.odb"; exit 1; }
	@echo "[scan] wrote $(SCAN)/dht_part.v from $(PART)/detail_place.odb"

scan-netlist-top:
	@test -f $(TOP)/detail_place.odb || { echo "[scan] FAIL $(TOP)/detail_place.odb is missing, run make place-top"; exit 1; }
	@mkdir -p $(SCAN)
	@DB=$(TOP)/detail_place.odb NETLIST=$(SCAN)/dht_top.v openroad -no_init -exit -threads 1 flow/scan_sim.tcl \
	  >$(SCAN)/dht_top_netlist.log 2>&1 && test -s $(SCAN)/dht_top.v || \
	  { cat $(SCAN)/dht_top_netlist.log; echo "[scan] FAIL no netlist from $(TOP)/detail_place.odb"; exit 1; }
	@echo "[scan] wrote $(SCAN)/dht_top.v from $(TOP)/detail_place.odb"

scan-sim-part: scan-netlist-part
	@mkdir -p $(SCAN_OUT)
	@echo "[scan] building dht_part from $(SCAN_PART_NETLIST)"
	@$(ICARUS) -s dht_scan_tb -o $(SCAN_OUT)/dht_part.vvp tests/scan/dht_scan_tb.sv $(SCAN_PART_NETLIST) $(SIM_MODELS) \
	  >$(SCAN_OUT)/dht_part_build.log 2>&1 || { grep -v 'sorry: ifnone' $(SCAN_OUT)/dht_part_build.log; \
	  echo "[scan] FAIL Icarus could not build the netlist"; exit 1; }
	@python3 tests/scan/chains.py capture $(PART)/scan_chains.txt $(SCAN_OUT)/dht_part_capture.txt
	@lengths=$$(python3 tests/scan/chains.py lengths $(PART)/scan_chains.txt) || exit 1; \
	  vvp -n $(SCAN_OUT)/dht_part.vvp $$lengths +capture=$(SCAN_OUT)/dht_part_capture.txt | tee $(SCAN_OUT)/dht_part.log | grep --line-buffered '^SCAN'
	@grep -q '^SCAN PASS$$' $(SCAN_OUT)/dht_part.log

# The partitions' chains run inside the top's, so the top is simulated with
# the partition's netlist in place of its four instances
scan-sim-top: scan-netlist-part scan-netlist-top
	@mkdir -p $(SCAN)
	@echo "[scan] building dht_top from $(SCAN)/dht_top.v and $(SCAN)/dht_part.v"
	@$(ICARUS) -s dht_scan_tb -Pdht_scan_tb.TOP_LEVEL=1 -o $(SCAN)/dht_top.vvp tests/scan/dht_scan_tb.sv \
	  $(SCAN)/dht_top.v $(SCAN)/dht_part.v $(SIM_MODELS) >$(SCAN)/dht_top_build.log 2>&1 || \
	  { grep -v 'sorry: ifnone' $(SCAN)/dht_top_build.log; echo "[scan] FAIL Icarus could not build the netlists"; exit 1; }
	@python3 tests/scan/chains.py capture $(PART)/scan_chains.txt $(TOP)/scan_chains.txt $(SCAN)/dht_top_capture.txt
	@lengths=$$(python3 tests/scan/chains.py lengths $(PART)/scan_chains.txt $(TOP)/scan_chains.txt) || exit 1; \
	  vvp -n $(SCAN)/dht_top.vvp $$lengths +capture=$(SCAN)/dht_top_capture.txt | tee $(SCAN)/dht_top.log | grep --line-buffered '^SCAN'
	@grep -q '^SCAN PASS$$' $(SCAN)/dht_top.log

# Show the check failing on a partition with one chain cut, on one with
# the scan inputs of two cells in different chains swapped, and on one with
# every clock gate held open (SCE tied high)
test-scan-sim: scan-netlist-part
	@for fault in cut swap open; do \
	  rm -rf $(SCAN)/$$fault && mkdir -p $(SCAN)/$$fault; \
	  python3 tests/scan/chains.py $$fault $(PART)/scan_chains.txt $(SCAN)/dht_part.v $(SCAN)/$$fault/dht_part.v || exit 1; \
	  echo "[check] expecting SCAN FAIL on $(SCAN)/$$fault/dht_part.v"; \
	  $(MAKE) --no-print-directory scan-sim-part SCAN_PART_NETLIST=$(SCAN)/$$fault/dht_part.v SCAN_OUT=$(SCAN)/$$fault 2>&1 | grep -v '^make.*\*\*\*'; \
	  if grep -q '^SCAN FAIL' $(SCAN)/$$fault/dht_part.log 2>/dev/null; then \
	    echo "[check] pass the $$fault fault was found"; \
	  else echo "[check] FAIL the $$fault fault was not found"; exit 1; fi; \
	done

# ---- top routing

.PHONY: cts-top grt-top route-top eco-top fix-top trim-top final-top gds-top

# The top's routing stages stay on the 4 threads of $(OPENROAD)
TOP_VIEWS := $(PART_VIEW_DIR)/dht_part_slow.lib $(PART_VIEW_DIR)/dht_part_fast.lib $(PART_VIEW_DIR)/dht_part_clock.txt

cts-top: place-top
	@$(STAGE) cts $(TOP)/cts.odb "$(TOP)/detail_place.odb flow/dht_top/cts.tcl $(TOP_FLOW) $(TOP_VIEWS)" \
	  $(OPENROAD) flow/dht_top/cts.tcl

grt-top: cts-top
	@$(STAGE) grt $(TOP)/grt.odb "$(TOP)/cts.odb flow/dht_top/route.tcl $(TOP_FLOW) $(TOP_VIEWS)" \
	  env ROUTE_STEP=global $(OPENROAD) flow/dht_top/route.tcl

route-top: grt-top
	@$(STAGE) route $(TOP)/route.odb "$(TOP)/grt.odb flow/dht_top/route.tcl $(TOP_FLOW) $(TOP_VIEWS)" \
	  env ROUTE_STEP=detail $(OPENROAD_ROUTE) flow/dht_top/route.tcl

eco-top: route-top
	@$(STAGE) eco $(TOP)/eco.odb "$(TOP)/route.odb flow/dht_top/eco.tcl $(TOP_FLOW) $(TOP_VIEWS)" \
	  $(OPENROAD_ROUTE) flow/dht_top/eco.tcl

# Fix the last setup misses on the extracted wires of the repaired top
fix-top: eco-top
	@$(STAGE) fix $(TOP)/fix.odb "$(TOP)/eco.odb flow/dht_top/fix.tcl $(TOP_FLOW) $(TOP_VIEWS)" \
	  $(OPENROAD_ROUTE) flow/dht_top/fix.tcl

# Narrow the top's clk_core spread to the target check's measure by
# smaller buffers on the clock branches at either end, and seat a diode
# beside each gate that flow/dht_top/antenna_gates.txt names
trim-top: fix-top
	@$(STAGE) trim $(TOP)/trim.odb "$(TOP)/fix.odb $(TOP)/fix_slow.spef flow/dht_top/trim.tcl flow/dht_top/antenna_gates.txt $(TOP_FLOW) $(TOP_VIEWS)" \
	  $(OPENROAD_ROUTE) flow/dht_top/trim.tcl

# The top's stream takes the partition's own GDS, which holds its memories.
# def2stream adds each partition cell to the kit cell of the same name, so
# the partition's GDS is read over the stream again to hold each cell once.
final-top: trim-top
	@$(STAGE) final $(TOP)/final.odb "$(TOP)/trim.odb flow/dht_top/final.tcl $(TOP_FLOW) $(TOP_VIEWS)" \
	  $(OPENROAD_ROUTE) flow/dht_top/final.tcl
	@$(MAKE) --no-print-directory gds-top

# Stream the GDS of the final database, without checking the stages before it
gds-top:
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --output $(TOP)/klayout.lyt --reference-dir $(TOP) \
	  --lef-files $(KIT_CELLS)/lef/sg13g2_tech.lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef $(PART_VIEW_DIR)/dht_part.lef \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
	@$(STAGE) stream $(TOP)/stream.gds "$(TOP)/final.def $(TOP)/klayout.lyt $(PART)/final.gds" \
	  env GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name=dht_top \
	  -rd in_def=$(TOP)/final.def -rd tech_file=$(TOP)/klayout.lyt -rd layer_map= -rd seal_file= \
	  -rd in_files="$(KIT_CELLS)/gds/sg13g2_stdcell.gds $(PART)/final.gds" \
	  -rd out_file=$(TOP)/stream.gds -r $(FLOW_HOME)/util/def2stream.py
	@$(STAGE) gds $(TOP)/final.gds "$(TOP)/stream.gds $(PART)/final.gds flow/gds_merge.py" \
	  $(PYTHON_EXE) flow/gds_merge.py $(TOP)/stream.gds $(PART)/final.gds $(TOP)/final.gds dht_top

# ---- flat timing and target checks

.PHONY: flat-timing test-flat-timing check-targets test-check-targets feed-points check-feed-points

# Flat timing of the top with its four partition copies, in one sta
# session for each mode and corner, so that no latency mixes corners
FLAT_OUT ?= build/flat
FLAT_SDC ?= constraints/dht_top.sdc
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_TOP_SPEF ?= $(TOP)/final
FLAT_PART_NETLIST ?= $(PART)/final.v
FLAT_PART_SPEF ?= $(PART)/final
FLAT_MODES ?= $(shell sed -n '/^\[\[mode\]\]/{n;s/^name = "\(.*\)"/\1/p}' signoff/dht_top.toml)
FLAT_CORNERS ?= slow fast

flat-timing:
	@test -n "$(FLAT_MODES)" || { echo "[flat] FAIL no modes found in signoff/dht_top.toml"; exit 1; }
	@mkdir -p $(FLAT_OUT) && rm -f $(FLAT_OUT)/*.summary $(FLAT_OUT)/summary.txt $(FLAT_OUT)/clock_window.txt
	@status=0; sessions=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    sessions=$$((sessions + 1)); \
	    log=$(FLAT_OUT)/$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$corner OUT_DIR=$(FLAT_OUT) FLAT_SDC=$(FLAT_SDC) \
	      TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(if $(FLAT_TOP_SPEF),$(FLAT_TOP_SPEF)_$$corner.spef) \
	      PART_NETLIST=$(FLAT_PART_NETLIST) PART_SPEF=$(FLAT_PART_SPEF)_$$corner.spef \
	      sta -no_init -no_splash -threads 4 -exit flow/flat_timing.tcl >$$log 2>&1; \
	    result=$$?; \
	    grep -E '^\[flat\]|^Error' $$log; \
	    if [ $$result -eq 2 ]; then echo "inputs missing, see $$log" >$(FLAT_OUT)/summary.txt; exit 1; fi; \
	    if [ $$result -ne 0 ] || ! grep -q 'check passed$$' $$log; then status=1; fi; \
	  done; \
	done; \
	{ printf '%-6s %-5s %10s %10s %10s %10s %8s\n' mode corner setup_wns setup_tns hold_wns hold_tns unconstr; \
	  cat $(FLAT_OUT)/*.summary 2>/dev/null; } >$(FLAT_OUT)/summary.txt; \
	cat $(FLAT_OUT)/summary.txt; \
	if [ $$(ls $(FLAT_OUT)/*.summary 2>/dev/null | wc -l) -ne $$sessions ]; then \
	  echo "[flat] FAIL only $$(ls $(FLAT_OUT)/*.summary 2>/dev/null | wc -l) of $$sessions sessions wrote a summary"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "[flat] flat timing FAILED, summary in $(FLAT_OUT)/summary.txt"; exit 1; fi; \
	echo "[flat] flat timing passed, summary in $(FLAT_OUT)/summary.txt"

# Show the check failing on a top netlist without u_part3 and on partition
# parasitics without 100 of their nets. The top is a stand-in written from
# its newest database, with parasitics estimated from placement.
FLAT_TEST := build/f/flat_test
FLAT_TEST_DB ?= $(firstword $(wildcard $(TOP)/final.odb $(TOP)/grt.odb $(TOP)/cts.odb))

test-flat-timing:
	@test -n "$(FLAT_TEST_DB)" || { echo "[check] FAIL no top database to write a stand-in from"; exit 1; }
	@rm -rf $(FLAT_TEST) && mkdir -p $(FLAT_TEST)
	@DB=$(FLAT_TEST_DB) OUT_DIR=$(FLAT_TEST) $(OPENROAD) tests/flat/top_estimate.tcl >$(FLAT_TEST)/estimate.log 2>&1 \
	  || { tail -20 $(FLAT_TEST)/estimate.log; echo "[check] FAIL no stand-in top"; exit 1; }
	@grep '^\[flow\]' $(FLAT_TEST)/estimate.log
	@python3 tests/flat/faults.py drop-copy $(FLAT_TEST)/dht_top.v u_part3 $(FLAT_TEST)/dht_top_missing.v
	@python3 tests/flat/faults.py drop-nets $(PART)/final_slow.spef 100 $(FLAT_TEST)/dht_part_slow.spef
	@echo "[check] expecting a failure on $(FLAT_TEST)/dht_top_missing.v"
	@$(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_OUT=$(FLAT_TEST)/missing \
	  FLAT_TOP_NETLIST=$(FLAT_TEST)/dht_top_missing.v FLAT_TOP_SPEF=$(FLAT_TEST)/dht_top 2>&1 | grep -v '^make.*\*\*\*' || true
	@if grep -q 'FAIL partition copies are {u_part0 u_part1 u_part2}' $(FLAT_TEST)/missing/func_slow.log 2>/dev/null; then \
	  echo "[check] pass the missing copy was found"; \
	else echo "[check] FAIL the missing copy was not found"; exit 1; fi
	@echo "[check] expecting a failure on $(FLAT_TEST)/dht_part_slow.spef"
	@$(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_OUT=$(FLAT_TEST)/spef \
	  FLAT_TOP_NETLIST=$(FLAT_TEST)/dht_top.v FLAT_TOP_SPEF=$(FLAT_TEST)/dht_top FLAT_PART_SPEF=$(FLAT_TEST)/dht_part 2>&1 \
	  | grep -v '^make.*\*\*\*' || true
	@if grep -q 'FAIL [0-9]* unannotated drivers in u_part3' $(FLAT_TEST)/spef/func_slow.log 2>/dev/null \
	  && grep -q 'pass every connected driver in top annotated' $(FLAT_TEST)/spef/func_slow.log; then \
	  echo "[check] pass the unannotated partition nets were found"; \
	else echo "[check] FAIL the unannotated partition nets were not found"; exit 1; fi
	@sed 's|^source /opt/signoff/sdc.tcl$$|&\n&|' constraints/dht_top.sdc >$(FLAT_TEST)/dht_top_twice.sdc
	@echo "[check] expecting a failure on $(FLAT_TEST)/dht_top_twice.sdc, which sources the SDC helper twice"
	@$(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_OUT=$(FLAT_TEST)/sdc \
	  FLAT_TOP_NETLIST=$(FLAT_TEST)/dht_top.v FLAT_TOP_SPEF=$(FLAT_TEST)/dht_top FLAT_SDC=$(FLAT_TEST)/dht_top_twice.sdc 2>&1 \
	  | grep -v '^make.*\*\*\*' || true
	@if grep -q 'FAIL .*dht_top_twice.sdc sources the SDC helper 2 times' $(FLAT_TEST)/sdc/func_slow.log 2>/dev/null; then \
	  echo "[check] pass the port budgets' reference could not be narrowed and the check failed"; \
	else echo "[check] FAIL the doubled SDC helper was not found"; exit 1; fi

# Write the supply feed points of both levels into signoff/*.toml, from the
# routed databases: the partition at the top's TopMetal1 crossings, the top
# at the crossings of the assumed chip TopMetal2 grid
FEED_CONFIG ?= signoff
FEED_OUT := build/f/feed
FEED_POINTS = TOP_DB=$(TOP)/final.odb PART_DB=$(PART)/final.odb $(OPENROAD) flow/feed_points.tcl

feed-points:
	@CONFIG_IN=signoff CONFIG_OUT=signoff $(FEED_POINTS) 2>&1 | grep -E '^\[feed\]|^Error'; exit $${PIPESTATUS[0]}

# Regenerate the feed points and fail where a configuration differs
check-feed-points:
	@rm -rf $(FEED_OUT) && mkdir -p $(FEED_OUT)
	@CONFIG_IN=$(FEED_CONFIG) CONFIG_OUT=$(FEED_OUT) $(FEED_POINTS) >$(FEED_OUT)/feed.log 2>&1; status=$$?; \
	grep -E '^\[feed\]|^Error' $(FEED_OUT)/feed.log; \
	if [ $$status -ne 0 ]; then echo "[check] FAIL feed points could not be written, see $(FEED_OUT)/feed.log"; exit 1; fi; \
	failed=0; \
	for level in $(LEVELS); do \
	  if cmp -s $(FEED_CONFIG)/$$level.toml $(FEED_OUT)/$$level.toml; then echo "[check] pass feed points in $(FEED_CONFIG)/$$level.toml are current"; \
	  else echo "[check] FAIL feed points in $(FEED_CONFIG)/$$level.toml differ from the layout (make feed-points writes them)"; failed=1; fi; \
	done; \
	exit $$failed

# Targets that sign-off does not judge: outline, pins, clock arrivals, the
# IR-drop split, supply current density, feed points and withdrawn cells.
# The sign-off runs to read are make variables, because a run folder is
# named when the run is started.
TARGETS_OUT ?= build/f/targets
TARGET_PART_DB ?= $(PART)/final.odb
TARGET_TOP_DB ?= $(TOP)/final.odb
TARGET_PART_SPEF ?= $(PART)/final_slow.spef
TARGET_TOP_SPEF ?= $(TOP)/final_slow.spef
TARGET_CLOCK_WINDOW ?= $(FLAT_OUT)/clock_window.txt
SIGNOFF_PART_RUN ?= build/signoff/dht_part
SIGNOFF_TOP_RUN ?= build/signoff/dht_top
TARGET_FILES ?= $(foreach level,$(PART) $(TOP),$(level)/final.v $(level)/final.def $(level)/final.gds)

check-targets:
	@mkdir -p $(TARGETS_OUT) && rm -f $(TARGETS_OUT)/dht_part_insertion.txt
	@failed=0; \
	LEVEL=dht_part DB=$(TARGET_PART_DB) SPEF=$(TARGET_PART_SPEF) FIGURES=$(TARGETS_OUT) \
	  $(OPENROAD) flow/check_targets.tcl >$(TARGETS_OUT)/dht_part.log 2>&1 || failed=1; \
	grep -E '^\[check\]|^Error' $(TARGETS_OUT)/dht_part.log; \
	LEVEL=dht_top DB=$(TARGET_TOP_DB) SPEF=$(TARGET_TOP_SPEF) FIGURES=$(TARGETS_OUT) CLOCK_WINDOW=$(TARGET_CLOCK_WINDOW) \
	  $(OPENROAD) flow/check_targets.tcl >$(TARGETS_OUT)/dht_top.log 2>&1 || failed=1; \
	grep -E '^\[check\]|^Error' $(TARGETS_OUT)/dht_top.log; \
	python3 flow/check_targets.py $(SIGNOFF_PART_RUN) $(SIGNOFF_TOP_RUN) || failed=1; \
	for run in dht_part:$(SIGNOFF_PART_RUN) dht_top:$(SIGNOFF_TOP_RUN); do \
	  log=$(TARGETS_OUT)/$${run%%:*}_current.log; \
	  openroad -python -no_splash -exit flow/check_current.py $${run%%:*} $${run#*:} $(KIT_CELLS)/lef/sg13g2_tech.lef >$$log 2>&1 \
	    || { failed=1; grep -q '^\[check\] FAIL' $$log || { tail -5 $$log; echo "[check] FAIL current density check of $${run%%:*} stopped, see $$log"; }; }; \
	  grep '^\[check\]' $$log; \
	done; \
	$(MAKE) --no-print-directory check-feed-points || failed=1; \
	flow/check_withdrawn.sh $(TARGET_FILES) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "[check] target checks FAILED"; exit 1; fi; \
	echo "[check] target checks passed"

# Show the check failing on a partition thinned below 45% with one register
# clocked 0.6 ns late and one memory clock branch driven by a sg13g2_buf_1,
# a top with u_part2 moved 20 um east, a GDS that holds a withdrawn macro,
# flat clock arrivals with u_part2's register mean after the top's latest
# register, a partition run whose VDD drop is raised over its share and
# which has no current files, a top run with one VDD segment's current
# raised a thousandfold, and a partition configuration that lacks one feed
# point
TARGET_TEST := build/f/target_test
TARGET_TEST_TOP_DB ?= $(firstword $(wildcard $(TOP)/final.odb $(TOP)/grt.odb $(TOP)/cts.odb))

test-check-targets:
	@test -n "$(TARGET_TEST_TOP_DB)" || { echo "[check] FAIL no top database to damage"; exit 1; }
	@rm -rf $(TARGET_TEST) && mkdir -p $(TARGET_TEST)
	@OUT_DIR=$(TARGET_TEST) TOP_DB=$(TARGET_TEST_TOP_DB) PART_DB=$(PART)/final.odb \
	  $(OPENROAD) tests/targets/faults.tcl 2>&1 | grep '^\[flow\]'; exit $${PIPESTATUS[0]}
	@$(PYTHON_EXE) tests/targets/faults.py withdrawn-gds $(TARGET_TEST)/withdrawn.gds
	@python3 tests/targets/faults.py ir-over $(SIGNOFF_PART_RUN) $(TARGET_TEST)/ir_run 1.6
	@python3 tests/targets/faults.py window-late $(TARGET_CLOCK_WINDOW) $(TARGET_TEST)/clock_window.txt u_part2
	@python3 tests/targets/power_faults.py current-over $(SIGNOFF_TOP_RUN) $(TARGET_TEST)/current_run
	@python3 tests/targets/power_faults.py feed-dropped signoff $(TARGET_TEST)/feed_config
	@echo "[check] expecting failures on the faults in $(TARGET_TEST)"
	@$(MAKE) --no-print-directory check-targets TARGETS_OUT=$(TARGET_TEST) TARGET_PART_DB=$(TARGET_TEST)/dht_part_thin.odb \
	  TARGET_TOP_DB=$(TARGET_TEST)/dht_top_moved.odb SIGNOFF_PART_RUN=$(TARGET_TEST)/ir_run \
	  SIGNOFF_TOP_RUN=$(TARGET_TEST)/current_run FEED_CONFIG=$(TARGET_TEST)/feed_config \
	  TARGET_CLOCK_WINDOW=$(TARGET_TEST)/clock_window.txt \
	  TARGET_FILES=$(TARGET_TEST)/withdrawn.gds >$(TARGET_TEST)/check.log 2>&1 || true
	@grep '^\[check\]' $(TARGET_TEST)/check.log
	@missed=0; \
	for expected in "FAIL dht_part routed utilization $$(cat $(TARGET_TEST)/dht_part_thin.txt)%" \
	                "FAIL dht_part clk_core spread" "($$(cat $(TARGET_TEST)/dht_part_late.txt))" \
	                "FAIL dht_part clock transition (func)" "FAIL dht_part clock transition (shift)" \
	                "FAIL dht_top channel between u_part1 and u_part2" \
	                "FAIL u_part2 registers from" \
	                "FAIL $(TARGET_TEST)/withdrawn.gds has the cell" \
	                "FAIL dht_part IR drop on VDD 1.600%" \
	                "FAIL dht_part: $(TARGET_TEST)/ir_run/ir/VDD.current.csv is missing" \
	                "FAIL current density dht_top VDD" \
	                "FAIL feed points in $(TARGET_TEST)/feed_config/dht_part.toml differ"; do \
	  if grep -q -F "$$expected" $(TARGET_TEST)/check.log; then echo "[check] pass found: $$expected"; \
	  else echo "[check] FAIL not found: $$expected"; missed=1; fi; \
	done; \
	exit $$missed

# ---- strict antenna deck

.PHONY: antenna-strict test-antenna-strict

# The kit's antenna deck with only diodes over 0.16 um2 counted as
# protection, on the top's GDS with every partition copy in it. Sign-off's
# antenna check sees a partition only through its abstract.
ANTENNA_OUT ?= build/f/antenna
ANTENNA_LEFS = $(KIT_CELLS)/lef/sg13g2_stdcell.lef $(PART)/dht_part.lef $(PART_MACROS:%=build/kit/lef/%.lef)

antenna-strict:
	@flow/antenna_strict.sh $(TOP)/final.gds dht_top $(ANTENNA_OUT)
	@python3 flow/antenna_classes.py $(ANTENNA_OUT)/antenna.lyrdb $(TOP)/final.def $(PART)/final.def dht_part \
	  $(ANTENNA_LEFS) | tee $(ANTENNA_OUT)/classes.txt; exit $${PIPESTATUS[0]}

# Show the classifier failing on a report with a top gate at 250 and on
# one with an item it cannot read
ANTENNA_TEST := build/f/antenna_test

test-antenna-strict:
	@rm -rf $(ANTENNA_TEST) && mkdir -p $(ANTENNA_TEST)
	@missed=0; \
	for fault in over unparsed; do \
	  python3 tests/antenna/faults.py $$fault $(ANTENNA_TEST)/$$fault.lyrdb || exit 1; \
	  echo "[check] expecting a failure on $(ANTENNA_TEST)/$$fault.lyrdb"; \
	  if python3 flow/antenna_classes.py $(ANTENNA_TEST)/$$fault.lyrdb $(TOP)/final.def $(PART)/final.def dht_part \
	     $(ANTENNA_LEFS) >$(ANTENNA_TEST)/$$fault.txt 2>&1; then \
	    echo "[check] FAIL the $$fault fault was not found"; missed=1; \
	  else grep '^\[antenna\] FAIL' $(ANTENNA_TEST)/$$fault.txt | head -2; echo "[check] pass the $$fault fault was found"; fi; \
	done; \
	exit $$missed

# ---- boundary timing of the partition's views

.PHONY: boundary-timing test-boundary-timing

# Slack of every path across a partition pin, timed once with the
# partition's Liberty views and once flat, in one sta session for each
# view, mode and corner
BOUNDARY_OUT ?= build/boundary/check
BOUNDARY_PART_LIB ?= $(PART)/dht_part
BOUNDARY_MODES ?= $(FLAT_MODES)
BOUNDARY_CORNERS ?= slow fast

boundary-timing:
	@test -n "$(BOUNDARY_MODES)" || { echo "[boundary] FAIL no modes found in signoff/dht_top.toml"; exit 1; }
	@mkdir -p $(BOUNDARY_OUT) && rm -f $(BOUNDARY_OUT)/*.tsv $(BOUNDARY_OUT)/summary.txt
	@for mode in $(BOUNDARY_MODES); do \
	  for corner in $(BOUNDARY_CORNERS); do \
	    for view in model flat; do \
	      log=$(BOUNDARY_OUT)/$${view}_$${mode}_$$corner.log; \
	      VIEW=$$view MODE=$$mode CORNER=$$corner OUT_DIR=$(BOUNDARY_OUT) \
	        TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/final_$$corner.spef PART_LIB=$(BOUNDARY_PART_LIB)_$$corner.lib \
	        PART_NETLIST=$(PART)/final.v PART_SPEF=$(PART)/final_$$corner.spef \
	        sta -no_init -no_splash -threads 4 -exit flow/boundary_timing.tcl >$$log 2>&1; \
	      result=$$?; \
	      grep -E '^\[boundary\]|^Error' $$log; \
	      if [ $$result -eq 2 ]; then echo "[boundary] FAIL inputs missing, see $$log"; exit 1; fi; \
	      if [ $$result -ne 0 ]; then echo "[boundary] FAIL $$view $$mode $$corner ended with exit $$result, see $$log"; fi; \
	    done; \
	  done; \
	done; \
	python3 flow/boundary_timing.py $(BOUNDARY_OUT) --modes $(BOUNDARY_MODES) --corners $(BOUNDARY_CORNERS)

# Show the check failing on a fast view with one clock-to-output arc made
# 100 ps faster and the checks of one input removed, and on a missing view.
# The faster arc is reported on whichever copy reads it worst.
BOUNDARY_TEST := build/f/boundary_test

test-boundary-timing:
	@rm -rf $(BOUNDARY_TEST) && mkdir -p $(BOUNDARY_TEST)
	@python3 tests/boundary/faults.py $(PART)/dht_part_fast.lib $(BOUNDARY_TEST)/dht_part_fast.lib
	@echo "[check] expecting failures on $(BOUNDARY_TEST)/dht_part_fast.lib"
	@$(MAKE) --no-print-directory boundary-timing BOUNDARY_MODES=func BOUNDARY_CORNERS=fast BOUNDARY_OUT=$(BOUNDARY_TEST)/faults \
	  BOUNDARY_PART_LIB=$(BOUNDARY_TEST)/dht_part >$(BOUNDARY_TEST)/faults.log 2>&1 || true
	@grep '^\[boundary\]' $(BOUNDARY_TEST)/faults.log | grep -v ' from a path search' || true
	@missed=0; \
	for expected in "/rd_data[0] setup slack" \
	                "FAIL func fast: u_part0/cfg_valid setup is timed in the flat view only" \
	                "boundary timing FAILED"; do \
	  if grep -q -F "$$expected" $(BOUNDARY_TEST)/faults.log; then echo "[check] pass found: $$expected"; \
	  else echo "[check] FAIL not found: $$expected"; missed=1; fi; \
	done; \
	exit $$missed
	@echo "[check] expecting a failure on a missing view"
	@if $(MAKE) --no-print-directory boundary-timing BOUNDARY_MODES=func BOUNDARY_CORNERS=fast BOUNDARY_OUT=$(BOUNDARY_TEST)/missing \
	  BOUNDARY_PART_LIB=$(BOUNDARY_TEST)/none >$(BOUNDARY_TEST)/missing.log 2>&1; then \
	  echo "[check] FAIL boundary timing passed without a view"; exit 1; \
	elif grep -q 'FAIL model func fast: missing inputs' $(BOUNDARY_TEST)/missing.log; then \
	  echo "[check] pass the missing view was found"; \
	else echo "[check] FAIL the missing view was not reported"; exit 1; fi


# ---- merged GDS

.PHONY: check-merge test-check-merge

# Each partition copy in the top's GDS against the partition's signed-off
# GDS, layer by layer, and every cell that both files name
MERGE_OUT ?= build/f/merge
MERGE_PART_GDS ?= $(PART)/final.gds
MERGE_TOP_GDS ?= $(TOP)/final.gds
MERGE_TOP_DEF ?= $(TOP)/final.def

check-merge:
	@mkdir -p $(MERGE_OUT)
	@$(PYTHON_EXE) flow/check_merge.py --part $(MERGE_PART_GDS) --top $(MERGE_TOP_GDS) --def $(MERGE_TOP_DEF) \
	  --kit $(KIT_GDS) --threads 4 2>&1 | tee $(MERGE_OUT)/check.log; exit $${PIPESTATUS[0]}

# Show the check failing on a top GDS whose partition via has lost its
# Metal2 pad, on one with u_part2 moved 0.5 um east, and on a missing file
MERGE_TEST := build/f/merge_test

test-check-merge:
	@rm -rf $(MERGE_TEST) && mkdir -p $(MERGE_TEST)
	@$(PYTHON_EXE) tests/merge/faults.py via-pad $(TOP)/final.gds $(MERGE_TEST)/via_pad.gds
	@$(PYTHON_EXE) tests/merge/faults.py moved $(TOP)/final.gds $(MERGE_TEST)/moved.gds
	@missed=0; \
	for fault in via_pad moved missing; do \
	  echo "[check] expecting a failure on $(MERGE_TEST)/$$fault.gds"; \
	  if $(MAKE) --no-print-directory check-merge MERGE_OUT=$(MERGE_TEST)/$$fault MERGE_TOP_GDS=$(MERGE_TEST)/$$fault.gds \
	    >$(MERGE_TEST)/$$fault.log 2>&1; then echo "[check] FAIL check-merge passed on $$fault.gds"; missed=1; fi; \
	  grep -m 6 '^\[merge\] FAIL' $(MERGE_TEST)/$$fault.log; \
	done; \
	for expected in "via_pad:FAIL cell dht_part_VIA_Via2_YX: 10/0 differs" \
	                "via_pad:FAIL u_part0 10/0:" \
	                "via_pad:FAIL u_part3 10/0:" \
	                "moved:FAIL u_part2: the DEF places it at" \
	                "moved:FAIL u_part2 1/0:" \
	                "moved:u_part1 at (1872.000, 22.680) N: placed as in the DEF" \
	                "missing:FAIL $(MERGE_TEST)/missing.gds is missing"; do \
	  log=$(MERGE_TEST)/$${expected%%:*}.log; line=$${expected#*:}; \
	  if grep -q -F "$$line" $$log; then echo "[check] pass found in $$log: $$line"; \
	  else echo "[check] FAIL not found in $$log: $$line"; missed=1; fi; \
	done; \
	exit $$missed

# ---- sign-off of both levels

.PHONY: signoff

# Rebuild both levels to GDS, run the sign-off command on each, then the
# project's own checks. Every step runs, and any failure fails the target.
# The steps go side by side: the partition's sign-off runs while the top is
# laid out, and the own checks run one after another beside the top's
# sign-off. Each step leaves its exit status and its times in
# build/signoff_steps, and the last step reads them all.
# A release: make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1. The
# command compares a release with runs/signoff.csv and refuses --record in
# the same run, so SIGNOFF_RECORD=1 first records the figures of the
# layout at hand in a run of its own, on the checks that make them.
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD ?=
RECORD_CHECKS ?= lock,design,bench,size,placement,routing,slack,power,constrained,exceptions
SIGNOFF_PART_CORES ?= 4
SIGNOFF_TOP_CORES ?= 8
STEPS := build/signoff_steps
OWN_CHECKS := flat-timing boundary-timing check-merge antenna-strict scan-sim-part scan-sim-top xcheck check-macro-reset-final
.PHONY: signoff signoff-steps signoff-run-dht_part signoff-run-dht_top signoff-own signoff-targets

signoff:
	@rm -rf $(STEPS) && mkdir -p $(STEPS)
	@echo "[signoff] started $$(date -u '+%F %T') UTC, commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
	@$(MAKE) --no-print-directory -k -j 3 signoff-steps; \
	failed=0; \
	for step in signoff-dht_part signoff-dht_top $(OWN_CHECKS) check-targets; do \
	  if [ ! -f $(STEPS)/$$step.status ]; then echo "[signoff] $$step did not run"; failed=1; \
	  elif [ "$$(cat $(STEPS)/$$step.status)" != 0 ]; then echo "[signoff] $$step FAILED"; failed=1; \
	  else echo "[signoff] $$step passed"; fi; \
	done; \
	cat $(STEPS)/*.time 2>/dev/null; \
	echo "[signoff] finished $$(date -u '+%F %T') UTC"; \
	if [ $$failed -ne 0 ]; then echo "[signoff] FAILED, see the lines above"; exit 1; fi; \
	echo "[signoff] every level and check passed"

signoff-steps: signoff-targets

# Run one step, keep its status and its start and end times
define signoff_step
	@start=$$(date +%s); echo "[signoff] $(1) started $$(date -u '+%T')"; \
	$(2); status=$$?; \
	echo $$status >$(STEPS)/$(1).status; \
	echo "$(1) $$(date -u -d @$$start '+%T') $$(date -u '+%T') $$(( $$(date +%s) - start )) s exit $$status" >$(STEPS)/$(1).time; \
	echo "[signoff] $(1) ended with exit $$status after $$(( $$(date +%s) - start )) s"
endef

signoff-run-dht_part: views-part
	$(call signoff_step,signoff-dht_part,$(if $(SIGNOFF_RECORD),signoff run signoff/dht_part.toml --record --only $(RECORD_CHECKS) \
	  -j $(SIGNOFF_PART_CORES) --out build/signoff/dht_part.record >build/signoff_dht_part_record.log 2>&1; \
	  tail -1 build/signoff_dht_part_record.log;) \
	  signoff run signoff/dht_part.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_PART_CORES) \
	  --out build/signoff/dht_part >build/signoff_dht_part.log 2>&1; s=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|SIGNOFF)' build/signoff_dht_part.log; (exit $$s))

# The top's sign-off reads the partition's report (build/signoff/dht_part/
# report.json), which the partition's run empties at its start, so the top
# waits for the partition's run to end.
signoff-run-dht_top: views-part final-top | signoff-run-dht_part
	$(call signoff_step,signoff-dht_top,$(if $(SIGNOFF_RECORD),signoff run signoff/dht_top.toml --record --only $(RECORD_CHECKS) \
	  -j $(SIGNOFF_TOP_CORES) --out build/signoff/dht_top.record >build/signoff_dht_top_record.log 2>&1; \
	  tail -1 build/signoff_dht_top_record.log;) \
	  signoff run signoff/dht_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TOP_CORES) \
	  --out build/signoff/dht_top >build/signoff_dht_top.log 2>&1; s=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|SIGNOFF)' build/signoff_dht_top.log; (exit $$s))

# The own checks, one after another beside the top's sign-off
signoff-own: views-part final-top
	@for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); echo "[signoff] make $$check started $$(date -u '+%T')"; \
	  $(MAKE) --no-print-directory $$check; status=$$?; \
	  echo $$status >$(STEPS)/$$check.status; \
	  echo "$$check $$(date -u -d @$$start '+%T') $$(date -u '+%T') $$(( $$(date +%s) - start )) s exit $$status" >$(STEPS)/$$check.time; \
	  echo "[signoff] make $$check ended with exit $$status"; \
	done

# The target check reads both sign-off runs' reports
signoff-targets: signoff-run-dht_part signoff-run-dht_top signoff-own
	$(call signoff_step,check-targets,$(MAKE) --no-print-directory check-targets)

# ---- hand-off views

.PHONY: views views-top views-sdc views-collect views-readback spef-typ-part spef-typ-top test-views

# Views of both levels, linked into build/views from the signed-off results.
# During closure, make -o final-part -o final-top views takes whatever the
# build holds without rerunning the layouts.
VIEWS := build/views
TOP_HANDOFF := $(TOP)/handoff
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
MERGE_CHECK ?= check-merge

# The final stages write every corner's SPEF, so these extract the typical
# one only for a build that lacks it
spef-typ-part: final-part
	@if [ -f $(PART)/final_typ.spef ]; then echo "[views] $(PART)/final_typ.spef is present"; \
	else $(STAGE) spef_typ $(PART)/final_typ.spef "$(PART)/final.odb flow/views_spef.tcl" \
	  env LEVEL=dht_part OUT=$(PART)/final_typ.spef $(OPENROAD) flow/views_spef.tcl; fi

spef-typ-top: final-top
	@if [ -f $(TOP)/final_typ.spef ]; then echo "[views] $(TOP)/final_typ.spef is present"; \
	else $(STAGE) spef_typ $(TOP)/final_typ.spef "$(TOP)/final.odb flow/views_spef.tcl" \
	  env LEVEL=dht_top OUT=$(TOP)/final_typ.spef $(OPENROAD) flow/views_spef.tcl; fi

# The top's models and abstract, kept in a folder of their own because the
# top's stream-out reads every LEF beside its DEF
views-top: views-part spef-typ-top
	@for corner in $(VIEW_CORNERS); do \
	  $(STAGE) abstract_$$corner $(TOP_HANDOFF)/dht_top_$$corner.lib \
	    "$(TOP)/final.odb $(TOP)/final_$$corner.spef $(PART)/dht_part_$$corner.lib $(PART)/dht_part.lef flow/dht_top/abstract.tcl flow/views_caps.tcl $(TOP_FLOW)" \
	    env CORNER=$$corner $(OPENROAD) flow/dht_top/abstract.tcl || exit 1; \
	done
	@$(STAGE) lef $(TOP_HANDOFF)/dht_top.lef \
	  "$(TOP_HANDOFF)/bloated/dht_top.lef $(TOP)/final.def $(PART)/dht_part.lef flow/lef_notch.py flow/lef_antenna.py" \
	  sh -c "python3 flow/lef_notch.py $(TOP_HANDOFF)/bloated/dht_top.lef $(TOP_HANDOFF)/bloated/notched.lef && \
	  python3 flow/lef_antenna.py $(TOP_HANDOFF)/bloated/notched.lef $(TOP_HANDOFF)/dht_top.lef $(TOP)/final.def \
	  $(KIT_CELLS)/lef/sg13g2_tech.lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef $(PART)/dht_part.lef $(PART_MACROS:%=build/kit/lef/%.lef)"

# The SDC that sign-off reads, per mode and corner, with every reference
# register resolved on the routed level
views-sdc: views-top
	@for level in $(LEVELS); do \
	  blocks=$$([ $$level = dht_top ] && echo "$(PART)/dht_part.lef $(PART)/dht_part_*.lib"); \
	  for mode in $(VIEW_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	      $(STAGE) sdc_$${mode}_$$corner build/$$level/handoff/$${level}_$${mode}_$$corner.sdc \
	        "build/$$level/final.odb build/$$level/final_$$corner.spef constraints/$$level.sdc flow/views_sdc.tcl \
	        flow/$$level/setup.tcl $(FLOW_LIB) $$blocks" \
	        env LEVEL=$$level MODE=$$mode CORNER=$$corner OUT=build/$$level/handoff/$${level}_$${mode}_$$corner.sdc \
	        $(OPENROAD) flow/views_sdc.tcl || exit 1; \
	    done; \
	  done; \
	done

views-collect: views-sdc
	@for level in $(LEVELS); do \
	  $(STAGE) views $(VIEWS)/$$level/MANIFEST \
	    "flow/views_collect.sh $$(find build/$$level build/$$level/handoff -maxdepth 1 -type f \
	      \( -name 'final*' -o -name '*.lef' -o -name '*.lib' -o -name '*.sdc' -o -name '*_clocks.txt' -o -name scan_chains.txt \) \
	      ! -name '*.md5' | sort)" \
	    flow/views_collect.sh $$level $(VIEWS)/$$level || exit 1; \
	done

# Link each level's abstract and model as a macro in a wrapper of one
# instance, and time it against the hand-off budgets
READBACK_OUT ?= readback

views-readback: views-collect
	@for level in $(LEVELS); do \
	  for corner in $(VIEW_CORNERS); do \
	    dir=$(VIEWS)/$$level; \
	    $(STAGE) readback_$$corner $$dir/$(READBACK_OUT)/$$corner.rpt \
	      "$$dir/$$level.lef $$dir/$${level}_$$corner.lib $$dir/$${level}_func_$$corner.sdc $$dir/$${level}_$${corner}_clocks.txt \
	      $$dir/$$level.v flow/views_readback.tcl flow/lib/kit.tcl" \
	      env LEVEL=$$level CORNER=$$corner LEF=$$dir/$$level.lef LIB=$$dir/$${level}_$$corner.lib \
	      SDC=$$dir/$${level}_func_$$corner.sdc CLOCKS=$$dir/$${level}_$${corner}_clocks.txt NETLIST=$$dir/$$level.v \
	      OUT_DIR=$$dir/$(READBACK_OUT) $(OPENROAD) flow/views_readback.tcl || exit 1; \
	  done; \
	done

# The GDS merge check of the top runs last. MERGE_CHECK= leaves it out and
# says so, which no hand-off may do.
views: views-readback
	@if [ -z "$(MERGE_CHECK)" ]; then \
	  echo "[views] NOT RUN: the GDS merge check, because MERGE_CHECK is empty"; \
	else \
	  $(MAKE) --no-print-directory $(MERGE_CHECK) || { echo "[views] FAIL make $(MERGE_CHECK)"; exit 1; }; \
	fi
	@grep -h 'worst slack' $(foreach level,$(LEVELS),$(VIEWS)/$(level)/$(READBACK_OUT)/logs/readback_*.log)
	@echo "[views] views of $(LEVELS) in $(VIEWS)"

# Show the read-back failing on the top's abstract without one pin, on one
# with a pin that has no antenna area, and on a model cut in half
VIEWS_TEST := $(VIEWS)/test
VIEWS_TOP := $(VIEWS)/dht_top

test-views:
	@test -f $(VIEWS_TOP)/MANIFEST || { echo "[check] FAIL no views to damage, run make views"; exit 1; }
	@rm -rf $(VIEWS_TEST) && mkdir -p $(VIEWS_TEST)
	@python3 tests/views/faults.py drop-pin $(VIEWS_TOP)/dht_top.lef trg_valid $(VIEWS_TEST)/no_pin.lef
	@python3 tests/views/faults.py drop-antenna $(VIEWS_TOP)/dht_top.lef 'hit0_data[5]' $(VIEWS_TEST)/no_antenna.lef
	@python3 tests/views/faults.py truncate $(VIEWS_TOP)/dht_top_slow.lib $(VIEWS_TEST)/truncated.lib
	@missed=0; \
	for fault in "no_pin $(VIEWS_TEST)/no_pin.lef $(VIEWS_TOP)/dht_top_slow.lib port trg_valid of" \
	             "no_antenna $(VIEWS_TEST)/no_antenna.lef $(VIEWS_TOP)/dht_top_slow.lib 1 signal pins without an antenna area" \
	             "truncated $(VIEWS_TOP)/dht_top.lef $(VIEWS_TEST)/truncated.lib read_liberty $(VIEWS_TEST)/truncated.lib"; do \
	  read -r name lef lib expected <<< "$$fault"; \
	  echo "[check] expecting a read-back failure on $$name"; \
	  LEVEL=dht_top CORNER=slow LEF=$$lef LIB=$$lib SDC=$(VIEWS_TOP)/dht_top_func_slow.sdc \
	    CLOCKS=$(VIEWS_TOP)/dht_top_slow_clocks.txt NETLIST=$(VIEWS_TOP)/dht_top.v OUT_DIR=$(VIEWS_TEST)/$$name \
	    $(OPENROAD) flow/views_readback.tcl >$(VIEWS_TEST)/$$name.log 2>&1; status=$$?; \
	  grep '^\[check\] FAIL' $(VIEWS_TEST)/$$name.log; \
	  if [ $$status -ne 0 ] && grep -q -F "FAIL dht_top slow read-back: $$expected" $(VIEWS_TEST)/$$name.log; then \
	    echo "[check] pass the $$name fault was found"; \
	  else echo "[check] FAIL the $$name fault was not found"; missed=1; fi; \
	done; \
	exit $$missed
