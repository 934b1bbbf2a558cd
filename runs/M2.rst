=========================================
M2: Mutant runs after the directed phases
=========================================

The survivors of the first mutant run were answered with directed bench
phases, and the refill order then changed (record B2), which redrew part of
the sample. The runs are listed below, each made with ``signoff run
signoff/pec_cluster.toml --only bench,mutants,coverage``.

============================================  ===========  ==========  ==================
Bench state                                   All (of 30)  Control     Lines, branches
============================================  ===========  ==========  ==================
First passing bench                           24           16 of 20    not run
Stray responses, held starts, write buffer    26           18 of 20    100%, 100%
Refill order changed, spin phase              24           18 of 20    100%, 100%
Spin phase one engine at a time               25           18 of 20    100%, 100%
Refill decisions behind swap issues           26           18 of 20    100%, 100%
============================================  ===========  ==========  ==================

Five survivors remain in the last run, and none of them changes a value at the
ports in any case that was found:

- the reset term of the root clock gate's enable, which only changes when the
  engine's clock runs during reset;
- two stuck terms in the refill accounting (``refill_outstanding``), which let
  a park complete while the thread's pairs are still in flight. Those pairs are
  discarded by the flush of the next start, and the specification gives no
  latency for a held start;
- the refill queue term of the busy bit, which any running thread already
  holds;
- the refill of a thread that issues right after a swap, requested one cycle
  later, which changes performance only.

The figure over all modules stands exactly at the bar of 26, so a redraw can
fail the check again.
