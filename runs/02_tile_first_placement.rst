=====================================================
Lane tile: first placement at 1111 ps
=====================================================

1 Run
=====

The tile's RTL went from synthesis to a repaired placement at SS, with RVT,
LVT and SLVT, the register policy ``keep`` and 4 threads. Placement ran on
estimated parasitics with an ideal clock. Synthesis gave 4,204 cells, 719 of
them registers, and 586.2 um2.

With their scan twins the cells take 638.6 um2, and the core at 60 % is
26.84 x 39.69 um (die 27.92 x 40.77 um). A second run of global placement gave
a DEF identical to the first.

2 Results
=========

The following table gives the figures at each stage.

=============  ========  ========  =========  =====  ==========  ===========  ====
Stage          WNS (ps)  TNS (ps)  hold (ps)  cells  area (um2)  utilization  SLVT
=============  ========  ========  =========  =====  ==========  ===========  ====
global         35.9      0         -6.9       4,558  666.7       62.6 %       74
resized        116.7     0         6.9        4,838  691.2       64.9 %       354
detailed       113.2     0         7.1        4,838  691.2       64.9 %       354
repaired       75.9      0         18.4       4,838  689.8       64.8 %       27
=============  ========  ========  =========  =====  ==========  ===========  ====

Global placement ended at an overflow of 0.099, and legalization moved no
cell by more than 1.6 um. The worst path after repair runs through decode B::

    a_opcode[6]/QN (SDFHx4, LVT) -> ... -> b_uop[70]/D    slack 75.9 ps

3 Findings
==========

odb's ``swapMaster`` refuses the scan twin, since SDFH has two pins more than
DFFHQN (ODB-0045). The swap now creates the twin, moves the nets pin by pin
and gives it the old instance's name, which keeps the register names for
equivalence and the sign-off register check.

The chain of 719 flip-flops was stitched by location in bands of four rows
and turned to end next to ``scan_out``. The netlist after global placement
was proved equal to the RTL with ``scan_en`` held at 0 and ``scan_out``
removed. The run's own checks and sign-off's early run passed in all three
modes.

4 Not checked
=============

Clock tree, hold at FF and extracted parasitics are not in this run. The
tile's timing views are written from this placement with an ideal clock, so
the top sees a clock-to-output of about 130 to 155 ps, against the 361 ps
that the budget allows.
