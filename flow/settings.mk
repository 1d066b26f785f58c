# ---------------------------------------------------------------------------
# settings.mk : flow settings of mre by stage
# ---------------------------------------------------------------------------

# Synthesis
ABC_DELAY            = 1000

# Floorplan
CORE_UTILIZATION     = 52
CORE_ASPECT          = 1.4
CORE_MARGIN          = 1.08
DIE_STEP             = 0.256
DIE_OFFSET           = 0.032
CHANNEL_WIDTH        = 12
COLUMN_WIDTH         = 8
MACRO_HALO           = 2
TAP_DISTANCE         = 25
TAP_REACH            = 30
META_PIN_TRACKS      = 2

# The outline was derived from the netlist until RTL freeze. This is the die
# size found then, width and height in um.
FROZEN_DIE           = 217.888 156.448

# Reserved chip tracks on M6 and M7
RESERVED_LAYERS      = M6 M7
RESERVED_OFFSET      = 0.016
RESERVED_PITCH       = 0.256

# Power grid
MACRO_STACK_STEP     = 4

# Routing
MIN_ROUTING_LAYER    = M2
MAX_ROUTING_LAYER    = M7
SUPPLY_LAYERS        = M8 M9

# Scan
SCAN_CHAINS          = 20
SCAN_CHAIN_LENGTH    = 600

# Placement
SLVT_LIMIT           = 25
