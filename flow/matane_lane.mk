TOP := matane_lane
MACROS := fakeram7_2048x39
BLACK_BOXES := coder_part rate_part
BLOCK_MACROS := fakeram_256x64 fakeregfile_64x64 fakeram7_256x32

# FLOORPLAN
CHANNEL := 12.0
MACRO_CHANNEL := 4.0
MACRO_HALO := 0.54
MIN_LAYER := M1
MAX_LAYER := M7

# POWER GRID
PDN_STRAP_PITCH := 10.8
PDN_STRAP_OFFSET := 2.7

# SCAN
# The top's own chains follow the partitions' on the lane's scan ports.
SCAN_CHAINS := $(call package_value,TOP_CLK_CHAINS) $(call package_value,TOP_REG_CHAINS)
SCAN_DOMAINS := clk reg_clk
SCAN_FIRST_CHAIN := $(shell expr 4 \* $(call package_value,CODER_SCAN_CHAINS) + $(call package_value,RATE_SCAN_CHAINS))
SCAN_NOT_LAST := \.meta$$

# PLACEMENT
PLACE_DENSITY := 0.60

# ROUTING
# Detailed routing of the top took 3 h 47 min on 8 threads, with the channels' logic the slowest part; it
# runs alone and gets 12, a fixed count as for the other levels.
ROUTE_THREADS := 12
