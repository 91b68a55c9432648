set views $::env(CSE_VIEWS)
read_db $::env(CSE_ODB)

# abstract
# Every layer that the block uses is blocked whole, since M1 to M7 are taken by its own routing.
write_abstract_lef -bloat_occupied_layers $views/bernina_cse.lef

# netlists
# Taps, fill and decaps have no function and stay in the netlist with supply pins only.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/bernina_cse.v
write_verilog -include_pwr_gnd $views/bernina_cse.pg.v
