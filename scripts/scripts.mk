# SIGN-OFF SCRIPTS
# Every input defaults to the final views of the flow and can be set on the command line.
PYTHON ?= /usr/bin/python3
SCRIPTS_OUT ?= build/hs
SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x34.sv

NETLIST ?= build/$(BLOCK)/6_final.v
CHAINS ?= build/$(BLOCK)/scan_chains.txt
TILE_NETLIST ?= build/lsg_tile/6_final.v
SCAN_TILE_CHAINS ?= build/lsg_tile/scan_chains.txt
TOP_NETLIST ?= build/lsg_top/6_final.v
# Parasitics per corner are those that the sign-off runs extract.
TOP_SPEF_SS ?= build/signoff/lsg_top/parasitics/SS.spef
TOP_SPEF_FF ?= build/signoff/lsg_top/parasitics/FF.spef
TILE_SPEF_SS ?= build/signoff/lsg_tile/parasitics/SS.spef
TILE_SPEF_FF ?= build/signoff/lsg_tile/parasitics/FF.spef
TILE_DATABASE ?= build/lsg_tile/6_final.odb
TOP_DATABASE ?= build/lsg_top/6_final.odb
STA_MODES ?= func shift capture reset_capture bist
STA_CLOCK_TREE ?= 1
FORCE_X ?=
# The BIST run links the tiles from their netlist, or from the tile RTL with BIST_TILE=rtl. Its fault
# run sticks one bit of one macro, by the macro's index in the BIST status.
BIST_TILE ?= netlist
BIST_FAULT_MACRO ?= 4
BIST_FAULT_ADDRESS ?= 177
BIST_FAULT_BIT ?= 21

SRAM_ARGUMENTS = $(if $(filter lsg_top,$(BLOCK)),$(addprefix --model ,$(SRAM_MODELS)))
TILE_ARGUMENTS = $(if $(filter lsg_top,$(BLOCK)),--tile-netlist $(TILE_NETLIST))

.PHONY: scan-shift reset-x reset-x-netlist flat-sta check-targets bist-netlist

scan-shift:
	$(PYTHON) scripts/scan_shift.py --block $(BLOCK) --netlist $(NETLIST) --chains $(CHAINS) $(SRAM_ARGUMENTS) \
	  $(TILE_ARGUMENTS) $(if $(filter lsg_top,$(BLOCK)),--tile-chains $(SCAN_TILE_CHAINS)) --out $(SCRIPTS_OUT)/scan_shift_$(BLOCK)

reset-x:
	$(PYTHON) scripts/reset_x.py --block $(BLOCK) $(SRAM_ARGUMENTS) \
	  $(addprefix --force-x ,$(FORCE_X)) --out $(SCRIPTS_OUT)/reset_x_$(BLOCK)_rtl

reset-x-netlist:
	$(PYTHON) scripts/reset_x.py --block $(BLOCK) --netlist $(NETLIST) $(SRAM_ARGUMENTS) $(TILE_ARGUMENTS) \
	  $(addprefix --force-x ,$(FORCE_X)) --out $(SCRIPTS_OUT)/reset_x_$(BLOCK)_netlist

# BIST is a feature of the top, so the target sets BLOCK itself and NETLIST defaults to the top's.
bist-netlist: override BLOCK = lsg_top
bist-netlist:
	$(PYTHON) scripts/bist_netlist.py --netlist $(NETLIST) --tile $(BIST_TILE) --tile-netlist $(TILE_NETLIST) \
	  $(addprefix --model ,$(SRAM_MODELS)) --fault-macro $(BIST_FAULT_MACRO) --fault-address $(BIST_FAULT_ADDRESS) \
	  --fault-bit $(BIST_FAULT_BIT) --out $(SCRIPTS_OUT)/bist_netlist

