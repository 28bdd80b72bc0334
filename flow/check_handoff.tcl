# Read-back of the hand-off views in a fresh session, as chip integration reads them

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $::env(LIBERTY_DIR)
set corner $::env(CORNER)

# The cells' fast views are at -40 C and the SRAMs' at -55 C.
array set cell_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Cell and SRAM timing views: the kit's Liberty, as the layout and sign-off
# read it
proc read_cell_timing {} {
  global liberty corner cell_suffix sram_suffix
  read_liberty $liberty/sg13g2_stdcell_$cell_suffix($corner).lib
  foreach sram $::env(SRAMS) {
    read_liberty $liberty/${sram}_$sram_suffix($corner).lib
  }
}

# A chip netlist around the block, against the cell views and the block's
# abstract and timing view (openroad)
if {$::env(TASK) eq "link"} {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $::env(BLOCK_LEF)
  read_cell_timing
  read_liberty $::env(BLOCK_LIB)
  read_verilog $::env(CHIP_NETLIST)
  link_design chip

  set master [[[ord::get_db_block] findInst u_block] getMaster]
  puts "check: linked u_block to [$master getName], [$master getWidth] by [$master getHeight] dbu, [llength [$master getMTerms]] pins"
  foreach iterm [[[ord::get_db_block] findInst u_block] getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      puts "check: pin [[$iterm getMTerm] getName] is not connected"
    }
  }
  puts "check: done"
  exit
}

# Timing of one level in one mode and corner (sta): its netlist, its
# parasitics, the timing views below it and its hand-off SDC
define_corners $corner
read_cell_timing
foreach view $::env(VIEWS) {
  read_liberty $view
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

puts "check: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "check: read $::env(SDC)"

# Checks that sign-off turns on
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts "check: worst setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts "check: worst hold [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
puts "check: done"
