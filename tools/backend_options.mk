# ==============================================================================
# backend_options.mk : the layout tool's own options for the back end
# ==============================================================================
# The tree builder takes its slew aim from the libraries and spends skew on
# data paths unless both are given. The values are the back end's settings
# (flow/backend.mk).
CTS_OPTIONS = -max_slew $(CLOCK_SLEW) -max_skew $(CLOCK_SKEW)
