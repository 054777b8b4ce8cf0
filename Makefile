BLOCK ?= lsg_tile
OUT := build/$(BLOCK)
export BLOCK OUT

STAGE := flow/lib/stage.sh
OPENROAD := openroad -no_init -exit
RTL := $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv $(if $(filter lsg_top,$(BLOCK)),rtl/top/*.sv)))
LIBRARY := $(sort $(wildcard flow/lib/*)) flow/$(BLOCK)/setup.tcl
CONSTRAINTS := $(sort $(wildcard constraints/$(BLOCK)/*.sdc))

# The top places the tile as a macro, from the abstract of the routed tile, and continues its chains.
ABSTRACT_SOURCE ?= 6_final
ifeq ($(BLOCK),lsg_top)
VIEWS := build/lsg_tile/lsg_tile.lef build/lsg_tile/lsg_tile_SS.lib build/lsg_tile/lsg_tile_TT.lib build/lsg_tile/lsg_tile_FF.lib
TILE_CHAINS := build/lsg_tile/scan_chains.txt
TILE_GDS := build/lsg_tile/6_final.gds
endif

.PHONY: synth floorplan place cts grt route eco final abstract views tile-place top-place tile-final top-final
.PHONY: cells check ci-flow check-floorplan images clean-block

# STAGES
# Each stage is redone when the content of its inputs changes; every stage writes its database.
synth:
	@$(STAGE) $(OUT)/1_synth.v $(RTL) flow/synth.tcl $(LIBRARY) -- \
	  yosys -c flow/synth.tcl

floorplan: synth $(if $(VIEWS),views)
	@$(STAGE) $(OUT)/2_floorplan.odb $(OUT)/1_synth.v $(VIEWS) flow/floorplan.tcl flow/$(BLOCK)/floorplan.tcl $(LIBRARY) $(CONSTRAINTS) -- \
	  $(OPENROAD) flow/floorplan.tcl

place: floorplan
	@$(STAGE) $(OUT)/3_place.odb $(OUT)/2_floorplan.odb $(VIEWS) $(TILE_CHAINS) flow/place.tcl flow/$(BLOCK)/scan.tcl $(wildcard flow/$(BLOCK)/no_cloning.tcl flow/$(BLOCK)/port_registers.tcl) $(LIBRARY) $(CONSTRAINTS) -- \
	  $(OPENROAD) flow/place.tcl

cts: place
	@$(STAGE) $(OUT)/4_cts.odb $(OUT)/3_place.odb $(VIEWS) flow/cts.tcl flow/$(BLOCK)/clock.tcl $(wildcard flow/$(BLOCK)/clock_arrival.tcl flow/$(BLOCK)/lockup_clocks.tcl flow/$(BLOCK)/leaf_split.tcl) $(LIBRARY) $(CONSTRAINTS) -- \
	  $(OPENROAD) flow/cts.tcl

grt: cts
	@$(STAGE) $(OUT)/5_1_grt.odb $(OUT)/4_cts.odb $(VIEWS) flow/global_route.tcl $(wildcard flow/$(BLOCK)/route.tcl flow/$(BLOCK)/route_balance.tcl flow/$(BLOCK)/no_cloning.tcl flow/$(BLOCK)/clock_arrival.tcl flow/$(BLOCK)/port_clocks.tcl) $(LIBRARY) $(CONSTRAINTS) -- \
	  $(OPENROAD) flow/global_route.tcl

# The top routes with a script of its own (flow/lsg_top/detail_route.tcl), and removes the supply
# vias at the route's markers in a stage of its own (flow/lsg_top/route_vias.tcl).
ROUTE_SCRIPT := $(firstword $(wildcard flow/$(BLOCK)/detail_route.tcl) flow/detail_route.tcl)
ROUTE_VIAS := $(wildcard flow/$(BLOCK)/route_vias.tcl)
route: grt
ifeq ($(ROUTE_VIAS),)
	@$(STAGE) $(OUT)/5_2_route.odb $(OUT)/5_1_grt.odb $(ROUTE_SCRIPT) $(wildcard flow/$(BLOCK)/supply_vias.tcl) $(LIBRARY) -- \
	  $(OPENROAD) $(ROUTE_SCRIPT)
else
	@$(STAGE) $(OUT)/5_2_route_raw.odb $(OUT)/5_1_grt.odb $(ROUTE_SCRIPT) $(LIBRARY) -- \
	  $(OPENROAD) $(ROUTE_SCRIPT)
	@$(STAGE) $(OUT)/5_2_route.odb $(OUT)/5_2_route_raw.odb $(ROUTE_VIAS) flow/$(BLOCK)/supply_vias.tcl $(LIBRARY) -- \
	  $(OPENROAD) $(ROUTE_VIAS)
endif

# The top's ECO repairs in rounds (flow/lsg_top/eco.sh), each timed on its own extraction.
ECO_SCRIPT := $(firstword $(wildcard flow/$(BLOCK)/eco.tcl) flow/eco.tcl)
ECO_COMMAND := $(if $(wildcard flow/$(BLOCK)/eco.sh),sh flow/$(BLOCK)/eco.sh,$(OPENROAD) $(ECO_SCRIPT))
eco: route
	@$(STAGE) $(OUT)/5_3_eco.odb $(OUT)/5_2_route.odb $(ECO_SCRIPT) $(wildcard flow/$(BLOCK)/eco.sh flow/$(BLOCK)/eco_route.tcl flow/$(BLOCK)/eco_check.tcl flow/$(BLOCK)/lockup_clocks.tcl flow/$(BLOCK)/port_clocks.tcl flow/$(BLOCK)/extracted_balance.tcl flow/$(BLOCK)/clock_arrival.tcl flow/$(BLOCK)/supply_vias.tcl) $(LIBRARY) $(CONSTRAINTS) -- \
	  $(ECO_COMMAND)

final: eco
	@$(STAGE) $(OUT)/6_final.odb $(OUT)/5_3_eco.odb $(VIEWS) $(TILE_GDS) flow/final.tcl $(LIBRARY) $(CONSTRAINTS) -- \
	  $(OPENROAD) flow/final.tcl
	@$(STAGE) $(OUT)/6_final.gds $(OUT)/6_final.odb $(TILE_GDS) flow/gds.sh $(LIBRARY) -- \
	  sh flow/gds.sh

# Abstract of the tile: its LEF, then one timing view a session, one corner each.
abstract: $(if $(filter 6_final,$(ABSTRACT_SOURCE)),final,place)
	@$(STAGE) $(OUT)/$(BLOCK).lef $(OUT)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl $(LIBRARY) $(CONSTRAINTS) -- \
	  env VIEW=lef SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) flow/abstract.tcl
	@for corner in SS TT FF; do \
	  $(STAGE) $(OUT)/$(BLOCK)_$$corner.lib $(OUT)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl $(LIBRARY) $(CONSTRAINTS) -- \
	    env VIEW=$$corner SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) flow/abstract.tcl || exit 1; \
	done

views:
	@$(MAKE) --no-print-directory abstract BLOCK=lsg_tile

tile-place:
	@$(MAKE) --no-print-directory place BLOCK=lsg_tile

top-place:
	@$(MAKE) --no-print-directory place BLOCK=lsg_top

tile-final:
	@$(MAKE) --no-print-directory final BLOCK=lsg_tile

top-final:
	@$(MAKE) --no-print-directory final BLOCK=lsg_top

# REPORTS
cells:
	@for block in lsg_tile lsg_top; do \
	  if [ ! -f build/$$block/synth_stat.txt ]; then echo "$$block: not synthesized (make synth BLOCK=$$block)"; exit 1; fi; \
	  awk -v block=$$block '/ cells$$/ { print block ": " $$1 " cells"; exit }' build/$$block/synth_stat.txt; \
	  awk -v block=$$block '/DFFHQN|SDFH/ { flops += $$1 } END { print block ": " flops " flops" }' build/$$block/synth_stat.txt; \
	done

images:
	QT_QPA_PLATFORM=offscreen STAGE=$(or $(STAGE),3_place) $(OPENROAD) flow/image.tcl > $(OUT)/image.log 2>&1

# CHECKS
# The placed design is held to its constraints in every mode, to legal placement and to a connected grid.
# common.sdc and crossings.sdc are sourced by the modes, and abstract.sdc describes the tile to the top.
check: place
	@for sdc in $(filter-out %/common.sdc %/crossings.sdc %/abstract.sdc,$(CONSTRAINTS)); do \
	  echo "check $$sdc"; \
	  SDC=$$sdc $(OPENROAD) flow/check.tcl > $(OUT)/check_$$(basename $$sdc .sdc).log 2>&1 \
	    || { tail -20 $(OUT)/check_$$(basename $$sdc .sdc).log; exit 1; }; \
	done

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

ci-flow:
	@$(MAKE) --no-print-directory check check-floorplan BLOCK=lsg_tile

clean-block:
	rm -rf $(OUT)

# SIGN-OFF
# Both levels from RTL to GDS, then the sign-off command on each level and the project's own
# scripts. It takes hours and runs outside CI.
SIGNOFF_JOBS ?= 8
.PHONY: signoff signoff-tile signoff-top own-checks handoff
signoff:
	@$(MAKE) --no-print-directory tile-final
	@$(MAKE) --no-print-directory views
	@$(MAKE) --no-print-directory top-final
	@status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-tile:
	signoff run signoff/lsg_tile.toml -j $(SIGNOFF_JOBS)

signoff-top:
	signoff run signoff/lsg_top.toml -j $(SIGNOFF_JOBS)

# The project's own checks on the final views: scan shift through every chain, the four-state
# reset simulation on the RTL and on the netlists, memory BIST on the top's netlist with and without
# an injected fault, flat timing and the targets that the sign-off command does not measure. Each
# runs even after one fails.
OWN_CHECKS := "scan-shift BLOCK=lsg_tile" "scan-shift BLOCK=lsg_top" "reset-x BLOCK=lsg_tile" "reset-x BLOCK=lsg_top" \
  "reset-x-netlist BLOCK=lsg_tile" "reset-x-netlist BLOCK=lsg_top" "bist-netlist" "flat-sta" "check-targets"
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$check"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# HAND-OFF
# The views that chip integration takes, collected from a finished sign-off build.
# The parasitics are sign-off's own extraction at each corner. Each mode's SDC is read on the final
# netlist and its parasitics and written flat, with the reference pins of its port budgets
# resolved, so that it reads into sta without this tree.
HANDOFF := build/handoff
HANDOFF_CHECK_DIR ?= $(HANDOFF)
HANDOFF_JOBS ?= 4
handoff:
	@$(MAKE) --no-print-directory abstract BLOCK=lsg_top
	rm -rf $(HANDOFF) $(SCRIPTS_OUT)/handoff && mkdir -p $(HANDOFF)/lsg_top $(HANDOFF)/lsg_tile $(SCRIPTS_OUT)/handoff
	@for block in lsg_tile lsg_top; do \
	  for corner in SS TT FF; do \
	    test -f build/signoff/$$block/parasitics/$$corner.spef || { echo "handoff: sign-off has no $$corner parasitics of $$block"; exit 1; }; \
	    cp build/signoff/$$block/parasitics/$$corner.spef $(HANDOFF)/$$block/$${block}_$$corner.spef || exit 1; \
	    cp build/$$block/$${block}_$$corner.lib $(HANDOFF)/$$block/ || exit 1; \
	  done; \
	  cp build/$$block/6_final.gds $(HANDOFF)/$$block/$$block.gds && cp build/$$block/6_final.v $(HANDOFF)/$$block/$$block.v && \
	    cp build/$$block/$$block.lef $(HANDOFF)/$$block/ || exit 1; \
	done
	@for mode in func shift capture reset_capture bist; do echo "lsg_top $$mode"; done > $(SCRIPTS_OUT)/handoff/modes
	@for mode in func shift capture reset_capture; do echo "lsg_tile $$mode"; done >> $(SCRIPTS_OUT)/handoff/modes
	@xargs -P $(HANDOFF_JOBS) -L 1 sh -c 'env BLOCK=$$0 CORNER=SS NETLIST=$(HANDOFF)/$$0/$$0.v SPEF=$(HANDOFF)/$$0/$${0}_SS.spef \
	    SDC=constraints/$$0/$$1.sdc WRITE_SDC=$(HANDOFF)/$$0/$${0}_$$1.sdc \
	    MACRO_LIBS="$$(test $$0 = lsg_top && echo $(HANDOFF)/lsg_tile/lsg_tile_SS.lib)" \
	    sta -no_init -exit scripts/handoff_check.tcl > $(SCRIPTS_OUT)/handoff/sdc_$${0}_$$1.log 2>&1; \
	  status=$$?; echo "$$0 $$1 SDC exit $$status"; test -f $(HANDOFF)/$$0/$${0}_$$1.sdc' < $(SCRIPTS_OUT)/handoff/modes
	$(PYTHON) scripts/handoff_check.py chains --block lsg_tile --netlist $(HANDOFF)/lsg_tile/lsg_tile.v \
	  --chains build/lsg_tile/scan_chains.txt --shift-sdc $(HANDOFF)/lsg_tile/lsg_tile_shift.sdc \
	  --capture-sdc $(HANDOFF)/lsg_tile/lsg_tile_capture.sdc --out $(HANDOFF)/lsg_tile/lsg_tile_scan.json
	$(PYTHON) scripts/handoff_check.py chains --block lsg_top --netlist $(HANDOFF)/lsg_top/lsg_top.v \
	  --chains build/lsg_top/scan_chains.txt --tile-netlist $(HANDOFF)/lsg_tile/lsg_tile.v --tile-chains build/lsg_tile/scan_chains.txt \
	  --shift-sdc $(HANDOFF)/lsg_top/lsg_top_shift.sdc --capture-sdc $(HANDOFF)/lsg_top/lsg_top_capture.sdc \
	  --out $(HANDOFF)/lsg_top/lsg_top_scan.json
	cp doc/bist_procedure.rst doc/integration.rst $(HANDOFF)/
	@ls -R $(HANDOFF)

# Every view of a hand-off tree read back by its consumer, with HANDOFF_CHECK_DIR=<tree> for another.
.PHONY: handoff-check
handoff-check:
	$${PYTHON_EXE:?names no Python with the klayout module} scripts/handoff_check.py tree --dir $(HANDOFF_CHECK_DIR) --logs $(SCRIPTS_OUT)/handoff_check \
	  --jobs $(HANDOFF_JOBS)

# CONTINUOUS INTEGRATION
# Every step runs even after one fails, so the summary line counts them all.
CI_STEPS := \
  "top lock, design, bench, coverage and mutants|signoff run signoff/lsg_top.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci_top" \
  "tile lock, design, bench, coverage and mutants|signoff run signoff/lsg_tile.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci_tile" \
  "reference model|/usr/bin/python3 -m pytest -q -p no:cacheprovider model" \
  "region table widening case|sh tests/cases/run_region_widening.sh" \
  "tile flow to placement with its checks|$(MAKE) --no-print-directory ci-flow" \
  "tile early sign-off on the placed database|signoff run signoff/lsg_tile.toml --early build/lsg_tile/3_place.odb -j 12" \
  "tile abstract from placement and top synthesis|$(MAKE) --no-print-directory views ABSTRACT_SOURCE=3_place && $(MAKE) --no-print-directory synth BLOCK=lsg_top" \
  "top early sign-off on the synthesized netlist|signoff run signoff/lsg_top.toml --early build/lsg_top/1_synth.v -j 12"

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  name=$${step%%|*}; command=$${step#*|}; \
	  echo "=== $$name"; \
	  if sh -c "$$command"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$name"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

include model/model.mk
include scripts/scripts.mk
