# SETTINGS OF ODTU_SLICE_N40
# Only n40/n40.mk includes this file. The outline, rows and sites and spare cells join it at the
# RTL freeze.

# CHANNELS
# The copy's N_CHAN default, its synthesis and its equivalence reference take this value. The
# bench and the model read it back from the identity register.
N40_CHANNELS := 40
