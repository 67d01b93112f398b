# ASAP7 views used by every level

KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR := $(KIT_DIR)/lef

KIT_TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef

# Flavours, fastest last; the first gives flops, clock buffers, taps and fill
KIT_FLAVOURS := LVT RVT SLVT
KIT_FLAVOUR_TAG_LVT := L
KIT_FLAVOUR_TAG_RVT := R
KIT_FLAVOUR_TAG_SLVT := SL

kit_lef = $(KIT_LEF_DIR)/asap7sc7p5t_28_$(KIT_FLAVOUR_TAG_$(1))_1x_220121a.lef
kit_libs = $(foreach group,AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120,\
  $(KIT_LIB_DIR)/asap7sc7p5t_$(word 1,$(subst _, ,$(group)))_$(1)_$(2)_nldm_$(word 2,$(subst _, ,$(group))).lib.gz) \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

KIT_CELL_LEFS := $(foreach flavour,$(KIT_FLAVOURS),$(call kit_lef,$(flavour)))
KIT_SLOW_LIBS := $(foreach flavour,$(KIT_FLAVOURS),$(call kit_libs,$(flavour),SS))
KIT_FAST_LIBS := $(foreach flavour,$(KIT_FLAVOURS),$(call kit_libs,$(flavour),FF))
KIT_TYPICAL_LIBS := $(foreach flavour,$(KIT_FLAVOURS),$(call kit_libs,$(flavour),TT))

# Macros of each level; the SRAM views are typical only
PASS_MACROS := fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
TOP_MACROS := fakeram7_256x256
macro_lefs = $(foreach macro,$(1),$(KIT_LEF_DIR)/$(macro).lef)
macro_libs = $(foreach macro,$(1),$(KIT_LIB_DIR)/$(macro).lib)

# Cells that synthesis and repair must not choose: scan flops come in after
# the floorplan, DFFHQx4 has no scan twin, and latches, asynchronous and
# falling-edge flops are not in the design rules
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFLQ* DHLx* DLLx*

# The flow may size the instantiated clock gates: ICGx1 drove its tree's
# first wire with a 360 ps edge at the top
KIT_FLOW_DONT_USE := $(filter-out ICG*,$(KIT_DONT_USE))

# Clock tree cells: SLVT buffers, since the tree's insertion delay is short of
# its budget at SS with the grade's derates, and a tree has few cells
KIT_CLOCK_BUFFERS := BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
KIT_CLOCK_ROOT := BUFx16f_ASAP7_75t_SL
