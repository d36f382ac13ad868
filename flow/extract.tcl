# Extraction of a routed layout

source [file join [file dirname [info script]] stage.tcl]
set results $::env(EXTRACT_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extract at nominal RC, then write each corner's parasitics
set tech [[ord::get_db] getTech]
dict for {layer ohms} [kit_cut_resistances] {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$::env(EXTRACT_NAME).spef
write_corner_spefs $::env(EXTRACT_NAME)
