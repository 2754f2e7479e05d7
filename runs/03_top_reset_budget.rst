=====================================================
Top: reset ports against the crossing bound
=====================================================

1 Run
=====

The first synthesis of the top gave the register port's 4 ns input delay to
``rp_rst_n`` too, beside the 1111 ps bound on the asynchronous resets::

    Note: [FLOW-042] ... missed by 2770 ps, at rp_clk
    the latest path runs from rp_rst_n to u_rp_rst_sync.stage1/D

2 Fix
=====

The bound counts the port's input delay, so the two could never be met
together. Without any input delay the check of the constraints found the
resets' synchronizers unconstrained. Both resets now take an input delay of 0
on their own clock, which only starts the path, and the 1111 ps bound with a
dropped hold check stands in for the port budget. Sign-off's early run on the
placed top then noted::

    timed by set_max_delay alone, with no port budget: rp_rst_n, rst_n

and passed lock, sdc, constrained and exceptions in func, narrow and shift.
