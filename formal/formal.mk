# PROOFS
# SymbiYosys proofs for the mutants that the bench leaves alive and for the branches that it cannot reach. Each
# proof task must pass. Each file's control task, a mutant that is seen or a loosened environment, must fail with
# a counterexample, so that a proof that has stopped looking cannot pass unnoticed. Outside CI.
FORMAL := build/formal
FORMAL_PROOFS := round_robin output_data_gate table table_bypass bridge_reset underflow_event node_write_flag \
  router_wait config_urgent credit_ready credit_underflow credit_input credit_mesh credit_link \
  credit_pipeline initialized_reset

# Mutant patches in tests/cases for the proof task and the control task
round_robin_patches := mutant_round_robin_turn mutant_round_robin_turn
output_data_gate_patches := mutant_output_data_gate mutant_output_data_gate_stuck
table_patches := mutant_table_idle_read mutant_table_bypass_cleared
table_bypass_patches := mutant_table_bypass_cleared mutant_table_bypass_cleared
bridge_reset_patches := mutant_bridge_access_reset mutant_bridge_access_reset
underflow_event_patches := mutant_underflow_event_reset mutant_underflow_event_reset
node_write_flag_patches := mutant_node_write_flag mutant_node_write_flag
router_wait_patches :=
config_urgent_patches :=
credit_ready_patches :=
credit_underflow_patches :=
credit_input_patches :=
credit_mesh_patches :=
credit_link_patches :=
credit_pipeline_patches :=
initialized_reset_patches :=

.PHONY: formal $(FORMAL_PROOFS:%=formal-%)
formal: $(FORMAL_PROOFS:%=formal-%)

$(FORMAL_PROOFS:%=formal-%): formal-%:
	rm -rf $(FORMAL)/$*
	@set -e; patches="$($*_patches)"; \
	for task in proof control; do \
	  mkdir -p $(FORMAL)/$*/$$task; \
	  cp -r rtl $(FORMAL)/$*/$$task/; \
	  patch=$${patches%% *}; \
	  patches=$${patches#* }; \
	  if [ -n "$$patch" ]; then patch -s -d $(FORMAL)/$*/$$task -p1 < tests/cases/$$patch.patch; fi; \
	done
	@set -e; \
	for task in $$(sed -n '/^\[tasks\]/,/^$$/p' formal/$*.sby | sed '1d;/^$$/d' | cut -d' ' -f1); do \
	  status=0; \
	  sby -f -d $(FORMAL)/$*/$$task/sby formal/$*.sby $$task > $(FORMAL)/$*/$$task.log 2>&1 || status=$$?; \
	  grep -E "summary: +failed assertion|DONE" $(FORMAL)/$*/$$task.log | sed 's/^SBY [0-9:]* //'; \
	  case $$task in \
	    control) [ $$status -eq 2 ] || { echo "formal-$*: the control task found no counterexample"; exit 1; } ;; \
	    *) [ $$status -eq 0 ] || { echo "formal-$*: task $$task did not pass"; exit 1; } ;; \
	  esac; \
	done
