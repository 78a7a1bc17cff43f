# Equivalence proofs of the surviving mutants

MUTANT_PROOFS := reference:reference blocker:blocker:registers,memory,proof,bad blocker_start:blocker \
                 frame_tx:frame:lemma,equivalence,bad \
                 frame_units:frame:lemma,frame,reference,lane0,lane1,lane2,equivalence,bad
MUTANTS_OUT = $(BUILD)/mutants

.PHONY: mutant-proofs

# The proofs run one after the other. A k-induction task runs its base case
# and its induction step side by side, so a proof takes at most two processes.
mutant-proofs:
	@status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  name=$$(echo $$proof | cut -d: -f1); copy=$$(echo $$proof | cut -d: -f2); \
	  tasks=$$(echo $$proof | cut -d: -f3 | tr , ' '); \
	  env OUT=$(abspath $(MUTANTS_OUT))/$$name TASKS="$${tasks:-proof bad}" tests/mutants/prove.sh $$name $$copy || status=1; \
	done; \
	env OUT=$(abspath $(MUTANTS_OUT))/blocker_step tests/mutants/blocker_step.sh || status=1; \
	if [ $$status -eq 0 ]; then echo "mutant-proofs: PASS"; else echo "mutant-proofs: FAIL"; fi; \
	exit $$status
