# Proof of the command valid register through a core reset

PROOF_DIR := build/proof
PROOF_CPUS ?= $(BENCH_CPUS)
PROOF_PIN := $(if $(PROOF_CPUS),taskset -c $(PROOF_CPUS))

.PHONY: seq-reset-proof

# Check the loads of the register, then prove at four and at eight lanes, and pass only when both tasks pass
seq-reset-proof: tb/htd_seq_reset.sby tb/htd_seq_reset_proof.sv tb/htd_gate_model.sv tb/htd_seq_fanout.ys $(BENCH_RTL)
	@mkdir -p $(PROOF_DIR)
	@echo "proof: loads of the command valid register, at four lanes"
	$(PROOF_PIN) yosys -s tb/htd_seq_fanout.ys > $(PROOF_DIR)/htd_seq_fanout.log 2>&1 \
		|| { grep ERROR $(PROOF_DIR)/htd_seq_fanout.log; exit 1; }
	@grep '^htd/' $(PROOF_DIR)/htd_seq_fanout.log | sort | sed 's/^/proof: load /'
	@echo "proof: command valid without its reset, at four and eight lanes"
	cd tb && $(PROOF_PIN) sby -f --prefix ../$(PROOF_DIR)/htd_seq_reset htd_seq_reset.sby > ../$(PROOF_DIR)/htd_seq_reset.log 2>&1 \
		|| { grep -E 'summary|DONE' $(PROOF_DIR)/htd_seq_reset.log; exit 1; }
	@grep -E 'DONE' $(PROOF_DIR)/htd_seq_reset.log
	@test $$(grep -c 'DONE (PASS' $(PROOF_DIR)/htd_seq_reset.log) -eq 2
