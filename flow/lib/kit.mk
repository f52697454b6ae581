# ASAP7 views, read where the flow scripts install them
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_VTS := LVT RVT SLVT

export TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
export SET_RC_TCL := $(KIT_DIR)/setRC.tcl
export TRACKS_TCL := $(KIT_DIR)/openRoad/make_tracks.tcl
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R

# memories, one typical view for every corner
MACROS := fakeram_256x64 fakeregfile_128x64
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
export MACROS

export CELL_LEFS := $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

# cell libraries of one corner (SS, TT or FF), macros last
kit_libs = $(foreach vt,$(KIT_VTS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(MACRO_LIBS)

export SLOW_LIBS := $(call kit_libs,SS)
export TYPICAL_LIBS := $(call kit_libs,TT)
export FAST_LIBS := $(call kit_libs,FF)

# Synthesis keeps to the cells that the layout can take: no cell without a scan twin (DFFHQx4), no flop with an
# asynchronous control, no scan flop or clock gate of its own (scan is swapped in later, gates are instantiated), and
# none of the small cells that the kit's own flow bars to ease routing.
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*

# Repairs in the layout keep to the same cells, but may size the scan flops and clock gates.
export LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN*
