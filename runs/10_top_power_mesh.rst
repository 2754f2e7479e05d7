=====================================================
Top: M8/M9 mesh, VDD_SW region and bump feed points
=====================================================

1 Run
=====

The top's grid was built as before: rails on M1 and M2, VDD and VSS straps on
M5 to M7 over the always-on area, the switched tiles' macro grid with VDD_SW
and VSS on M6 and M7 from the middle of the channel between lanes three and
four to the east edge, and the M8/M9 mesh (1.6 um straps at 12.5 um pitch)
with all three supplies. Two changes followed.

2 VDD_SW mesh over the switched region
======================================

pdngen lays the mesh's straps over the whole core, so VDD_SW ran on M8 and M9
over the always-on half too, where it joined nothing below. Once the grid
stands, VDD_SW's M9 straps and M8/M9 vias west of the switched region are
removed and its M8 straps end at the region's west edge (60 shapes removed,
5 straps cut). pdngen's check then found every shape of VDD, VDD_SW and VSS
connected.

3 Feed points
=============

The bumps stand on a 50 um grid centred on the die, ten of them: the row over
the band alternates VDD and VSS, and the upper row has VDD_SW over the
switched region and VDD and VSS elsewhere. Each bump first fed its nearest M9
strap at one point. Since M9 is thin, each bump now feeds every M9 strap of
its net under its 16 um pad, at the pad's middle and both its edges, clamped
to the strap.

The following table gives the feed points for sign-off, written by the
floorplan into the top's power configuration.

========  =====  ===========  ============================================
Net       Bumps  Points       Note
========  =====  ===========  ============================================
VDD       4      12           one strap under each pad
VSS       4      24           two straps under each pad
VDD_SW    2      4            one strap, which ends 1.5 um below the bump
========  =====  ===========  ============================================

4 Not checked
=============

Static IR drop was not run. VDD_SW is the weak rail: two bumps feed four
tiles, each over one strap that stops short of the pad's middle, since pdngen
ends each M9 strap at its last via to M8. Its drop against the top's 2.0 %
share is the first figure to read in the power run.
