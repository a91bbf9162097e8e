# Power grid: met1 rails, met4 straps over the cells, met5 straps over everything
source [file join [file dirname [info script]] common.tcl]
open_stage 3_tapcell

set_voltage_domain -power $power_net -ground $ground_net

# Cell grid
# The met5 straps run from the west to the east die edge, where the block is fed, and they are its supply pins.
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch -offset $met4_strap_offset
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset $met5_strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs
# Each SRAM's met4 supply ring is joined to the met5 straps that cross it.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains Core -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Grid checks
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning -error_file $reports/pdn_${net}_errors.txt
}

report_stage_timing pdn
save_stage 4_pdn
