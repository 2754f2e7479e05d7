==========================================================
Run 15: make signoff from a clean checkout, narrow budgets
==========================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_CORES=10`` ran once on commit 832dbe7, in a
fresh clone with an empty ``build``, and took 20 min 36 s. It carried the
fixes for the findings of the review of the signed-off layout (design review,
section 4) up to that commit: the register port's reset, the fixed
outline, the new utilization basis, the north strip's VDD strap, the view
derates and flat timing in one timer. The tile passed and the top failed one
check::

    SIGNOFF PASS dec_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF FAIL dec_top (not signed off): 29 passed; failed: sdc; not applicable: lock, frozen, antenna, record
    signoff: 3 passed, 1 failed

The netlist checks (scan, reset in both orders, power-down, capture) and the
layout checks (flat timing, combined IR drop, SLVT share) passed.

2 Cause
=======

Sign-off's ``sdc`` check failed the narrow mode's port budgets::

    input_delay/narrow   crd_return[0], crd_return[1], crd_return[2] and 1308 more: the clock does not
                         reach the -reference_pin, so the port is not timed
    output_delay/narrow  scan_out[0], scan_out[1], scan_out[2] and 873 more: the clock does not reach
                         the -reference_pin, so the port is not timed

The narrow constraints read the functional ones first and held the two CTRL
bits after them. The budgets' reference is the register nearest the mean
clock arrival, taken when the functional constraints are read. On this
layout it fell on a register whose clock gate the held bits stop, so every
port budget of narrow mode lost its clock. On earlier layouts the reference
had happened to fall on a register that runs in narrow mode.

3 Fix
=====

``dec_top_narrow.sdc`` now holds the CTRL bits first and reads the functional
constraints after them, so the reference is taken among the registers whose
clock runs in narrow mode. The layout does not change, since the flow reads
only the functional constraints. Sign-off's ``sdc`` check of the top on the
same layout then passed (``--only sdc``), and run 16 repeats the whole run.

4 Other figures
===============

The tile's setup slack at SS fell from +146.9 to +71.9 ps, as the flow now
recovers area down to 80 ps of slack. The tile-to-band clock arrival on one
path came out at 37.2 ps at SS and 22.5 ps at FF after routing, against 14.9
and 11.2 ps after the clock tree. Run 16 gives the figures in full.
