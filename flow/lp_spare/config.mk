# Layout settings of nleq_lp_spare

# Base settings
# Everything is nleq_lp's unless set below: netlist, outline, pins, tree and
# recovery.
include $(dir $(lastword $(MAKEFILE_LIST)))../lp/config.mk
export SPARE_DIR := $(LAYOUT_DIR)/spare
export LP_SPARE_DIR := $(LAYOUT_DIR)/lp_spare

# Spare cells
# Release 1.3's groups, mix and places, made after the first global placement
# and before the chains are stitched. The script places each cell with a fixed
# status, so that no legalization, repair or recovery moves a pin off its
# landing.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SPARE_DIR)/spare_cells.tcl
export SPARE_PITCH_UM = 25
export SPARE_REACH_UM = 8
export SPARE_PLACE_DRIFT_UM = 10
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

# Clock tree
# The tree takes the buffers of 1.0's tree alone. nleq_lp frees the HB delay
# cells and the xp sizes for repair, and its tree, with no list of its own,
# took 44 HB cells and 140 single-load buffers and came out 35 ps deeper at
# SS than 1.1's (doc/design_review.rst, F6).
export CTS_ARGS = -repair_clock_nets -max_skew 30 -max_slew 60 \
  -buf_list {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Landings
# Every spare pin gets its V1 cut and M2 landing, and each tie its star, after
# global routing and the decap cells and before the detailed router runs, so
# that the router and the rule deck see them in every run. Nothing is pushed
# aside, since no signal net has wires yet. Each output keeps a V2 cut and a
# short M3 piece on its site, since the router would otherwise run other nets
# over it.
export PRE_DETAIL_ROUTE_TCL = $(LP_SPARE_DIR)/pre_route.tcl
export SPARE_PATTERN = spare_*
export LANDING_RIP = 0
export LANDING_ALLOW_MISSING = 0
export LANDING_KEEP_SITE = 1

# Power recovery
# The drivers of the nets that a metal change may tap, and the cells on the
# worst path through each, keep the size that synthesis and repair gave them,
# since a metal change can resize nothing. The nets are found on the routed
# netlist (RECOVER_TAPS, from make).
