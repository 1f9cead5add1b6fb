# Flow settings for rdoq on ASAP7, by stage

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_NAMES = fakeram_256x128 fakeram_256x64
export MACRO_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Liberty per corner. LVT is the default flavour, SLVT is there for repair,
# and the RVT buffers only give the port driver named by the limits.
LIB_GROUPS = AO INVBUF OA SEQ SIMPLE
kit_libs = $(foreach g,$(LIB_GROUPS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(g)_$(1)_$(2)_nldm_2*.lib*))
export LIBS_SS = $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS) \
                 $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*)
export LIBS_FF = $(call kit_libs,LVT,FF) $(call kit_libs,SLVT,FF) \
                 $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_2*.lib*)
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R

# Run
export THREADS ?= 4

# Synthesis
# ABC maps for 700 ps: the 909 ps period less 27 ps uncertainty, about 45 ps
# of derate, 15 ps of setup and 120 ps that placement adds to wires.
export SYNTH_DELAY_TARGET = 700
export SYNTH_VT = LVT
export FLOP_CELL = DFFHQNx1_ASAP7_75t_L
export ABC_DRIVER = BUFx2_ASAP7_75t_L
export ABC_LOAD = 3.898

# Floorplan
export CORE_UTILIZATION = 52
export ASPECT_RATIO = 2.2
# A multiple of the row height and of the M4 pitch, so that an SRAM flush
# with the core edge has its pins on M4 tracks
export CORE_MARGIN = 2.16
export PIN_CHANNEL = 8

# Taps
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export STRAP_PITCH_M5 = 2.16
export STRAP_PITCH_M6 = 4.32
export STRAP_PITCH_M7 = 8.64
export MESH_PITCH = 21.6

# Placement
export PLACE_DENSITY = 0.62
export SCAN_CHAINS_CLK = 16

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
