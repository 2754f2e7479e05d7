=====================================================
Lane tile: outline from the measured area
=====================================================

1 Run
=====

The plan sized the tile at 42 x 80 um for 20,000 cells. The first synthesis
of the tile's RTL gave 4,204 cells and 586.2 um2, a fifth of the estimate.

2 Diagnosis
===========

Kept in the plan's shape at 60 %, the core came out at 23.65 x 45.09 um, and
the top over eight such tiles and its band at 52 % came out at
222.7 x 77.5 um, 2.87 to 1 against the 3.5 to 1 that the requirements set::

    outline: die 222.696 x 77.490 um (2.87 to 1), band 100 rows for 3095.8 um2

The band's share of the height grows as the tiles shrink, so the outline
loses its width.

3 Fix
=====

The tile's aspect now follows from the top's outline: 27 x 39.5 um at the
same area. The top then came out at 246.9 x 69.4 um, 3.56 to 1, and at
246.9 x 70.5 um, 3.50 to 1, on the latest RTL, where the floorplan check
passed.

The following table compares the two outlines.

==============  ===============  ================  =============
Tile aspect     Tile core (um)   Top die (um)      Top aspect
==============  ===============  ================  =============
80 to 42        23.65 x 45.09    222.7 x 77.5      2.87 to 1
39.5 to 27      26.84 x 39.69    246.9 x 70.5      3.50 to 1
==============  ===============  ================  =============

4 Not checked
=============

Routing congestion over the tile's 162 north pins on 27 um of edge has not
been judged; they stand 0.17 um apart on M5 tracks of 0.048 um.
