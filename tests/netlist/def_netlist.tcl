# ============================================================================
# def_netlist.tcl : Verilog netlist of a placed or routed DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}

# Liberty views of hardened blocks, so that their buses keep their widths
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}

read_def $::env(NETLIST_DEF)

# The scan stitch leaves the old nets of some scan outputs named like the
# port bit. The writer would spell them as the port itself and give it a
# second driver, so they are renamed first.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    set name "net_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]"
    puts "renamed net [$net getName] to $name"
    $net rename $name
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
