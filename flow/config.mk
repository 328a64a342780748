export DESIGN_NAME = swale_doa
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_PLATFORM_DIR)

export VERILOG_FILES = $(FLOW_RTL_FILES)
export SDC_FILE = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(FLOW_LANES)

# working-store banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# the constraints' port driver is an RVT buffer, so its library is read for
# timing only and every RVT cell is on the dont-use list
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# synthesis at the slow corner, flops and logic in LVT
export CORNER = WC
export ASAP7_USE_VT = LVT

# the stock full-adder map and yosys's own abc pass give slow carry chains at
# 850 MHz, so adders stay on the Kogge-Stone map and only the final abc maps
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# keeping every module stops flat synthesis from merging equal registers
# across lanes and keeps unit names on the cells
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# register arrays and state machines keep the RTL's register names
export SYNTH_CANONICALIZE_TCL = $(dir $(DESIGN_CONFIG))synth_registers.tcl

# the largest array is the 128 x 48 reciprocal square root table, which maps
# to logic like the other tables and delay lines
export SYNTH_MEMORY_MAX_BITS = 8192
