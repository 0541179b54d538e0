.. ---------------------------------------------------------------------------
.. README.rst
.. Metal-only change of the tile, a trial case
.. ---------------------------------------------------------------------------

====================================
Metal-only change of the tile (trial)
====================================

``tile_statistics.sv`` takes the abandon flag of the own statistics word
(bit 37 of ``stat_out_data`` for the tile's own word) out of the word's clock
gate into a register of its own, ``own_abandon``, which also loads on an
``abandoned`` pulse after the slice end, so that an abandon that the engine
reports late still marks a word that waits for a free cycle of the chain.
This is the kind of fix that a metal change has to carry: one register of a
clock-gated unit whose update condition changes by one term, so that it
cannot stay on its gated leaf and must take a spare flop on ``core_clk``
with its enable as a multiplexer, a gate for the new condition and the
release's own data net. The old register stays in place on the scan chain
and its one functional load moves to the spare flop. The change is made for
the trial only and is not part of the RTL in ``rtl/``.
