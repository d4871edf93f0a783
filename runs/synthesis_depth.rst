=======================================
Run S1: First Synthesis and Stage Depth
=======================================

The flow's synthesis (Yosys with the slang front end, hierarchical, ABC area script, slow corner) was run on the
full RTL with ``STAGE_DEPTH`` at 8, the planned value, and at 12, the largest accepted value, to set the depth that
brings the cell count nearest 32,000. The counts are from ``synth_stat.txt`` of each run, over the whole design
hierarchy. Pads (90) and SRAM macros (13) are left out, and so are the buffers and tie cells that ABC and the tie
mapping add, since the floorplan removes the ABC buffers and repair rebuilds them.

The counts are listed below.

=============  ==================  =====================  ==============  =================
STAGE_DEPTH    Standard cells      Buffers and ties       Logic cells     Chip area (um2)
=============  ==================  =====================  ==============  =================
8              27,305              3,385                  23,920          5,000,045
12             34,649              3,860                  30,789          5,126,904
=============  ==================  =====================  ==============  =================

A step of depth costs about 1,700 cells, so depth 11 would give about 29,000 logic cells. Depth 12 comes nearest to
32,000 and is the default of ``roc_core``. The locked ceiling of 64,000 cells, of which synthesis may hold 1.5 times,
is far from either count.

Depth 12 was then run through every bench run (all eleven pass, ``bench_frame_cycles`` 24,597) before it was
committed. Depths 9 to 11 were not synthesized.
