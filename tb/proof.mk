# Proof of the command valid register through a core reset

PROOF_DIR := build/proof
PROOF_CPUS ?= $(BENCH_CPUS)
PROOF_PIN := $(if $(PROOF_CPUS),taskset -c $(PROOF_CPUS))

.PHONY: seq-reset-proof

# Prove at four and at eight lanes, and pass only when both tasks pass
seq-reset-proof: tb/htd_seq_reset.sby tb/htd_seq_reset_proof.sv tb/htd_gate_model.sv rtl/htd_seq.sv rtl/htd_reset_sync.sv
	@mkdir -p $(PROOF_DIR)
	@echo "proof: command valid without its reset, at four and eight lanes"
	cd tb && $(PROOF_PIN) sby -f --prefix ../$(PROOF_DIR)/htd_seq_reset htd_seq_reset.sby > ../$(PROOF_DIR)/htd_seq_reset.log 2>&1 \
		|| { grep -E 'summary|DONE' $(PROOF_DIR)/htd_seq_reset.log; exit 1; }
	@grep -E 'DONE' $(PROOF_DIR)/htd_seq_reset.log
	@test $$(grep -c 'DONE (PASS' $(PROOF_DIR)/htd_seq_reset.log) -eq 2
