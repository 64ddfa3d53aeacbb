# Settings that both levels share

# Clock tree: IHP's fanout limit of 8 binds the tree, so leaf clusters hold 8 sinks
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_DIAMETER = 60
# Where a level asks for it, ungated buffers get a clone beyond a macro and a leaf buffer whose registers reach
# farther than this (um) a clone for its far half
export CTS_SPLIT_LEAVES ?= 1
export CTS_LEAF_LENGTH = 200
# Where a level asks for it, a leaf buffer whose registers reach farther than CTS_LEAF_LENGTH moves to their centre
export CTS_MOVE_FAR_LEAVES ?= 0
# Where a level asks for it, a register that an inner net of the tree clocks from farther than CTS_LEAF_LENGTH moves
# to the nearest leaf of its tree
export CTS_MOVE_FAR_REGISTERS ?= 0
# Where a level asks for it, a clock gate's registers in another row of macros get a clone of the gate
export CTS_SPLIT_GATED_ROWS ?= 0
# The tree builder's own legalization round obstructions, where a level keeps it
export CTS_OBSTRUCTION_AWARE ?= 0
export CTS_BUFFER_DISTANCE = 100

# Early sinks get a branch of buffers a stage apart from the nearest tree net that is early enough, estimated at a
# delay per um, and delay cells until they arrive within a tolerance of their target (ns)
export CTS_HANG_BUFFER = sg13g2_buf_8
export CTS_HANG_STAGE = 200
export CTS_HANG_WIRE_DELAY = 0.0008
export CTS_HANG_TOLERANCE = 0.2
export CTS_DELAY_CELL = sg13g2_dlygate4sd1_1
export CTS_MACRO_CLOCK_PIN = A_CLK

# A clock gate whose tree starts farther away than this (um) drives it through a buffer of its own
export CTS_GATE_BUFFER = sg13g2_buf_16
export CTS_GATE_BUFFER_DISTANCE = 40
export PARTITION_CLOCK_PIN = clk

# Margins of the repairs, where a level sets none: hold at every stage, as 0.03 ns left nothing at sign-off, and
# setup at global route
export HOLD_MARGIN ?= 0.08
export SETUP_MARGIN ?= 0.0

# Repair at global route, and its hold repair, where a level does not leave them to the tree's repair
export GROUTE_REPAIR ?= 1
export GROUTE_HOLD_REPAIR ?= 1
export GROUTE_REPAIR_ROUNDS ?= 1

# Whether the whole design is routed again after each incremental route of the repairs at global route
export GROUTE_FULL_REROUTE ?= 0

# Where a level asks for it, a last setup repair at global route by sizing alone, behind the last slew and load repair
export GROUTE_TIMING_LAST ?= 0
# Layer RC on which that pass times the routes: platform or fitted
export GROUTE_TIMING_LAST_LAYER_RC ?= platform

# Where a level asks for it, an antenna cell before global routing beside each load that an input port's net reaches
# from farther than this (um); 0 places none
export PORT_ANTENNA_LENGTH ?= 0

# Antenna repair on the global routes, and rounds of antenna repair after detailed routing
export GROUTE_ANTENNA_REPAIR ?= 1
export ROUTE_ANTENNA_ROUNDS ?= 3

# Repair on the routed database, on extracted wires at sign-off's scaling (flow/common/eco.tcl)
# The router stops after 20 iterations, past the 16 that the partition's slowest clean route took.
export ECO_REPAIR ?= 1
export ECO_ROUTE_ITERATIONS ?= 20
# Rounds of repair and route, and whether the repair may add buffers (else setup is repaired by sizing alone)
export ECO_ROUNDS ?= 3
export ECO_BUFFERING ?= 1
# Setup margin of that repair (ns), and whether a buffer beside the last delay cell at each reset tree's root drives
# the tree in place of that cell
export ECO_SETUP_MARGIN ?= 0.05
export ECO_RESET_ROOT_BUFFER ?= 0
# A delay cell to put in front of each scan input pin of a partition (none where empty), and whether the drivers of
# pins over their slew or capacitance limit are sized up within their cell's family
export ECO_SCAN_INPUT_DELAY ?=
export ECO_LIMIT_SIZING ?= 0

# Estimated wire RC of the routing layers: the platform's, or fitted to a routed top's extraction (layer_rc.tcl)
export LAYER_RC ?= platform
# Where a level asks for it, a last pass at global route resizes cells on the fitted layer RC
export GROUTE_FITTED_SIZING ?= 0
# Layer RC on which the repairs of slew and capacitance at global route judge the loads: platform or fitted
export GROUTE_DESIGN_LAYER_RC ?= platform
# Whether the setup repairs may swap the pins of a gate
export REPAIR_PIN_SWAP ?= 1

# Longest wire that a repair leaves unbuffered (um), from the slow corner's buf_4 delay per mm (doc/spec.rst), and
# whether the repairs at placement, at global route and on the routed database apply it
export MAX_WIRE_LENGTH = 750
export PLACE_WIRE_LENGTH_REPAIR ?= 1
export GROUTE_WIRE_LENGTH_REPAIR ?= 1
export ECO_WIRE_LENGTH_REPAIR ?= 1

# Clock nets held from the repairs of placement, where a level asks for it
export PLACE_HOLD_CLOCK_NETS ?= 1

# Asynchronous resets are built as trees of clusters of this buffer, behind these delay cells at the root
export RESET_TREE_BUFFER = sg13g2_buf_8
export RESET_TREE_DELAY = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1

# Routing: antenna cell, fill without decap cells, and the cells that the netlist leaves out
export ANTENNA_CELL = sg13g2_antennanp
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PHYSICAL_ONLY_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Tie cells stand apart from their loads by this much (um)
export TIE_SEPARATION = 5
