# REQUANTIZER PROOFS
# The spoiled requantizer must be rejected by both proofs for the step to pass.
.PHONY: requant-proofs
requant-proofs:
	formal/requant_proofs.sh
