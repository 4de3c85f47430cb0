# Libraries, macros and the synthesized netlist

read_lef $tech_lef
read_lef $cell_lef
foreach name $sram_names {
  read_lef $kit_dir/sg13g2_sram/lef/$name.lef
}

read_liberty $cell_lib
foreach name $sram_names {
  read_liberty $kit_dir/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}
