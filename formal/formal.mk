# FORMAL PROOFS
# Each proof is one .sby file in formal/, run from the root of a source tree: the project itself, or a patched copy
# under build/formal/faults. Only SBY's PASS passes a proof. A failed, undecided or timed-out run fails, and so does
# an error.
FORMAL := build/formal
PROOFS := rsqrt_run_held accumulator_imag_loaded

# Each fault names its patch in tests/cases, the proof and the assertion that the patch must break. On the patched
# copy the proof task must not pass, and the fault task, a bounded search deep enough for the patch, must fail on
# that assertion with a counterexample trace.
PROOF_FAULTS := proof_rsqrt_run_requests_only:rsqrt_run_held:run_with_item \
	proof_lane_pause_on_result:accumulator_imag_loaded:imag_read_loaded

.PHONY: proofs proofs-faults formal-tools

formal-tools:
	for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

proofs: formal-tools
	mkdir -p $(FORMAL)
	status=0; \
	for proof in $(PROOFS); do \
		start=$$(date +%s); \
		code=0; \
		sby -f -d $(FORMAL)/$$proof formal/$$proof.sby proof > $(FORMAL)/$$proof.log 2>&1 || code=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		if [[ $$code -eq 0 ]] && grep -q "DONE (PASS, rc=0)" $(FORMAL)/$$proof.log; then \
			echo "PROVEN $$proof ($$seconds s):" $$(grep -h -o 'engine_0 (.*) returned .*' $(FORMAL)/$$proof.log | paste -s -d ';'); \
		else \
			echo "NOT PROVEN $$proof ($$seconds s, sby code $$code)"; \
			grep -h "summary:\|ERROR" $(FORMAL)/$$proof.log | tail -n 8; \
			status=1; \
		fi; \
	done; \
	exit $$status

proofs-faults: formal-tools
	mkdir -p $(FORMAL)/faults
	for entry in $(PROOF_FAULTS); do \
		fault=$${entry%%:*}; rest=$${entry#*:}; proof=$${rest%%:*}; label=$${rest#*:}; \
		tree=$(FORMAL)/faults/$$fault; \
		rm -rf $$tree; \
		mkdir -p $$tree/tb; \
		cp -r rtl formal $$tree/; \
		cp tb/fakeram_256x128.sv $$tree/tb/; \
		patch -s -d $$tree -p1 < tests/cases/$$fault.patch || { echo "$$fault does not apply"; exit 1; }; \
		(cd $$tree && sby -f -d proof formal/$$proof.sby proof) > $$tree/proof.log 2>&1 || true; \
		if grep -q "DONE (PASS" $$tree/proof.log; then echo "$$proof passed $$fault"; exit 1; fi; \
		grep -q "DONE (" $$tree/proof.log || { echo "$$proof did not finish on $$fault"; exit 1; }; \
		(cd $$tree && sby -f -d fault formal/$$proof.sby fault) > $$tree/fault.log 2>&1 || true; \
		grep -q "DONE (FAIL, rc=2)" $$tree/fault.log || { echo "the bounded run of $$proof did not fail on $$fault"; exit 1; }; \
		grep -q "summary: counterexample trace" $$tree/fault.log || { echo "no counterexample for $$fault"; exit 1; }; \
		grep -q "failed assertion .*\.$$label at" $$tree/fault.log || \
			{ echo "$$fault broke another assertion than $$label"; grep "failed assertion" $$tree/fault.log; exit 1; }; \
		echo "$$fault: proof $$(grep -h -o 'DONE ([A-Z]*' $$tree/proof.log | tail -n 1 | cut -c7-)," \
			"$$(grep -h -o 'failed assertion .*' $$tree/fault.log | head -n 1)"; \
	done
	echo "every proof failed on its bad input"
