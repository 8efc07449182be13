source flow/tile/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and pins only, the supply grid and the free bands hide the strips
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} \
    $::env(IMAGE_PNG)
