# cell choices shared by synthesis and the layout steps

ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef

# the SRAM macros: typical Liberty only, used at every corner
MACRO_NAMES = fakeram_256x64 fakeram7_64x256
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(ASAP7_LIB)/$(name).lib)
MACRO_LEFS = $(foreach name,$(MACRO_NAMES),$(ASAP7_LEF)/$(name).lef)

# the port driver of the budgets is an RVT buffer; its library is read for
# the driver alone and every RVT cell is barred
DRIVER_LIB_SLOW = $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_LIB_FAST = $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# small logic cells are barred to ease routing, as the platform does; the
# hold buffers (HB*) stay free for hold repair
SMALL_CELLS = *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* HAxp5_ASAP7* \
  INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* \
  O2A1O1*xp*_ASAP7* OAI*xp*_ASAP7* XNOR2xp*_ASAP7* XOR2xp*_ASAP7*

# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has an
# asynchronous set or reset
UNSCANNABLE_FLOPS = DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN*_ASAP7*

# layout steps: scan flops and clock gates stay free for the scan swap and
# the clock tree
LAYOUT_DONT_USE = $(SMALL_CELLS) $(UNSCANNABLE_FLOPS) *_ASAP7_75t_R

# synthesis: no scan flops (swapped in after the floorplan) and no hold
# buffers
SYNTH_DONT_USE = $(LAYOUT_DONT_USE) SDF*_ASAP7* HB*_ASAP7*
