===================================
B1: Bench: beat lost at reset entry
===================================

The first bench run on the full RTL passed nine of eleven runs. The runs
``reset`` and ``config`` failed in the same way when reset was asserted during
a configuration packet.

The bench saw ``cfg_ready`` high on the first three edges after ``rst_n`` fell,
as specified, so the host counted three more beats as accepted. The word taken
on the third edge was never written. In ``config`` twelve beats were accepted
and ten words written, and the first mismatch was a store of the old word 10
by engine 1, thread 1 (0x10012028 in place of 0x10012228). In ``reset`` the
first mismatch was engine 2, thread 3, request 5 (0x00001a0e in place of
0x0000190f).

The decoder writes a beat two edges after it accepts it, but the core reset
fell one edge after the port handshake registers dropped. The reset control now
holds the spine for one more edge (``rst_settle``), so a beat accepted on the
last open edge is written before the decoder is cleared. The engines follow one
edge after the spine.

======================  ============  ===========
Run                     Before        After
======================  ============  ===========
Bench runs passing      9 of 11       11 of 11
``FIGURE mips``         502.7         502.7
======================  ============  ===========
