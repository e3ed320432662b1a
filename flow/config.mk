# Kittery-CE synthesis settings for OpenROAD-flow-scripts

KITTERY_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME = kittery_ce
export DESIGN_NICKNAME = kittery_ce
export PLATFORM = asap7

# Sources
# The file list is taken from design.json, so the flow and sign-off read the same RTL.
ifeq ($(origin VERILOG_FILES),undefined)
  VERILOG_FILES := $(addprefix $(KITTERY_ROOT)/,$(shell python3 -c \
    'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(KITTERY_ROOT)/design.json))
endif
export VERILOG_FILES
export SDC_FILE ?= $(KITTERY_ROOT)/constraints/kittery_ce_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Register arrays
# An unpacked array read into a memory is widened by word and mapped to flops named by
# memory word, so group_word[4] came out as group_word[1]. Memories are inferred only where
# a style attribute asks, and every other array keeps its element names.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# Macros
# The wrappers instantiate the kit's fakeram and fakeregfile macros, which stay black boxes.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corner and threshold voltages
# With SLVT offered, ABC made 44% of the cells SLVT against the 28% limit, for the same
# worst slack before repair. Synthesis therefore maps to LVT and RVT only, and SLVT is
# left to the repair stages. LVT comes first, so flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# Mapping
# The stock adder map (FAx1, HAxp5) is slow at this clock, so adders go through ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Hierarchy
# Every module is kept, so lane cells carry their lane's name for the placement regions,
# and registers that are equal across lanes are not merged into one flop.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Memories
# The sine and cosine table is a 256-word ROM of 32 bits, which maps to logic. The stock
# 4096-bit guard against register arrays would stop synthesis on it.
export SYNTH_MEMORY_MAX_BITS = 8192
