# IHP SG13G2 views and cells, shared by every level

KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
export TECH_LEF = $(KIT_CELLS)/lef/sg13g2_tech.lef
export CELL_LEF = $(KIT_CELLS)/lef/sg13g2_stdcell.lef
export SLOW_LIBERTY = $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIBERTY = $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Layer resistance and capacitance of the kit's reference flow, read at run time
export LAYER_RC = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

export THREADS = 8

# Synthesis cells
# Latches, delay cells and scan flops stay out of mapping: scan flops come
# with scan replacement, and the only latches are inside clock gates.
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export TIEHI_CELL = sg13g2_tiehi L_HI
export TIELO_CELL = sg13g2_tielo L_LO
export BUFFER_CELL = sg13g2_buf_1 A X
# ABC's outputs drive about one flip-flop input (2.3 fF) and a short wire
export ABC_DRIVER_CELL = sg13g2_buf_4
export ABC_LOAD_FF = 5

# Cells that repair and placement leave alone
export DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Routing grid
# The kit's own tracks miss the cell grid. Tracks on the 0.48 um site pitch in
# x and the 0.42 um pitch in y, on every layer, keep pins and wires aligned.
export ROUTING_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
export SIGNAL_LAYERS = Metal2-Metal5
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42

platform_settings = TECH_LEF CELL_LEF SLOW_LIBERTY FAST_LIBERTY LAYER_RC THREADS DONT_USE ROUTING_LAYERS SIGNAL_LAYERS TRACK_PITCH_X TRACK_PITCH_Y
synth_settings = SYNTH_KEEP_REGISTERS SYNTH_DONT_USE CLOCK_GATE_CELL TIEHI_CELL TIELO_CELL BUFFER_CELL ABC_DRIVER_CELL ABC_LOAD_FF
