# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# The first threshold flavour gives the flops, ties and clock buffers.
VT_FLAVOURS := L R SL
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# SLOW CORNER LIBERTY
slow_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib
SLOW_LIBS := $(foreach vt,$(VT_FLAVOURS),$(call slow_libs,$(vt)))
FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# SYNTHESIS CELL CHOICE
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN and be swapped for SDFH later.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TIE_HIGH := TIEHIx1_ASAP7_75t_L H
TIE_LOW := TIELOx1_ASAP7_75t_L L
MIN_BUFFER := BUFx2_ASAP7_75t_L A Y
TAP_CELL := TAPCELL_ASAP7_75t_L
ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script
EXTRA_MAP := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl

# MACROS
macro_lef = $(LEF_DIR)/$(1).lef
macro_lib = $(LIB_DIR)/$(1).lib

# RTL PACKAGE
# Scan chain counts are read from the RTL package, so that the flow and the ports never disagree.
package_value = $(shell sed -n 's/.*localparam int $(1) = \([0-9]*\);.*/\1/p' rtl/matane_pkg.sv)
