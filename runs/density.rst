.. ===========================================================================
.. density.rst : layer density of the final GDS of both levels
.. ===========================================================================

==========================================
density: layer density without metal fill
==========================================

1 Result
========

This record covers the layouts up to runs ch-15 and top-12, which were
delivered without fill. From release 1.1 on, each level fills itself, and
the run record fill gives the densities of the filled layouts.

The block is delivered without fill, and no layer but GatPoly reaches the
kit's minimum global density at either level. The kit's density deck
measured the figures below on the final GDS of runs ch-13 and top-10, as a
percentage of the layout's extent (the GDS has no placement boundary).

=========== ========== ========== ======= =======
Layer       bb_channel bb_top     Minimum Maximum
=========== ========== ========== ======= =======
Activ       29.23      27.64      35      55
GatPoly     17.36      17.10      15      -
Metal1      25.42      24.81      35      60
Metal2      12.80      12.52      35      60
Metal3      15.75      15.54      35      60
Metal4      14.14      14.94      35      60
Metal5      13.20      12.44      35      60
TopMetal1   7.77       7.00       25      70
TopMetal2   0.00       10.88      25      70
LBE         0.00       0.00       -       20
=========== ========== ========== ======= =======

The layers below their global minimum are Activ, Metal1 to Metal5,
TopMetal1 and TopMetal2 at both levels. The channel's own TopMetal2 is
empty, because the top's grid alone uses it. The chip areas are
1,131,623 um2 (bb_channel) and 6,814,248 um2 (bb_top).

The deck also checks every window of 800 x 800 um, stepped by 400 um. The
table below gives the windows below their minimum and their density range
(%).

======== ====================== ======================
Rule     bb_channel             bb_top
======== ====================== ======================
AFil.g2  none                   4: 20.28 to 24.06
M1Fil.h  2: 23.86 to 24.21      16: 23.26 to 24.95
M2Fil.h  6: 10.91 to 15.78      36: 8.81 to 20.01
M3Fil.h  6: 14.64 to 18.93      36: 11.38 to 22.85
M4Fil.h  6: 12.44 to 17.93      35: 8.84 to 24.02
M5Fil.h  6: 11.94 to 17.60      36: 7.79 to 18.03
======== ====================== ======================

The deck's verdict was 13 rules violated on the channel (AFil.g, M1.j to
M5.j, M1Fil.h to M5Fil.h, TM1.c and TM2.c) and 14 on the top, which adds
AFil.g2. Every one is a minimum density, which fill resolves. No maximum
was exceeded.

2 Rules
=======

The deck holds the density rules below (%). The global rules apply to the
whole chip, and the window rules to every 800 x 800 um window of it.

========================= ======================================= ======= =======
Layer                     Rules                                   Minimum Maximum
========================= ======================================= ======= =======
Activ, global             AFil.g, AFil.g1                         35      55
Activ, window             AFil.g2, AFil.g3                        25      65
GatPoly, global           GFil.g                                  15      -
Metal1 to Metal5, global  M1.j to M5.j, M1.k to M5.k              35      60
Metal1 to Metal5, window  M1Fil.h to M5Fil.h, M1Fil.k to M5Fil.k  25      75
TopMetal1 and TopMetal2   TM1.c, TM1.d, TM2.c, TM2.d              25      70
LBE                       LBE.i                                   -       20
========================= ======================================= ======= =======

The top is 3,747.84 x 1,818.18 um, so many windows lie wholly inside it.
Those windows can reach 25% on Metal1 to Metal5 only with fill inside the
block.

3 Method
========

``make density`` runs the kit's runner (``run_drc.py --density_only``,
KLayout 0.30.8, three threads) on each level's final GDS and reads its log
and report with ``scripts/density/report.py``. The target fails if the deck
did not finish, if any layer's figure or limit is missing from its log, or
if the rules in its report differ from those that the runner names as
violated. Violations themselves are printed and do not fail it, because the
block is delivered without fill. The runner took the rule values from the
kit's ``sg13g2_tech_mod.json``.

The deck took 397 s on the channel and 3,954 s on the top, where each
metal's window rules took up to 23 minutes.

``make density-global`` measures the global density alone, with the deck's
layer derivations (drawn, filler and mask shapes added, slits removed), in
KLayout's hierarchical mode, in 34 s on the channel and about 2 minutes on
the top. Where the deck has run, it must repeat the deck's figures to 0.01
points, and it repeated all of them at both levels.

``make density-selftest`` spoils three inputs and requires each to fail: the
deck's log cut before its table, the deck's report without the six M2Fil.h
markers, and a deck table with Metal3 one point higher, against which the
global figures are held. All three failed with their own message.

4 Fill inside the block
=======================

Chip-level fill is placed over the block. The block's GDS holds no shape on
any layer that the kit's fill scripts keep clear: the nofill layers
(datatype 23 of Activ, GatPoly and the metals), TRANS (26/0) and
NoMetFiller (160/0). The kit's fill therefore treats the whole block,
SRAMs included, as free wherever the spacing rules allow. The block's SRAM
marker (25/0) and digital boundary (16/0) keep no fill out. If fill must
stay off the SRAMs or any other area, the chip must add nofill shapes
there.

Fill must keep the kit's spacing to the block's own shapes, as listed
below (um).

========= ================================================ =====
Rule      Spacing                                          Value
========= ================================================ =====
AFil.c1   Activ filler to Activ                            0.42
AFil.c    Activ filler to Cont and GatPoly                 1.10
AFil.d    Activ filler to NWell and nBuLay                 1.00
GFil.d    GatPoly filler to Activ, GatPoly, Cont, pSD,     1.10
          nSD:block and SalBlock
MFil.c    Metal(n) filler to Metal(n)                      0.42
TM1Fil.c  TopMetal1 filler to TopMetal1                    3.00
TM2Fil.c  TopMetal2 filler to TopMetal2                    3.00
========= ================================================ =====

Fill adds capacitance that the signed-off parasitics do not hold. The
block's timing with chip-level fill has not been checked.

5 Final layouts
===============

The kit's deck ran again on the final GDS of runs ch-15 and top-12, and
the project's global script reproduced its figures. No layer reaches its
minimum global density at either level now, GatPoly included (14.75 and
14.83% against 15%). The table below gives the global
densities in percent.

=========== ========== ========== ======= =======
Layer       bb_channel bb_top     Minimum Maximum
=========== ========== ========== ======= =======
Activ       26.84      25.60      35      55
GatPoly     14.75      14.83      15      -
Metal1      25.11      24.59      35      60
Metal2      13.00      12.65      35      60
Metal3      15.77      15.62      35      60
Metal4      15.30      15.77      35      60
Metal5      13.32      12.57      35      60
TopMetal1   7.77       6.05       25      70
TopMetal2   0.00       10.89      25      70
=========== ========== ========== ======= =======

The deck's verdict is 14 rules violated on the channel and 15 on the top,
all minimum densities: the global rule of each layer and the 800 um window
rules, in 2 to 6 windows of each metal on the channel and, on the top, in
19 Activ windows (20.25 to 24.98%) and 22 to 36 windows of each metal. The block has no shapes on the fill-blocking
layers. The deck took about 25 minutes on the top.

6 Not checked
=============

- Whether the kit allows fill over its SRAM macros.
- The timing of the block after fill.
