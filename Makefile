BLOCK ?= lsg_tile
OUT := build/$(BLOCK)
export BLOCK OUT

STAGE := flow/lib/stage.sh
OPENROAD := openroad -no_init -exit
RTL := $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv $(if $(filter lsg_top,$(BLOCK)),rtl/top/*.sv)))
LIBRARY := $(sort $(wildcard flow/lib/*))
BLOCK_FLOW := $(sort $(wildcard flow/$(BLOCK)/*.tcl))
CONSTRAINTS := $(sort $(wildcard constraints/$(BLOCK)/*.sdc))

# The top places the tile as a macro, from its abstract.
ifeq ($(BLOCK),lsg_top)
VIEWS := build/lsg_tile/lsg_tile.lef build/lsg_tile/lsg_tile_SS.lib build/lsg_tile/lsg_tile_TT.lib build/lsg_tile/lsg_tile_FF.lib
endif

.PHONY: synth floorplan place abstract tile-place top-place cells check ci-flow check-floorplan images clean-block

# STAGES
synth:
	@$(STAGE) $(OUT)/1_synth.v $(RTL) flow/synth.tcl $(LIBRARY) $(BLOCK_FLOW) -- \
	  yosys -c flow/synth.tcl

floorplan: synth $(if $(VIEWS),views)
	@$(STAGE) $(OUT)/2_floorplan.odb $(OUT)/1_synth.v $(VIEWS) flow/floorplan.tcl $(LIBRARY) $(BLOCK_FLOW) $(CONSTRAINTS) -- \
	  $(OPENROAD) flow/floorplan.tcl

place: floorplan
	@$(STAGE) $(OUT)/3_place.odb $(OUT)/2_floorplan.odb $(VIEWS) flow/place.tcl $(LIBRARY) $(BLOCK_FLOW) $(CONSTRAINTS) -- \
	  $(OPENROAD) flow/place.tcl

# Abstract of the placed tile: its LEF, then one timing view a session, one corner each.
abstract: place
	@$(STAGE) $(OUT)/$(BLOCK).lef $(OUT)/3_place.odb flow/abstract.tcl $(LIBRARY) $(BLOCK_FLOW) $(CONSTRAINTS) -- \
	  env VIEW=lef $(OPENROAD) flow/abstract.tcl
	@for corner in SS TT FF; do \
	  $(STAGE) $(OUT)/$(BLOCK)_$$corner.lib $(OUT)/3_place.odb flow/abstract.tcl $(LIBRARY) $(BLOCK_FLOW) $(CONSTRAINTS) -- \
	    env VIEW=$$corner $(OPENROAD) flow/abstract.tcl || exit 1; \
	done

views:
	@$(MAKE) --no-print-directory abstract BLOCK=lsg_tile

tile-place:
	@$(MAKE) --no-print-directory place BLOCK=lsg_tile

top-place:
	@$(MAKE) --no-print-directory place BLOCK=lsg_top

# REPORTS
cells:
	@for block in lsg_tile lsg_top; do \
	  if [ ! -f build/$$block/synth_stat.txt ]; then echo "$$block: not synthesized (make synth BLOCK=$$block)"; exit 1; fi; \
	  awk -v block=$$block '/ cells$$/ { print block ": " $$1 " cells"; exit }' build/$$block/synth_stat.txt; \
	  awk -v block=$$block '/DFFHQN|SDFH/ { flops += $$1 } END { print block ": " flops " flops" }' build/$$block/synth_stat.txt; \
	done

images: place
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(OUT)/image.log 2>&1

# CHECKS
# The placed design is held to its constraints in every mode, to legal placement and to a connected grid.
check: place
	@for sdc in $(filter-out %/common.sdc %/abstract.sdc,$(CONSTRAINTS)); do \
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

# CONTINUOUS INTEGRATION
# Every step runs even after one fails, so the summary line counts them all.
CI_STEPS := \
  "top lock, design, bench and mutants|signoff run signoff/lsg_top.toml --only lock,design,bench,mutants -j 12 --out build/signoff/ci_top" \
  "tile lock, design, bench and mutants|signoff run signoff/lsg_tile.toml --only lock,design,bench,mutants -j 12 --out build/signoff/ci_tile" \
  "reference model|/usr/bin/python3 -m pytest -q -p no:cacheprovider model" \
  "tile flow to placement with its checks|$(MAKE) --no-print-directory ci-flow" \
  "tile early sign-off on the placed database|signoff run signoff/lsg_tile.toml --early build/lsg_tile/3_place.odb -j 12" \
  "tile abstract and top synthesis|$(MAKE) --no-print-directory views && $(MAKE) --no-print-directory synth BLOCK=lsg_top" \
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
