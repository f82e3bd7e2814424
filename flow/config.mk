# Flow settings by stage

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The standard cells' Liberty that sign-off times with: the copies in the OpenROAD
# flow scripts' IHP SG13G2 platform. The flow reads the same files, so that its
# repairs, delay chains and ECO judge what sign-off judges
STDCELL_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# Synthesis at the slow corner
SYNTH_LIBS := $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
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

# Layout cells: hold repair needs the delay cells, antenna repair the diode
LAYOUT_DONT_USE := $(filter-out sg13g2_dlygate* sg13g2_antennanp,$(DONT_USE))

# Clock tree: the kit's Liberty allows a fanout of 8, on clock nets too
CTS_CLUSTER_SIZE := 8
CTS_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_MAX_SKEW := 0.15

# Repair after the tree, at both corners that sign-off times
REPAIR_CORNERS := slow fast
SETUP_SLACK_MARGIN := 0.05
HOLD_SLACK_MARGIN := 0.1

# Global routing: share of each layer's capacity held back, and antenna repair
ROUTING_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
ROUTE_SETUP_LIMIT := 0.25
ANTENNA_DIODE := sg13g2_antennanp
ANTENNA_MARGIN := 10

# Fill cells only: the decap cells break Metal1 spacing next to some cells
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Extraction rules of the open flow's platform, as sign-off extracts
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Abstracts and layouts that the layout is streamed with
LAYOUT_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
               $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
LAYOUT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
              $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)

# Spare cells: masters and counts of one cluster, and the rows it spans. The 38 inputs
# of a cluster take five tie-low cells, since no tie cell drives more than 8 inputs,
# as the shared ties of the logic keep
export SPARE_MIX := sg13g2_sdfrbp_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_a21oi_1 2 \
                    sg13g2_a22oi_1 2 sg13g2_mux2_1 2 sg13g2_xor2_1 2 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1 \
                    sg13g2_antennanp 1 sg13g2_tielo 5 sg13g2_tiehi 1
export SPARE_ROWS := 3
