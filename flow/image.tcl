# Layout picture from a DEF, drawn by the viewer without a display
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF_FILE)

# Cells and SRAMs by unit, wires hidden. The viewer's highlight groups give the
# colours: ingress green, lane 0 yellow, lane 1 cyan, egress magenta, control
# registers orange, AXI slave dark red, cube root blue.
set view {
    gui::fit
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    foreach {pattern colour} {u_ingress.* 0 u_lane0.* 1 u_credit0.* 1 u_lane1.* 2 u_credit1.* 2 u_egress.* 3 u_csr.* 4 u_axi.* 6 u_cbrt.* 7} {
        select -type Inst -name $pattern -highlight $colour
    }
    save_image -width 800 $::env(IMAGE_FILE)
}
gui::show $view false
