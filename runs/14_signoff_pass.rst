==========================================================
Both levels: whole sign-off runs and the project's checks
==========================================================

1 Run
=====

``make signoff`` rebuilt both levels to GDS from the flow's scripts, with the
clamp and scan-port fixes and the new bump map (runs 12 and 13), and ran a
whole sign-off of the tile and then of the top, each with ``--record``, and
then the project's own checks. The top's sign-off took about 16 minutes on 10
cores.

2 Result
========

Both levels passed in func, narrow and shift::

    SIGNOFF PASS dec_lane: 26 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, goals, faults, record
    SIGNOFF PASS dec_top: 29 passed; not applicable: frozen, antenna, rebuilt,
      faults, record

The following table gives the main figures, as ``runs/signoff.csv`` records
them.

=================  ==========  ==========
Figure             dec_lane    dec_top
=================  ==========  ==========
setup slack (ns)   0.14693     0.071986
hold slack (ns)    0.008862    0.007094
cell area (um2)    730.36      3956.8
die area (um2)     1138.2      17398
power (mW)         2.0438      28.957
synthesized cells  4,204       17,944
=================  ==========  ==========

The project's checks gave the following lines::

    SCAN PASS (tile chain of 719; top chains 1974, 1975, 1975, 1975, 719 x 4, 75)
    RESET PASS: no control output unknown after reset
    clamps: 452 outputs of the switched tiles straight into a clamp, 0 through buffers
    POWER-DOWN PASS: no unknown reached an always-on flip-flop or output
    CAPTURE PASS: the always-on chains unload no unknown with scan_iso 1
    PASS ir: every rail within 3 % (VDD 1.987, VDD_SW 1.999, VSS 1.785 at 1.25 times)
    PASS dec_lane: SLVT is 1.3 % of 5189 cells
    PASS dec_top: SLVT is 9.8 % of 26938 cells

3 Flat timing
=============

Flat timing failed in narrow mode at SS in the layout tool::

    narrow  SS  -90.2  -1720.9  19.1  0.0  113.4  45.3  FAIL

OpenSTA on the same script and files read +72.0 ps, and sign-off's own timing
of the same path in narrow mode gave +115.4 ps. The layout tool made the gates
behind the narrow case analysis 20 to 45 % slower, so narrow mode is now timed
in OpenSTA. The flat timing target was then run again alone, and all six mode
and corner runs passed (setup 71.3 ps at SS and hold 5.7 ps at FF at worst).

4 Not checked
=============

Sign-off's DRC of the top ran on 40 of its 200 windows, as the command draws
them. ``make signoff`` has not been run again in one piece since narrow flat
timing moved to OpenSTA. The IR drop is static, and the power comes from a
zero-delay simulation, so glitch power is left out.
