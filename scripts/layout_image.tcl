# PNG of a placed or routed layout, drawn by openroad from the flow's DEF
#   LAYOUT_DEF and LAYOUT_PNG in the environment, QT_QPA_PLATFORM=offscreen

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# Supply straps hide the cells, so they are left out
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1200}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(LAYOUT_PNG)
