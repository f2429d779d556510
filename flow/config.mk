# mtp flow settings

export DESIGN_NAME = mtp
export DESIGN_NICKNAME = mtp
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)

# Sources and constraints
export RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/mtp.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM macros
MACROS = fakeram_256x128 fakeram7_64x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis
# The stock adder map costs slack at this size, so it is off. Yosys's own ABC pass is skipped
# (-noabc), and the flow maps once with its speed script (ABC_AREA = 0) to the 909 ps clock.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The triangle assembler's constant table reads as a 38,912-bit ROM, which maps to gates, not flops.
export SYNTH_MEMORY_MAX_BITS = 65536
# Register arrays and state encodings keep their RTL names, so that the RTL equivalence check can
# pair every register.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_canonicalize.tcl

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline was frozen with the RTL, at a ratio of 1.6 and 47% starting utilization.
export DIE_WIDTH = 306.018
export DIE_HEIGHT = 191.160
export KEEPOUT_SIZE = 24
export HOLD_BUFFERS_PER_INPUT = 5

# Placement
export PLACE_DENSITY = 0.60
export TAP_DISTANCE = 25
export SETUP_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
