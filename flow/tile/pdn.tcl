source flow/common.tcl
source flow/tile/settings.tcl
load_stage SS

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the rows, M5 straps across them and M6 straps on
# top. The M6 straps are the tile's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# Each SRAM's power pins are horizontal M4 bars, crossed by M5 straps over
# the macro that join the M6 straps above. At a 10.8 um pitch the drop
# along the M4 bars to the nearest strap put the SRAM pins 0.55% below the
# supply, over the tile's 0.5% share, so the straps keep the core grid's
# 5.4 um pitch over the macros too (0.35%).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# The grid generator also marks the ends of the M1 and M2 rails as pins.
# Only the M6 straps are the tile's supply pins, so the rest go.
foreach net {VDD VSS} {
  foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ne $supply_pin_layer} {
        odb::dbBox_destroy $shape
      }
    }
  }
}

save_stage pdn
