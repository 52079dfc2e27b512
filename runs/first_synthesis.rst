.. -----------------------------------------------------------------------------
.. first_synthesis.rst : cell count at the first full synthesis
.. -----------------------------------------------------------------------------

First synthesis
===============

The chip was synthesised with the ORFS settings in ``flow/config.mk`` (flat,
ABC area script, slow corner Liberty, 8.51 ns) from the RTL as first complete,
before commit bf601d9, with every unit and all 12 SRAMs in, once for each
legal value of ``LANES`` (``make flow-synth``, ``LANES=2`` in a second build
folder). The counts are standard cells as the floorplan stage reads them from
``1_2_yosys.v``, before the synthesis buffers are removed.

The table below gives both runs.

============================  ===========  ===========
Figure                        LANES = 4    LANES = 2
============================  ===========  ===========
Cells                         93,078       48,148
Buffers                       47,005       9,061
Cells without buffers         46,073       39,087
Registers                     9,032        8,650
Cell area, buffers removed    0.870 mm2    0.772 mm2
Core side at 52%              2389 um      2340 um
Die side                      3115 um      3066 um
============================  ===========  ===========

The floorplan log gives these lines for ``LANES = 4``::

    floorplan: synthesis 93078 cells, 46073 without 47005 buffers, 9032 flops
    floorplan: cells 870154 um2, 9032 flops, macros 1802324 um2
    floorplan: core 2388.96 um, die 3115 um

Both values are far above the specification's 30,000 cells, and the registers
alone (about 9,000, each a 64 um2 scan flop after replacement) take more than
half of the cell area. ``LANES = 2`` comes nearer that size but is still 30%
over it without buffers. After scan replacement, tie cells (one per register
without a reset, 9,128) and repair, the ``LANES = 4`` design holds 60,932
placed cells of 1.055 mm2, against the specification's estimate of 0.70 mm2,
so the die grows from 2.92 mm to 3.12 mm at 52% utilisation.

Commit 7e3544d sets ``LANES = 2``, which the flow keeps unless ``LANES`` is
given to make. With that RTL the first synthesis reads 46,516 cells, 38,144
without 8,372 buffers, and 8,558 registers, and the placed design holds 46,629
cells once neighbouring tie cells are shared. Not checked here: the count of a
design with fewer registers in the right windows and winner.
