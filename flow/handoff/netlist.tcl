# final netlist with and without supply pins, and the extracted wires
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)
set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)

# The netlist with supply pins keeps taps, fill and decaps for LVS.
write_verilog -remove_cells [find_physical_only_masters] $out/$name.v
write_verilog -include_pwr_gnd $out/${name}_pg.v

# The kit's extraction rules hold one process corner, so this one file
# serves every timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$name.spef
