read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(IMAGE_DEF)

# The supply straps would hide the cells and signal wires.
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(IMAGE_FILE)
