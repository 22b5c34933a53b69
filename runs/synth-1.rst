==================================
Run synth-1: trial synthesis sizes
==================================

1 Purpose
=========

The first synthesis of the full RTL at commit a83c63a sets the size of the
block and chooses ``MERGE_SOURCES``. Both settings were synthesized with the
flow's own settings (``make synth``, Yosys with ``-noabc``, LVT and SLVT at the
slow corner); the second with ``VERILOG_TOP_PARAMS = MERGE_SOURCES 1``.

2 Results
=========

The cell counts below are Yosys's ``stat`` of ``1_2_yosys.v``; the area
includes the eleven macros (15,842 um2).

.. list-table::
   :header-rows: 1

   * - MERGE_SOURCES
     - Cells
     - Flip-flops
     - Area (um2)
   * - 2
     - 96,741
     - 21,923
     - 28,609
   * - 1
     - 89,084
     - 21,624
     - 27,830

Report lines (``synth_stat.txt``)::

    96741 2.86E+04 cells            (MERGE_SOURCES = 2)
    89084 2.78E+04 cells            (MERGE_SOURCES = 1)

3 Diagnosis and decision
========================

Neither setting comes near the planned 50,000 cells. The count is set by
flip-flops: the packer's eight-line FIFO and output stages (7,640), the
reorder buffer's completion register, pool and forward stages (3,947), the
32-job record FIFO (3,672), the tag ring (2,617) and the coalescer (2,213).
Each is sized by a derivation in the specification, so none was cut. One step
of ``MERGE_SOURCES`` moves 7,657 cells, close to the plan's 6,000.
``MERGE_SOURCES`` stays 2, which gives the coalescer its two blocks a cycle,
and the planned size is corrected to the measured one. The locked ceiling of
100,000 cells holds for the synthesized netlist; the placed count with hold
buffers is tracked in the run table.

4 Not checked
=============

The ``MERGE_SOURCES = 1`` netlist was not placed or simulated.
