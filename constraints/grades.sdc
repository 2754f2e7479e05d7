# ============================================================================
# grades.sdc : the core clock of each speed grade, and what derives from it
# ============================================================================

# One macro, two speed grades, one layout (specification section 16.2,
# Speed grades). A mode's constraints are read through its grade's folder,
# constraints/900mhz or constraints/1ghz, whose file sets speed_grade and
# reads the mode's own file, which reads this one. Everything that differs
# between the grades is set here, once.

if {![info exists speed_grade]} {
  error "no speed grade: read the mode's constraints from constraints/900mhz or constraints/1ghz"
}

switch -- $speed_grade {
  900mhz { set core_period 1111 }
  1ghz   { set core_period 1000 }
  default { error "unknown speed grade $speed_grade" }
}

# The neighbouring units' port delays (windows and credits 500 ps, micro-ops
# 550 ps, register port 4 ns, scan shift 3 ns) are their own logic and stay
# as they are at both grades; they stand in the mode files.

# Crossings between clk and rp_clk, and the two resets into their
# synchronizers, are bound to one core period.
set crossing_bound $core_period

# The tile's outputs feed the band's S0 logic. The period is split between
# the tile, from its clock to the pin, and the band, from the pin to its S0
# registers, in the same proportion at both grades: the band takes 0.675 of
# the period as the tile's output delay (750 ps at 900 MHz, 675 ps at
# 1.0 GHz).
set tile_output_delay [expr {round(0.675 * $core_period)}]
