# PAD-TO-CORE NETS
# The chip holds no logic. repair_design buffers the longest nets into the
# output pads because of the pads' slew into the board, which no buffer can
# mend, so every net is held as it is while it runs.
set_dont_touch [get_nets *]
