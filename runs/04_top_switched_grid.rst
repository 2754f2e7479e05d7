=====================================================
Top: grid of the switched lanes
=====================================================

1 Run
=====

The top's grid was built at the floorplan stage, first on a stand-in netlist
of the interface's ports and then on the RTL, with lanes four to seven on
VDD_SW and everything else on VDD.

2 Attempts
==========

A region domain over lanes four to seven (``create_voltage_domain`` and
``set_voltage_domain -region``) built its own grid, but pdngen left the
region's VSS apart from the core's::

    [WARNING PSM-9098] Cut off from the main part of net VSS: 593 part(s) ...
    (93.041, 32.229) - (184.680, 71.010) um, 0 cell and 4 block pins
    (first u_lane4/VSS)

A single domain with VDD_SW as secondary supply, and a macro grid over the
switched tiles carrying VDD_SW and VSS on M6 to M8, joined VSS, but left each
switched tile's VDD_SW an island, because pdngen trims every strap to its
last via and the tiles' grids do not touch::

    [WARNING PSM-9098] Cut off from the main part of net VDD_SW: 3 part(s)
    with 0 cell and 3 block pins ... (first u_lane5/VDD)

A second core grid for the VDD_SW straps on M9 was not built at all.

3 Fix
=====

The switched tiles' macro grid carries VDD_SW and VSS on M6 and M7 from the
middle of the channel between lanes three and four to the east edge, and the
always-on M6 and M7 straps stop there. The M8 and M9 mesh carries all three
supplies over the whole die, which joins the four switched tiles and takes
each rail to its bumps. pdngen then reported no part cut off on any net.

The following table gives the grid.

=======  ==========================  ========================  ===========
Layer    Always-on area              Lanes four to seven       Pitch (um)
=======  ==========================  ========================  ===========
M1, M2   rails VDD, VSS              none                      0.54
M5       VDD, VSS (band and strip)   tile pins                 5.4
M6       VDD, VSS                    VDD_SW, VSS               5.4
M7       VDD, VSS                    VDD_SW, VSS               12.5 and 5.4
M8, M9   VDD, VSS, VDD_SW            VDD, VSS, VDD_SW          12.5
=======  ==========================  ========================  ===========

4 Not checked
=============

Static IR drop has not been run. The VDD_SW straps on M8 and M9 also run over
the always-on half, where they join nothing below.
