# REQUANTIZER PROOFS
# The spoiled requantizer must be rejected by both proofs for the step to pass.
.PHONY: requant-proofs
requant-proofs:
	formal/requant_proofs.sh

# RESPONSE QUEUE PROOF
# The mutant of entry 8's gate enable must be proven equal to the queue, and
# the spoiled copy must be rejected by the proof and by the search for a word
# taken on the port.
.PHONY: queue-proofs
queue-proofs:
	formal/response_queue_proofs.sh

# RESULT BUFFER BOUND
# Both lane forms must be proven and the spoiled copy must not be.
.PHONY: bound-proofs
bound-proofs:
	formal/result_bound_proofs.sh

# FILL QUEUE BOUND
# The bound of three strips must be proven in both revisions and reached, and
# each spoiled copy must be rejected with a counterexample.
.PHONY: fill-proofs
fill-proofs:
	formal/fill_proofs.sh
