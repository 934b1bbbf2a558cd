====================
M1: First mutant run
====================

The first mutant run on the passing bench (``signoff run
signoff/pec_cluster.toml --only mutants``, 243 s) caught 24 of 30 mutants over
all modules, against the bar of 26, and 16 of 20 in control logic, against the
bar of 14.

Four of the six survivors over all modules sit in engine logic that a port
test reaches only with more pressure: an unsolicited response to a thread that
is owed nothing (``pec_request_slots``), a forward from the seventh write-buffer
entry (``pec_register_file``), refill accounting (``pec_prefetch``) and the
early readiness of a thread (``pec_issue``). One inverts the reset term of the
root clock gate's enable, which changes when the engine's clock runs during
reset but no value at a port. The bench is being extended with directed tests
for each, and the result is recorded in the next mutant run.
