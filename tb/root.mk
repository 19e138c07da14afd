# Proof of the root table mutant

ROOT_PROOF_DIR := build/proof
ROOT_PROOF_PIN = $(if $(PROOF_CPUS),taskset -c $(PROOF_CPUS))
ROOT_PROOF_ENTRY ?= 0

.PHONY: seq-root-proof

# Build the miter at four and eight lanes, prove both, and pass only when both proofs pass
seq-root-proof: tb/htd_seq_root_miter.py tb/htd_seq_root.sby tb/htd_gate_model.sv rtl/htd_clock_gate.sv rtl/htd_seq.sv
	@mkdir -p $(ROOT_PROOF_DIR)
	@for lanes in 4 8; do \
		echo "proof: sequencer against bit 1 of root_table[$(ROOT_PROOF_ENTRY)] inverted at its register, $$lanes lanes"; \
		ROOT_LANES=$$lanes ROOT_ENTRY=$(ROOT_PROOF_ENTRY) ROOT_MITER=$(ROOT_PROOF_DIR)/htd_seq_root_$$lanes.il \
			$(ROOT_PROOF_PIN) yosys -q -y tb/htd_seq_root_miter.py > $(ROOT_PROOF_DIR)/htd_seq_root_miter_$$lanes.log 2>&1 \
			|| { grep -E 'ERROR|Error|miter:' $(ROOT_PROOF_DIR)/htd_seq_root_miter_$$lanes.log | tail -5; exit 1; }; \
		grep -E 'now drives|paired' $(ROOT_PROOF_DIR)/htd_seq_root_miter_$$lanes.log | sed 's/^/proof: /'; \
	done
	cd tb && $(ROOT_PROOF_PIN) sby -f --prefix ../$(ROOT_PROOF_DIR)/htd_seq_root htd_seq_root.sby four eight > ../$(ROOT_PROOF_DIR)/htd_seq_root.log 2>&1 \
		|| { grep -E 'failed|summary|DONE' ../$(ROOT_PROOF_DIR)/htd_seq_root.log; exit 1; }
	@grep -E 'DONE' $(ROOT_PROOF_DIR)/htd_seq_root.log
	@test $$(grep -c 'DONE (PASS' $(ROOT_PROOF_DIR)/htd_seq_root.log) -eq 2
