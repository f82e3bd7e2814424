# Flow settings by stage

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# Synthesis at the slow corner
SYNTH_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
              $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
SYNTH_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
              $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)

# Cells that only the flow places: pads, clock gates, latches, scan flops,
# three-state drivers, delay cells for hold, and physical cells
DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
            sg13g2_dlh* sg13g2_dll* sg13g2_sdf* sg13g2_ebufn* sg13g2_einvn* \
            sg13g2_dlygate* sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# Placement
PLACE_DENSITY := 0.62

# Routing layers
MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5
