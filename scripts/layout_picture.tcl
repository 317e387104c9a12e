# Layout picture for the documents, from the routed DEF (openroad, offscreen)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# The rails and the power mesh would cover the whole die, so only the cells and the
# signal wires on M3 and M4 are drawn.
set hidden {}
foreach layer {M1 M2 M5 M6 M7 M8 M9 V1 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 900 {*}$hidden $::env(IMAGE)
