# MURPHI MODELS
.PHONY: model
model:
	bash model/run_model.sh messages messages_crossing
	bash model/run_model.sh messages messages_guard_two_accesses ENTRIES=2 CHANNELS=3 STARTS=3 GUARD_ACCESSES=2 OTHER_ACCESSES=0
	bash model/run_model.sh messages messages_guard_one_entry ENTRIES=1 CHANNELS=3 STARTS=3 GUARD_ACCESSES=2 OTHER_ACCESSES=0
	bash model/run_model.sh messages messages_guard_short_queue ENTRIES=2 CHANNELS=3 STARTS=3 GUARD_ACCESSES=2 OTHER_ACCESSES=0 REPLAY_DEPTH=1
	bash model/run_model.sh messages messages_directory STARTS=0 GUARD_ACCESSES=2 OTHER_ACCESSES=2 LINES=2 EVICTS=1 RECALLS=1 RETRIES=0 RESPONSE_CREDITS=1 NOC_CREDITS=1
	bash model/run_model.sh messages messages_directory_ways STARTS=0 GUARD_ACCESSES=2 OTHER_ACCESSES=2 LINES=2 WAYS=2 EVICTS=1 RECALLS=1 RETRIES=0 RESPONSE_CREDITS=1 NOC_CREDITS=1
	bash model/run_model.sh directory_pipeline directory_pipeline

# FORMAL RESET PROOF
# The guard table after the minimum core reset, outside CI. GUARD_TABLE runs it on another copy of
# the table, such as a mutant, and FORMAL_TASKS picks tasks of tb/formal/guard_reset.sby.
GUARD_TABLE ?= rtl/tile/lsg_guard_table.sv
FORMAL_TASKS ?= minimum one_cycle reach
FORMAL_OUT ?= build/formal
.PHONY: formal-reset
formal-reset:
	@mkdir -p $(FORMAL_OUT)
	@sed -e 's#^\.\./\.\./rtl/tile/lsg_guard_table\.sv$$#lsg_guard_table.sv $(abspath $(GUARD_TABLE))#' \
	  -e 's#^\.\./\.\./#$(CURDIR)/#' tb/formal/guard_reset.sby > $(FORMAL_OUT)/guard_reset.sby
	@failed=0; \
	for task in $(FORMAL_TASKS); do \
	  sby -f $(FORMAL_OUT)/guard_reset.sby $$task > $(FORMAL_OUT)/guard_reset_$$task.log 2>&1; \
	  echo "$$task: $$(grep -h 'DONE (' $(FORMAL_OUT)/guard_reset_$$task.log || echo 'no result')"; \
	  grep -q 'DONE (PASS' $(FORMAL_OUT)/guard_reset_$$task.log || failed=$$((failed + 1)); \
	done; \
	echo "formal-reset: $$failed of $(words $(FORMAL_TASKS)) tasks failed (logs in $(FORMAL_OUT))"; \
	test $$failed -eq 0
