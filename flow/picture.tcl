# Floorplan picture

# views and layout
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# image
save_image -width 900 $::env(PICTURE_PNG)
