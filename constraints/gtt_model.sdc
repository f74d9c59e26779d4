# ==============================================================================
# gtt_model.sdc : functional constraints for the block's timing models
# ==============================================================================
# Times in ps, capacitances in fF.

# The model writer adds an input's driving cell to every arc from that input,
# clock ports included, and the top puts its own driver in front of the
# block. So set_driving_cell is ignored while the functional SDC is read, and
# the ports are driven ideally.
rename set_driving_cell model_set_driving_cell
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] gtt_func.sdc]

rename set_driving_cell {}
rename model_set_driving_cell set_driving_cell
