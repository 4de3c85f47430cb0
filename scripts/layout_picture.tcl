# Picture of a placed or routed layout, for the README and the run records
#   openroad -exit scripts/layout_picture.tcl   with DEF and PNG in the environment
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach name $sram_names {
  read_lef $kit_dir/sg13g2_sram/lef/$name.lef
}
read_def $::env(DEF)

# The supply straps would hide the cells, so this session drops them before
# drawing (nothing is written back); the TopMetal1 supply pins stay visible.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

save_image -resolution 2.0 $::env(PNG)
