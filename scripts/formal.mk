# Comrie-BTBP bank bypass proof

BUILD ?= build/btbp
FORMAL_WORK ?= $(dir $(BUILD))formal
BYPASS_PROOF := formal/bank_bypass/bank_bypass.sby
BYPASS_PROOF_TIMEOUT ?= 300

.PHONY: bypass-proof

# Proof of the mutant's flag and the inverted variant that must fail
# The proof must end in a k-induction proof, and the inverted variant in a
# failure of the flag check itself. Any other outcome, a missing status or a
# time-out fails the target. The .sby file sets a shorter limit of its own, so
# the time-out here only catches a run that hangs outside the solver.
bypass-proof:
	@mkdir -p $(FORMAL_WORK)
	@start=$$(date +%s); failed=""; step=""; \
	 for task in prove inverted; do \
	   work=$(FORMAL_WORK)/bank_bypass_$$task; \
	   log=$$work.log; \
	   rm -rf $$work; \
	   echo "bypass proof: running $$task, log in $$log"; \
	   timeout $(BYPASS_PROOF_TIMEOUT) sby -f --prefix $(FORMAL_WORK)/bank_bypass $(BYPASS_PROOF) $$task > $$log 2>&1; \
	   status=$$?; \
	   grep -h -E "summary: +(successful proof|failed assertion)|Temporal induction successful|DONE \(" $$log \
	     | sed 's/^SBY *[0-9:]* //'; \
	   outcome=$$(cut -d ' ' -f 1 $$work/status 2>/dev/null); \
	   case "$$task $$status $$outcome" in \
	     "prove 0 PASS") \
	       grep -q "summary: successful proof by k-induction" $$log \
	         || failed="$$failed, prove passed without a k-induction proof";; \
	     "inverted 2 FAIL") \
	       step=$$(sed -n 's/.*summary: *failed assertion .*flag_equal at .* step \([0-9][0-9]*\)$$/\1/p' $$log); \
	       test -n "$$step" || failed="$$failed, inverted failed elsewhere than the flag check";; \
	     "$$task 124 "*) \
	       failed="$$failed, $$task timed out after $(BYPASS_PROOF_TIMEOUT) s";; \
	     "prove "*) \
	       failed="$$failed, prove ended with exit $$status and status $${outcome:-missing}";; \
	     *) \
	       failed="$$failed, inverted ended with exit $$status and status $${outcome:-missing}, a pass or an error where a failure was expected";; \
	   esac; \
	 done; \
	 seconds=$$(( $$(date +%s) - start )); \
	 if [ -n "$$failed" ]; then echo "bypass proof: FAIL$$failed ($$seconds s)"; exit 1; fi; \
	 echo "bypass proof: PASS, k-induction proof of the mutant's flag, inverted flag fails at step $$step ($$seconds s)"
