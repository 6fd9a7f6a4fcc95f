# Synthesis settings
export DESIGN_NAME = rx_lane_allocator
export PLATFORM = asap7

# Sources, read by slang for the RTL's SystemVerilog
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang

# Map for the ck_lane period. The later stages read the constraints
# themselves, so synthesis gets an empty SDC and does not wait on them.
export ABC_CLOCK_PERIOD_IN_PS = 941.1765
export SDC_FILE = /dev/null

# Slow corner, LVT first so that flops and clock buffers come out LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Map adders and logic for delay. The stock adder map and the internal
# ABC pass of synth gave slow carry chains at this clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Macros
MACROS = fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*
