# Netlist of the placed layout
source flow/common.tcl
load_stage 5_place_detail

# leave out the ring's physical cells, which have no function
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(GATE_PLACED_NETLIST)
