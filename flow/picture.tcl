set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# cells are drawn only where they span a few pixels, so the picture is taken large and scaled down after
save_image -width 1800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
