# Chip settings

# Floorplan: the die side is frozen with the RTL, and A, the placed cells and macros,
# must fit a core of that die at the utilization
DIE_SIDE := 2560
CORE_UTILIZATION := 0.54
CORE_MARGIN := 36
BAND := 100
CHANNEL := 80
MACRO_HALO := 10

# Scan: the flow stitches chains 0 to 11, the codec block holds 12 to 15
SCAN_ENABLE := u_pad_scan_en.u_cell/p2c
SCAN_CHAINS := 12

# Spare clusters: up to two in each SRAM channel, along each port band at most a
# pitch apart, and over the logic, most around the units that fixes are likeliest in
export SPARE_PITCH := 300
export SPARE_CHANNEL := 2
export SPARE_SRAM := 0
export SPARE_UNITS := u_core.u_regs.* 2 u_core.u_spi.* 1 u_core.u_usb* 2 u_core.u_gpio.* 1 \
                      u_core.u_wide_rx.* 1 u_core.u_wide_tx.* 1 u_core.u_ilv.* 1
export SPARE_LOGIC := 4

# Placement: the pads are the ports' drivers and loads
BUFFER_PORTS := 0
