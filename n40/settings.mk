# SETTINGS OF ODTU_SLICE_N40
# Only n40/n40.mk includes this file.

# CHANNELS
# The copy's N_CHAN default, its synthesis and its equivalence reference take this value. The
# bench and the model read it back from the identity register.
N40_CHANNELS := 40

# FLOORPLAN
# 474 rows of 3,822 sites: a core of 206.388 x 127.980 um in a die of 209.088 x 130.680 um,
# derived in the plan from the synthesis of run synth-n40-01.
N40_CORE_ROWS := 474
N40_CORE_SITES := 3822

# SPARE CELLS
# Pitch of the grid of spare groups, in um.
N40_SPARE_PITCH := 20
