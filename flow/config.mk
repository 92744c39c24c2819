# ----------------------------------------------------------------------------
# config.mk : flow settings by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Every stage
# ============================================================================

TOP         ?= nvmc
NUM_THREADS ?= 8

# ============================================================================
# Synthesis
# ============================================================================

# Write engines, 4 or 2. Two engines keep the placed size within the
# specification's limit and meet the two-bank verify path (runs record).
ENGINES ?= 2

# ============================================================================
# Floorplan
# ============================================================================

# Die of two engines, derived from 52 % utilization at trial synthesis. It is
# kept fixed so that the pins and the supply taps in the sign-off settings do
# not move with each netlist, and the floorplan check still holds the
# projected utilization within 3 points of 52 %. An empty value derives the
# die from the netlist, as needed for four engines.
DIE_SIZE ?= 2181.60 1818.18

# ============================================================================
# Placement and routing
# ============================================================================

PLACE_DENSITY ?= 0.60

# Signals are routed on Metal2 to Metal5, and Metal1 holds the cell pins,
# rails and row decap. With Metal1 open as well, the router's first pass on
# run 8 left 29,476 Metal1 markers among the row decap (of 93,952), and on
# run 8's tree Metal2 to Metal5 alone routed globally without overflow.
SIGNAL_LAYERS ?= Metal2-Metal5
