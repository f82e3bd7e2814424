# Picture of a placed level

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
foreach lef [split $::env(EXTRA_LEFS)] {
    if {$lef ne ""} { read_lef $lef }
}
read_def $::env(PICTURE_DEF)

# Cells, macros and supply straps at a size that keeps the file small
save_image -width 400 $::env(PICTURE)