# One sta session per mode and corner, four at a time on one thread each. Every session runs even
# after one fails, and the figures of all of them are printed.
flat-sta:
	@mkdir -p $(SCRIPTS_OUT)/flat_sta
	@rm -f $(SCRIPTS_OUT)/flat_sta/*.log
	@for mode in $(STA_MODES); do for corner in SS FF; do echo "$$mode $$corner"; done; done | \
	  xargs -P 4 -L 1 sh -c 'env MODE=$$0 CORNER=$$1 THREADS=1 CLOCK_TREE=$(STA_CLOCK_TREE) \
	    TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) TOP_SPEF_SS=$(TOP_SPEF_SS) TOP_SPEF_FF=$(TOP_SPEF_FF) \
	    TILE_SPEF_SS=$(TILE_SPEF_SS) TILE_SPEF_FF=$(TILE_SPEF_FF) \
	    sta -no_init -exit scripts/flat_sta.tcl > $(SCRIPTS_OUT)/flat_sta/$$0_$$1.log 2>&1; \
	    echo "$$0 $$1 exit $$?" >> $(SCRIPTS_OUT)/flat_sta/$$0_$$1.log; exit 0'
	@failed=0; for mode in $(STA_MODES); do for corner in SS FF; do \
	  log=$(SCRIPTS_OUT)/flat_sta/$${mode}_$$corner.log; \
	  grep -h '^result\|^FAIL\|^flat_sta:' $$log || echo "$$mode $$corner: no result in $$log"; \
	  grep -q "^$$mode $$corner exit 0$$" $$log || failed=$$((failed + 1)); \
	done; done; \
	echo "flat-sta: $$failed of $(words $(STA_MODES) $(STA_MODES)) sessions failed (logs in $(SCRIPTS_OUT)/flat_sta)"; \
	test $$failed -eq 0

# The floorplan and scan targets of both levels, checked by check_floorplan.tcl on each final database.
check-targets:
	@failed=0; \
	BLOCK=lsg_tile DATABASE=$(TILE_DATABASE) $(OPENROAD) scripts/check_floorplan.tcl || failed=$$((failed + 1)); \
	BLOCK=lsg_top DATABASE=$(TOP_DATABASE) TILE_CHAINS=$(SCAN_TILE_CHAINS) $(OPENROAD) scripts/check_floorplan.tcl || failed=$$((failed + 1)); \
	test $$failed -eq 0

# The top's static drop at each rail's worst pin, split by layer along the current's path, from the
# sign-off run's segment currents.
.PHONY: ir-layers
ir-layers:
	$${PYTHON_EXE:?names no Python with pandas} scripts/ir_layers.py build/signoff/lsg_top/ir --config signoff/lsg_top.toml

# The tiles' input pins timed in each mode, setup at SS and hold at FF, once with the tiles as cells
# of their timing view and once flat with each tile's own parasitics. The pins with the worst flat
# slack are listed with both slacks. Sessions run four at a time on one thread each.
TILE_LIB_SS ?= build/lsg_tile/lsg_tile_SS.lib
TILE_LIB_FF ?= build/lsg_tile/lsg_tile_FF.lib
BOUNDARY_PINS ?= 20
.PHONY: boundary-sta
boundary-sta:
	@mkdir -p $(SCRIPTS_OUT)/boundary_sta
	@rm -f $(SCRIPTS_OUT)/boundary_sta/*.log $(SCRIPTS_OUT)/boundary_sta/boundary_sta.*
	@for session in flat view; do for mode in $(STA_MODES); do for corner in SS FF; do \
	  echo "$$session $$mode $$corner"; done; done; done | \
	  xargs -P 4 -L 1 sh -c 'log=$(SCRIPTS_OUT)/boundary_sta/$$1_$$2_$$0.log; \
	    env SESSION=$$0 MODE=$$1 CORNER=$$2 THREADS=1 CLOCK_TREE=$(STA_CLOCK_TREE) PINS=$(BOUNDARY_PINS) \
	    TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF) \
	    TOP_SPEF_SS=$(TOP_SPEF_SS) TOP_SPEF_FF=$(TOP_SPEF_FF) TILE_SPEF_SS=$(TILE_SPEF_SS) TILE_SPEF_FF=$(TILE_SPEF_FF) \
	    sta -no_init -exit scripts/boundary_sta.tcl > $$log 2>&1; \
	    echo "$$0 $$1 $$2 exit $$?" >> $$log; exit 0'
	$(PYTHON) scripts/boundary_sta.py --logs $(SCRIPTS_OUT)/boundary_sta --modes $(STA_MODES) --pins $(BOUNDARY_PINS)
