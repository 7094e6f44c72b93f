# Final layout files

set checkpoint_in 8_eco
source flow/setup.tcl
set final_dir $flow_dir/final
file mkdir $final_dir

# Write the layout, and the netlist with and without the physical cells
write_db $final_dir/edc.odb
write_def $final_dir/edc.def
write_verilog $final_dir/edc.v
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $tap_master] $final_dir/edc_power.v
report_design_area
