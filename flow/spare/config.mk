# Layout settings of the grade with spare cells

# Grade settings
# Everything else is the 1.25 GHz grade's.
include $(dir $(lastword $(MAKEFILE_LIST)))../fast/config.mk
export SPARE_DIR := $(LAYOUT_DIR)/spare

# Spare cells
# Groups are made after the first global placement and before the chains are
# stitched, so that their flops join the chains and the clock tree.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SPARE_DIR)/spare_cells.tcl
export SPARE_PITCH_UM = 25
export SPARE_REACH_UM = 8

# Drift of the registers from the first global placement to the placed design,
# which the floorplan check allows for when it finds a group beside its place
export SPARE_PLACE_DRIFT_UM = 10

# Places of the groups beside the logic, as label, register patterns, groups
export SPARE_PLACES = \
  update_i {u_update.early_i* u_update.delta_i*} 2 \
  update_q {u_update.early_q* u_update.delta_q*} 2 \
  update_write {u_update.adapt* u_update.k_g3*} 2 \
  coefficients {u_update.g_coef*} 2 \
  config {u_config_pipe.g_early* u_config_pipe.early_valid*} 2 \
  status {u_config_pipe.switch_dropped* u_config_pipe.bad_packet* u_config_pipe.frozen*} 1 \
  readback {u_output.g_readback* u_output.readback_valid*} 1 \
  output {u_output.m_axis_*} 2 \
  slicer0 {u_slicer0.s2_* u_slicer0.s3_*} 1 \
  slicer1 {u_slicer1.s2_* u_slicer1.s3_*} 1
