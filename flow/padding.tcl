# Legalization padding

# Keep tie cells off their neighbours, which breaks npc.2 beside some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
