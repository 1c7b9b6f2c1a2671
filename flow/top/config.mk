project := $(abspath $(dir $(DESIGN_CONFIG))../..)
include $(dir $(DESIGN_CONFIG))sources.mk
include $(project)/flow/tile/sources.mk

export PLATFORM = asap7
export DESIGN_NAME = irc_top
export DESIGN_NICKNAME = irc_top

# irc_tile is a black box, but the front end still resolves the units that it
# instantiates, so the tile's sources are read as well.
# RTL_ROOT names another copy of the sources, such as the layout base
RTL_ROOT ?= $(project)
export VERILOG_FILES = $(addprefix $(RTL_ROOT)/, $(sort $(TOP_RTL) $(TILE_RTL)))
export SDC_FILE = $(project)/constraints/irc_top.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = irc_tile

# registers keep their RTL names and encodings
export SYNTH_CANONICALIZE_TCL = $(project)/flow/top/synth_names.tcl

# libraries
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# mapping
# The stock adder map and the extra abc pass give slower multipliers on ASAP7.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Units keep their own hierarchy, so that paths can be traced to the unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
