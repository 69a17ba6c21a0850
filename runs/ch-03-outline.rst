.. ===========================================================================
.. ch-03-outline.rst : channel outline from the synthesized area
.. ===========================================================================

=========================================
ch-03: outline from the synthesized area
=========================================

1 Result
========

The outline of ch-01 and ch-02 (1,325.76 x 929.88 um) was worked out by hand
from one synthesis. A later RTL version lost 6% of its cell area, and the
floorplan check failed::

    FAIL: starting utilization 50.41% (405513 um2 of cells over 804396 um2 free), target 53.0% +- 1.0

2 Fix
=====

The outline is now computed before each floorplan from the synthesized cell
area (``flow/common/size_outline.py``). Synthesis buffers, which the
floorplan removes, are left out, and every flop is counted at the area of
the scan flop that replaces it. The SRAM rows and their 40 um halos block
346,602 um2 of the core at any core size, so the core is

    core area = cell area / 0.53 + 346,602 um2

with the planned core shape (1,135 x 775 um) and the SRAM stack inside it,
on whole sites and rows, and a margin of 17.76 x 18.90 um (whole sites and
rows above 17.5 um). The top reads the channel's size from its abstract.

3 Before and after
==================

The table below compares the floorplans.

======================= ==================== ====================
Figure                  fixed outline        computed outline
======================= ==================== ====================
Die (um)                1,325.76 x 929.88    1,310.88 x 910.98
Floorplan cells (um2)   405,513              410,172
Free area (um2)         804,396              767,017
Starting utilization    50.41%               53.48%
Estimate before run     n/a                  52.97%
======================= ==================== ====================

The estimate falls about 0.5% short of the measured figure, because the
floorplan keeps some buffers and adds tie cells. The check's tolerance is
1%.

4 Not checked
=============

The outline is not yet frozen. It moves with the RTL until the RTL freeze,
when its figures are written into the channel's settings.
