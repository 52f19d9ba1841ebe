set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros only, so the grid does not hide the floorplan
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/* false} $::env(PICTURE_FILE)
