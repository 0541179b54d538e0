.. ---------------------------------------------------------------------------
.. README.rst
.. Metal-only change of the top level, a trial case
.. ---------------------------------------------------------------------------

=========================================
Metal-only change of the top level (trial)
=========================================

``top_axil_regs.sv`` sets the metal revision ``ID_METAL`` from 8'h00 to
8'h01 and lets a read of an unknown address return bit 31 of the read data
set, for bus masters that drop the response code. The first change moves the
net of revision bit 0 from its tie-low cell to its tie-high cell in the kept
``ofe_revision`` module, which is what every later metal revision does. The
second changes the value of one register behind the read data's clock gate
on ``axil_clk`` by one term, with the same enable, so that the register
stays on its gated leaf and takes its new data from spare gates of the
register block's cluster. Together with the tile case, which takes a spare
flop, the two cases use every kind of edit that the stage makes. The change
is made for the trial only and is not part of the RTL in ``rtl/``. The case's
module is that of release 1.2, whose commit ``56c43dd`` runs it. From
release 1.3 on, ``rtl/`` adds the HIGH_WATER ports to the register block, so
the case no longer fits the present top and is not run.
