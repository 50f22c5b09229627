source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells and macros without the supply grid; drawn large, since small cells are
# left out at low resolution, and shrunk afterwards
save_image -width 2500 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
