read_db $::env(PICTURE_DB)

# Cells, macros, pins and the M5 straps only: the other layers would hide the floorplan at this scale.
set options {}
foreach layer {M1 M2 M3 M4 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
