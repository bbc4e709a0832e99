# Picture of a stage's DEF, drawn by OpenROAD

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef views/sram_1r1w_128x64.lef
read_lef views/thermal_droop_sensor.lef
read_def $::env(IMAGE_DEF)

# Draw macros, cells and the clock trees; leave out the power grid, signal wires and fill
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE_PNG)
