# PLATFORM
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
LIB_SOURCE_DIR  = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF          = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# LIBRARIES
# Base flavour LVT at the slow corner, unpacked into the build area because ABC reads no gzip.
LIB_GROUPS      = AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120 SEQ_LVT_SS_nldm_220123
LIB_DIR         = $(BUILD_DIR)/lib
LIB_FILES       = $(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(group).lib)

MACROS          = fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256
MACRO_LEFS      = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS      = $(foreach macro,$(MACROS),$(LIB_SOURCE_DIR)/$(macro).lib)

# SYNTHESIS
DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TIEHI_CELL      = TIEHIx1_ASAP7_75t_L H
TIELO_CELL      = TIELOx1_ASAP7_75t_L L
BUFFER_CELL     = BUFx2_ASAP7_75t_L A Y
SNOOP_ENTRIES  ?= 16

# FLOORPLAN AND PLACEMENT
SITE            = asap7sc7p5t
TAP_CELL        = TAPCELL_ASAP7_75t_L
PLACE_DENSITY  ?= 0.62
UTIL_BAND      ?= 50 62
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
