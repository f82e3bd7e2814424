# Constraints of one mode, with the layout's own additions

read_sdc $sdc_file
set layout_sdc constraints/$::env(LEVEL)_layout.sdc
if {[file exists $layout_sdc]} {
    read_sdc $layout_sdc
}
