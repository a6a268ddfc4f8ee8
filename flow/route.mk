# Detailed route settings

# Fill cells
# Fillers alone: decap cells placed after routing can break the spacing to the
# M1 wires around them.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
